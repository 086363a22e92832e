# Settings of the layout tool that OpenROAD's commands do not reach. The
# make include names this file in PNR_HOOKS; flow/setup.tcl sources it, and
# the stages call each proc through flow_hook, which does nothing where a
# proc is missing.

# After a stage has read its database. The tool's repair buffers nets into
# inputs of hardened blocks and over them against crosstalk that no limit
# asks for (message RSZ-9972): in release 1.1 that put about 5,400 buffers
# on the top's global routes, one on nearly every net to a tile or an SRAM.
# Sign-off holds nets to the slew, load and fanout limits and to timing on
# extracted wires; these cures are turned off, and the timing and the limits
# decide every buffer.
proc flow_hook_design_read {} {
  set_signoff_parts -noise_cures 0
}

# Repair of the nets under case analysis (scan_en, test_mode). The tool's
# repair leaves a port's net under set_case_analysis alone (RSZ-9702) unless
# asked: asked here, it buffers them for slew and load with the case
# analysis kept, so that no mode times them as data.
proc flow_hook_repair_constant_nets {args} {
  repair_design -case_ports {*}$args
}
