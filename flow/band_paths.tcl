# =============================================================================
# band_paths.tcl : pass-through path groups of one corner
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
time_joint_inputs_apart

set corner $::env(TIMING_CORNERS)
set block  [ord::get_db_block]
set report [open $::env(BAND_REPORT) w]

# Bands and the y range of their flops
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / [$block getDbUnitsPerMicron]}
    }]]
  }
  puts $report "band [$region getName] [join $boxes {, }]"
}

# Worst slack of a path group, setup or hold
proc worst {kind from to} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "FLOW: no $kind path in a pass-through group"
  }
  list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

set north_d   [get_pins u_passthrough.stage_north*/D]
set north_clk [get_pins u_passthrough.stage_north*/CLK]
set south_d   [get_pins u_passthrough.stage_south*/D]
set south_clk [get_pins u_passthrough.stage_south*/CLK]
foreach {group from to} [list \
  pt_in_to_north    [get_ports pt_in*] $north_d \
  north_to_south    $north_clk         $south_d \
  south_to_pt_out   $south_clk         [get_ports pt_out*]] {
  foreach kind {setup hold} {
    lassign [worst $kind $from $to] slack start end
    puts $report [format "path %-15s %-2s %-5s %8.2f ps  %s -> %s" $group $corner $kind $slack $start $end]
  }
}
close $report
