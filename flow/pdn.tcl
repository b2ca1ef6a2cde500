# =============================================================================
# pdn.tcl : power grid
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_top

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps join the rails; M6 and M7 straps carry them up to the mesh, so
# that each via joins two straps: an M5 to M8 stack left M6 pads as tall as
# the M8 strap, over the M6 width limit, and broke the V7 enclosure rule
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $riser_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $riser_m7_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# Cut pitches keep the vias inside the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAM grid: M5 straps over the macros' M4 supply pins, joined to M6
# -----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram_256x128} \
  -halo [list $macro_halo $macro_halo] -voltage_domains CORE

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
