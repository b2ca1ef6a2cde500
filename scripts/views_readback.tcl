# =============================================================================
# views_readback.tcl : hand-off views as the timer and LEF reader see them
# =============================================================================

# Lines for views_readback.py start with "readback:". A view that the tool
# cannot read gives a line of its own, so that the other views are still read.
# The abstract and the wrapper around it are read in the layout tool, the
# constraints and the block's own timing in the timer alone, as a chip's
# timing run reads the netlist.

set top      $::env(READBACK_TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Abstract and timing models
# -----------------------------------------------------------------------------

proc dump_abstract {top} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  if {[catch {read_lef $::env(READBACK_LEF)} message]} {
    puts "readback: unread $::env(READBACK_LEF) $message"
    return
  }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    puts "readback: unread $::env(READBACK_LEF) no macro $top"
    return
  }

  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts "readback: lef_macro [$master getName] [$master getType] [$master getWidth] [$master getHeight] $dbu"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        puts "readback: lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$layer getName]\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# The timer takes a library by its name, so each view must add a new one
proc dump_models {top} {
  set known {}
  foreach path $::env(READBACK_LIBERTY) {
    set failed [catch {read_liberty $path} message]
    set added {}
    foreach library [get_libs *] {
      if {[get_name $library] ni $known} {
        lappend added [get_name $library]
      }
    }
    if {$failed} {
      lappend known {*}$added
      puts "readback: unread $path $message"
      continue
    }
    if {[llength $added] != 1} {
      puts "readback: unread $path added the libraries {$added}"
      continue
    }
    lappend known $added
    if {[catch {get_lib_pins $added/$top/*} pins]} {
      puts "readback: unread $path $pins"
      continue
    }
    puts "readback: liberty $path $added"
    foreach pin $pins {
      puts "readback: lib_pin $added [get_name $pin] [get_property $pin direction]"
    }
  }
}

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------

# The cells go first because the first library sets the time and load units,
# and the macros' own views count in nanoseconds and picofarads
proc read_corner_libraries {tag} {
  foreach flavour {LVT SLVT} {
    foreach path [lsort [glob $::lib_dir/asap7sc7p5t_*_${flavour}_${tag}_nldm_2*.lib*]] {
      read_liberty $path
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x128} {
    read_liberty $::lib_dir/$macro.lib
  }
}

# -----------------------------------------------------------------------------
# One constraint file on the netlist
# -----------------------------------------------------------------------------

proc read_constraints {top} {
  read_corner_libraries SS
  read_verilog $::env(READBACK_NETLIST)
  link_design $top

  # Every message between these lines belongs to the constraints
  puts "readback: sdc_begin $::env(READBACK_SDC)"
  read_sdc $::env(READBACK_SDC)
  puts "readback: sdc_end [llength [all_clocks]] clocks"
}

# -----------------------------------------------------------------------------
# Port slacks with the ports' own delays at zero
# -----------------------------------------------------------------------------

# Each port is timed from or to its clock's edge with no uncertainty, so that
# the slack gives the port's setup, hold or clock-to-output time directly
proc measure_ports {} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set source [open $::env(READBACK_PORT_CLOCKS)]
  set pairs [read $source]
  close $source
  foreach {name clock} $pairs {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] $port
    } else {
      set_output_delay 0 -clock [get_clocks $clock] $port
    }
  }
  foreach {name clock} $pairs {
    set port [get_ports $name]
    puts "readback: port_slack $name [get_property $port slack_max] [get_property $port slack_min]"
  }

  # A generated clock has its period once the timing is up to date
  foreach clock [all_clocks] {
    puts "readback: clock [get_name $clock] [get_property $clock period]"
  }
}

# -----------------------------------------------------------------------------
# Block timing of one corner
# -----------------------------------------------------------------------------

proc time_block {top} {
  read_corner_libraries $::env(READBACK_CORNER)
  read_verilog $::env(READBACK_NETLIST)
  link_design $top
  read_spef $::env(READBACK_SPEF)
  read_sdc $::env(READBACK_SDC)
  measure_ports
}

# -----------------------------------------------------------------------------
# Wrapper around the abstract and one timing model
# -----------------------------------------------------------------------------

proc time_wrapper {top} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  read_lef $::env(READBACK_LEF)
  read_liberty $::env(READBACK_MODEL)
  read_verilog $::env(READBACK_WRAPPER)

  # Every message between these lines belongs to the link
  puts "readback: link_begin"
  set failed [catch {link_design ${top}_wrapper} message]
  puts "readback: link_end $failed $message"
  if {$failed} {
    return
  }

  set instance [[ord::get_db_block] findInst u_block]
  # One line a pin, since the tool's log breaks lines of many kilobytes
  foreach iterm [$instance getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      puts "readback: wrapper_pin [[$iterm getMTerm] getName]"
    }
  }
  foreach pin [get_lib_pins */$top/*] {
    puts "readback: model_pin [get_name $pin]"
  }

  read_sdc $::env(READBACK_SDC)
  measure_ports
}

switch $::env(READBACK_STEP) {
  views {
    dump_abstract $top
    dump_models $top
  }
  sdc {
    read_constraints $top
  }
  block {
    time_block $top
  }
  wrapper {
    time_wrapper $top
  }
}
