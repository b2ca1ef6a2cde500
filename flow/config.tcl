# =============================================================================
# config.tcl : layout settings of gandak_epb
# =============================================================================

# Outline, provisional until RTL freeze
set core_utilization  0.52
set core_aspect       1.6
set core_margin       2.16

# Macro spacing in um
set macro_halo        1.08
set macro_pin_channel 7.0
set macro_back_gap    1.08
set macro_edge_gap    2.16
set replay_channel    9.0
set staging_channel   14.0

# Lane front ends west of the deskew column
set lane_front_width  18.0

# Routing layers
set signal_bottom     M2
set signal_top        M7
set supply_bottom     M8
set supply_top        M9

# Power mesh in um
set mesh_width        1.6
set mesh_spacing      2.0
set mesh_pitch        20.0
set mesh_offset       4.0
set sram_strap_pitch  2.0
set rail_strap_pitch  10.8

# Taps
set tap_distance      25

# Scan
set scan_chains       16
set scan_chain_limit  1000

# Placement
set place_density     0.62
