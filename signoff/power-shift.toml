# Power and IR drop on scan shift with random chain data, in shift mode
name = "$level-shift"

[power]
mode = "shift"
# The core clock at the shift period: the functional clock only reaches the
# clock muxes in shift mode, and sign-off holds the workload to the mode's period
workload = "test=shift,seed=6 +period_ns=5"
# Only the shifting itself: the run also loads and reads back in functional mode
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
