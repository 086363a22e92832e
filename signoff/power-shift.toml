# Power and IR drop on scan shift with random chain data, in shift mode
name = "$level-shift"

[power]
mode = "shift"
workload = "test=shift"
