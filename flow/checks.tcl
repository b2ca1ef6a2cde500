# =============================================================================
# checks.tcl : stage checks that stop the flow
# =============================================================================

# Every macro fixed, inside the core, on the placement grid, clear of others
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  set boxes {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "FLOW: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "FLOW: macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0} {
      error "FLOW: macro $name is off the site grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "FLOW: macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Every supply pin on its net, and each supply net one connected grid
proc check_supplies {{floorplan 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "FLOW: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open
      }
    }
  }
  if {$open} {
    error "FLOW: $open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$floorplan} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# No endpoint without a constraint. An endpoint that only a maximum delay
# bounds, such as a reset synchronizer's first stage, counts as constrained.
proc check_constrained {} {
  with_output_to_variable found { check_setup -verbose -unconstrained_endpoints }
  set open {}
  foreach line [split $found \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && ([$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] == 0)} {
      puts "FLOW: input $name is read by nothing"
      continue
    }
    set pins [get_pins -quiet [string map {\[ ? \] ?} $name]]
    if {[llength $pins]} {
      with_output_to_variable path { report_checks -to $pins -format end }
      if {[string match *max_delay* $path]} continue
    }
    lappend open $name
  }
  if {[llength $open]} {
    puts [join $open \n]
    error "FLOW: [llength $open] unconstrained endpoints"
  }
}

# No constraint that names an object that does not exist
proc check_constraint_names {} {
  set missing [regexp -all -inline -line {^.*(not found|names nothing|matches nothing).*$} $::sdc_messages]
  if {[llength $missing]} {
    puts [join $missing \n]
    error "FLOW: the constraints name objects that do not exist"
  }
}

# Stage checks; a failing stage leaves its database for diagnosis
proc stage_checks {name checks} {
  if {[catch {uplevel #0 $checks} message]} {
    write_db $::env(STAGE_DIR)/${name}_failed.odb
    error $message
  }
}
