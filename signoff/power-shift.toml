# Power and IR drop on scan shift with random chain data, in shift mode
name = "$level-shift"

[power]
mode = "shift"
workload = "test=shift,seed=6"
# Only the shifting itself: the run also loads and reads back in functional mode
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
