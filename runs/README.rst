Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV and
the constraints of the func mode, in ps, and "ideal" means ideal clocks before
the tree. R20 to R32 are runs of ECO 1, whose "(flow)" figures are the
layout tool's after its repair stages, R34 to R46 are runs of ECO 2 and R47 and later of the 1.2 GHz grade,
whose figures are the layout tool's unless sign-off is named. A record of each run that decided something stands beside this table.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 12 10 10 10 8 16

   * - Run
     - Commit, target
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - R1
     - RTL of 67ed441 at MOVES = 8, ``make synth place``
     - detailed placement
     - +36.4 (ideal)
     - 0
     - not run
     - not run
     - not run
     - 30,004 cells synthesized; die 272.16 x 57.24 um; 54.17% placed
   * - R2
     - a54fb91, ``make synth place``
     - detailed placement
     - +44.4 (ideal)
     - 0
     - not run
     - not run
     - not run
     - 38,253 cells synthesized, 41,999 placed with 2,503 taps; die
       293.76 x 61.56 um; 54.46% placed

   * - R4
     - c002e65, ``make final``, then a whole sign-off run
     - GDS, sign-off
     - +78.0
     - 0
     - -5.7 (shift, SS)
     - 0
     - 278 deck markers (M6.W.2, V7.M7.EN.1); 0 router markers
     - 45,856 cells; hold buffers 3.2%
   * - R5
     - a605883, ``make final``, then a whole sign-off run
     - GDS, sign-off
     - +79.9
     - 0
     - +26.1
     - 0
     - 0
     - 51,198 placed cells; hold buffers 6.9%; 7,216 um2
   * - R6
     - a605883 layout, bench of da53299, whole sign-off run
     - sign-off
     - +79.9
     - 0
     - +26.1
     - 0
     - 0
     - as R5; IR drop 3.01% on VDD
   * - R7
     - d27420f, ``make final``, then ``signoff run --record``; SIGNOFF PASS
     - GDS, sign-off
     - +52.0
     - 0
     - +24.0
     - 0
     - 0
     - 51,204 placed cells; hold buffers 6.97%; 7,205 um2; IR drop 1.36%
   * - R8
     - 22e7e71, ``make signoff`` in a clean clone; SIGNOFF PASS
     - GDS, views, sign-off, own checks
     - +52.0
     - 0
     - +24.0
     - 0
     - 0
     - same layout as R7 (same DEF checksum)
   * - R9
     - de3d243, ``make signoff`` in a clean clone; SIGNOFF PASS
     - GDS, views, sign-off, own checks
     - +52.0
     - 0
     - +24.0
     - 0
     - 0
     - same layout as R7; outline goals pass
   * - R10
     - 3e9e6cc, ``make final``
     - GDS
     - +59.2 (flow)
     - 0
     - +25.5 (flow)
     - 0
     - 0 router markers
     - die 299.70 x 59.94 um; hold buffers 6.73%
   * - R11
     - f6a8f13 with a 5 ps routed hold margin, ``make final``, sign-off layout checks
     - GDS, sign-off in part
     - +64.0
     - 0
     - +16.4
     - 0
     - 0 router markers
     - 47,387 cells; hold buffers 3.62%
   * - R12
     - be165a1, ``make final``
     - GDS
     - +47.5 (flow)
     - 0
     - +17.0 (flow)
     - 0
     - 0 router markers
     - 47,773 cells; hold buffers 3.93%
   * - R13
     - a7a3ae8, ``make final``, whole sign-off run
     - GDS, sign-off
     - +64.2
     - 0
     - +16.6
     - 0
     - 0
     - 47,750 cells; hold buffers 3.91%; record failed on cell area
   * - R14
     - debce74 with the pointer copies fenced, ``make final`` in a scratch copy
     - GDS
     - +40.2 (flow)
     - 0
     - +18.0 (flow)
     - 0
     - 0 router markers
     - not kept
   * - R15
     - ee339b8 with the west ports in bus order, ``make final``
     - GDS
     - +35.3 (flow)
     - 0
     - +17.7 (flow)
     - 0
     - 0 router markers
     - tclk insertion 353.0 ps, over the limit
   * - R16
     - f91e2d7, ``make final``, ``signoff run --record``, own checks; SIGNOFF PASS
     - GDS, sign-off, own checks
     - +37.3
     - 0
     - +17.2
     - 0
     - 0
     - 47,236 cells; hold buffers 3.41%; 6,946 um2; routed DEF MD5
       e20bae193477a96a7dac9216889d6342
   * - R17
     - 3e18432, ``make signoff`` in a clean clone; SIGNOFF PASS
     - GDS, views, sign-off, own checks
     - +37.3
     - 0
     - +17.2
     - 0
     - 0
     - same layout as R16 (DEF MD5 e20bae193477a96a7dac9216889d6342)
   * - R18
     - eedabc9 (release 1.0), ``signoff run --release``; SIGNOFF PASS
     - sign-off
     - +37.3
     - 0
     - +17.2
     - 0
     - 0
     - same layout as R16
   * - R19
     - eedabc9 (release 1.0), ``make signoff`` in a clean clone; SIGNOFF PASS
     - GDS, views, sign-off, own checks
     - +37.3
     - 0
     - +17.2
     - 0
     - 0
     - same layout as R16 (DEF MD5 e20bae193477a96a7dac9216889d6342)
   * - R20
     - bdc9a9a, ``make eco`` (first ECO layout)
     - ECO route and repair
     - -188.2 (flow)
     - not read
     - not read
     - 0
     - 0 router markers
     - 922 patch cells
   * - R21
     - 4373dc3, ``make eco``
     - ECO route and repair
     - -119.2 (flow)
     - -18.1 ns (flow)
     - not read
     - 0
     - 0 router markers
     - 1,433 patch cells, 408 taps
   * - R22
     - 4373dc3 with taps by distance, ``make eco``, sign-off run; FAIL
     - GDS, sign-off
     - -143.1
     - -4.83 ns
     - +17.2
     - 0
     - 0
     - equivalence failed on 33 registers; not kept
   * - R23
     - a667b24, ``make eco``
     - ECO finish, stopped
     - not judged
     - not read
     - not read
     - 0
     - 1,442 router markers
     - 2,067 patch cells, 1,022 taps; not kept
   * - R24
     - fd4c94c, ``make eco``
     - GDS
     - -117.8 (flow)
     - -4.0 ns (flow)
     - +17.5 (flow)
     - 0
     - 0 router markers
     - 695 patch cells, 365 taps
   * - R25
     - 8cc2385, ``make eco``
     - GDS
     - -107.0 (flow)
     - -3.6 ns (flow)
     - +17.5 (flow)
     - 0
     - 0 router markers
     - 307 taps
   * - R26
     - 98d589d, ``make eco``
     - GDS
     - -53.4 (flow)
     - -0.8 ns (flow)
     - +17.5 (flow)
     - 0
     - 0 router markers
     - 713 patch cells, 245 taps
   * - R27
     - fcdacd3, ``make eco``
     - GDS
     - -97.2 (flow)
     - -0.9 ns (flow)
     - +17.5 (flow)
     - 0
     - 0 router markers
     - not kept
   * - R28
     - b32e13f, ``make eco``
     - GDS
     - -55.0 (flow)
     - -0.7 ns (flow)
     - +17.5 (flow)
     - 0
     - 0 router markers
     - 540 taps
   * - R29
     - 26bdc15, ``make eco``, sign-off run; FAIL
     - GDS, sign-off
     - -31.1
     - -0.23 ns
     - +17.2
     - 0
     - 0
     - 12 endpoints on the read data
   * - R30
     - 2370b16, ``make eco``, sign-off run; FAIL on slew
     - GDS, sign-off
     - +20.8
     - 0
     - +17.2
     - 0
     - 0
     - 1,370 cells added
   * - R31
     - d17ebdf, ``make eco``, ``signoff run --record``, own checks; SIGNOFF PASS
     - GDS, views, sign-off, own checks
     - +22.6
     - 0
     - +17.2
     - 0
     - 0
     - 48,356 placed cells; 1,492 added, 372 removed; hold buffers 3.35%
   * - R32
     - b38b085, ``make signoff`` in a clean clone; SIGNOFF PASS for both
     - GDS, views, sign-off and own checks of release 1.0 and ECO 1
     - +22.6
     - 0
     - +17.2
     - 0
     - 0
     - release 1.0 as R16 (DEF MD5 e20bae19...), ECO 1 as R31 (DEF MD5
       31fa194b987f5e14227581ec568876b7); 54 minutes
   * - R33
     - f03d106, ``signoff run signoff/defrag_eco1.toml --release``; SIGNOFF PASS
     - release run of 1.1
     - +22.6
     - 0
     - +17.2
     - 0
     - 0
     - as R31; 999 s
   * - R34
     - ECO 2 on R31's layout, both counters, inputs on signatures
     - rewiring, routing
     - -450.3
     - -836,824
     - +44.2 (SS)
     - 0
     - 0
     - 26 spares, 0 cells added
   * - R35
     - both counters, inputs from buffer trees
     - rewiring, routing
     - -192.8
     - -18,062
     - +44.4 (SS)
     - 0
     - 0
     - 28 spares; 22 misses
   * - R36
     - MATCHED alone, through the mismatch decode
     - rewiring, routing
     - -123.0
     - -2,303
     - +44.1 (SS)
     - 0
     - 0
     - 18 spares
   * - R37
     - inputs by earliest arrival
     - rewiring, routing
     - -325.7
     - -9,744
     - +44.1 (SS)
     - 0
     - 0
     - 18 spares
   * - R38
     - inputs by strongest driver
     - rewiring, routing
     - -186.0
     - -2,907
     - +44.1 (SS)
     - 0
     - 0
     - 18 spares
   * - R39
     - latest decode chooses first
     - rewiring, routing
     - -86.0
     - -2,899
     - +44.1 (SS)
     - 0
     - 0
     - 18 spares
   * - R40
     - rough timing, most constrained first
     - rewiring, routing
     - -124.2
     - -1,039
     - +44.2 (SS)
     - 0
     - 0
     - 18 spares
   * - R41
     - smallest latest estimate; sign-off without function checks; FAIL on slew
     - GDS, sign-off
     - +4.1 (sign-off +19.4)
     - 0
     - +17.2
     - 0
     - 0
     - 18 spares; 269 nets rerouted
   * - R42
     - weak drivers within 10 um, ``make eco2``
     - GDS, views
     - +5.0
     - 0
     - +17.5 (FF)
     - 0
     - 0
     - 24 spares, 74 nets touched; 0 cells added; DEF MD5
       9cba70dca755ad84ba1a3e6cdb8e217b
   * - R43
     - R42's layout, ``signoff run signoff/defrag_eco2.toml --record``, own checks; SIGNOFF PASS
     - GDS, views, sign-off, own checks
     - +23.1
     - 0
     - +17.2
     - 0
     - 0
     - 48,356 placed cells; 0 added, removed, resized or moved; 279 nets rerouted
   * - R44
     - 1.2's bench on 1.1's RTL and the pending run on both, ``make eco2-bench-record``
     - bench (expected to fail)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.1: rearm fails (MATCHED 6 after ARM), 16 of 17; bridgecycle fails on 1.1 and 1.2
   * - R45
     - fd5f5b2, ``signoff run signoff/defrag_eco2.toml --release``; SIGNOFF PASS
     - release run of 1.2
     - +23.1
     - 0
     - +17.2
     - 0
     - 0
     - as R43; 1,833 s beside R46
   * - R46
     - fd5f5b2, ``make signoff`` in a clean clone with an empty home; SIGNOFF PASS for all three
     - GDS, views, sign-off and own checks of releases 1.0, 1.1 and 1.2
     - +23.1
     - 0
     - +17.2
     - 0
     - 0
     - DEF MD5 e20bae19..., 31fa194b..., 9cba70dc... as R16, R31, R42; 4,113 s
   * - R47
     - c1971d4, 1.2 GHz grade baseline: ``make grade-place grade-cts``, classes
     - repair stage (placed, tree built)
     - +24.2 (ideal); -91.5 before repair (13 endpoints, 5 classes); +31.2 after
     - -558.1 before repair; 0 after
     - +11.0 (placed, FF)
     - not run
     - not run
     - 38,790 synthesized; 6,167.0 um2 after scan swap, 53.53%; 46,613 cells
   * - R48
     - fa3f9cf with the pointer at +10 (first at 0: schedule stage stopped), ``make grade``, sign-off
     - GDS, sign-off: FAIL frozen (421 pins moved)
     - +50.6 (sign-off)
     - 0
     - +18.2
     - 0
     - 0
     - 48,537 cells; SLVT 10.4%; hold buffers 3.72%
   * - R49
     - bf4cc01, pins from release 1.2, RVT and LVT synthesis, SLVT last; sign-off
     - GDS, sign-off: FAIL electrical (7 pins at 367 ps)
     - +23.6 (sign-off)
     - 0
     - +15.0
     - 0
     - 0
     - 48,631 cells; SLVT 2.0%; 53.71% start
   * - R50
     - 3119b8e, test ports freed for a slew repair; sign-off stopped
     - GDS, sign-off: FAIL electrical (7 pins at 369 ps)
     - +34.8
     - 0
     - +18.1
     - 0
     - 0
     - 48,478 cells; SLVT 2.1%
   * - R51, R52
     - 3f12469, the freed repair with a 30% margin; R52 its sign-off, stopped
     - GDS, sign-off: FAIL electrical (8 pins, 511 ps worst)
     - +26.4
     - 0
     - +15.6
     - 0
     - 0
     - 48,542 cells; SLVT 2.2%
   * - R53
     - c3e0c97 in ``build/g1200x``, freed nets estimated, slew repaired in the slow hold pass; sign-off
     - GDS, sign-off: all but record pass
     - +25.4 (sign-off)
     - 0
     - +15.0
     - 0
     - 0
     - DEF MD5 faaddca1...
   * - R54, R55
     - c3e0c97, ``make grade``; R55 ``signoff run signoff/defrag_1200.toml --record``, own checks
     - GDS, views, SIGNOFF PASS defrag_1200 (29 checks, 973 s); own checks pass but model-check
     - +25.4 (sign-off)
     - 0
     - +15.0
     - 0
     - 0
     - DEF MD5 faaddca1... as R53; 48,531 cells, 7,074.5 um2; SLVT 2.0%; hold buffers 3.87%
   * - R56
     - 3e12110, ``signoff run signoff/defrag_1200.toml --release``; SIGNOFF PASS
     - release run of 2.0
     - +25.4
     - 0
     - +15.0
     - 0
     - 0
     - 30 checks, record 21 of 21; 1,396 s on 6 threads beside R57
   * - R57
     - 3e12110, ``make signoff`` in a clean clone with an empty home; SIGNOFF PASS for all four
     - GDS, views, sign-off and own checks of releases 1.0, 1.1, 1.2 and 2.0
     - +25.4 (2.0)
     - 0
     - +15.0 (2.0)
     - 0
     - 0
     - DEF MD5 e20bae19..., 31fa194b..., 9cba70dc..., faaddca1...; every own check passed but 2.0's model check (listed), so make ended with exit 2 after 5,936 s
   * - R58
     - release 2.0's layout rebuilt at 730d675 (DEF faaddca1...), ``signoff run --only power`` on the workload and on the moves run (3,600 to 5,580 ns)
     - sign-off power
     - not run
     - not run
     - not run
     - not run
     - not run
     - 134.10 mW workload, 142.65 mW with a move in progress; SRAM clock pins 77.6 mW
   * - R59
     - release 2.0's layout, ``signoff run --only slack,electrical``, flow against sign-off parasitics by net class
     - sign-off timing
     - +25.4 (sign-off)
     - 0
     - +15.0
     - not run
     - not run
     - ``tclk`` 5.6 ps early in the flow's extraction; 5,302 HB cells, 1,768 hold cells on demapper inputs
   * - R60
     - release 2.0's views rebuilt, ``make model-check``
     - views
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``hrdata`` late arcs 9.0 to 9.4 ps slow: an AND5 of co-switching state bits, timed as joint inputs
   * - R61
     - macro gates alone (ICGx4, then ICGx8DC), maps from the trunk at -60 ps, ``make lowpower``
     - GDS
     - +33.6
     - 0
     - +15.3
     - 0
     - 0
     - ``tclk`` 354.0 ps (target script, flow extraction); hold cells 3.57%
   * - R62
     - relays as clock nets, maps at -50 ps from their tap, gates of 32 registers or more sized up, R59's settings
     - GDS
     - +28.9
     - 0
     - +15.3
     - 0
     - 0
     - ``tclk`` 343.2 ps; hold cells 3,629 (3.47%); SLVT 1.8%
   * - R63
     - the whole patch, gates of 16 registers or more sized up
     - GDS
     - +33.2
     - 0
     - +18.2
     - 0
     - 0
     - ``tclk`` 346.4 ps; SLVT 2.5%, LVT 14.1%
   * - R64
     - gates of 32 or more, SLVT leaf trees (``build/g1200lp4``)
     - clock schedule: stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - buffer write chain 9.6 ps late
   * - R65
     - 6cbf0d6, ``make lowpower``; sign-off stopped after 14 checks had passed
     - GDS, views, own checks
     - +31.5
     - 0
     - +17.9
     - 0
     - 0
     - ``tclk`` 346.7 ps; hold cells 3,826 (3.59%), 1,034 from a padding pass at global route and 1,043 from the routed FF pass with no endpoint under its margin
   * - R66
     - b81ab5d, ``make lowpower`` (repair of hold only where an endpoint misses), ``signoff run signoff/defrag_1200_lp.toml --record``, own checks
     - GDS, views, SIGNOFF PASS defrag_1200_lp (29 checks); own checks pass but the target script on tclk
     - +34.7 (sign-off)
     - 0
     - +15.8
     - 0
     - 0
     - DEF MD5 207c622eb7c1933c13a73a8719cf9f49; 47,963 cells, 7,113.2 um2; SLVT 2.9%, LVT 16.9%; hold cells 2,763 (2.75%); power 76.9 mW
   * - R67
     - ad51ad1, ``signoff run signoff/defrag_1200_lp.toml --release``; SIGNOFF PASS
     - release run of 2.1
     - +34.7
     - 0
     - +15.8
     - 0
     - 0
     - 30 checks; 3,367 s on 6 threads beside R68
   * - R68
     - ad51ad1, ``make signoff`` in a clean clone with an empty home
     - GDS of all five; SIGNOFF PASS and own checks of 1.0 to 2.0 (2.0's model check not reached); 2.1 signed off beside it
     - +34.7 (2.1)
     - 0
     - +15.8 (2.1)
     - 0
     - 0
     - DEF MD5 e20bae19..., 31fa194b..., 9cba70dc..., faaddca1..., 207c622e...; SIGNOFF PASS 28, 29, 29, 29 checks for 1.0 to 2.0 and 29 for 2.1 (run beside it in the same clone); 2.1's own checks passed up to the target script, which fails on tclk (350.3 ps) as listed; stopped after 3 h 3 min while repeating 2.1's sign-off
   * - R69
     - release 2.1's layout (R66), ``make clock-report``, ``make hold-cells`` with R66's parasitics
     - baseline
     - not run
     - not run
     - not run
     - not run
     - not run
     - latest pin 328.4 ps behind a context gate's east copy; tap means 287.0 to 318.9 ps; gated lag at most 10.6 ps; 852 scan hops padded at global route
   * - R70
     - release 2.1's placement, clock-tree stage alone: tree builder's skew bound, root buffers merged under gates, taps or both
     - clock tree
     - not run
     - not run
     - not run
     - not run
     - not run
     - placed latest 337.9 (as built), 338.1 and 321.0 (skew bound 8 and 20 ps), 331.6 (gates), 317.3 ps (both)
   * - R71
     - attempt 1: root buffers merged, macros' chains on a trunk of their own, ``make respin-clock-stage``, routed to the test-clock trim
     - test-clock trim
     - +22.4 (global route)
     - 0
     - +10.2
     - 0
     - not run
     - placed ``tclk`` 358.9, ``core_clk`` 326.1, mean 294.6, skew 72.2 ps; 18 hold cells at global route
   * - R72
     - attempt 2: taps balanced to the latest tap, macros' trunk with branches, threshold recovery, ``make respin``, ``signoff run --only timing,electrical``
     - GDS, sign-off timing
     - +4.2 (sign-off)
     - 0
     - +8.9
     - 0
     - 0
     - ``tclk`` 342.2 ps over 340: the maps tap, behind a 51 ps delay cell, became the latest; pointer copies +21.0 ps; 46,274 cells, 6,936.6 um2
   * - R73
     - e81d10d, attempt 3: balance aim 15 ps under the latest tap with buffers, pointer entry 0; ``make respin``, ``make respin-views``, ``signoff run signoff/defrag_1200_lp_respin.toml --record``, own checks
     - GDS, views, SIGNOFF PASS defrag_1200_lp_respin (29 checks), every own check
     - +4.5 (sign-off)
     - 0
     - +8.9
     - 0
     - 0
     - DEF MD5 2b04a15404a03b7c8d3e2eafc0493d07; ``tclk`` 327.0, ``core_clk`` 306.1, mean 285.6 ps; 46,123 cells, 6,923.6 um2; LVT 4.8%, SLVT 1.8%; hold cells 1,354; power 76.3 mW
   * - R74
     - 6c85ab9, ``signoff run signoff/defrag_1200_lp_respin.toml --release``
     - release run of 2.2
     - +4.5
     - 0
     - +8.9
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; 5,889 s on 4 threads beside R75
   * - R75
     - 6c85ab9, ``make signoff THREADS=8`` in a clean clone with an empty home
     - GDS of all six, sign-off and own checks of each
     - +4.5 (2.2)
     - 0
     - +8.9 (2.2)
     - 0
     - 0
     - 10,963 s, exit 2; all six DEF MD5s reproduced (e20bae19, 31fa194b, 9cba70dc, faaddca1, 207c622e, 2b04a154); SIGNOFF PASS for 1.0, 1.1, 1.2, 2.1, 2.2; 2.0 FAIL on its frozen check only, which ran before the chain of 1.0 had built release 1.2's DEF (fixed in 643316a, not rerun); 2.0's model check fails as listed
   * - R76
     - 1409f9c, ``.ci/run`` from a clean clone with an empty home, machine nearly idle
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2,097 s, exit 2: every lock check failed because the clone predated the lock of release 2.3; the rest passed; the function lanes of the frozen releases took up to 2,070 s
   * - R77
     - 75695e1, ``make signoff THREADS=8`` in a clean clone with an empty home
     - GDS of all six, sign-off and own checks of each
     - +4.5 (2.2)
     - 0
     - +8.9 (2.2)
     - 0
     - 0
     - 12,998 s (3 h 37 min) beside this session's other runs, exit 2; all six DEF MD5s reproduced within 56 minutes; SIGNOFF PASS for all six releases, release 2.0's frozen check included (643316a's wait works); failures only as listed: release 2.1's targets check on its tclk of 350.3 ps (which stops the rest of 2.1's own checks) and release 2.0's model check
   * - R78
     - d2cce54, ``make eco3-bench-record`` and the patched bench on scratch copies
     - bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 2.2's sources fail run 9 (bridgecycle, bridgepassed) and the pending run armmismatch; the patched copy passes all twelve runs with seeds 1 and 2; 4 of 4 mutants of the changed line killed
   * - R79
     - 8a3b923, ``make eco3-candidates``, stages ``40_eco3_before``
     - baseline
     - +21.0 (switch flags)
     - not run
     - +87.0 (FF)
     - not run
     - not run
     - 64 changed registers traced with bias registers held; spare groups 3 to 108 um from the contexts; MISMATCHES hold 32 gates against 15 to 18 left, listed open
   * - R80
     - 8a3b923, mapping by strongest driver, ``make eco3``
     - routed, check stage
     - -133.1
     - -6,091.6
     - +33.5
     - 0
     - 0
     - 27 spares; 10 new nets and 19 spare inputs (slew) miss
   * - R81
     - working tree between 3134c39 and d2cce54, inputs by arrival and wire with drive credit
     - routed, check stage
     - -167.7
     - -26,904.3
     - +33.5
     - 0
     - 0
     - 28 spares; every group on the reset's root, 20 slew misses
   * - R82
     - working tree between 3134c39 and d2cce54, no drive credit
     - routed, check stage
     - -132.5
     - -6,965.1
     - +33.5
     - 0
     - 0
     - 26 spares; every new net meets; a state decode of 6.2 ps loaded to 64 um
   * - R83
     - working tree between 3134c39 and d2cce54, 20 ps kept on every tapped net
     - mapping
     - not run
     - not run
     - not run
     - not run
     - not run
     - no circuit: the reset's root has -2.9 ps
   * - R84
     - d2cce54, 20 ps kept on tapped state decodes
     - mapping
     - not run
     - not run
     - not run
     - not run
     - not run
     - no context finds inputs in any group; switch check listed for a functional ECO
   * - R85
     - ``make respin-power``
     - power
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2.1 / 2.2 at TT: workload 76.91 / 76.26, steady 118.03 / 116.96, moves 128.30 / 126.83 mW
   * - R86
     - ``make respin``, then ``make respin`` and ``make lowpower`` after the schedule reasons (f6d99ee)
     - routed
     - as R73, R66
     - as R73, R66
     - as R73, R66
     - 0
     - 0
     - DEF MD5s 2b04a154 (2.2) and 207c622e (2.1) reproduced
   * - R87
     - working tree of 7a81ebc, ``make eco3``
     - clock schedule
     - not run
     - not run
     - not run
     - not run
     - not run
     - one driver for the 48 pointer-copy pins kept no stage under 45 ps slew
   * - R88
     - working tree of 7a81ebc, ``make eco3``, sign-off's layout and timing checks
     - routed, sign-off without function and power
     - +7.8 (sign-off; flow +8.6)
     - 0
     - +8.6 (sign-off FF)
     - 0
     - 0
     - 7,029.8 um2, 46,987 cells; DEF MD5 bbc32641
   * - R89
     - acc2d28, ``make eco3-bench-record`` and scratch copies
     - bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - every new run fails on release 2.2's RTL as recorded and passes on 2.3's
   * - R90
     - acc2d28, ``make eco3-changed-paths``
     - timing of the changed registers
     - +9.8 (offset load)
     - not run
     - +38.2 (FF)
     - not run
     - not run
     - lanes of the new slots +13.3, switch flag +13.7
   * - R91
     - acc2d28, ``signoff run signoff/defrag_1200_eco3.toml --record``
     - sign-off
     - +7.8 (sign-off)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; 76.78 mW, 7,029.8 um2, IR 0.77%, mutants 27/30
   * - R92
     - acc2d28, ``make eco3-own-checks``
     - own checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - every own check passes and refuses its bad input; release pair 480 points argued
   * - R93
     - c40a8df, ``signoff run signoff/defrag_1200_eco3.toml --release``
     - sign-off
     - +7.8 (sign-off)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; the first attempt was killed for memory beside R95
   * - R94
     - 9ddf19d, ``.ci/run`` in a clean clone with an empty home
     - CI
     - not run
     - not run
     - not run
     - not run
     - not run
     - PASS in 1,143 s beside ``make signoff``; from fba266e on an idle machine 904 s
   * - R95
     - 9ddf19d, ``make signoff THREADS=8`` in a clean clone with an empty home
     - all releases to sign-off
     - as each release
     - 0
     - as each release
     - 0
     - 0
     - 6,537 s; seven DEF MD5s reproduced; SIGNOFF PASS for all seven; listed misses only

Records
-------

- R1 and R2 (``r1_r2_size.rst``) cover the first synthesis and the choice of
  MOVES = 16.
- R4 and R5 (``r4_r5_signoff.rst``) cover the first whole sign-off runs and
  what the second fixed.
- R6 and R7 (``r6_r7_signoff.rst``) cover gate-level simulation, IR drop and
  the first passing run.
- R8 and R9 (``r8_release.rst``) cover the whole build from a clean checkout,
  twice.
- R10 to R16 (``r10_r16_outline_hold.rst``) cover the 5:1 die, hold repair per
  corner, the test clock trim and the west pin order.
- R14 (``r14_pointer_copies.rst``) covers the read-pointer copies beside their
  buffer pairs, not kept, and the cause of the setup loss between R6 and R7.
- R17 (``r17_closure.rst``) covers the closed block rebuilt from a clean
  checkout.
- R18 and R19 (``r18_r19_release.rst``) cover release 1.0.
- R20 to R32 (``r20_r32_eco1.rst``) cover ECO 1 on release 1.0's routed
  database, its closure by class and the sign-off of release 1.1.
- R33 to R46 (``r33_r46_eco2.rst``) cover the release run of 1.1, the path
  that limits it, and ECO 2 in the metal layers: how the rewiring is found,
  the spare cells used and left, and the sign-off and release of 1.2.
- R47 to R57 (``r47_r57_grade.rst``) cover the 1.2 GHz grade: the baseline by
  class, the pointer entry, the released pin table, SLVT as the last resort,
  the slew of the test nets and of a fast-corner hold buffer, and the sign-off
  and release of 2.0.
- R58 to R68 (``r58_r68_power.rst``) cover release 2.1: release 2.0's power
  split, the correlation of the flow's parasitics with sign-off's, the hold
  buffers on the demapper inputs, the cause of release 2.0's model check, the
  macro gates on the schedule, the ``tclk`` attempts, and the sign-off and
  release of 2.1.
- R69 to R75 (``r69_r75_respin.rst``) cover release 2.2: release 2.1's clock
  arrivals and hold cells by class, the ideas judged at the clock-tree stage,
  the three attempts on ``tclk``, the threshold recovery, and the sign-off
  and release of 2.2.
- R76 to R85 (``r76_r85_eco3.rst``) cover CI on a nearly idle machine, the
  make signoff run of 643316a's wait, release 2.3's bench on release 2.2's
  sources, the baseline and spare count of ECO 3, the five mappings of the
  switch check that did not close in the metal layers, and the power split of
  releases 2.1 and 2.2.
- R86 to R95 (``r86_r95_release23.rst``) cover release 2.3: the rebuilt
  checksums of releases 2.1 and 2.2 with the schedule reasons, the pointer
  copies' leaf, the new layout, the bench records before and after each mend,
  the slack of the changed paths, the sign-off and own checks, and CI.
