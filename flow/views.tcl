# =============================================================================
# views.tcl : hand-off timing view of one corner, and the LEF
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

# One corner a session: with several loaded, a fast view takes slow delays
set corner $::env(VIEW_CORNER)

set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Inputs of a gate that carry one signal are timed one arc at a time, as
# sign-off times the block (integration notes, section on the timing views)
time_joint_inputs_apart

set folder $::env(VIEW_DIR)
file mkdir $folder
write_timing_model -corner $corner -library_name $::env(DESIGN_TOP)_$corner \
  $folder/$::env(DESIGN_TOP)_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_TOP).lef
  write_verilog $folder/$::env(DESIGN_TOP).v
}
