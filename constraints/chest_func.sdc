# Functional mode

# Core clock
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI clock
# The chip's clock unit divides clk by 2 with rising edges aligned, outside the
# block. Inside, no path leads from clk to this port, so a generated clock on
# it has no source latency once clocks propagate; a clock of twice the period
# with its first edge at 0 keeps the same edge relation, and every path between
# the two domains is timed as a synchronous path without an exception.
create_clock -name s_axi_aclk -period 17.02 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.5 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks s_axi_aclk]

# Between the clocks
# Integration only promises that clk and s_axi_aclk reach their ports within
# 0.3 ns of each other, so paths between the domains carry that offset on top
# of the capturing clock's own setup and hold uncertainty.
set_clock_uncertainty -setup 0.80 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 0.55 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold test_mode low, which keeps both reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so every flip-flop loads its data and every clock gate obeys its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk s_axi_aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival s_axi_aclk]

# Symbol input
set symbol_inputs [get_ports {sym_valid sym_first sym_i[*] sym_q[*]}]
set_input_delay {*}$core_clock -max 4.3 $symbol_inputs
set_input_delay {*}$core_clock -min 0.0 $symbol_inputs

# Tap stream
set_input_delay {*}$core_clock -max 3.0 [get_ports tap_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports tap_ready]
set tap_outputs [get_ports {tap_valid tap_data[*] tap_index[*]}]
set_output_delay {*}$core_clock -max 3.0 $tap_outputs
set_output_delay {*}$core_clock -min 0.0 $tap_outputs

# AXI4-Lite slave and interrupt
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_clock -max 7.7 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 7.7 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Scan ports
# Chains 0 to 6 shift on clk and chain 7 on s_axi_aclk. They carry no data in
# this mode, and half a period each way keeps their paths timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 4.25 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 4.25 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$axi_clock -max 8.51 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max 8.51 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both reset pins are asserted asynchronously and enter their domain's two-flop
# synchronizer. s_axi_aresetn also clears the two AXI response valids directly.
# The input delays give their paths a clock, so that they count as constrained,
# and s_axi_aresetn keeps the AXI port budget.
set_input_delay {*}$core_clock -max 0.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max 7.7 [get_ports s_axi_aresetn]
set_input_delay {*}$axi_clock -min 0.0 [get_ports s_axi_aresetn]
# Bound rst_n to one core period, ignoring clock latency, because it enters a
# synchronizer that takes any arrival time.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, because its synchronizer takes any arrival time.
set_false_path -hold -from [get_ports rst_n]
# Bound s_axi_aresetn to one AXI period, ignoring clock latency, because its
# synchronizer takes any arrival time, and the response valids' clear may release
# at any phase. The internal reset holds the valids' inputs low for two edges after
# the release, so a recovery or removal miss there leaves them low (make
# axi-release-proof proves it).
set_max_delay 17.02 -ignore_clock_latency -from [get_ports s_axi_aresetn]
# Drop the hold and removal checks of s_axi_aresetn for the same reasons.
set_false_path -hold -from [get_ports s_axi_aresetn]
