# Hand-off views of the level named by DESIGN (tile or cluster).
source [file dirname [info script]]/views_$::env(DESIGN).tcl
