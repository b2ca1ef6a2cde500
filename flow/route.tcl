# =============================================================================
# route.tcl : global route, repair, fillers, detailed route
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/band_buffers.tcl

# Port budgets count from the built tree
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Layers and rules
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top
set_global_routing_layer_adjustment $signal_bottom-$signal_top $route_adjustment
set_global_routing_layer_adjustment $signal_bottom $route_adjustment_bottom

# Clock trunks, the nets between tree buffers, at double spacing; the
# width tables of M2 to M7 have no double width
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "" : [[[$iterm getInst] getMaster] getName]}
  }] {}]
  if {![llength $loads]} continue
  if {[llength [lsearch -all -inline -not -glob $loads BUF*]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "FLOW: $trunks clock trunk nets at double spacing"

# -----------------------------------------------------------------------------
# Global route and repair on its wires
# -----------------------------------------------------------------------------

global_route -congestion_report_file $::env(REPORT_DIR)/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $::env(REPORT_DIR)/grt_slack_before_repair.txt
report_worst_slack -min >> $::env(REPORT_DIR)/grt_slack_before_repair.txt

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
band_repair_buffers
detailed_placement
check_placement

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max > $::env(REPORT_DIR)/grt_slack.txt
report_worst_slack -min >> $::env(REPORT_DIR)/grt_slack.txt
report_tns >> $::env(REPORT_DIR)/grt_slack.txt
report_checks -path_delay max -group_path_count 5 > $::env(REPORT_DIR)/grt_paths.txt

# Global route database, for judging the placement before detailed routing
write_db $::env(STAGE_DIR)/4_grt.odb

# -----------------------------------------------------------------------------
# Fillers and detailed route
# -----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

detailed_route \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set markers [finish_routing]
set opens   [wiring_faults]
puts "FLOW: $markers routing markers and $opens wiring faults after routing"

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

stage_checks 5_route {
  if {$markers || $opens} {
    error "FLOW: routing left $markers markers and $opens wiring faults"
  }
  check_constraint_names
  check_constrained
  check_macros
  check_supplies 0
}

report_design_area > $::env(REPORT_DIR)/route_area.txt

save_stage 5_route
