# Floorplan stage of the level named by DESIGN (tile or cluster).
source [file dirname [info script]]/floorplan_$::env(DESIGN).tcl
