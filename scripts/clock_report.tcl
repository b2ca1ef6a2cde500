# =============================================================================
# clock_report.tcl : clock sink and Gray bus arrivals, one corner
# =============================================================================

# Times in the table are in ps. Every arrival is the late one unless a row
# gives both, so that each figure carries the same derate.

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)
set tags     {ss SS tt TT ff FF}

if {![dict exists $tags $corner]} {
  error "corner $corner is none of [dict keys $tags]"
}
set tag [dict get $tags $corner]

# -----------------------------------------------------------------------------
# Physical views and the layout
# -----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram_256x128.lef

# -----------------------------------------------------------------------------
# Timing views of this corner alone
# -----------------------------------------------------------------------------

foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}

# The macros have one typical view, which serves every corner
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_def $::env(DEF_FILE)

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics extracted
} else {
  # Clock wires estimated on the layer that the flow routes the trees on
  source [file join [file dirname [info script]] .. flow config.tcl]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  set parasitics placement
}

# -----------------------------------------------------------------------------
# Clock arrival at a pin
# -----------------------------------------------------------------------------

# {clock {early late}} of the rising transition at the pin from each clock's
# rising source edge, counted from that edge. A clock reaches the pin once for
# each exception state, so the earliest and the latest of them are kept.
proc rise_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ \(clock } [$path tag] -> clock]} continue
        set edge [lindex [[get_clocks $clock] waveform] 0]
        set time [expr {([$path arrival] - $edge) * 1e12}]
        if {![dict exists $found $clock]} {
          dict set found $clock [list $time $time]
        }
        lassign [dict get $found $clock] early late
        if {$side eq "min"} {
          set early [expr {min($early, $time)}]
        } else {
          set late [expr {max($late, $time)}]
        }
        dict set found $clock [list $early $late]
      }
      $paths finish
    }
  }
  return $found
}

proc clock_pin_of {instance} {
  return [lindex [get_pins -of_objects $instance -filter is_clock] 0]
}

set table [open $::env(REPORT_FILE) w]
puts $table "report clock_report"
puts $table "corner $corner"
puts $table "parasitics $parasitics"
puts $table "tree $::clock_tree_built"

# -----------------------------------------------------------------------------
# Clock sinks: register clock pins and every macro clock pin
# -----------------------------------------------------------------------------

set sinks [all_registers -clock_pins]
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$instance getName]] -filter is_clock] {
    if {$pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

# Arrivals exist only once the timing is brought up to date
report_wns

puts $table "section sinks"
set unclocked 0
foreach pin $sinks {
  set arrivals [rise_arrivals $pin]
  if {![dict size $arrivals]} {
    incr unclocked
  }
  dict for {clock times} $arrivals {
    lassign $times early late
    puts $table [format "sink %s %.3f %.3f %s" $clock $early $late [get_full_name $pin]]
  }
}
puts $table "unclocked $unclocked"
puts $table "end sinks"

# -----------------------------------------------------------------------------
# Gray buses: first synchronizer stages, bit by bit
# -----------------------------------------------------------------------------

# Each row gives the launching register's clock arrival, the arrival at the
# synchronizer's D pin (both from the launching edge at the clock source) and
# the capturing register's clock arrival.
puts $table "section gray"
foreach cell [get_cells {*gray_sync.stage?0??*}] {
  set name [get_full_name $cell]
  if {![regexp {^(.*gray)_sync\.stage\[0\]\[(\d+)\]} $name -> bus bit]} continue

  set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set ends [find_timing_paths -to $data_pin -path_delay max]
  if {[llength $ends] != 1} {
    puts $table "unmatched $bus $bit [get_full_name $data_pin]"
    continue
  }
  set end  [lindex $ends 0]
  set path [$end path]

  set launch_pin   [clock_pin_of [[[$path start_path] pin] instance]]
  set launch       [rise_arrivals $launch_pin]
  set capture_pin  [clock_pin_of $cell]
  set capture_name [get_name [$end target_clk]]
  set capture      [rise_arrivals $capture_pin]
  if {[dict size $launch] != 1 || ![dict exists $capture $capture_name]} {
    puts $table "unmatched $bus $bit [get_full_name $data_pin]"
    continue
  }

  set launch_name  [lindex [dict keys $launch] 0]
  set launch_late  [lindex [dict get $launch $launch_name] 1]
  set launch_edge  [expr {[lindex [[get_clocks $launch_name] waveform] 0] * 1e12}]
  set arrival      [expr {[$path arrival] * 1e12 - $launch_edge}]
  set capture_late [lindex [dict get $capture $capture_name] 1]
  puts $table [format "bit %s %d %s %.3f %.3f %s %.3f %s" $bus $bit $launch_name $launch_late \
    $arrival $capture_name $capture_late [get_full_name $data_pin]]
}
puts $table "end gray"

puts $table "end report"
close $table
