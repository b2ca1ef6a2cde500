# =============================================================================
# pins.tcl : pins placed from the frozen pin map
# =============================================================================

# Every signal pin stands where release 1.0 put it (flow/pin_map.csv, written
# from that release's LEF), so that the chip's top takes this block's LEF
# unchanged. Release 1.0 placed them by side from the data flow, as the
# specification's pin table gives.
set pin_map [file join [file dirname [info script]] pin_map.csv]
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set placed 0
set source [open $pin_map]
foreach line [split [read $source] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line ,] name direction use layer x0 y0 x1 y1
  if {$name eq "pin"} continue
  if {$name eq "outline"} {
    if {abs($x0 - $die_width) > 0.001 || abs($y0 - $die_height) > 0.001} {
      error "FLOW: the pin map is for a die of $x0 x $y0 um, not $die_width x $die_height um"
    }
    continue
  }
  if {$use ne "SIGNAL"} continue
  if {[$block findBTerm $name] eq "NULL"} {
    error "FLOW: pin $name of the pin map is not a port"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
  incr placed
}
close $source

# Every signal port must have its place in the map
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "FLOW: port [$bterm getName] has no place in the pin map"
  }
}
puts "FLOW: $placed pins placed from the pin map"
