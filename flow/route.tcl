# Routing stage of the level named by DESIGN (tile or cluster).
source [file dirname [info script]]/route_$::env(DESIGN).tcl
