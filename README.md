# Drywall-DEFRAG

Drywall-DEFRAG is the hitless tributary-slot defragmentation block of one 400G
line port of an OTN switch chip. It takes four 128-bit blocks a cycle from the
OPUC4 demapper, stores each in a skew buffer row given by its multiframe phase,
and reads all lanes back at one common pointer towards the switch fabric. When
the far end bridges a live client into new tributary slots, the block aligns
the new copy on the old one, compares them, and at the multiframe named in the
resize overhead takes the client from the new slots, so the fabric sees the
client on the same logical slots before and after. It is hardened flat as one
level, `defrag`, in ASAP7 at 1.0625 GHz, with 16 SRAM macros.

![Routed layout](doc/images/defrag_routed.png)

**Release 1.0** is commit eedabc9. The block is signed off on its 5:1 die.
`signoff run --release` on it ended SIGNOFF PASS (run R18), and `make signoff`
from a clean checkout of it rebuilt the block, ended SIGNOFF PASS and passed
the project's own checks (run R19), as run R17 had done on commit 3e18432. Its
layout is that of run R16 (commit f91e2d7), whose figures are quoted below
unless a row names another, and later commits changed no result. The
chip-level owner's guide to the views is in
[doc/integration.rst](doc/integration.rst). The SRAM views are typical-only
models, so timing through the macros, power and IR drop are estimates.

**Release 1.1** is commit f03d106, ECO 1 on release 1.0's routed database: a
VERIFY register that makes the number of matches before a switch
programmable, `hresp` from a flop of its own, and twelve spare-cell groups.
The RTL and testbench of release 1.0 stay as they are, and the change is a
patch in `eco/` that make applies to a copy. `signoff run
signoff/defrag_eco1.toml --release` on it ended SIGNOFF PASS with 30 checks
(run R33), as `--record` had on the layout of commit d17ebdf (R31), and `make
signoff` from a clean checkout of b38b085 rebuilt both releases with their
recorded DEF checksums and passed every own check (R32). See [Release
1.1](#release-11-eco-1) below.

**Release 1.2** is ECO 2, made in the metal layers alone on release 1.1's
routed database with 24 of ECO 1's spare cells: MATCHED holds at 0 while a
move is ARMED or BRIDGED, so that compares of reads made before an ARM can no
longer verify a move on copies that were never compared (review finding
E1-R7). Release 1.2 is commit fd5f5b2. `signoff run
signoff/defrag_eco2.toml --record` on the layout of run R42 ended SIGNOFF
PASS with 29 checks, no cell added, removed, resized or moved and the base
layers unchanged (R43), and `signoff run signoff/defrag_eco2.toml --release`
on fd5f5b2 ended SIGNOFF PASS with 30 checks (R45). `make signoff` from a
clean checkout of fd5f5b2 with an empty home folder rebuilt releases 1.0 and
1.1 with their recorded routed DEF checksums, built release 1.2 with R42's
(9cba70dca755ad84ba1a3e6cdb8e217b), ended SIGNOFF PASS for all three and
passed every own check on each, in 69 minutes on 8 threads (R46). Later
commits add the check stage's case and change documents only. See [Release
1.2](#release-12-eco-2) below.

## Targets and results

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Clock `core_clk` | 941 ps | setup slack +37.3 ps at SS, every mode | sign-off R16, slack |
| Hold at SS and FF, both modes | >= 0 | +17.2 ps worst (func and shift, FF); +48.8 ps at SS | sign-off R16, slack |
| Throughput | >= 544 Gb/s | 544.1 Gb/s | sign-off R16, bench workload |
| Latency apart from alignment delay | <= 10 cycles | 7 cycles (71 at D = 64) | sign-off R16, bench workload |
| Insertion delay per domain | <= 350 ps | core_clk 323.1, hclk 145.2, tclk 343.5 ps | `make targets` on R16 |
| Unscheduled skew per domain | <= 80 ps | core_clk 50.8, hclk 1.8, tclk 50.8 ps | `make targets` on R16 |
| Skew schedule, each group's mean | within 15 ps | maps -6.3, write clocks -5.1, read clocks -6.5, pointer copies -0.1 ps off | `make targets` on R16 |
| Hold buffers | < 10% of cell area | 3.41% (3,374 cells, 237.0 um2) | `make targets` on R16 |
| SLVT share | <= 32% of cells | 4.27% | `make targets` on R16 |
| Static IR drop per rail | <= 3% | VDD 1.33%, VSS 1.38% (estimate) | sign-off R16, ir |
| Starting utilization | 53% | 53.02% | `make targets` on R16 |
| Size | about 50,000 instances placed | 47,236 placed cells (38,049 after synthesis, MOVES = 16) | sign-off R16, placement and size |
| Routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond the stock ones, LVS clean | sign-off R16 |
| Outline | 5:1, frozen | die 299.70 x 59.94 um (5.00:1, 17,964 um2), core 297.54 x 57.24 um | sign-off R16, goals |

`make targets` reads sign-off's SS parasitics and takes late arrivals at SS,
in a functional pass for `core_clk` and `hclk` and a shift pass for `tclk`.
Each schedule group's members are listed too: the widest group, the read
clocks, spreads 7.2 ps. Power on the workload is 118.9 mW at TT (sign-off R16), of
which 103 mW is the SRAMs' Liberty power plus the specification's per-macro
figures.

## Release 1.1 (ECO 1)

![Routed layout of release 1.1](doc/images/defrag_eco1_routed.png)

`make eco` synthesizes the patched copy, finds the patch against release
1.0's routed netlist (83 registers and ports changed at first, 116 endpoints
with the register stage and the read flag, 34 registers new), brings the new
cones in, sweeps the dead logic, places the new cells with every old cell
locked, stitches each new flop into a chain of its own clock, adds the spare
groups, routes the changed nets and repairs the new cells one corner at a
time. The figures below are from R31 (layout of commit d17ebdf, sign-off
record committed in 14c9108) and `make targets` on it.

| Target (the specification's) | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Setup at SS, both modes | >= 0 | +22.6 ps | +37.3 ps |
| Hold at SS and FF, both modes | >= 0 | +17.2 ps (FF), +48.9 ps (SS) | +17.2, +48.8 ps |
| Insertion delay | <= 350 ps | core_clk 323.7, hclk 145.5, tclk 344.1 ps | 323.1, 145.2, 343.5 ps |
| Unscheduled skew | <= 80 ps | 52.8, 2.1, 52.8 ps | 50.8, 1.8, 50.8 ps |
| Schedule, each group's mean | within 15 ps | maps -7.0, write clocks -5.2, read clocks -6.6, pointer -0.5 ps off | -6.3, -5.1, -6.5, -0.1 ps |
| Hold buffers | < 10% of cell area | 3.35% | 3.41% |
| SLVT share | <= 32% | 4.37% | 4.27% |
| Static IR drop | <= 3% per rail | VDD 1.33%, VSS 1.38% (estimate) | 1.33%, 1.38% |
| Throughput, latency | 544 Gb/s, 10 cycles | 544.1 Gb/s, 7 cycles | same |
| Cells added, removed, nets rerouted | the ECO's goals | 1,492 (929 to 1,766), 372 (at most 761), 3,635 (at most 3,716) | |
| Placed cells | about 50,000 | 48,356 | 47,236 |

The frozen table of `signoff/defrag_eco1.toml` holds placement, pins, pin
order, outline and the clock tree to release 1.0's routed DEF, but for the
372 swept cells, the 34 new registers and the 24 spare flops, listed in the
generated `signoff/defrag_eco1_swept.toml`. `make model-check` passes on the
ECO's views, `hresp` included (0.08 ps), and the other own checks pass as on
release 1.0. How the ECO closed, class by class, is in
[runs/r20_r32_eco1.rst](runs/r20_r32_eco1.rst).

Setup at SS fell from +37.3 ps to +22.6 ps. The path that limits release 1.1
runs from `u_move_ctrl.engine_delta_q[6]` to
`u_move_ctrl.g_context[0].state_q[2]`: the new offset's adder, the alignment
window compare, the decode of a legal and not yet passed alignment that fans
out to all 16 contexts, and the context's next state. In release 1.0 the same
path had +117.9 ps (layout tool, `make eco2-limit-path`). ECO 1 put its new
next-state cells of the VERIFIED transition (an AO331x2 of 110 ps and an
inverter) and a tap buffer of 77 ps on the decode net onto it, 94 ps in all,
which leaves +23.1 ps there (+22.6 ps in sign-off). See
[runs/r33_r46_eco2.rst](runs/r33_r46_eco2.rst).

## Release 1.2 (ECO 2)

![Routed layout of release 1.2](doc/images/defrag_eco2_routed.png)

`make eco2` synthesizes the patched copy (the patch applies on top of ECO 1's
copy), traces the 256 changed MATCHED bits back to the signals that keep or
clear them and to each context's state decode, takes release 1.1's slack
through each candidate, and maps each context onto one or two spare gates of
the move controller's groups by the smallest latest estimate. The rewiring
stage adds, removes, resizes and moves no cell. The routing stage reroutes
the 74 touched nets incrementally, and a check stage per corner judges every
path and pin. No spare buffer was needed. Figures from R43 (layout of run
R42) and `make targets` on it:

| Target (the specification's) | Limit | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Setup at SS, both modes | >= 0 | +23.1 ps | +22.6 ps |
| Hold at SS and FF, both modes | >= 0 | +17.2 ps (FF), +48.9 ps (SS) | same |
| Insertion delay | <= 350 ps | core_clk 323.8, hclk 145.5, tclk 344.2 ps | 323.7, 145.5, 344.1 ps |
| Unscheduled skew | <= 80 ps | 52.8, 2.1, 52.8 ps | same |
| Schedule, each group's mean | within 15 ps | maps -7.2, write clocks -5.2, read clocks -6.6, pointer -0.7 ps off | -7.0, -5.2, -6.6, -0.5 ps |
| Hold buffers | < 10% of cell area | 3.35% | 3.35% |
| SLVT share | <= 32% | 4.37% | 4.37% |
| Static IR drop | <= 3% per rail | VSS 1.38% worst (estimate) | VDD 1.33%, VSS 1.38% |
| Throughput, latency | 544 Gb/s, 10 cycles | 544.1 Gb/s, 7 cycles | same |
| Cells added, removed, resized, moved | the ECO's goals: none | 0, 0, 0, 0 | |
| Nets rerouted | at most 370 | 279 | |
| Bench, coverage, mutants | all pass, bars | 17 of 17; 100% lines, 99.66% branches; 29 of 30, 20 of 20 | 17 of 17; same |

MISMATCHES could not be held as well: a spare gate in series with each
context's arm clear missed setup by up to 193 ps in 22 places (R35), so it is
kept as in release 1.1 and the interface note states its late count (review
finding E2-S1). The switch check in the bridge cycle (E2-5) was tried once
and not mapped (see the review table), and is left for a later change. The
spare cells used, their wires and slack, and what is left of each group are
in [runs/r33_r46_eco2.rst](runs/r33_r46_eco2.rst) and
[doc/integration.rst](doc/integration.rst).

## What is closed and what is open

Closed:

- Specification, interface note, register-port note, skew schedule and review
  table (`doc/`), with every review finding covered by a run.
- RTL freeze at commit 8805c74, with the outline in the specification. From
  there an RTL change needs a reason from a report, a review or a failing test.
- Outline on a 5:1 die at 53.0% starting utilization, held by the
  specification's limits on die area and aspect (R10 to R16).
- Full-size RTL at MOVES = 16, self-checking testbench of twelve runs from the
  interface note, passing on the RTL and on the synthesized and routed
  netlists from four starts each. Coverage is 100% of lines and 99.6% of
  branches, and mutants are caught 29 of 30 over all modules and 20 of 20 in
  control logic (R16). The one survivor is equivalent (see `tb/README.rst`).
- Constraints for `func` and `shift`, layout from floorplan to GDS with scan
  stitched into 16 chains, hold repaired on the routed wires one corner at a
  time (3.41% of the cell area, from 6.97% in R7), and hand-off views (`make
  views`: GDS, LEF, a Liberty model per mode and corner, netlist, SPEF, the
  block's constraints and plain SDC per mode and corner with the skew
  schedule). See [doc/integration.rst](doc/integration.rst).
- Own checks: the scan shift simulation through every chain, the four-state
  check that no control output is unknown after reset, the floorplan and scan
  check, the target script (both modes), the pin check of the abstract
  against the routed layout, and the check that the plain constraints time
  the block as its own do, each seen to fail on a bad input.
- Flat timing across a hierarchy does not apply: the block is one level.
- ECO 1 (release 1.1): the VERIFY register specified in the interface note,
  the RTL patch, the testbench and reference model written from the
  specification (bench 17 of 17, coverage 100% of lines, mutants 29 of 30 and
  20 of 20), the independent review of the change (14 findings, E1-1 to
  E1-R9, in the review table), the ECO stages on the frozen database, the
  views of release 1.1 and SIGNOFF PASS of `signoff/defrag_eco1.toml` (R31),
  with every own check passing on the ECO's layout. Its release run ended
  SIGNOFF PASS (R33).
- ECO 2 (release 1.2): the rule for MATCHED after ARM in the interface note,
  the RTL patch, the reference model and the rearm cases written from the
  note (they fail on release 1.1's RTL and pass on 1.2), the independent
  review (E2-R1 to E2-R5, with E2-1 to E2-5 and E2-S1), the metal-only stages
  on release 1.1's database with 24 spare cells and no cell added, removed,
  resized or moved, the views of release 1.2 and SIGNOFF PASS of
  `signoff/defrag_eco2.toml` with 29 checks (R43), with every own check
  passing on its layout.

Open:

- `make model-check` fails on release 1.0: the Liberty model gives `hresp`
  13.6 ps less hold slack at SS (6.9 ps at FF) than the flat block, over its
  3 ps tolerance, because the model writer takes two inputs of the gate
  ahead of `hresp` as switching together (R16). Release 1.1 drives `hresp`
  from a flop, and the check passes on its views.
- The spare flops have no scan input (Drywall-DEFRAG design review, E1-R6).
- MISMATCHES may count compares of reads made in the three cycles before an
  ARM, as in release 1.1, because holding it too missed timing in the metal
  layers (E2-S1). No state, event or result depends on it.
- A compare in the bridge cycle of an owned overhead block with MFN 0 fails
  the move with result 2 in every release (E2-5). The testbench run
  `bridgecycle` stands in `tb/runs_pending.txt` of the patch and fails on
  releases 1.1 and 1.2 (R44), and the interface note states the fault.
- The rearm cases rely on an ARM reaching the core within about 20 cycles of
  its address phase, and the model lets up to 112 late mismatches pass where
  release 1.2 shows 12, with no lower bound.
- ECO 2's rewiring finds changed registers by signatures, so a change that
  random patterns rarely excite could be missed. Each new signal is proved
  exactly, and sign-off's equivalence check proves the whole netlist (R43).
- ECO 2's repair stage only checks each corner and stops on any miss. It has
  no spare-buffer repair of its own, because no miss was left once the
  assignment was timed (R42). Its check of every pin's limits was added after
  sign-off found the slew misses of R41. `make eco2-repair-case` runs the stage
  with a 20 ps slew limit, and it stops on 179,528 pins.
- After ECO 2 the move controller's groups hold 42 gates and 12 flops, 8 of
  the gates in the two groups within 20 um of the contexts' counters (E2-S1).
- The patch search reuses a routed net wider than 18 inputs on equal inputs
  and signatures without a proof of its own; sign-off's equivalence check
  proves the whole ECO netlist (R31).
- tclk's insertion delay is 343.5 ps against 350 ps. tclk enters on the west
  edge and reaches the core clock mux at the middle of the north edge about
  30 ps after `core_clk` does.
- Placed cells are 47,236, under the specification's figure of about 50,000,
  since hold repair per corner needs fewer buffers. Nothing was added to make
  up the count.
- Scan chains are balanced within each clock (15 chains of 532 or 533 flops on
  `core_clk`), while the `hclk` chain holds 128 flops, because the `hclk`
  flops have a chain of their own.
- The figures of timing through the SRAMs, power and IR drop rest on
  typical-only SRAM views, and are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, side by side, the sign-off command on the RTL and testbench of
release 1.0 (`signoff run signoff/defrag.toml --only
lock,design,bench,coverage,mutants`), the same on the patched copies of ECO
1 (`signoff/defrag_eco1.toml`) and ECO 2 (`signoff/defrag_eco2.toml`), and
the flow through global placement with
scan stitched, the floorplan and scan check, the equivalence proof of the
stitched netlist against the RTL, and `signoff run --early` on the placed
design. `make signoff` rebuilds release 1.0 from a clean checkout to GDS,
prints its routed DEF checksum, runs its whole sign-off and the project's own
checks (scan shift simulation, four-state reset check, target measurements,
pin, constraint and model checks), then builds ECO 1 on that database, signs
it off and runs the same own checks on it, with `make model-check` and the
check of the generated frozen list, and then does the same for ECO 2 on ECO
1's database. It prints each release's routed DEF checksum. The whole run
took 69 minutes on 8 threads from a clean checkout of fd5f5b2 (R46, with the
release run R45 beside it), and `make ci` about 11 minutes.
Targets of their own: `make synth`, `make place`, `make final`, `make
views`, `make eco`, `make eco-views`, `make eco-own-checks`, `make eco2`,
`make eco2-views`, `make eco2-own-checks`, `make eco2-limit-path`, `make
eco2-bench-record` (release 1.2's bench on release 1.1's RTL and the pending
runs, expected to fail), `make scan-sim`, `make xcheck`, `make targets`, `make
check-pins`, `make views-check`, `make model-check`, `make
compare-extraction`.

The project needs the `signoff` command installed on the machine, which is
the project's sign-off: only its verdict SIGNOFF PASS signs the block off.
The synthesis, layout, simulation and equivalence tools, their versions and
which step each one runs are listed in [tools/README.rst](tools/README.rst).
OpenROAD and KLayout draw the pictures and merge the GDS. Build results go to
`build/`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file, in `rtl/files.f` order |
| `eco/` | ECO 1 and ECO 2: the patches to the RTL and testbench, and the make rules that apply them to copies |
| `models/` | Simulation models of the two macros |
| `tb/` | Self-checking testbench and reference model |
| `tests/` | Scan shift and four-state benches, and the bad inputs that each own check is seen to refuse |
| `flow/` | Constraints by mode (`flow/constraints/`), layout scripts by stage, ECO 1's stages (`flow/eco/`), ECO 2's rewiring and stages (`flow/eco2/`), own checks |
| `tools/` | Everything that names the team's tools: make includes, synthesis script, equivalence job |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, register port, design review, skew schedule, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
