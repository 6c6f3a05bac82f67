# Drywall-DEFRAG

Drywall-DEFRAG is the hitless tributary-slot defragmentation block of one 400G
line port of an OTN switch chip. It takes four 128-bit blocks a cycle from the
OPUC4 demapper, stores each in a skew buffer row given by its multiframe phase,
and reads all lanes back at one common pointer towards the switch fabric. When
the far end bridges a live client into new tributary slots, the block aligns
the new copy on the old one, compares them, and at the multiframe named in the
resize overhead takes the client from the new slots, so the fabric sees the
client on the same logical slots before and after. It is hardened flat as one
level, `defrag`, in ASAP7 with 16 SRAM macros, at 1.0625 GHz (releases 1.0 to
1.2) and at 1.2 GHz (releases 2.0 to 2.2, all in the same place on the chip).

![Routed layout of release 2.2](doc/images/defrag_1200lpr_routed.png)

## Releases

| Release | Commit | What it is | Layout (routed DEF MD5) | Sign-off |
|---|---|---|---|---|
| 1.0 | eedabc9 | first release at 1.0625 GHz | R16 (e20bae19) | SIGNOFF PASS (R18) |
| 1.1 (ECO 1) | f03d106 | VERIFY register, `hresp` from a flop, spare groups | R31 (31fa194b) | SIGNOFF PASS (R33) |
| 1.2 (ECO 2) | fd5f5b2 | MATCHED held at 0 while ARMED or BRIDGED, metal only | R42 (9cba70dc) | SIGNOFF PASS (R45) |
| 2.0 | 3e12110 | 1.2 GHz grade of release 1.2 | R54 (faaddca1) | SIGNOFF PASS (R56) |
| 2.1 | ad51ad1 | power recovery of release 2.0 | R66 (207c622e) | SIGNOFF PASS (R67) |
| 2.2 | 6c85ab9 | new layout of release 2.1 | R73 (2b04a154) | SIGNOFF PASS (R74) |

Release 2.2 is release 2.1's netlist laid out again: same function, ports,
pins, pin order, register map, die and 833 ps period, so it drops into
release 2.1's place. It closes `tclk` insertion, which release 2.1 missed
(350.3 ps against 340), and recovers cells: the tree builder's root buffers
under every tap and clock gate are merged into their drivers, the taps are
balanced, the macros' schedule chains start at a trunk of their own, the
pointer copies have a leaf of their own, LVT and SLVT cells go back to RVT on
the routed wires, and hold is repaired only where an end misses. Each release
note (`doc/release_*.rst`) gives that release's runs, figures, limiting path,
open items and what sign-off left out; the integration notes cover the
hand-off views.

## Targets and results

Release 2.1's figures are from sign-off R66 and the target script on its
layout (commit b81ab5d), release 2.2's from sign-off R73 and the target script
on its layout (commit e81d10d). Releases 1.0 to 2.0 are in their release
notes.

| Target (the specification's) | Limit | 2.1 | 2.2 |
|---|---|---|---|
| Setup at SS, every mode (`core_clk` 833 ps) | >= 0 | +34.7 ps | +4.5 ps |
| Hold at FF and SS, both modes | >= 0 | +15.8, +41.5 ps | +8.9, +30.7 ps |
| Insertion delay `core_clk`, `hclk`, `tclk` | <= 350 ps; `tclk` <= 340 ps (own) | 328.4, 140.6, 350.3 ps | 306.1, 139.6, 327.0 ps |
| Nominal mean of `core_clk` | <= 307.7 ps (2.2) | 307.7 ps | 285.6 ps |
| Unscheduled skew, same order | <= 80 ps | 50.7, 2.3, 50.7 ps | 45.1, 2.0, 45.1 ps |
| Schedule offsets (maps, write, read, pointer) | entry +- 15 ps | -54.8, -48.4, -45.9, +5.7 ps (entries -50, -40, -35, +10) | -51.3, -47.5, -41.3, +1.7 ps (entries -50, -40, -35, 0) |
| Port registers against their clock's mean | 41.7 ps | 34.0 ps | 20.0 ps |
| Throughput | >= 614.4 Gb/s | 614.8 Gb/s | 614.8 Gb/s |
| Power at TT on the sustained workload | <= 120.0 mW (2.1), <= 77.5 mW (2.2) | 76.9 mW | 76.3 mW |
| Cell area | <= 7,150.0 um2 (2.2) | 7,113.2 um2 | 6,923.6 um2 |
| Cell leakage at SS (flow) | <= 0.460 mW (2.2) | 0.538 mW | 0.371 mW |
| SLVT share (LVT) | <= 32% of cells | 2.9% (16.9%) | 1.8% (4.8%) |
| Hold cells | < 10% of cell area | 2,763, 2.75% | 1,354, 1.59% |
| Latency apart from alignment delay | <= 10 cycles | 7 cycles | 7 cycles |
| Static IR drop per rail (estimate) | <= 3% | 0.88% worst | 0.77% worst |
| Starting utilization | 53% | 53.76% | 53.76% |
| Pins, order, outline | frozen | release 2.0's, 0 changes | release 2.1's, 0 changes |
| Routing, DRC, LVS | clean | clean | 0 router markers, DRC clean on the 36 windows checked of 180, LVS clean as traced to cell pins |

Release 2.2's power on the workload at 1.2 GHz is 76.3 mW at TT (R73), against release 2.1's 76.9 mW; its split by part, its steady window at full load and its move window were not measured (`make respin-power` was not run to its end). The SRAM views are typical-only models, so timing through the
macros, power and IR drop are estimates.

## What is closed and what is open

Closed:

- Specification, interface, register-port and integration notes, skew
  schedule and design review (findings S-1 to S-5 of the respin included).
- RTL frozen at commit 8805c74, with release 2.1's patch; release 2.2 has no
  RTL change.
- Releases 1.0 to 2.1 with SIGNOFF PASS of their release runs and their
  hand-off views.
- Release 2.2: SIGNOFF PASS (R73, 29 checks) with `tclk` at 327.0 ps against 340, power, cell area and leakage under their goals, its hand-off views, and every own check passing. See the release note Release 2.2.

Open (finding IDs are those of the design review):

- Release 2.1's `tclk` insertion, 350.3 ps, stays over its 340 ps and the
  specification's 350 ps (listed in `signoff/pending`); release 2.2 replaces
  it.
- Release 2.0's timing model is 9.0 to 9.4 ps late on 30 `hrdata` arcs
  (listed in `signoff/pending`; cause found in R60, fixed from release 2.1 on).
- Release 1.0's RTL proof leaves three compare points to 20,000 random
  cycles, and its model check fails on `hresp`.
- MISMATCHES may count compares of reads made in the three cycles before an
  ARM (E2-S1), and a compare in the bridge cycle with MFN 0 fails the move
  (E2-5).
- Release 2.2: the gated registers still lag the ungated ones by 11 ps on the
  mean (context gates at the east outer tap by up to 28 ps); `tclk` is met
  in absolute terms by the merged levels and the tap balance, not by removing
  that lag. Two mutants of release 2.1 survive that only the assertions catch,
  and one argued difference from release 2.0 is not simulated.
- Placed cells are under the specification's about 50,000, and scan chains
  are balanced only within each clock.
- Sign-off leaves out glitch power, the shift mode's crossings, antenna rules
  and device extraction, and uses one RC rule set for both corners.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, side by side, the sign-off command on the RTL and testbench of every
configuration (`--only lock,design,bench,coverage,mutants`), and for releases
1.0, 2.0, 2.1 and 2.2 the flow through global placement with scan stitched,
the floorplan and scan check, the equivalence proof of the stitched netlist
against the RTL, and `signoff run --early` on the placed design. Release 2.2
shares release 2.1's netlist and bench, so it adds only its flow.

`make signoff` rebuilds every release from a clean checkout and signs it off:
it makes the sources of all releases and the netlist that 2.1 and 2.2 share
first, then runs four chains side by side at the pinned thread count (release
1.0 and its two ECOs, 2.0, 2.1, 2.2), with at most two sign-off runs at
once, since four at once took the machine's 47 GB. A release's sign-off
waits until the chain that builds its predecessor's routed DEF, which its
frozen check reads, has finished its layouts. Each chain builds its release to GDS and
views, prints the routed DEF checksum, runs sign-off and the own checks (scan
shift simulation, four-state reset check, target measurements, pin,
constraint and model checks, the assertion cases and the unchanged-register
proof for 2.1 and 2.2), and goes on past a failing step. A summary prints
every checksum and verdict, and the run ends with an error while any step
fails; release 2.0's model check fails as listed. From a clean checkout of 6c85ab9 it took 10,963 s on 15 cores (R75), rebuilt all six releases with their checksums and signed off all but release 2.0, whose frozen check ran before release 1.2's DEF existed; commit 643316a adds that wait and was not run again end to end.

Other targets: `make respin` (release 2.2 to GDS, about 15 minutes on 8
threads), `make respin-clock-stage` (the clock-tree stage accepted by the
target script on placed wires), `make respin-views`, `make respin-own-checks`,
`make respin-power` (power split of 2.1 and 2.2), `make clock-report`, `make
hold-cells`, `make hold-ports`, and the targets of the earlier releases listed
in their release notes. Run layouts at `THREADS=8`: results repeat exactly at
a fixed thread count.

The project needs the `signoff` command installed on the machine, which is
the project's sign-off: only its verdict SIGNOFF PASS signs the block off.
The synthesis, layout, simulation and equivalence tools, their versions and
which step each one runs are listed in the Tools note in `tools/`. OpenROAD
and KLayout draw the pictures and merge the GDS. Build results go to
`build/`.

## Where things are

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, in `rtl/files.f` order |
| `eco/` | Patches of ECO 1 and ECO 2 to the RTL and testbench, and their make rules |
| `grade/` | The 1.2 GHz grade: make rules, settings, schedule table, release 1.2's pin table |
| `lowpower/` | Release 2.1: RTL patch, make rules, settings, schedule table, power split |
| `respin/` | Release 2.2: make rules, settings, schedule table, target limits |
| `models/` | Simulation models of the two macros |
| `tb/` | Self-checking testbench and reference model |
| `tests/` | Scan shift and four-state benches, and each own check's bad inputs |
| `flow/` | Constraints, layout scripts, ECO stages, own checks and reports |
| `tools/` | Everything that names the team's tools: make includes, synthesis script, hooks, equivalence jobs |
| `signoff/` | Sign-off configurations of each release, the specification's limits and the pending list |
| `doc/` | Specification, notes, design review, release notes, routed pictures |
| `runs/` | Table of runs and a record of each run that decided something |

The figures above come from commit e81d10d (release 2.2's layout, R73) and b81ab5d (release 2.1's, R66).
