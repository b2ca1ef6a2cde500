# =============================================================================
# hold_report.tcl : worst hold of one mode and corner, joined inputs both ways
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set mode   $::env(HOLD_MODE)
set corner $::env(TIMING_CORNERS)
set report [open $::env(HOLD_REPORT) w]

# Worst hold path, its slack in ps and its ends
proc worst_hold {} {
  set path ""
  foreach candidate [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    error "FLOW: no hold path found"
  }
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to   [get_full_name [get_property $path endpoint]]
  return [list $slack $from $to]
}

# Endpoints within 20 ps of a hold miss, which show a shift of the whole
# distribution where the worst path has no joined inputs
proc near_hold_count {} {
  llength [find_timing_paths -path_delay min -slack_max 20 -group_path_count 1000000 -endpoint_path_count 1]
}

foreach way {together apart} {
  time_joint_inputs_$way
  lassign [worst_hold] slack from to
  puts $report [format "hold %-5s %-2s %-8s %8.2f ps  %s -> %s  near %d" $mode $corner $way $slack $from $to [near_hold_count]]
  report_checks -path_delay min -format full_clock_expanded -digits 2 > $::env(HOLD_REPORT).$way.paths
}
close $report
