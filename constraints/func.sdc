# mctf functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Functional use: scan shift and the clock gates' test enable are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port budgets count from the mean clock arrival at the registers.
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Window and target streams
set_input_delay {*}$core -max 500 [get_ports {win_valid win_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {win_valid win_data[*]}]
set_output_delay {*}$core -max 500 [get_ports win_ready]
set_output_delay {*}$core -min 0 [get_ports win_ready]
set_input_delay {*}$core -max 450 [get_ports {tgt_valid tgt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {tgt_valid tgt_data[*]}]
set_output_delay {*}$core -max 450 [get_ports tgt_ready]
set_output_delay {*}$core -min 0 [get_ports tgt_ready]

# Vector stream
set_input_delay {*}$core -max 450 [get_ports {vec_valid vec_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {vec_valid vec_data[*]}]
set_output_delay {*}$core -max 450 [get_ports vec_ready]
set_output_delay {*}$core -min 0 [get_ports vec_ready]

# Result stream
set_input_delay {*}$core -max 400 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 400 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# Register port
set_input_delay {*}$config -max 1600 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# The scan flops' SI checks hold whatever SE is, so the flow repairs hold on
# the chains in this mode too. The stitcher gives the register port's flops
# the last chain, which is timed on cfg_clk.
set chains [llength [get_ports scan_in*]]
set register_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < $register_chain} {incr index} {
  lappend core_scan_in "scan_in\[$index\]"
  lappend core_scan_out "scan_out\[$index\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$config -max 500 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$config -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$config -max 500 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$config -min 0 [get_ports "scan_out\[$register_chain\]"]

# Resets
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer, so their paths are bounded to 1 ns and carry no hold or
# removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# No hold or removal check on the resets
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# reg_ack falls with cfg_rst_n through a gate, and through the clear of the
# synchronizer's port flop, so that no acknowledge is seen while the port is
# in reset. A bound on these paths would count reg_ack's 1.6 ns output delay
# on cfg_clk, which is longer than the 1 ns that bounds every asynchronous
# input, so their setup check is removed and their delay is reported apart
# (scripts/reset_paths.tcl).
set_false_path -setup -from [get_ports cfg_rst_n] -to [get_ports reg_ack]

# Register port crossings
# From cfg_clk to clk: the request flop into the core's request synchronizer,
# and the held write enable, address and data, which stay still from the
# request until the acknowledge. The exceptions name clocks alone because the
# flow swaps every flop for its scan twin after the constraints are read.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold check on the same paths
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# From clk to cfg_clk: the core's acknowledge flop into the register port's
# synchronizer, and the core's read data, which is loaded before the
# acknowledge rises and stays still until the request falls.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold check on the same paths
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
