# =============================================================================
# floorplan.tcl : outline, macros, pins, taps, power grid, scan flops
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl

# Scan flops take the place of plain ones before the constraints are read
load_design [list $flow_dir/scan_swap.tcl]

# -----------------------------------------------------------------------------
# Outline from the synthesized area
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core and die as fixed at RTL freeze; the synthesized area gives only the
# starting utilization, which the floorplan check holds near 52%
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top

set outline [open $::env(REPORT_DIR)/floorplan.txt w]
puts $outline [format "cell_area_um2   %.1f" $cell_area]
puts $outline [format "macro_area_um2  %.1f" $macro_area]
puts $outline [format "core_um         %.3f %.3f" $core_width $core_height]
puts $outline [format "die_um          %.3f %.3f" $die_width $die_height]
puts $outline [format "utilization     %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# -----------------------------------------------------------------------------
# Macros, pins, taps
# -----------------------------------------------------------------------------

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

source $flow_dir/pdn.tcl

check_constraint_names
check_macros
check_supplies

save_stage 1_floorplan
