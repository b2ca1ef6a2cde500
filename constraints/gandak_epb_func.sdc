# =============================================================================
# gandak_epb_func.sdc : functional mode constraints
# =============================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

set driver_cell BUFx4_ASAP7_75t_L
set port_load   4.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk, core_clk divided by two in the chip clock unit, rising edges aligned
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# The chip balances cfg_clk and core_clk at the pins as one clock, to within
# 20 ps of each other (integration notes, clocks). Paths between the two
# carry that offset on top of the 30 ps of setup and 10 ps of hold.
set_clock_uncertainty -setup 50 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 50 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 30 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 30 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Recovered lane clocks, 402.83 MHz plus 100 ppm (2.4822 ns). The period is
# rounded down to 2.480 ns, a multiple of 40 ps like core_clk and cfg_clk, so
# that the timer finds a common period of 31 ns (62 ns with cfg_clk); with
# 2.482 ns the common period of 1,241 ns is beyond its search, and it warns
# on every crossing instead.
foreach lane {0 1 2 3} {
  create_clock -name rx_lclk$lane -period 2480 [get_ports rx_lclk$lane]
  set_clock_uncertainty -setup 75 [get_clocks rx_lclk$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_lclk$lane]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional clocks through the scan clock muxes
set_case_analysis 0 [get_ports scan_mode]

# Shift paths are timed in the shift mode alone
set_case_analysis 0 [get_ports scan_en]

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
# West: lane inputs
# -----------------------------------------------------------------------------

# Counted from the lane clock pin, since the data arrive with their clock
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list rx_data${lane}* rx_valid$lane]]
  set_input_delay -clock rx_lclk$lane -max 1000 $lane_inputs
  set_input_delay -clock rx_lclk$lane -min 1000 $lane_inputs
}

# -----------------------------------------------------------------------------
# East: flit output and link layer input
# -----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 450 [get_ports lnk_*]
set_input_delay {*}$core_outside -min 450 [get_ports lnk_*]

set_output_delay {*}$core_outside -max 450 [get_ports flit_*]
set_output_delay {*}$core_outside -min 0 [get_ports flit_*]

# -----------------------------------------------------------------------------
# North to south: fabric pass-through
# -----------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 550 [get_ports pt_in*]
set_input_delay {*}$core_outside -min 550 [get_ports pt_in*]

set_output_delay {*}$core_outside -max 550 [get_ports pt_out*]
set_output_delay {*}$core_outside -min 0 [get_ports pt_out*]

# -----------------------------------------------------------------------------
# South: register port
# -----------------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs  [get_ports s_axil_* -filter "direction == input"]
set axi_outputs [get_ports s_axil_* -filter "direction == output"]

set_input_delay {*}$cfg_outside -max 800 $axi_inputs
set_input_delay {*}$cfg_outside -min 800 $axi_inputs

set_output_delay {*}$cfg_outside -max 800 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# Scan data moves only in shift mode, which times it. In functional mode the
# chains' ends are bounded like asynchronous ports, since a chain's clock
# domain is chosen at stitching and may differ from core_clk.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_max_delay 800 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 800 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The raw resets are asynchronous and reach only the first stages of the
# reset synchronizers, so they get the crossing bound and no hold check.
set raw_resets [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]
set_max_delay 800 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# -----------------------------------------------------------------------------
# Lane crossings
# -----------------------------------------------------------------------------

# Data inputs of the first stages of the synchronizers whose cells match the
# pattern. A netlist reader may keep the brackets of a flattened name escaped,
# so the stage index is matched with or without the backslashes, and an empty
# match stops the constraints rather than dropping the bound.
proc first_stage_inputs {pattern} {
  set found {}
  foreach cell [get_cells $pattern] {
    if {![regexp {stage\\?\[0\\?\]} [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend found $pin
      }
    }
  }
  if {![llength $found]} {
    error "no first synchronizer stage matches $pattern"
  }
  return $found
}

# Elastic buffers' Gray pointer synchronizers
set write_pointer_inputs [first_stage_inputs {*wr_gray_sync.stage*}]
set read_pointer_inputs  [first_stage_inputs {*rd_gray_sync.stage*}]
set lane_clocks          [get_clocks {rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3}]
set core_clock           [get_clocks core_clk]

# Gray pointers of every lane, both ways. Each bus is held to 800 ps with the
# clock latencies left out, so that its bits settle within one period of the
# reading clock; hold has no meaning across the asynchronous boundary.
set_max_delay 800 -ignore_clock_latency -from $lane_clocks -to $write_pointer_inputs
set_false_path -hold -from $lane_clocks -to $write_pointer_inputs
set_max_delay 800 -ignore_clock_latency -from $core_clock -to $read_pointer_inputs
set_false_path -hold -from $core_clock -to $read_pointer_inputs

# Buffer words, which core_clk reads only after the write pointer has passed
# its synchronizer, and every other transfer from a lane into the core,
# bounded like the pointers
set_max_delay 800 -ignore_clock_latency -from $lane_clocks -to $core_clock
set_false_path -hold -from $lane_clocks -to $core_clock
