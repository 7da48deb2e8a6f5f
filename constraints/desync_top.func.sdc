create_clock -name clk -period 7.692 [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
create_clock -name ref_clk -period 51.44 [get_ports ref_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk aclk ref_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk ref_clk}]
set_max_transition -clock_path 0.3 [get_clocks {clk aclk ref_clk}]

# The chip's clock unit lets the aclk edge reach its pin up to 0.5 ns after the
# clk edge, and never before it. That offset is added to the uncertainty of
# the crossings it hurts: setup from aclk to clk and hold from clk to aclk. A
# source latency would say the same, but one on a generated clock replaces the
# latency measured from clk.
set_clock_uncertainty -setup 0.75 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.55 -from [get_clocks clk] -to [get_clocks aclk]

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
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# xgem ingress
set xgem_in [get_ports {xgem_data* xgem_valid xgem_sob xgem_eob xgem_alloc* xgem_frame}]
set_input_delay {*}$core -max 3.5 $xgem_in
set_input_delay {*}$core -min 0.0 $xgem_in
set_output_delay {*}$core -max 3.5 [get_ports xgem_ready]
set_output_delay {*}$core -min 0.0 [get_ports xgem_ready]

# bandwidth map
set bmap_in [get_ports {bmap_data* bmap_valid bmap_sof}]
set_input_delay {*}$core -max 3.5 $bmap_in
set_input_delay {*}$core -min 0.0 $bmap_in
set_output_delay {*}$core -max 3.5 [get_ports bmap_ready]
set_output_delay {*}$core -min 0.0 [get_ports bmap_ready]

# egress
set egr_out [get_ports {egr_data* egr_trib* egr_valid}]
set_input_delay {*}$core -max 4.2 [get_ports egr_ready]
set_input_delay {*}$core -min 0.0 [get_ports egr_ready]
set_output_delay {*}$core -max 4.2 $egr_out
set_output_delay {*}$core -min 0.0 $egr_out

# axi4-lite
set axil_in [get_ports {axil_awaddr* axil_awprot* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid
                        axil_bready axil_araddr* axil_arprot* axil_arvalid axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready
                         axil_rdata* axil_rresp* axil_rvalid}]
set_input_delay {*}$axi -max 6.2 $axil_in
set_input_delay {*}$axi -min 0.0 $axil_in
set_output_delay {*}$axi -max 6.2 $axil_out
set_output_delay {*}$axi -min 0.0 $axil_out

# The three resets are asserted asynchronously and released through synchronizers
# in their own domains, so their ports carry no clock. Each keeps a bound of one
# clk period on its way to the synchronizers and clears, with no hold check.
set resets [get_ports {rst_n aresetn ref_rst_n}]
set_max_delay 7.692 -from $resets
set_false_path -hold -from $resets

# The reference count crosses into clk in Gray code through a three-stage
# synchronizer, and the ref_clk reset reaches clk through a two-stage one that
# leads it. Each crossing is bounded by one clk period, so that no bit of the
# count lags the others by a whole clk cycle, and has no hold check. Both
# launch registers reach clk only at the first stage of their synchronizers.
set gray_launch [get_cells {u_ref_counter.count_gray*}]
set notice_launch [get_cells {u_pipe_ref.stage*}]
set_max_delay 7.692 -ignore_clock_latency -from $gray_launch -to [get_clocks clk]
set_false_path -hold -from $gray_launch -to [get_clocks clk]
set_max_delay 7.692 -ignore_clock_latency -from $notice_launch -to [get_clocks clk]
set_false_path -hold -from $notice_launch -to [get_clocks clk]

# Scan ports carry chains in mission mode too, each on its own clock (bits 0 to
# 111 clk, 112 and 113 aclk, 114 ref_clk), and take the core ports' budget.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 112} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set axi_scan_in [get_ports {scan_in[112] scan_in[113]}]
set axi_scan_out [get_ports {scan_out[112] scan_out[113]}]
set ref [at_mean_arrival ref_clk]
set_input_delay {*}$core -max 3.5 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$axi -max 3.5 $axi_scan_in
set_input_delay {*}$axi -min 0.0 $axi_scan_in
set_output_delay {*}$axi -max 3.5 $axi_scan_out
set_output_delay {*}$axi -min 0.0 $axi_scan_out
set_input_delay {*}$ref -max 3.5 [get_ports {scan_in[114]}]
set_input_delay {*}$ref -min 0.0 [get_ports {scan_in[114]}]
set_output_delay {*}$ref -max 3.5 [get_ports {scan_out[114]}]
set_output_delay {*}$ref -min 0.0 [get_ports {scan_out[114]}]
