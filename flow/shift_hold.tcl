# =============================================================================
# shift_hold.tcl : hold repair of the routed design under shift constraints
# =============================================================================

# In shift mode the lane and register clocks come from core_clk, so paths
# that are crossings in func mode, such as a Gray pointer into its
# synchronizer, get a hold check that the func repair never saw. This stage
# pads them on the routed design with the shift constraints loaded.

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -min > $::env(REPORT_DIR)/shift_hold_before.txt
report_checks -path_delay min -group_path_count 5 > $::env(REPORT_DIR)/shift_hold_before_paths.txt

routed_timing_repair \
  -rounds $shift_hold_rounds \
  -hold_margin $shift_hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -skip_design \
  -skip_antennas

global_connect

set markers [finish_routing]
set opens   [wiring_faults]
puts "FLOW: $markers routing markers and $opens wiring faults after the shift hold repair"

stage_checks 5_shift_hold {
  if {$markers || $opens} {
    error "FLOW: the shift hold repair left $markers markers and $opens wiring faults"
  }
  check_placement
  check_supplies 0
}

report_worst_slack -min > $::env(REPORT_DIR)/shift_hold.txt
report_worst_slack -max >> $::env(REPORT_DIR)/shift_hold.txt

save_stage 5_shift_hold
