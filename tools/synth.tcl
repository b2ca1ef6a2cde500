# =============================================================================
# synth.tcl : gatesyn synthesis of gandak_epb
# =============================================================================

# Inputs from tools.mk
set top        $::env(DESIGN_TOP)
set sources    $::env(DESIGN_FILES)
set cell_libs  $::env(SYNTH_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set lefs       $::env(SYNTH_LEFS)
set sdc        $::env(SYNTH_SDC)
set stages     $::env(SYNTH_STAGES)
set netlist    $::env(SYNTH_NETLIST)
set reports    $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# Libraries, slow corner, macros last
read_liberty $cell_libs
read_liberty $macro_libs
read_lef $lefs

# Cell choice
# Flops without a scan twin (DFFHQx4, DFFLQx4, set/reset flops) stay out, so
# that every flop can be swapped for its SDFH or SDFL twin after the floorplan.
# Scan flops come in only through that swap. Flops and clock gates are LVT
# alone, and the platform's weakest sizes are barred as in its own flow.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  DFF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_SL
}

# SLVT only where LVT misses
# A higher price on leakage keeps the SLVT share well under its cap of 28%.
set_layout_estimate -figures {leak_price 0.25}

# Registers kept by name for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $stages
write_netlist $netlist
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_results > $reports/synth_results.txt
report_checks -path_count 20 > $reports/synth_paths.txt
