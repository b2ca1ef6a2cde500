# =============================================================================
# place.tcl : global placement, scan stitch, repair
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

load_design
source $flow_dir/bands.tcl

# -----------------------------------------------------------------------------
# First placement, which orders the scan chains
# -----------------------------------------------------------------------------

global_placement -skip_io -density $place_density
source $flow_dir/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Timing-driven placement and repair
# -----------------------------------------------------------------------------

global_placement -skip_io -timing_driven -density $place_density
estimate_parasitics -placement

# A buffer at every port that switches. The port buffering leaves out the
# test inputs, which case analysis holds in both modes, so they get theirs
# by hand.
buffer_ports
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
band_port_buffers

# Spare clusters on the placed design, ahead of repair
source $flow_dir/spares.tcl

repair_design
repair_timing -setup
detailed_placement
check_placement

# Scan buffers and repair cells join the supplies
global_connect

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

check_constraint_names
check_constrained
check_macros
check_supplies 0

report_design_area > $::env(REPORT_DIR)/place_area.txt
report_worst_slack -max > $::env(REPORT_DIR)/place_slack.txt
report_worst_slack -min >> $::env(REPORT_DIR)/place_slack.txt
report_tns >> $::env(REPORT_DIR)/place_slack.txt
report_checks -path_delay max -group_path_count 5 > $::env(REPORT_DIR)/place_paths.txt

save_stage 2_place
