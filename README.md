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
Release 2.2 is the newest layout; release 2.3, a fix of the move controller
in its metal layers, is specified and tested but has no layout yet.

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
| 2.3 (ECO 3) | not released | switch check held in ARMED, on release 2.2 | none: not closed in metal (R80 to R84) | not run |

Release 2.2 is release 2.1's netlist laid out again, in its place, closing
`tclk` insertion and recovering cells. Each release note
(`doc/release_*.rst`) gives that release's runs, figures, limiting path, open
items and what sign-off left out; the integration notes cover the hand-off
views.

Release 2.3 is to fix, in release 2.2's metal layers, two faults that every
release since 1.2 lists (design review E2-5, E2-S1). Its switch check is
specified, patched and tested (R78); the MISMATCHES hold was counted out of
the spare cells (R79); and the switch check did not close on the spare cells,
because every circuit taps a state decode on release 2.2's tightest paths
(R80 to R84). It is next made as a functional ECO, as the plan asks.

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

Release 2.2's power on the workload is 76.3 mW at TT (R73) against release 2.1's 76.9 mW. By part (R85), on the steady window at full load release 2.2 takes 116.96 mW against 118.03, and with a move in progress in every context 126.83 against 128.30, the clock tree 0.8 to 2.3 mW lower (release note 2.2).

## What is closed and what is open

Closed:

- Specification, interface, register-port and integration notes, skew
  schedule and design review (findings up to V-6 of release 2.3's plan).
- Releases 1.0 to 2.2 with SIGNOFF PASS of their release runs and their
  hand-off views; release 2.2 at `tclk` 327.0 ps against 340, with power,
  cell area and leakage under their goals.
- Release 2.3's rule, RTL patch and bench: the switch check's three cases and
  four mutants of the changed line, each killed (R78).
- Release 2.2's worst path explained: its capture clock is not early; the
  46.7 ps are OCV on two taps that share only the trunk (release note 2.2).

Open (finding IDs are those of the design review; `signoff/pending` lists
the first two items):

- Release 2.3 has no layout: the switch check did not close in the metal
  layers (V-6), and the functional ECO that the plan then asks for is not
  done. MISMATCHES stays as in release 2.2 (E2-S1, V-5) with the bench's
  `armmismatch` as a pending run.
- Release 2.1's `tclk` insertion, 350.3 ps, stays over 340 ps; release 2.2
  replaces it. Release 2.0's timing model is up to 9.4 ps late on 30
  `hrdata` arcs.
- Release 2.2: setup at SS is +4.5 ps, since the threshold recovery took paths
  to 10 ps on the flow's extraction, which reads up to 5.5 ps optimistic; the
  gated registers lag the ungated ones by 11 ps on the mean.
- Release 1.0's RTL proof leaves three compare points to 20,000 random cycles,
  and its model check fails on `hresp`; two mutants of release 2.1 survive
  that only the assertions catch, and one argued difference from release 2.0
  is not simulated.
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
for release 2.3's patched copy; and for releases 1.0, 2.0, 2.1 and 2.2 the
flow through global placement with scan stitched, the floorplan and scan
check, the equivalence proof of the stitched netlist against the RTL, and
`signoff run --early` on the placed design. From a clean clone of 96af151 it passed in 3,035 s, beside a `make signoff` and
four power runs on the same 15 cores; the release 2.3 lane's bench, coverage
and mutants (27 of 30, 19 of 20 control, 614.8 Gb/s) were the longest part.
On an idle machine, from a clean clone of 18cdad9, it passed in 2,561 s: the
release 2.3 lane's bench took 2,017 s and its mutants ended at 2,537 s, while
every other lane had ended by 1,080 s. That lane now runs on 8 threads
instead of 4, which was not timed; CI stays over its 20-minute aim.

`make signoff` rebuilds every release from a clean checkout and signs it off,
in four chains side by side at the pinned thread count (release 1.0 and its
two ECOs, 2.0, 2.1, 2.2) with at most two sign-off runs at once. A release's
sign-off waits for the chain that builds its predecessor's routed DEF. Each
chain builds GDS and views, prints the routed DEF checksum, and runs sign-off
and the own checks (scan shift, four-state reset check, targets, pin,
constraint and model checks, assertion cases, unchanged-register proof),
going on past a failing step. Release 2.3 is not in it yet.
From a clean clone of 75695e1 with an empty home it took 12,998 s beside
other runs (R77), rebuilt all six releases with their recorded checksums and
gave SIGNOFF PASS for all six, release 2.0's frozen check included. It ends
with an error on the listed misses alone: release 2.1's `tclk` in its target
check, which stops that release's later own checks, and release 2.0's model
check.

Other targets: `make eco3-bench-record`, `make eco3-candidates`, `make eco3`
(stops at its rewiring, R84), `make eco3-capture-clock`, `make respin`,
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
| `eco/` | Patches of ECO 1 to ECO 3 to the RTL and testbench, and their make rules |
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

The figures above come from commit e81d10d (release 2.2's layout, R73) and b81ab5d (release 2.1's, R66); release 2.3's records from this README's commit, at the runs named.
