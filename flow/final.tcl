# Final stage of the level named by DESIGN (tile or cluster).
source [file dirname [info script]]/final_$::env(DESIGN).tcl
