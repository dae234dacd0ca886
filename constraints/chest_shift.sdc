# Scan shift mode

# Tester clock
# The tester drives both clock ports with the same 20 MHz clock in phase.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name s_axi_aclk -period 50.0 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk s_axi_aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk s_axi_aclk}]

# Between the clocks
# The two clock ports may still arrive 0.3 ns apart, so paths between the
# domains carry that offset on top of the clocks' own uncertainty.
set_clock_uncertainty -setup 0.55 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 0.55 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold test_mode high, which bypasses both reset synchronizers and holds off
# the response valids' clear.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so every flip-flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk s_axi_aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival s_axi_aclk]

# Core domain ports
# With the synchronizers bypassed, rst_n is an ordinary input timed on clk.
set core_inputs [get_ports {rst_n sym_valid sym_first sym_i[*] sym_q[*] tap_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {tap_valid tap_data[*] tap_index[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# AXI domain ports
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq scan_out[7]}]
set_input_delay {*}$axi_clock -max 20.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 20.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs
