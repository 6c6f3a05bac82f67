R6 and R7: gate-level simulation, IR drop and the first passing run
===================================================================

R6 took the layout of commit a605883, unchanged, with the testbench of commit
da53299 through ``signoff run signoff/defrag.toml``. Gate-level simulation
and power passed for the first time, and the pending list still named them,
so both failed as stale rows. One figure missed:

.. code-block:: text

   OPEN  ir  drop/VDD: 3.0059 % (at most 3), 21 mV at
             u_lookup.g_lane[0].u_map_standby.u_macro (166.993, 57.6)
             drop/VSS: 2.5401 % (at most 3), 17.8 mV at the same macro
   PASS  power  total: 119.3 mW on the run test=workload, mode func, corner TT

- The gate-level runs had failed in R5 from random and all-ones starts with
  ``fab_valid 1010 with no read that explains it`` at 7 ns. The netlist was
  not at fault. The testbench's reference model kept its history of observed
  ``fab_valid`` values uninitialized and marked empty entries with cycle -1,
  so at cycle 8 it looked back nine cycles, found that mark and judged a
  random value from before reset had acted. The history now starts empty and
  its mark can match no cycle (commit da53299).
- All four standby maps dropped 21 mV, and all four active maps 11.5 mV,
  whatever their row. The standby column lies midway between two M9 straps
  24 um apart and the active column 3 um from one, so about 10 mV was lost
  along the 0.544 um M8 straps. The M8 straps cannot be wider, because their
  via stacks would break M6.W.2 (R4). The M9 pitch was halved to 12 um.
- Sign-off counts each macro at its Liberty power plus the specification's
  figure (4.0 mW for each map and 8.9 mW for each buffer in this run, against
  the specification's 1 mW and 3 mW), so the drop is an estimate on the high
  side.

R7 took commit d27420f, with the M9 straps at 12 um and the outline frozen at
216 rows of 5,400 sites (the same outline as before), through ``make final``
and ``signoff run signoff/defrag.toml --record``. It ended SIGNOFF PASS with
28 checks passed, and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  ir  drop/VDD: 1.302 % (at most 3), 9.11 mV at u_lookup.g_lane[0].u_map_active.u_macro
             drop/VSS: 1.357 % (at most 3), 9.5 mV at u_lookup.g_lane[0].u_map_standby.u_macro
   PASS  slack  setup/func/SS: 0.051983 ns, u_core_regs.reference_q[0] to u_pointer.advance_q
                hold/shift/SS: 0.024004 ns, u_core_port.acknowledge to u_host.u_acknowledge_sync.sync_first
   PASS  gatesim  24 of 24 items passed
   SIGNOFF PASS defrag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Setup slack at SS
     - +79.9 ps
     - +52.0 ps
   * - Worst hold slack
     - +26.1 ps
     - +24.0 ps
   * - IR drop, VDD and VSS
     - 3.01%, 2.54%
     - 1.30%, 1.36%
   * - Power at TT, workload
     - 119.3 mW
     - 119.3 mW
   * - Placed cells
     - 51,198
     - 51,204

Setup lost 28 ps although nothing but the M9 straps changed. The worst path
is still the reference-lane register into the pointer copies. The margin is
still 52 ps, so this was left here. The R14 record traces the loss to the
repair stage's cell moves off the rails with the most IR drop, which read the
grid.

The project's own checks ran on the R7 layout. The scan shift simulation
passed all 16 chains and refused a broken one, the four-state check passed
and refused a register without reset, and the target script met every target.
The target script first counted only 55 hold buffers (0.05% of the area),
because it looked for the names that repair gives and missed the 7,248 that
the flow's hold stages rename, while the flow's report counted only those
7,248. Both now count all 7,303 (502.2 um2, 6.97% of the cell area). The
rebuilt layout is identical to R7's (same DEF and netlist checksums).

.. code-block:: text

   TARGET insertion_delay_core_clk 320.9 350.0 PASS
   TARGET unscheduled_skew_core_clk 38.4 80.0 PASS
   TARGET insertion_delay_hclk 137.5 350.0 PASS
   TARGET unscheduled_skew_hclk 2.1 80.0 PASS
   TARGET schedule_map_clk -63.6 -75..-45 PASS
   TARGET schedule_buffer_wclk -57.4 -65..-35 PASS
   TARGET schedule_buffer_rclk -57.5 -65..-35 PASS
   TARGET schedule_pointer_loop 23.3 5..35 PASS
   TARGET hold_buffer_area 6.97 10.0 PASS
   TARGET slvt_share 6.86 32.0 PASS
   TARGET start_utilization 53.10 52..56 PASS

The target script reads sign-off's SS parasitics and takes late arrivals, so
its insertion delays stand above the flow's report, which takes the mean of
early and late on the flow's own extraction (core_clk 283 ps, schedule errors
+5.6, -1.0, -1.0 and +5.4 ps).
