# CELLS
# SLVT is the last resort of setup repair, for paths that RVT and LVT leave short.
set last_flavour_cells {*_ASAP7_75t_SL}

# PINS
set pin_shapes grade/pins.tsv

# REPAIR
# The test ports are held at 0 in the functional mode. Their nets are repaired for slew without that, with
# a margin: in R50 the inverse of test_mode stayed an INVx1 on 22 fF, 369 ps routed at sign-off's SS.
set slew_free_ports {test_mode scan_en}
set slew_free_margin 30               ;# percent

