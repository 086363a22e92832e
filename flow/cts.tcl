# Clock tree stage of the level named by DESIGN (tile or cluster).
source [file dirname [info script]]/cts_$::env(DESIGN).tcl
