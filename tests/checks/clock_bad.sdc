create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition -clock_path 0.3 [get_clocks clk]
set_input_delay -clock clk 0.0 [get_ports {d rst_n}]
set_output_delay -clock clk 0.0 [get_ports q]

# weak branch for the slew limit
set_load 1.0 [get_nets heavy]
