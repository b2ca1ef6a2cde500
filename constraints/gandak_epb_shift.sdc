# =============================================================================
# gandak_epb_shift.sdc : scan shift mode constraints
# =============================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

set driver_cell BUFx4_ASAP7_75t_L
set port_load   4.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Every flop shifts from the core_clk pin at 250 MHz
create_clock -name core_clk -period 4000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The scan clock muxes select core_clk for the lane and register domains
set_case_analysis 1 [get_ports scan_mode]

# Scan enable held high, so that the chains shift
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell $driver_cell -pin Y [all_inputs]
set_load $port_load [all_outputs]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

set scan_outside [at_mean_arrival core_clk]

set_input_delay {*}$scan_outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 1000 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Other ports
# -----------------------------------------------------------------------------

# The tester holds every functional input and strobes every output against
# the scan clock; the lane and register clock ports stay unused behind the
# scan clock muxes.
set held_inputs [get_ports -filter "direction == input" {rx_data* rx_valid* lnk_* pt_in* s_axil_* core_rst_n cfg_rst_n rx_rst_n*}]
set strobed_outputs [get_ports -filter "direction == output" {flit_* pt_out* s_axil_*}]

set_input_delay {*}$scan_outside -max 1000 $held_inputs
set_input_delay {*}$scan_outside -min 1000 $held_inputs
set_output_delay {*}$scan_outside -max 1000 $strobed_outputs
set_output_delay {*}$scan_outside -min 0 $strobed_outputs
