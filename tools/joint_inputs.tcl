# =============================================================================
# joint_inputs.tcl : hold of tests/cases/joint_inputs in one timer session
# =============================================================================
#
# Run from the repository root in laypnr and in openroad (the sign-off
# command's timer):
#   laypnr -exit -no_splash tools/joint_inputs.tcl
#   openroad -exit -no_splash tools/joint_inputs.tcl
# Port a drives A2 and A3 of one AO32, port a2 drives A2 alone. laypnr prints
# its figures with joint-input timing on (its default) and off.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]] {
  read_liberty $path
}
read_verilog tests/cases/joint_inputs/joint_inputs.v
link_design joint_inputs
read_sdc tests/cases/joint_inputs/joint_inputs.sdc

proc show {label} {
  foreach port {a a2} {
    puts [format "joint_inputs %-8s port %-2s hold %7.2f ps" $label $port [expr {-[get_property [get_ports $port] slack_min]}]]
  }
}

if {[llength [info commands set_joint_inputs]]} {
  show joined
  set_joint_inputs 0
  show apart
} else {
  show timer
}
