# =============================================================================
# scan_swap.tcl : flops to their scan twins
# =============================================================================

# Each flop is replaced by the scan flop of the same edge and drive under its
# own name; D, CLK and QN keep their nets, and SE joins scan_en. SI stays
# open until the stitch. The master cannot simply be swapped, since the
# twin has more pins.
set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped     0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} continue

  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "FLOW: $name has no scan twin"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every flop of the netlist must now be a scan flop
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DH* $name] || [string match DL* $name]} {
    error "FLOW: [$inst getName] ($name) cannot join a scan chain"
  }
}

puts "FLOW: $swapped flops swapped to scan flops"
