# ECO stage of the level named by DESIGN, on its routed database.
source [file dirname [info script]]/eco_$::env(DESIGN).tcl
