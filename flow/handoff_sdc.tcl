# =============================================================================
# handoff_sdc.tcl : constraints of one mode as the timer reads them
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

# The port budgets count from the mean clock arrival of the built trees, so
# the constraints are read on the final design and written back resolved,
# with the reference pins in place of the procedures that found them
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set resolved $::env(HANDOFF_SDC).new
write_sdc -no_timestamp $resolved

# The flow reads each corner's macro views under a library name of its own;
# the chip team reads them under the macro's name, once
set source [open $resolved]
set text [read $source]
close $source
file delete $resolved

set seen {}
set lines {}
foreach line [split $text \n] {
  if {[regsub -all {\m(fakeram_256x128|fakeregfile_128x64)_(ss|tt|ff)\M} $line {\1} line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend lines $line
}

set target [open $::env(HANDOFF_SDC) w]
puts -nonewline $target [join $lines \n]
close $target
