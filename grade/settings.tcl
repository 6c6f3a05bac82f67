# TIMING
set core_period 833
