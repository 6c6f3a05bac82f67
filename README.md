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
1.2) and at 1.2 GHz (releases 2.0 to 2.3, all in the same place on the chip).
Release 2.3 is the newest: release 2.2's function with three mends of the
move controller, laid out anew.

![Routed layout of release 2.3](doc/images/defrag_eco3_routed.png)

## Releases

| Release | Commit | What it is | Layout (routed DEF MD5) | Sign-off |
|---|---|---|---|---|
| 1.0 | eedabc9 | first release at 1.0625 GHz | R16 (e20bae19) | SIGNOFF PASS (R18) |
| 1.1 (ECO 1) | f03d106 | VERIFY register, `hresp` from a flop, spare groups | R31 (31fa194b) | SIGNOFF PASS (R33) |
| 1.2 (ECO 2) | fd5f5b2 | MATCHED held at 0 while ARMED or BRIDGED, metal only | R42 (9cba70dc) | SIGNOFF PASS (R45) |
| 2.0 | 3e12110 | 1.2 GHz grade of release 1.2 | R54 (faaddca1) | SIGNOFF PASS (R56) |
| 2.1 | ad51ad1 | power recovery of release 2.0 | R66 (207c622e) | SIGNOFF PASS (R67) |
| 2.2 | 6c85ab9 | new layout of release 2.1 | R73 (2b04a154) | SIGNOFF PASS (R74) |
| 2.3 | 9ddf19d | window on every lane of a move's new slots, MISMATCHES held, switch check held in ARMED | R88 (bbc32641) | SIGNOFF PASS (R91, R93) |

Release 2.3 mends three faults of the move controller (specification,
section Release 2.3): an accepted move could overwrite another client's rows
on a lane whose skew the window check never read, MISMATCHES counted
compares of a context's previous life after ARM, and an owned MFN-0 read in
the bridge cycle failed a correct move. The switch check could not be closed
in release 2.2's metal layers (R79 to R84, whose scripts run at 5792a69), so
the patched sources are laid out anew in release 2.2's place. Each release
note (`doc/release_*.rst`) gives that release's runs, figures, limiting
path, open items and what sign-off left out; the integration notes cover the
hand-off views.

## Targets and results

Release 2.2's figures are from sign-off R73 and the target script on its
layout (commit e81d10d), release 2.3's from sign-off R91 and the target script
R92 on its layout (commit acc2d28). Releases 1.0 to 2.1 are in their
release notes.

| Target (the specification's) | Limit | 2.2 | 2.3 |
|---|---|---|---|
| Setup at SS, every mode (`core_clk` 833 ps) | >= 0 | +4.5 ps | +7.8 ps |
| Hold at FF and SS, both modes | >= 0 | +8.9, +30.7 ps | +8.6, +26.3 ps |
| Insertion delay `core_clk`, `hclk`, `tclk` | <= 350 ps; `tclk` <= 340 ps (own) | 306.1, 139.6, 327.0 ps | 314.3, 144.0, 331.0 ps |
| Nominal mean of `core_clk` | <= 307.7 ps | 285.6 ps | 295.7 ps |
| Unscheduled skew, same order | <= 80 ps | 45.1, 2.0, 45.1 ps | 36.7, 2.2, 36.7 ps |
| Schedule offsets (maps, write, read, pointer; entries -50, -40, -35, 0) | entry +- 15 ps | -51.3, -47.5, -41.3, +1.7 ps | -54.7, -49.5, -43.8, +2.4 ps |
| Port registers against their clock's mean | 41.7 ps | 20.0 ps | 12.5 ps |
| Throughput | >= 614.4 Gb/s | 614.8 Gb/s | 614.8 Gb/s |
| Power at TT on the sustained workload | <= 77.5 mW | 76.3 mW | 76.8 mW |
| Cell area | <= 7,150.0 um2 | 6,923.6 um2 | 7,029.8 um2 |
| Cell leakage at SS (flow) | <= 0.460 mW | 0.371 mW | 0.376 mW |
| SLVT share (LVT) | <= 32% of cells | 1.8% (4.8%) | 1.6% (4.6%) |
| Hold cells | < 10% of cell area | 1,354, 1.59% | 1,370, 1.58% |
| Latency apart from alignment delay | <= 10 cycles | 7 cycles | 7 cycles |
| Static IR drop per rail (estimate) | <= 3% | 0.77% worst | 0.77% worst |
| Starting utilization | 53% (52% to 56%) | 53.76% | 54.27% |
| Pins, order, outline | frozen | release 2.1's, 0 changes | release 2.2's, 0 changes |
| Routing, DRC, LVS | clean | 0 router markers, DRC clean on the windows checked, LVS clean as traced to cell pins | same |

## What is closed and what is open

Closed:

- Specification, interface, register-port and integration notes, skew
  schedule and design review (findings up to W-8 of release 2.3's layout
  plan).
- Releases 1.0 to 2.3 with SIGNOFF PASS of their release runs and their
  hand-off views. Release 2.3 closes the window on every lane of a move's new
  slots (V-7), MISMATCHES after ARM (E2-S1) and the bridge-cycle switch check
  (E2-5); each new bench run fails on release 2.2's RTL and passes on 2.3's
  (R89), and the changed paths keep at least +9.8 ps of setup (R90).
- The reasons of every delivered skew schedule state their own release's
  figures.

Open (finding IDs are those of the design review; `signoff/pending` lists
the first item):

- Release 2.1's `tclk` insertion, 350.3 ps, stays over 340 ps; releases 2.2
  and 2.3 replace it. Release 2.0's timing model is up to 9.4 ps late on 30
  `hrdata` arcs.
- The host rules of W-1 to W-4 (owned standby halves name the move's new
  slots, pairing, no table write to an armed move's entries, DELAY changed
  only while no move is armed) are not checked by the block.
- Release 2.3's setup at SS is +7.8 ps: the threshold recovery keeps paths at
  10 ps on the flow's extraction, which sign-off reads a few picoseconds
  lower.
- The bench's model applies a switch at its deciding read, about five
  cycles before the design, and no run aims a switch read or a RELEASE at an
  alignment decision.
- Release 1.0's RTL proof leaves three compare points to 20,000 random cycles
  (release 2.3's leaves 10), and its model check fails on `hresp`; two
  mutants of release 2.1 survive that only the assertions catch, and one
  argued difference from release 2.0 is not simulated.
- Placed cells are under the specification's about 50,000, scan chains are
  balanced only within each clock, and the SRAM views are typical-only, so
  timing through the macros, power and IR drop are estimates.
- Sign-off leaves out glitch power, the shift mode's crossings, antenna rules
  and device extraction, and uses one RC rule set for both corners.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, side by side, the sign-off command's lock and design checks for
releases 1.0 to 2.0, whose RTL and bench are frozen; bench and coverage for
release 2.1's sources, which release 2.2 shares; bench, coverage and mutants
for release 2.3's patched copy; and for releases 1.0, 2.0, 2.1, 2.2 and 2.3
the flow through global placement with scan stitched, the floorplan and scan
check, the equivalence proof of the stitched netlist against the RTL, and
`signoff run --early` on the placed design. From a clean clone of fba266e
with an empty home, on an otherwise idle machine, it passed in 904 s, inside
its 20-minute aim, and from a clean clone of 9ddf19d in 1,143 s beside a
`make signoff` (R94); release 2.3's bench, coverage and mutants on 8 threads
are the longest lane.

`make signoff` rebuilds every release from a clean checkout and signs it off,
in five chains side by side at the pinned thread count (release 1.0 and its
two ECOs, 2.0, 2.1, 2.2, 2.3) with at most two sign-off runs at once. A
release's sign-off waits for the chain that builds its predecessor's routed
DEF. Each chain builds GDS and views, prints the routed DEF checksum, and runs
sign-off and the own checks (scan shift, four-state reset check, targets,
pin, constraint and model checks, assertion cases, unchanged-register proof),
going on past a failing step. From a clean clone of 9ddf19d with an empty
home it took 6,537 s beside other runs (R95), rebuilt all seven releases with
their recorded routed DEF checksums and gave SIGNOFF PASS for all seven. It
ends with an error on the listed misses alone: release 2.1's `tclk` in its
target check, which stops that release's later own checks, and release 2.0's
model check.

Other targets: `make eco3` (release 2.3's layout), `make eco3-bench-record`,
`make eco3-changed-paths`, `make eco3-pair`, `make respin`,
`make respin-power`, and those in the release notes. Run layouts at
`THREADS=8`, where results repeat exactly.

The project needs the `signoff` command installed on the machine, which is
the project's sign-off: only its verdict SIGNOFF PASS signs the block off.
The other tools, their versions and the step each runs are in the Tools note
in `tools/`. Build results go to `build/`.

## Where things are

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, in `rtl/files.f` order |
| `eco/` | Patches of ECO 1 to ECO 3 to the RTL and testbench, their make rules, and release 2.3's settings, schedule table and records |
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

The figures above come from commit e81d10d (release 2.2's layout, R73) and acc2d28 (release 2.3's, R91 and R92).
