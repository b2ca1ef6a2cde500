# =============================================================================
# bands.tcl : pass-through stage fences under their pins
# =============================================================================

# Stage 1 (stage_north) lies in a fence under the pt_in pins and stage 2
# (stage_south) in one over the pt_out pins, so that the long north-south
# run falls in the full core_clk cycle between the stages. Each fence spans
# the pins' window, less a gap at the clock pins, and is as tall as its
# flops, their port buffers and their hold buffers need at band_density.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "FLOW: no master $name"
  }
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Pin window of a bus, in um
proc bus_span {pattern} {
  set x0 1e9
  set x1 -1e9
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x0 [expr {min($x0, double([$box xMin]) / $::dbu)}]
      set x1 [expr {max($x1, double([$box xMax]) / $::dbu)}]
    }
  }
  if {$x0 > $x1} {
    error "FLOW: no pins match $pattern"
  }
  list $x0 $x1
}

# Instances whose names match a pattern
proc find_insts {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Clock pins, which the fences leave free for the clock roots
set clock_x {}
foreach port {core_clk cfg_clk} {
  lappend clock_x {*}[bus_span $port]
}
set keep_x0 [expr {min([lindex $clock_x 0], [lindex $clock_x 2]) - $clock_keepout}]
set keep_x1 [expr {max([lindex $clock_x 1], [lindex $clock_x 3]) + $clock_keepout}]

set band_report [open $::env(REPORT_DIR)/bands.txt w]
set band_groups {}

foreach {side ports pattern} {
  north pt_in*  u_passthrough.stage_north*
  south pt_out* u_passthrough.stage_south*
} {
  set flops [find_insts $pattern]
  if {[llength $flops] != 576} {
    error "FLOW: [llength $flops] instances match $pattern, 576 expected"
  }

  # Area that the band must hold
  set flop_area 0.0
  foreach inst $flops {
    set flop_area [expr {$flop_area + [master_area [[$inst getMaster] getName]]}]
  }
  set buffer_area [expr {[llength $flops] * [master_area $port_buffer]}]
  set hold_area   [expr {ceil([llength $flops] / double($band_hold_share)) * [master_area $band_hold_buffer]}]
  set need        [expr {($flop_area + $buffer_area + $hold_area) / $band_density}]

  lassign [bus_span $ports] x0 x1
  set x0 [expr {floor($x0 / $site_width) * $site_width}]
  set x1 [expr {ceil($x1 / $site_width) * $site_width}]
  set width  [expr {$x1 - $x0 - ($keep_x1 - $keep_x0)}]
  set height [expr {ceil($need / $width / $row_pitch) * $row_pitch}]

  if {$side eq "north"} {
    set y1 [expr {double([$core yMax]) / $dbu}]
    set y0 [expr {$y1 - $height}]
  } else {
    set y0 [expr {double([$core yMin]) / $dbu}]
    set y1 [expr {$y0 + $height}]
  }

  set region [odb::dbRegion_create $block pt_band_$side]
  $region setRegionType EXCLUSIVE
  foreach {bx0 bx1} [list $x0 $keep_x0 $keep_x1 $x1] {
    odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($bx1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region pt_stage_$side]
  foreach inst $flops {
    $group addInst $inst
  }
  dict set band_groups $side $group

  puts $band_report [format "%s band  x %.3f to %.3f um (clock gap %.3f to %.3f), y %.3f to %.3f um, %d rows" \
    $side $x0 $x1 $keep_x0 $keep_x1 $y0 $y1 [expr {round($height / $row_pitch * 2)}]]
  puts $band_report [format "%s need  flops %.1f um2, port buffers %.1f um2, hold buffers %.1f um2, %.1f um2 at %.2f, band %.1f um2" \
    $side $flop_area $buffer_area $hold_area $need $band_density [expr {$width * $height}]]
}
close $band_report

source [file join [file dirname [info script]] band_buffers.tcl]
