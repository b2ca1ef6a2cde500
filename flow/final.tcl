# =============================================================================
# final.tcl : final database, extraction and reports
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]

# Database, DEF and netlist before extraction, which drops the router's patches
save_stage 6_final

# -----------------------------------------------------------------------------
# Extraction, one rules set for every corner
# -----------------------------------------------------------------------------

set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(STAGE_DIR)/6_final.spef
read_spef $::env(STAGE_DIR)/6_final.spef

# -----------------------------------------------------------------------------
# Reports, a corner at a time
# -----------------------------------------------------------------------------

foreach corner {ss tt ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 > $::env(REPORT_DIR)/final_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 3 > $::env(REPORT_DIR)/final_hold_paths_$corner.txt
  report_clock_skew -scenes $corner > $::env(REPORT_DIR)/final_skew_$corner.txt
}
report_worst_slack -max > $::env(REPORT_DIR)/final_slack.txt
report_worst_slack -min >> $::env(REPORT_DIR)/final_slack.txt
report_tns >> $::env(REPORT_DIR)/final_slack.txt
report_design_area > $::env(REPORT_DIR)/final_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/final_electrical.txt
