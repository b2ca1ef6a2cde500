# =============================================================================
# config.tcl : layout settings of gandak_epb
# =============================================================================

# Outline, fixed at RTL freeze (52% starting utilization, 1.6:1). Release
# 2.0 keeps release 1.0's core and die, whatever its own synthesis gives.
set core_utilization  0.52
set core_aspect       1.6
set core_margin       2.16
set core_width        260.064
set core_height       162.540

# Macro spacing in um
set macro_halo        1.08
set macro_pin_channel 7.0
set macro_back_gap    1.08
set macro_edge_gap    2.16
set replay_channel    9.0
set staging_channel   24.0

# Lane front ends west of the deskew column
set lane_front_width  18.0

# Routing layers
set signal_bottom     M2
set signal_top        M7
set supply_bottom     M8
set supply_top        M9

# Power grid in um. The mesh straps stay under the 2 um width limit of M8
# and M9, 1.05 um apart; the M5 straps take the rails every 3.6 um, because
# the rail and its via stack, not the mesh, set the drop at high-power cells
set mesh_width        1.9
set mesh_spacing      1.05
set mesh_pitch        5.9
set mesh_offset       4.0
set sram_strap_pitch  2.0
set rail_strap_pitch  3.6
set riser_pitch       5.4
set riser_m7_pitch    10.0

# Taps
set tap_distance      25

# Scan: chains are shared out by clock domain, so the longest core_clk chain
# holds about 1,712 flops
set scan_chains       16

# Pass-through bands: fences under the pt_in pins and over the pt_out pins,
# filled to band_density by the stage flops, their port buffers and one hold
# buffer for every hold_share of flops; no band within clock_keepout of the
# clock pins
set band_density      0.55
set band_hold_share   4
set band_hold_buffer  BUFx2_ASAP7_75t_L
set clock_keepout     6.0

# Spare cells: clusters stacked over spare_rows rows, on a grid of
# spare_pitch over the core and on a grid of half that pitch over the
# register block and the counters, whose clusters carry more decode gates
set spare_pitch       30.0
set spare_rows        3
set spare_reach       40.0
set spare_near_reach  20.0
set spare_near_units  {u_regs u_counters}
set spare_cluster {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  2
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx4_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L  2
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}
set spare_near_cluster {
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2  NOR2x1_ASAP7_75t_L  4
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  2
  inv   INVx2_ASAP7_75t_L   3
  buf   BUFx4_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L  2
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}

# Placement and port buffers
set place_density     0.62
set port_buffer       BUFx4_ASAP7_75t_L

# Clock trees, times in ps
set clock_layer         M5
# SLVT buffers, about 13% faster, keep every tree within 320 ps at SS
set clock_root_buffer   BUFx12_ASAP7_75t_SL
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew      40
set clock_max_sink_slew 60
set sram_clock_buffer   BUFx8_ASAP7_75t_SL
set cfg_delay_buffer    BUFx12_ASAP7_75t_SL
set cfg_delay_step      30
set cfg_delay_limit     10

# Repair margins, times in ps
set setup_margin        40
set hold_margin         5

# Routing: clocks from M4 up, global route capacity held back for the router
set clock_bottom             M4
set route_adjustment         0.25
set route_adjustment_bottom  0.5
set filler_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ECO on the routed design, times in ps
set eco_rounds        3
set eco_setup_margin  5
set eco_hold_margin   3

# Hold repair under the shift constraints, after the ECO, times in ps
set shift_hold_rounds 2
set shift_hold_margin 5
