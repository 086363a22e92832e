# Power and IR drop on the sustained workload, in functional mode
[power]
mode = "func"
workload = "test=workload"
