# =============================================================================
# spares.tcl : spare-cell clusters for metal-only ECOs
# =============================================================================

# Clusters stand on a grid of spare_pitch over the core and on a grid of half
# that pitch over the placed register block and counters. Each cluster's
# inputs are tied low through its own tie cell, its outputs are left open,
# and its flops are clocked by the domain's clock (cfg_clk over the register
# block, core_clk elsewhere) with D, SI and SE tied low. The gates and tie
# cells are kept from repair; the flops stay free, so the tree builder can
# take them as sinks. Spare flops join no scan chain.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_height [expr {$row_pitch / 2}]

# -----------------------------------------------------------------------------
# Free places: rows less macros, their halos and the bands
# -----------------------------------------------------------------------------

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked $box
  }
}

# Free stretches of each row in um, by the row's index from the core's foot
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set ry0 [$box yMin]
  set ry1 [$box yMax]
  set stretches [list [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]]
  foreach blocker $blocked {
    if {[$blocker yMin] >= $ry1 || [$blocker yMax] <= $ry0} continue
    set bx0 [expr {double([$blocker xMin]) / $dbu}]
    set bx1 [expr {double([$blocker xMax]) / $dbu}]
    set kept {}
    foreach stretch $stretches {
      lassign $stretch sx0 sx1
      if {$bx1 <= $sx0 || $bx0 >= $sx1} {
        lappend kept $stretch
        continue
      }
      if {$bx0 > $sx0} { lappend kept [list $sx0 $bx0] }
      if {$bx1 < $sx1} { lappend kept [list $bx1 $sx1] }
    }
    set stretches $kept
  }
  # Rows are cut at the macros, so one height may hold several row pieces
  set index [expr {round((double($ry0) / $dbu - $core_y0) / $row_height)}]
  if {[dict exists $free_rows $index]} {
    set stretches [concat [dict get $free_rows $index] $stretches]
  }
  dict set free_rows $index $stretches
}

# Width of each of a cluster's rows, in um
proc cluster_row_width {cluster} {
  set width 0.0
  foreach {kind master count} $cluster {
    set width [expr {$width + $count * double([[[ord::get_db] findMaster $master] getWidth]) / $::dbu}]
  }
  expr {$width / $::spare_rows}
}

# Nearest place to x, y where spare_rows rows from a row upward each have a
# free stretch for the cluster's row width and 1 um at each end
proc spare_place_near {x y cluster} {
  set half [expr {[cluster_row_width $cluster] / 2 + 1.0}]
  set best {}
  set best_distance 1e9
  dict for {index stretches} $::free_rows {
    set row_y [expr {$::core_y0 + $index * $::row_height}]
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_distance} continue
    foreach stretch $stretches {
      lassign $stretch sx0 sx1
      set lo [expr {$sx0 + $half}]
      set hi [expr {$sx1 - $half}]
      for {set above 1} {$above < $::spare_rows} {incr above} {
        if {![dict exists $::free_rows [expr {$index + $above}]]} {
          set hi -1e9
          break
        }
        set fits 0
        foreach upper [dict get $::free_rows [expr {$index + $above}]] {
          lassign $upper ux0 ux1
          if {$ux0 + $half <= $hi && $ux1 - $half >= $lo} {
            set lo [expr {max($lo, $ux0 + $half)}]
            set hi [expr {min($hi, $ux1 - $half)}]
            set fits 1
            break
          }
        }
        if {!$fits} {
          set hi -1e9
          break
        }
      }
      if {$hi < $lo} continue
      set cx [expr {min(max($x, $lo), $hi)}]
      set distance [expr {abs($cx - $x) + $dy}]
      if {$distance < $best_distance} {
        set best [list $cx $row_y]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "FLOW: no free place for a spare cluster near $x $y"
  }
  return $best
}

# -----------------------------------------------------------------------------
# Cluster sites
# -----------------------------------------------------------------------------

# A site moved onto another by a macro is dropped
proc add_site {tag x y clock cluster spacing} {
  lassign [spare_place_near $x $y $cluster] x y
  foreach site $::sites {
    lassign [lindex $site 1] sx sy
    if {abs($sx - $x) + abs($sy - $y) < $spacing / 2} {
      return
    }
  }
  lappend ::sites [list $tag [list $x $y] $clock $cluster]
}

# Grid over the core
set sites {}
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
for {set row 0} {$row < $lines} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $lines}]
    add_site c $x $y core $spare_cluster $spare_pitch
  }
}

# Box of a unit's placed registers, the outer 2% at each side left out and
# half a fine pitch added round it
proc unit_box {prefix margin} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {![string match $prefix.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / $::dbu}]
    lappend ys [expr {double($y) / $::dbu}]
  }
  if {[llength $xs] < 20} {
    error "FLOW: [llength $xs] placed cells in $prefix"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low  [expr {int([llength $xs] * 0.02)}]
  set high [expr {int([llength $xs] * 0.98)}]
  list [expr {[lindex $xs $low] - $margin}] [expr {[lindex $ys $low] - $margin}] \
    [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]
}

set near_pitch [expr {$spare_pitch / 2}]
foreach unit $spare_near_units tag {r n} clock {cfg core} {
  lassign [unit_box $unit [expr {$near_pitch / 2}]] x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $near_pitch)))}]
  set lines   [expr {max(1, int(ceil(($y1 - $y0) / $near_pitch)))}]
  for {set row 0} {$row < $lines} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $lines}]
      add_site $tag $x $y $clock $spare_near_cluster $near_pitch
    }
  }
}

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

set core_clock_net [[$block findBTerm core_clk] getNet]

# The register block's clock ahead of its clock gates
set counts {}
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  dict incr counts [$net getName]
}
set cfg_clock_net ""
set most 0
dict for {name count} $counts {
  if {$count > $most} {
    set cfg_clock_net [$block findNet $name]
    set most $count
  }
}
if {$cfg_clock_net eq ""} {
  error "FLOW: no clock net found in u_regs"
}
puts "FLOW: spare flops clocked by [$core_clock_net getName] and [$cfg_clock_net getName]"

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set db [ord::get_db]
set numbers {}
set spare_report [open $::env(REPORT_DIR)/spares.txt w]

foreach site $sites {
  lassign $site tag place clock cluster
  lassign $place x y
  dict incr numbers $tag
  set name [format "%s%02d" $tag [dict get $numbers $tag]]
  set clock_net [expr {$clock eq "cfg" ? $cfg_clock_net : $core_clock_net}]
  set tie_net [odb::dbNet_create $block spare_${name}_tie]

  # Cells side by side, a row of the cluster at a time
  set row_width [cluster_row_width $cluster]
  set left   [expr {round(($x - $row_width / 2) / $site_width) * $site_width}]
  set cursor $left
  set level  0
  foreach {kind master_name count} $cluster {
    set master [$db findMaster $master_name]
    set width  [expr {double([$master getWidth]) / $dbu}]
    for {set index 0} {$index < $count} {incr index} {
      if {$cursor + $width > $left + $row_width + 0.6 && $level < $spare_rows - 1} {
        set cursor $left
        incr level
      }
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
      $inst setLocation [expr {round($cursor * $dbu)}] [expr {round(($y + $level * $row_height) * $dbu)}]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + $width}]

      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tielo"} {
          $iterm connect $tie_net
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  puts $spare_report [format "%s  %8.3f %8.3f  %s" $name $x $y [$clock_net getName]]
}
close $spare_report
puts "FLOW: [llength $sites] spare clusters"
