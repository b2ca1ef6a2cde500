# =============================================================================
# clock_pair_paths.tcl : core_clk and cfg_clk paths of one corner
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
time_joint_inputs_apart

set corner $::env(TIMING_CORNERS)
set report [open $::env(PAIR_REPORT) w]

# Worst path of one direction, setup or hold
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach kind {setup hold} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "FLOW: no $kind path from $from to $to"
    }
    set path [lindex $paths 0]
    puts $report [format "path %-8s -> %-8s %-2s %-5s %8.2f ps  %s -> %s" $from $to $corner $kind \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report
