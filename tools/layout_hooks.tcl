# =============================================================================
# layout_hooks.tcl : the router's own commands under the names that the
# layout scripts in flow/ call
# =============================================================================
#
# flow/setup.tcl sources this file (LAYOUT_HOOKS, set by tools.mk), so that
# the layout scripts name only OpenROAD's commands and these procedures.

# Repair rounds on the routed design: resize and buffer, route the touched
# nets, extract again
proc routed_timing_repair {args} {
  repair_routed_timing {*}$args
}

# Ends detailed routing; returns the number of routing markers left
proc finish_routing {} {
  return [finish_route]
}

# Returns the number of opens and other wiring faults of the routed design
proc wiring_faults {} {
  return [check_wiring]
}

# The router's timer takes the inputs of a gate that carry one signal as
# switching together (its default), which makes the early arrival through
# them earlier. Sign-off times each such input on its own arc. The timing
# views are written the way sign-off times the block, so that a top timed
# with the views agrees with the block's sign-off timing.
proc time_joint_inputs_apart {} {
  set_joint_inputs 0
}

# Joined inputs timed as switching together, the router's default, as a
# chip's top may time the block flat
proc time_joint_inputs_together {} {
  set_joint_inputs 1
}
