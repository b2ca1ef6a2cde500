# =============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Functional domain of each scan flop
# -----------------------------------------------------------------------------

set domains {core_clk cfg_clk rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3}
array unset domain_of
array unset members
foreach clock $domains {
  set members($clock) {}
}

foreach cell [get_cells *] {
  if {![string match SDF* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $domains} {
      error "FLOW: [get_full_name $cell] is clocked from {$clocks}"
    }
    set inst [sta::sta_to_db_inst $cell]
    set domain_of($inst) [lindex $clocks 0]
    lappend members([lindex $clocks 0]) $inst
  }
}

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![info exists domain_of($inst)]} {
    error "FLOW: [$inst getName] belongs to no clock domain"
  }
}

# -----------------------------------------------------------------------------
# Flop pairs that must stay next to each other
# -----------------------------------------------------------------------------

# A flop whose output feeds only the D pin of one other flop of its domain,
# directly or through one inverter or buffer, is followed by that flop. This
# keeps each synchronizer stage right behind the one before it, so that no
# chain ends on a first stage and no first stage feeds a third flop.
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return NULL
  }
  return [lindex $loads 0]
}

proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set load [only_load $net]
  if {$load eq "NULL"} {
    return NULL
  }
  set load_inst [$load getInst]
  set load_master [[$load_inst getMaster] getName]
  if {[regexp {^(INV|BUF)x} $load_master]} {
    set load [only_load [[$load_inst findITerm Y] getNet]]
    if {$load eq "NULL"} {
      return NULL
    }
    set load_inst [$load getInst]
    set load_master [[$load_inst getMaster] getName]
  }
  if {[string match SDF* $load_master] && [[$load getMTerm] getName] eq "D"} {
    return $load_inst
  }
  return NULL
}

array unset follower
array unset leader
foreach inst [array names domain_of] {
  set next [next_flop $inst]
  if {$next eq "NULL" || $domain_of($next) ne $domain_of($inst) || [info exists leader($next)]} continue
  set follower($inst) $next
  set leader($next) $inst
}

# Runs of flops that move as one, placed by their first flop
proc flop_runs {flops} {
  set starts {}
  foreach inst $flops {
    if {![info exists ::leader($inst)]} {
      lappend starts $inst
    }
  }

  # Flops left over after the runs from their starts close a loop
  set runs {}
  array set seen {}
  foreach start [concat $starts $flops] {
    if {[info exists seen($start)]} continue
    set run {}
    set inst $start
    while {$inst ne "" && ![info exists seen($inst)]} {
      set seen($inst) 1
      lappend run $inst
      set inst [expr {[info exists ::follower($inst)] ? $::follower($inst) : ""}]
    }
    lassign [[lindex $run 0] getLocation] x y
    lappend runs [list $x $y $run]
  }
  return $runs
}

# -----------------------------------------------------------------------------
# Chains per domain, in proportion to its flops
# -----------------------------------------------------------------------------

set total 0
foreach clock $domains {
  incr total [llength $members($clock)]
}

array unset chain_count
set given 0
foreach clock $domains {
  set chain_count($clock) [expr {[llength $members($clock)] ? max(1, int(double($scan_chains) * [llength $members($clock)] / $total)) : 0}]
  incr given $chain_count($clock)
}

# The largest domain takes the chains left over, or gives them back
set largest [lindex [lsort -command {apply {{a b} {expr {[llength $::members($b)] - [llength $::members($a)]}}}} $domains] 0]
incr chain_count($largest) [expr {$scan_chains - $given}]

# -----------------------------------------------------------------------------
# Stitch: each domain cut into bands from south to north, each band west to east
# -----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "FLOW: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Drives a scan output port from a chain's last flop through a buffer; the
# port's old driver goes once it drives nothing
proc drive_scan_out {chain net} {
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set driving 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr driving
      }
    }
    if {!$driving} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}

set chain 0
set record [open $::env(REPORT_DIR)/scan_chains.txt w]

foreach clock $domains {
  set count $chain_count($clock)
  if {!$count} continue

  set runs [lsort -integer -index 1 [flop_runs $members($clock)]]
  set flops [llength $members($clock)]
  set band_size [expr {double($flops) / $count}]
  set bands {}
  set band {}
  set band_flops 0
  foreach run $runs {
    lappend band $run
    incr band_flops [llength [lindex $run 2]]
    if {$band_flops >= $band_size * ([llength $bands] + 1) && [llength $bands] < $count - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  foreach band $bands {
    set net [port_net "scan_in\[$chain\]"]
    set length 0
    foreach run [lsort -integer -index 0 $band] {
      foreach inst [lindex $run 2] {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        puts $record "$chain $clock [$inst getName]"
        incr length
      }
    }
    drive_scan_out $chain $net
    puts "FLOW: scan chain $chain, $clock, $length flops"
    incr chain
  }
}

close $record
