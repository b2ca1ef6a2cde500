# =============================================================================
# band_buffers.tcl : buffers of the pass-through ports join their bands
# =============================================================================

# The port buffers of each bus join its stage's band
proc band_port_buffers {} {
  foreach {side ports} {north pt_in* south pt_out*} {
    set group [dict get $::band_groups $side]
    set added 0
    foreach bterm [$::block getBTerms] {
      if {![string match $ports [$bterm getName]]} continue
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          $group addInst $inst
          incr added
        }
      }
    }
    puts "FLOW: $added port buffers join the $side band"
  }
}

# Repair buffers between a bus's pins and its stage join the stage's band:
# on the D side of stage_north and the QN side of stage_south, up to the
# port buffer. Buffers between the two stages stay free.
proc band_repair_buffers {} {
  set block [ord::get_db_block]
  foreach {side pattern pin upstream} {
    north u_passthrough.stage_north* D  1
    south u_passthrough.stage_south* QN 0
  } {
    set group [$block findGroup pt_stage_$side]
    if {$group eq "NULL"} {
      error "FLOW: no group pt_stage_$side"
    }
    set added 0
    foreach inst [$group getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set net [[$inst findITerm $pin] getNet]
      while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          if {$cell eq $inst || ![string match BUF* [[$cell getMaster] getName]]} continue
          if {$upstream != [$iterm isOutputSignal]} continue
          if {[$cell getGroup] ne "NULL"} continue
          $group addInst $cell
          incr added
          set next [[$cell findITerm [expr {$upstream ? "A" : "Y"}]] getNet]
        }
        set net $next
      }
    }
    puts "FLOW: $added repair buffers join the $side band"
  }
}
