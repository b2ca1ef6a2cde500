# =============================================================================
# pins.tcl : pin placement by side
# =============================================================================

set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set die_cx     [expr {$die_width / 2}]

set vertical_pin_layer   M5
set horizontal_pin_layer M4
set vertical_track       0.048
set vertical_offset      0.012

# -----------------------------------------------------------------------------
# Fabric bus: pt_in north, pt_out right under it
# -----------------------------------------------------------------------------

# Window between the deskew column and the replay row, bit 0 at the west,
# with a gap at the middle for the clock pins.
set deskew_east [expr {0.0}]
foreach inst $deskew_rams {
  set deskew_east [expr {max($deskew_east, double([[$inst getBBox] xMax]) / $dbu)}]
}
set window_x0   [expr {$deskew_east + $macro_pin_channel}]
set window_x1   [expr {$replay_x0 - $macro_pin_channel}]
set clock_gap   3.0
set pt_bits     [llength [get_ports pt_in*]]
set pt_pitch    [expr {($window_x1 - $window_x0 - $clock_gap) / $pt_bits}]

if {$pt_pitch < 2 * $vertical_track} {
  error "FLOW: pt_in window of [format %.1f [expr {$window_x1 - $window_x0}]] um is too narrow"
}

for {set bit 0} {$bit < $pt_bits} {incr bit} {
  set x [expr {$window_x0 + ($bit + 0.5) * $pt_pitch}]
  if {$x > $die_cx - $clock_gap / 2} {
    set x [expr {$x + $clock_gap}]
  }
  set x [expr {round(($x - $vertical_offset) / $vertical_track) * $vertical_track + $vertical_offset}]
  place_pin -pin_name "pt_in\[$bit\]" -layer $vertical_pin_layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "pt_out\[$bit\]" -layer $vertical_pin_layer -location [list $x 0] -force_to_die_boundary
}

set pt_x0 [expr {$window_x0}]
set pt_x1 [expr {$window_x1}]

# -----------------------------------------------------------------------------
# Clock pins at the middle of the south edge
# -----------------------------------------------------------------------------

set clock_x [expr {round(($die_cx - $vertical_offset) / $vertical_track) * $vertical_track + $vertical_offset}]
place_pin -pin_name core_clk -layer $vertical_pin_layer -location [list [expr {$clock_x - 0.48}] 0] -force_to_die_boundary
place_pin -pin_name cfg_clk -layer $vertical_pin_layer -location [list [expr {$clock_x + 0.48}] 0] -force_to_die_boundary

# -----------------------------------------------------------------------------
# Other sides
# -----------------------------------------------------------------------------

# West: each lane on its quarter, lane 0 at the north
set die_quarter [expr {$die_height / 4}]
foreach lane {0 1 2 3} {
  set top    [expr {$die_height - $lane * $die_quarter - 1.0}]
  set bottom [expr {$die_height - ($lane + 1) * $die_quarter + 1.0}]
  set_io_pin_constraint -pin_names [list rx_data${lane}* rx_valid$lane rx_lclk$lane rx_rst_n$lane] \
    -region left:$bottom-$top
}

# South: register port and its reset east of pt_out, test ports west of it
set_io_pin_constraint -pin_names {s_axil_* cfg_rst_n} -region bottom:[expr {$pt_x1 + 1.0}]-[expr {$die_width - 1.0}]
set_io_pin_constraint -pin_names {scan_*} -region bottom:1.0-[expr {$pt_x0 - 1.0}]

# East: link side below the replay row
set replay_bottom [expr {$replay_y - $macro_pin_channel}]
set_io_pin_constraint -pin_names {flit_* lnk_* core_rst_n} -region right:1.0-$replay_bottom

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 1.0 \
  -min_distance 2 -min_distance_in_tracks
