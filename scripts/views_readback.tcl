# =============================================================================
# views_readback.tcl : hand-off views as the timer and LEF reader see them
# =============================================================================

# Lines for views_readback.py start with "readback:". A view that the tool
# cannot read gives a line of its own, so that the other views are still read.
# The abstract is read in the layout tool, the constraints in the timer alone,
# as a chip's timing run reads the netlist.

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
# One constraint file on the netlist
# -----------------------------------------------------------------------------

proc read_constraints {top} {
  foreach macro {fakeregfile_128x64 fakeram_256x128} {
    read_liberty $::lib_dir/$macro.lib
  }
  foreach flavour {LVT SLVT} {
    foreach path [lsort [glob $::lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
      read_liberty $path
    }
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design $top

  # Every message between these lines belongs to the constraints
  puts "readback: sdc_begin $::env(READBACK_SDC)"
  read_sdc $::env(READBACK_SDC)
  puts "readback: sdc_end [llength [all_clocks]] clocks"
}

if {$::env(READBACK_STEP) eq "views"} {
  dump_abstract $top
  dump_models $top
} else {
  read_constraints $top
}
