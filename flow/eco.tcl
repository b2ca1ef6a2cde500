# =============================================================================
# eco.tcl : timing repair on the extracted routed design
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# -----------------------------------------------------------------------------
# Timing on extracted wires, before the change
# -----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max > $::env(REPORT_DIR)/eco_before.txt
report_worst_slack -min >> $::env(REPORT_DIR)/eco_before.txt
report_tns >> $::env(REPORT_DIR)/eco_before.txt
report_checks -path_delay max -group_path_count 5 > $::env(REPORT_DIR)/eco_before_paths.txt
report_checks -path_delay min -group_path_count 5 > $::env(REPORT_DIR)/eco_before_hold_paths.txt

# -----------------------------------------------------------------------------
# Repair rounds: resize and buffer, route the touched nets, extract again
# -----------------------------------------------------------------------------

routed_timing_repair \
  -rounds $eco_rounds \
  -setup_margin $eco_setup_margin \
  -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -skip_antennas

global_connect

set markers [finish_routing]
set opens   [wiring_faults]
puts "FLOW: $markers routing markers and $opens wiring faults after the ECO"

stage_checks 5_eco {
  if {$markers || $opens} {
    error "FLOW: the ECO left $markers markers and $opens wiring faults"
  }
  check_placement
  check_constrained
  check_supplies 0
}

report_worst_slack -max > $::env(REPORT_DIR)/eco_slack.txt
report_worst_slack -min >> $::env(REPORT_DIR)/eco_slack.txt
report_tns >> $::env(REPORT_DIR)/eco_slack.txt

save_stage 5_eco
