# TIMING
# SLVT is the last resort of setup repair, for paths that RVT and LVT leave short.
set last_flavour_cells {*_ASAP7_75t_SL}

# PINS
set pin_shapes grade/pins.tsv
