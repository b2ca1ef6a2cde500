# =============================================================================
# cts.tcl : clock trees, SRAM clock pins, post-tree repair
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/band_buffers.tcl

load_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree while it is built
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Each SRAM clock pin is taken off its net here and
# joined to the register tree's nearest leaf of the same clock afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin  [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
      error "FLOW: [$inst getName]/[[$iterm getMTerm] getName] is clocked from {$clocks}"
    }
    lappend sram_clock_pins [list $iterm [lindex $clocks 0] [$net getName]]
  }
}
foreach entry $sram_clock_pins {
  [lindex $entry 0] disconnect
}
puts "FLOW: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# Clock wires are estimated on the layer the tree is routed on
set_wire_rc -clock -layer $clock_layer

# Roots at the clock pins, middle of the south edge. The tree buffers are the
# SLVT ones that config.tcl names, about 13% faster than LVT.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew \
  -apply_ndr none

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Net at the root of a clock net, up through the tree's buffers
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock pin nets of registers, by the net at their tree's root
proc leaves_by_root {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match {ICG*} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      dict lappend found [[tree_root $net] getName] [list $net $inst]
    }
  }
  return $found
}

# Each SRAM clock pin gets a buffer of its own, driven from the net above the
# nearest register's leaf buffer, so that its large pin load arrives with
# the registers' edge.
set leaves [leaves_by_root]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set count 0

foreach entry $sram_clock_pins {
  lassign $entry iterm clock old_net
  set macro [$iterm getInst]
  set box   [$iterm getBBox]
  set px    [expr {([$box xMin] + [$box xMax]) / 2}]
  set py    [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $leaves $old_net]} {
    error "FLOW: no register leaf under $old_net for [$macro getName]"
  }
  set best ""
  set best_distance 0
  foreach pair [dict get $leaves $old_net] {
    lassign $pair net inst
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]

  incr count
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$count]
  set net    [odb::dbNet_create $block sram_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, outside the macro's halo
  set macro_box [$macro getBBox]
  set bx [expr {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 3 * $dbu : [$macro_box xMax] + $dbu}]
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED

  puts [format "FLOW: %s/%s by %s from %s, old net %s" [$macro getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$parent getName] $old_net]
}
detailed_placement

# Tree before repair, for its own reports
write_db $::env(STAGE_DIR)/3_1_tree.odb

# -----------------------------------------------------------------------------
# Repair with the constraints read again on the built tree
# -----------------------------------------------------------------------------

# Port budgets now count from the mean register clock arrival
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  with_output_to_variable ::sdc_messages { read_sdc $::env(SDC_FILE) }
  puts $::sdc_messages
  set_propagated_clock [all_clocks]
}
read_constraints_on_tree
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# cfg_clk balanced against core_clk
# -----------------------------------------------------------------------------

# cfg_clk is core_clk divided in the chip's clock unit, and the register
# port's registers exchange data with core_clk registers every cycle. Its
# tree is far smaller, so buffers at its root bring its registers' mean
# arrival to that of core_clk's at the slow corner.
proc sampled_arrival {clock corner} {
  set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  set step [expr {max(1, [llength $pins] / 400)}]
  set head "($clock ^) r "
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [lindex $pins $index]
    if {[get_property [$pin instance] is_macro]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set at [string first $head $text]
    # Behind a scan clock mux a register lists both clocks, one of them cut
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  if {$count == 0} {
    error "FLOW: no register clocked by $clock"
  }
  return [expr {$total / $count}]
}

proc delay_clock_root {port master_name index} {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm $port]
  set net    [$bterm getNet]
  set loads  [$net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${port}_delay_$index]
  set output [odb::dbNet_create $block ${port}_delayed_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 3 * $dbu + $index * $dbu}]
  $buffer setPlacementStatus PLACED
}

set balance [open $::env(REPORT_DIR)/cts_balance.txt w]
for {set index 1} {$index <= $cfg_delay_limit} {incr index} {
  set core_arrival [sampled_arrival core_clk ss]
  set cfg_arrival  [sampled_arrival cfg_clk ss]
  set gap [expr {$core_arrival - $cfg_arrival}]
  puts $balance [format "core_clk %.1f ps, cfg_clk %.1f ps, gap %.1f ps, %d root buffers" \
    $core_arrival $cfg_arrival $gap [expr {$index - 1}]]
  if {$gap < $cfg_delay_step / 2} break
  delay_clock_root cfg_clk $cfg_delay_buffer $index
  detailed_placement
  estimate_parasitics -placement
}
close $balance

read_constraints_on_tree

estimate_parasitics -placement
report_clock_skew > $::env(REPORT_DIR)/cts_skew_before_repair.txt

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
band_repair_buffers
detailed_placement
check_placement
global_connect

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

stage_checks 3_cts {
  check_constraint_names
  check_constrained
  check_macros
  check_supplies 0
}

report_design_area > $::env(REPORT_DIR)/cts_area.txt
report_clock_skew > $::env(REPORT_DIR)/cts_skew.txt
report_clock_latency > $::env(REPORT_DIR)/cts_latency.txt
report_worst_slack -max > $::env(REPORT_DIR)/cts_slack.txt
report_worst_slack -min >> $::env(REPORT_DIR)/cts_slack.txt
report_tns >> $::env(REPORT_DIR)/cts_slack.txt
report_checks -path_delay max -group_path_count 5 > $::env(REPORT_DIR)/cts_paths.txt
report_checks -path_delay min -group_path_count 5 > $::env(REPORT_DIR)/cts_hold_paths.txt

save_stage 3_cts
