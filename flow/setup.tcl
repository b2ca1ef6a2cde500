# =============================================================================
# setup.tcl : libraries, views and design of gandak_epb
# =============================================================================

source [file join [file dirname [info script]] config.tcl]

# The router's own commands under neutral names (routed_timing_repair,
# finish_routing, wiring_faults, time_joint_inputs_apart)
source $::env(LAYOUT_HOOKS)

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM
set macros   {fakeregfile_128x64 fakeram_256x128}

# Row pairs and sites of the 7.5-track library
set row_pitch  0.54
set site_width 0.054

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

# Run-time copy of the kit's technology LEF with the V1 corner spacing rule,
# written by scripts/router_tech_lef.py
read_lef $::env(TECH_LEF)
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# -----------------------------------------------------------------------------
# Timing views: slow, typical and fast, LVT and SLVT
# -----------------------------------------------------------------------------

# Copy of a Liberty file under a library name of its corner
proc corner_view {path corner} {
  set folder $::env(STAGE_DIR)/views
  file mkdir $folder
  set copy $folder/[file rootname [file tail $path]]_$corner.lib
  set source [open $path]
  set text [read $source]
  close $source
  regsub {library\s*\(\s*([^)\s]+)\s*\)} $text "library (\\1_$corner)" text
  # Sessions side by side write the same copy, so each writes its own file
  # and renames it into place
  set target [open $copy.[pid] w]
  puts -nonewline $target $text
  close $target
  file rename -force $copy.[pid] $copy
  return $copy
}

# TIMING_CORNERS narrows a session to the corners named, as sign-off times
# one corner a session
set corner_tags {ss SS tt TT ff FF}
if {[info exists ::env(TIMING_CORNERS)]} {
  set corner_tags [dict filter $corner_tags key {*}$::env(TIMING_CORNERS)]
}
define_corners {*}[dict keys $corner_tags]

foreach {corner tag} $corner_tags {
  foreach flavour {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }

  # The macros have one typical view, used at every corner. The timer takes
  # a library once by its name, so each corner reads a renamed copy.
  foreach macro $macros {
    read_liberty -corner $corner [corner_view $lib_dir/$macro.lib $corner]
  }
}

# -----------------------------------------------------------------------------
# Cells kept out of repair
# -----------------------------------------------------------------------------

set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  ICG*_ASAP7_75t_SL
  DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_SL
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Stage scripts name their own database. Netlist edits that replace cells
# run before the constraints are read, so that these find the new cells.
proc load_design {{netlist_edits {}}} {
  if {[info exists ::env(STAGE_INPUT_DB)]} {
    read_db $::env(STAGE_INPUT_DB)
  } else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
  }
  foreach script $netlist_edits {
    uplevel #0 [list source $script]
  }
  with_output_to_variable ::sdc_messages { read_sdc $::env(SDC_FILE) }
  puts $::sdc_messages
  source $::platform/setRC.tcl

  # The platform leaves the mesh layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_dont_use $::dont_use_cells
}

# Database and DEF of a stage
proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
  write_verilog $::env(STAGE_DIR)/$name.v
}
