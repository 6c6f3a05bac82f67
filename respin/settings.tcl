# CLOCK TREES
# The first level of each tap's tree and of each gated tree hangs on the tap or gate itself, and the
# early taps are delayed towards the latest tap's mean.
set merge_root_buffers 1
set tap_balance 5.0                   ;# ps between a tap's register mean and its aim
set tap_balance_below 15.0            ;# ps, aim under the latest tap's mean on placed wires
set tap_balance_cells {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# SKEW SCHEDULE
# With the taps' root buffers merged the taps no longer lead the registers by the macros' entries, so
# the macros' chains start at a trunk buffer of their own beside the drop. The pointer copies are late
# sinks by design and get drivers of their own from their tap.
set trunk_fed_groups {map_clk buffer_wclk buffer_rclk}
set macro_trunk_cell BUFx24_ASAP7_75t_SL
set own_leaf_groups {pointer_loop}

# THRESHOLD RECOVERY
# LVT and SLVT cells go back to RVT on the routed wires wherever setup keeps this margin at SS.
set vt_recovery_margin 10.0           ;# ps
set vt_recovery_flavours {L SL}
set vt_recovery_fallback {SL L}
set vt_recovery_batch 200
