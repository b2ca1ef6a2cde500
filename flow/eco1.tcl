# =============================================================================
# eco1.tcl : functional ECO 1 on the released routed design
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

set block [ord::get_db_block]
set db    [ord::get_db]
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
set report_dir $::env(REPORT_DIR)

# -----------------------------------------------------------------------------
# Released layout: places, masters and timing
# -----------------------------------------------------------------------------

set released_place [dict create]
foreach inst [$block getInsts] {
  dict set released_place [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

read_spef $::env(RELEASED_SPEF)
report_worst_slack -max > $report_dir/eco1_before.txt
report_worst_slack -min >> $report_dir/eco1_before.txt
report_tns >> $report_dir/eco1_before.txt

# -----------------------------------------------------------------------------
# Netlist edit from the revised cones
# -----------------------------------------------------------------------------

global_route -start_incremental

# Names of the netlist escape their brackets in the database
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "FLOW: ECO net $name not found"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "FLOW: ECO instance $name not found"
  }
  return $inst
}

set eco_cells {}
set old_drivers {}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "FLOW: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend ::eco_cells $inst
}

proc eco_rewire {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  if {$old_net ne "NULL"} {
    lappend ::old_drivers $old_net
  }
}

source $::env(ECO_EDIT)
puts "FLOW: [llength $eco_cells] cells added by the edit"

# Dead gates: a cell whose outputs no longer reach a load goes, and its
# inputs are looked at in turn
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set swept {}
set touched_names {}
foreach net $old_drivers {
  lappend touched_names [$net getName]
}
set queue $touched_names
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [net_loads $net]} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend swept "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  foreach output_net $outputs {
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  lappend queue {*}$inputs
  lappend touched_names {*}$inputs
}
puts "FLOW: [llength $swept] dead cells swept"
set swept_file [open $report_dir/eco1_swept.txt w]
puts $swept_file [join $swept \n]
close $swept_file

# -----------------------------------------------------------------------------
# Placement of the new cells, every released cell locked
# -----------------------------------------------------------------------------

# Each new cell starts at the middle of the released cells that it connects
# to; cells fed only by new cells follow in later passes
proc eco_target {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set pending $eco_cells
for {set pass 0} {$pass < 10 && [llength $pending]} {incr pass} {
  set later {}
  foreach inst $pending {
    set target [eco_target $inst]
    if {$target eq {}} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
  }
  set pending $later
}
if {[llength $pending]} {
  error "FLOW: [llength $pending] new cells have no placed neighbour"
}

# -----------------------------------------------------------------------------
# Local repair: only the new cells and the touched nets may change
# -----------------------------------------------------------------------------

foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_names [$net getName]
    }
  }
}
set touched_names [lsort -unique $touched_names]
# Released cells stay where they are through repair and legalization
set released_status {}
foreach inst [$block getInsts] {
  if {[dict exists $released_place [$inst getName]]} {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# Released cells and the nets that the edit did not make are kept out
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells [$inst getName]
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells eco1_*]
unset_dont_touch [get_nets eco1_*]

# Margins in ps; placement estimates read the new wires a little short
set eco1_setup_margin 60
set eco1_hold_margin  0

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco1_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco1_hold_margin

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach name $kept_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 1
}

# Cells that the repair added join the new cells
set eco_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $released_place [$inst getName]]} {
    lappend eco_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched_names [$net getName]
      }
    }
  }
}
puts "FLOW: [llength $eco_cells] new cells after the repair"
set cell_file [open $report_dir/eco1_cells.txt w]
foreach inst $eco_cells {
  puts $cell_file "[$inst getName] [[$inst getMaster] getName]"
}
close $cell_file

# Fillers give way where the new cells land, and the rest are laid again
# under their released names
set fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $released_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $released_status [$inst getName]]
  }
}

set new_boxes {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set removed_fillers {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed_fillers "$name $master_name"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement $filler_cells -prefix ECO1_FILLER_
global_connect
puts "FLOW: $restored fillers laid again, [llength $removed_fillers] gave way"
set filler_file [open $report_dir/eco1_fillers.txt w]
puts $filler_file [join $removed_fillers \n]
close $filler_file

# No released cell may have moved or changed its master, but for the swept ones
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_place $name]} {
    continue
  }
  lassign [dict get $released_place $name] x y master_name
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y} {
    incr moved
    puts "FLOW: released cell $name moved"
  }
}
if {$moved} {
  error "FLOW: $moved released cells moved"
}
check_placement

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

set touched_names [lsort -unique $touched_names]
set rerouted 0
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "FLOW: $rerouted touched nets to route"
set touched_file [open $report_dir/eco1_touched_nets.txt w]
puts $touched_file [join $touched_names \n]
close $touched_file

global_route -end_incremental

detailed_route \
  -output_drc $report_dir/eco1_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set markers [finish_routing]
set opens   [wiring_faults]
puts "FLOW: $markers routing markers and $opens wiring faults after the ECO"

# -----------------------------------------------------------------------------
# Timing of the edited design
# -----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max > $report_dir/eco1_after.txt
report_worst_slack -min >> $report_dir/eco1_after.txt
report_tns >> $report_dir/eco1_after.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 3 > $report_dir/eco1_paths.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 3 > $report_dir/eco1_hold_paths.txt

stage_checks eco1 {
  if {$markers || $opens} {
    error "FLOW: the ECO left $markers markers and $opens wiring faults"
  }
  check_placement
  check_constrained
  check_supplies 0
}

save_stage 5_eco1
