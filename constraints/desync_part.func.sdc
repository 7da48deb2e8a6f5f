create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition -clock_path 0.3 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls held in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
if {![info exists ::ideal_port_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every partition port is registered on both sides, so each path through a port
# runs from a top register to a partition register within one clk period. The
# top's share is its clock-to-output (0.45 ns), the buffered wire from the
# distributor or to the egress merge (at most 2.7 mm, about 1.9 ns at the slow
# corner) and its share of skew, derate and margin, 4.6 ns in all. That leaves
# 7.692 - 4.6 - 0.25 = 2.84 ns inside for a port buffer, the wire to the
# boundary register and its setup, or for the register's clock-to-output and
# the wire to the pin. The scan ports take the same budget in mission mode.
set data_inputs [get_ports {rst_n in_* out_ready cfg_* scan_in*}]
set data_outputs [get_ports {out_valid out_data* out_trib* mon_* scan_out*}]
set_input_delay {*}$outside -max 4.6 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 4.6 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
