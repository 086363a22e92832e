# Placement stage of the level named by DESIGN (tile or cluster).
source [file dirname [info script]]/place_$::env(DESIGN).tcl
