# Times in ps
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a a2 b c d e}]
set_propagated_clock [all_clocks]
