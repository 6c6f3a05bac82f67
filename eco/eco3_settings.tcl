# SKEW SCHEDULE
# The pointer copies of release 2.3 spread over about 30 um of the core's height, against 20 um in release
# 2.2, and one driver for all 48 clock pins left no delay stage that keeps the edges under the slew limit.
# Two drivers, each for the copies of its half, keep the leaf short.
set schedule_leaf_load 16.0           ;# fF on one pointer driver
