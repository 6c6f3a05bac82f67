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

**Signed off.** `make signoff` from a clean checkout of commit de3d243 (run
R9, and before it R8 on commit 22e7e71) rebuilt the block, ended SIGNOFF
PASS with 29 checks passed, and the project's own checks passed. Its layout is identical to that of run R7
(commit d27420f), whose figures are quoted below unless a row names another. The SRAM
views are typical-only models, so timing through the macros, power and IR
drop are estimates.

## Targets and results

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Clock `core_clk` | 941 ps | setup slack +52.0 ps at SS, every mode | sign-off R7, slack |
| Hold at SS and FF, both modes | >= 0 | +24.0 ps worst (shift, SS) | sign-off R7, slack |
| Throughput | >= 544 Gb/s | 544.1 Gb/s | sign-off R7, bench workload |
| Latency apart from alignment delay | <= 10 cycles | 7 cycles (71 at D = 64) | sign-off R7, bench workload |
| Insertion delay per domain | <= 350 ps | core_clk 320.9, hclk 137.5 ps; tclk 312.9 ps | `make targets` on R7; tclk from the flow's final report |
| Unscheduled skew per domain | <= 80 ps | core_clk 38.4, hclk 2.1 ps; tclk 39.9 ps | `make targets` on R7; tclk from the flow's final report |
| Skew schedule, each group's mean | within 15 ps | maps -3.6, write clocks -7.4, read clocks -7.5, pointer copies +3.3 ps off | `make targets` on R7 |
| Hold buffers | < 10% of cell area | 6.97% (7,303 cells, 502.2 um2) | `make targets` on R7 |
| SLVT share | <= 32% of cells | 6.86% | `make targets` on R7 |
| Static IR drop per rail | <= 3% | VDD 1.30%, VSS 1.36% (estimate) | sign-off R7, ir |
| Starting utilization | 53% | 53.10% | `make targets` on R7 |
| Size | about 50,000 instances placed | 51,204 placed cells (38,049 after synthesis, MOVES = 16) | sign-off R7, placement and size |
| Routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond the stock ones, LVS clean | sign-off R7 |
| Outline | 5:1, frozen | die 293.76 x 61.56 um, core 291.60 x 58.32 um | frozen with the RTL |

`make targets` reads sign-off's SS parasitics and takes late arrivals at SS.
The tclk rows come from the flow's own clock figures in the last layout stage,
because the target script reads the functional constraints only. Power on
the workload is 119.3 mW at TT (sign-off R7), of which 103 mW is the SRAMs'
Liberty power plus the specification's per-macro figures.

## What is closed and what is open

Closed:

- Specification, interface note, register-port note, skew schedule and review
  table (`doc/`), with every review finding covered by a run.
- RTL freeze at commit 8805c74, with the outline in the specification. From
  there an RTL change needs a reason from a report, a review or a failing test.
- Full-size RTL at MOVES = 16, self-checking testbench of twelve runs from the
  interface note, passing on the RTL and on the synthesized and routed
  netlists from four starts each. Coverage is 100% of lines and 99.6% of
  branches (R7). Mutants are caught 29 of 30 over all modules and 20 of 20 in
  control logic (`signoff run --only bench,mutants` on commit fa90a24). The
  one survivor is equivalent (see `tb/README.rst`).
- Constraints for `func` and `shift`, layout from floorplan to GDS with scan
  stitched into 16 chains, and hand-off views (`make views`: GDS, LEF, a
  Liberty model per corner, netlist, SPEF and the constraints).
- Own checks: the scan shift simulation through every chain, the four-state
  check that no control output is unknown after reset, the floorplan and scan
  check, and the target script, each seen to fail on a bad input.
- Flat timing across a hierarchy does not apply: the block is one level.

Open:

- Scan chains are balanced within each clock (15 chains of 532 or 533 flops on
  `core_clk`), while the `hclk` chain holds 128 flops, because the `hclk`
  flops have a chain of their own.
- The hold margin of the repair stages is 30 ps at both corners, because the
  flow reads each mode's constraints once for both corners. A repair stage per
  corner would need fewer hold buffers, and is not written.
- The figures of timing through the SRAMs, power and IR drop rest on
  typical-only SRAM views, and are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, side by side, the sign-off command on the RTL and testbench
(`signoff run signoff/defrag.toml --only lock,design,bench,coverage,mutants`),
and the flow through global placement with scan stitched, the floorplan and
scan check, the equivalence proof of the stitched netlist against the RTL,
and `signoff run --early` on the placed design. `make signoff` rebuilds the
block from a clean checkout to GDS and runs the whole sign-off and the
project's own checks (scan shift simulation, four-state reset check, target
measurements). Targets of their own: `make synth`, `make place`, `make
final`, `make views`, `make scan-sim`, `make xcheck`, `make targets`.

The project needs the `signoff` command installed on the machine, which is
the project's sign-off: only its verdict SIGNOFF PASS signs the block off.
The synthesis, layout, simulation and equivalence tools, their versions and
which step each one runs are listed in [tools/README.rst](tools/README.rst).
OpenROAD and KLayout draw the pictures and merge the GDS. Build results go to
`build/`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, in `rtl/files.f` order |
| `models/` | Simulation models of the two macros |
| `tb/` | Self-checking testbench and reference model |
| `tests/` | Scan shift and four-state benches, and the bad inputs that each own check is seen to refuse |
| `flow/` | Constraints by mode (`flow/constraints/`), layout scripts by stage, own checks |
| `tools/` | Everything that names the team's tools: make includes, synthesis script, equivalence job |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, register port, design review, skew schedule, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
