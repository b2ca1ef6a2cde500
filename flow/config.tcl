# =============================================================================
# config.tcl : layout settings of gandak_epb
# =============================================================================

# Outline, fixed at RTL freeze
set core_utilization  0.52
set core_aspect       1.6
set core_margin       2.16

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
