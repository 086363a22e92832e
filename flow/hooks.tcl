# The layout tool's hooks and steps (flow notes: stage scripts).

# Hooks of the layout tool: a file named by PNR_HOOKS may define procs
# flow_hook_NAME, settings that flow_hook NAME calls; without one it does
# nothing. The steps that only the layout tool has (the stage's checks for
# its run record, the repair of missed holds, an abstract with edge detail,
# a mode's SDC) are procs flow_step_NAME, which flow_step NAME calls; a step
# without one stops the stage.
proc flow_hook {name args} {
  if {[info commands flow_hook_$name] eq ""} {
    return ""
  }
  return [flow_hook_$name {*}$args]
}
proc flow_step {name args} {
  if {[info commands flow_step_$name] eq ""} {
    error "flow step $name: no flow_step_$name in PNR_HOOKS ([expr {[info exists ::env(PNR_HOOKS)] ? $::env(PNR_HOOKS) : {not set}}])"
  }
  return [flow_step_$name {*}$args]
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
