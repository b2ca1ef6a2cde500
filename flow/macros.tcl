# =============================================================================
# macros.tcl : SRAM placement by query
# =============================================================================

# Core box in um
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_cx [expr {($core_x0 + $core_x1) / 2}]

# Places one SRAM with its lower left corner near x y, fixed, with a halo
# that keeps cells off its edges. MY turns the west pin edge to the east.
proc place_sram {inst x y orient} {
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round(($y - $::core_y0) / $::row_pitch) * $::row_pitch + $::core_y0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set halo [expr {round($::macro_halo * $::dbu)}]
  odb::dbBlockage_create $::block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# As place_sram, with x kept as given
proc place_sram_exact {inst x y orient} {
  set y [expr {round(($y - $::core_y0) / $::row_pitch) * $::row_pitch + $::core_y0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set halo [expr {round($::macro_halo * $::dbu)}]
  odb::dbBlockage_create $::block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Width and height of a macro master in um
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Instances of one master, in name order, whose names match or avoid a pattern
proc find_srams {master pattern match} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[string match $pattern [$inst getName]] == $match} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

set deskew_rams  [find_srams fakeregfile_128x64 *deskew* 1]
set staging_rams [find_srams fakeregfile_128x64 *deskew* 0]
set replay_rams  [find_srams fakeram_256x128 * 1]

foreach {group count} [list deskew_rams 4 staging_rams 4 replay_rams 4] {
  if {[llength [set $group]] != $count} {
    error "FLOW: $group has [llength [set $group]] instances, $count expected"
  }
}

lassign [master_size fakeregfile_128x64] regfile_width regfile_height
lassign [master_size fakeram_256x128] ram_width ram_height
set core_height [expr {$core_y1 - $core_y0}]

# -----------------------------------------------------------------------------
# Deskew column at the west, one SRAM per lane at the lane's height
# -----------------------------------------------------------------------------

# Lane 0 takes the north quarter. Pins face east toward the reorder logic.
set column_x    [expr {$core_x0 + $lane_front_width}]
set column_need [expr {4 * $regfile_height + 3 * $macro_back_gap}]
set quarter     [expr {$core_height / 4}]

if {$core_height >= $column_need} {
  foreach inst $deskew_rams lane {0 1 2 3} {
    set centre [expr {$core_y1 - ($lane + 0.5) * $quarter}]
    set y [expr {min(max($centre - $regfile_height / 2, $core_y0), $core_y1 - $regfile_height)}]
    place_sram $inst $column_x $y MY
  }
} else {
  # Core too short for one column: two columns of two, lanes 0 and 1 north
  set second_x [expr {$column_x + $regfile_width + $macro_pin_channel}]
  foreach inst $deskew_rams lane {0 1 2 3} {
    set x [expr {$lane % 2 ? $second_x : $column_x}]
    set half [expr {$lane < 2 ? $core_y1 - $core_height / 4 : $core_y0 + $core_height / 4}]
    place_sram $inst $x [expr {$half - $regfile_height / 2}] MY
  }
}

# -----------------------------------------------------------------------------
# Replay row along the north edge of the east third
# -----------------------------------------------------------------------------

# Two mirrored pairs flush with the north and east edges, bank 0 at the west;
# each pair faces its own channel,
# and the pairs stand back to back.
set replay_width [expr {4 * $ram_width + 2 * $replay_channel + $macro_back_gap}]
set replay_x0    [expr {$core_x1 - $replay_width}]
set replay_y     [expr {$core_y1 - $ram_height}]

set x $replay_x0
foreach inst $replay_rams orient {MY R0 MY R0} step [list $replay_channel $macro_back_gap $replay_channel 0] {
  place_sram $inst $x $replay_y $orient
  set x [expr {$x + $ram_width + $step}]
}

# -----------------------------------------------------------------------------
# Staging group east of the centre
# -----------------------------------------------------------------------------

# Two columns facing the shared channel: the west one mirrored, the east one
# in R0. The regfile's M4 pins are 24 nm wide with its M4 obstruction 76 nm
# behind them, so an M5 track at a pin's inner edge leaves no room for the
# via's M4 end (366 router markers in route-1). The east column's x is set in
# nm so that an M5 track falls 6 nm outside each pin and the next 18 nm behind
# it, near the mirror image of the west column's pins.
set group_width  [expr {2 * $regfile_width + $staging_channel}]
set group_height [expr {2 * $regfile_height + $macro_back_gap}]
set group_x0     [expr {min($core_cx + $macro_edge_gap, $replay_x0 - $macro_pin_channel - $group_width)}]
set group_y0     [expr {($core_y0 + $core_y1 - $group_height) / 2}]

set m5_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch

foreach inst $staging_rams column {0 1 0 1} row {1 1 0 0} {
  set x [expr {$group_x0 + $column * ($regfile_width + $staging_channel)}]
  set y [expr {$group_y0 + $row * ($regfile_height + $macro_back_gap)}]
  if {$column == 0} {
    place_sram $inst $x $y MY
  } else {
    set site_nm [expr {round($site_width * $dbu)}]
    set x_nm [expr {round($x / $site_width) * $site_nm}]
    while {(($x_nm - $m5_origin) % $m5_pitch + $m5_pitch) % $m5_pitch != 6} {
      incr x_nm $site_nm
    }
    place_sram $inst [expr {$x_nm / double($dbu)}] $y R0
  }
}
