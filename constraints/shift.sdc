# Scan shift constraints

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock, from the same tester edge as clk
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift through every chain, with all clock gates open
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizer and disable the SRAMs
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Scan ports, a quarter of the shift period each way
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Core reset, driven by the tester on the clk edge while test_mode bypasses the synchronizer
set_input_delay {*}$core_clock -max 10.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]

# Functional ports keep their budgets, so that every port path stays timed
set beam_ports [get_ports {beam_ast_i* beam_ast_q* beam_ref_i* beam_ref_q* beam_chan* beam_valid beam_sof}]
set_input_delay {*}$core_clock -max 2.6 $beam_ports
set_input_delay {*}$core_clock -min 0.0 $beam_ports
set_input_delay {*}$core_clock -max 2.9 [get_ports beamlet_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports beamlet_in*]
set_output_delay {*}$core_clock -max 3.3 [get_ports beamlet_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports beamlet_out*]
set_output_delay {*}$core_clock -max 3.6 [get_ports clean_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports clean_*]
set_input_delay {*}$core_clock -max 3.3 [get_ports epoch]
set_input_delay {*}$core_clock -min 0.0 [get_ports epoch]

# AHB-Lite port, with the fabric reset timed as recovery and removal
set fabric_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_mastlock
    ahb_ready ahb_wdata* ahb_resetn}]
set ahb_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_input_delay {*}$fabric_clock -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# Functional core period of the speed grade, for the bridge bounds
set core_period $::env(CORE_PERIOD)

# Bridge crossings from hclk to clk
# These paths end on functional D pins, which shift does not select, and
# the two clocks are asynchronous in use. Keep the functional bound and
# leave out hold, which the two trees' different latencies would break.
set fabric_launch [get_cells {u_ahb_bridge.request* u_ahb_bridge.held_*}]
set_max_delay $core_period -ignore_clock_latency -from $fabric_launch -to [get_clocks clk]
set_false_path -hold -from $fabric_launch -to [get_clocks clk]

# Bridge crossings from clk to hclk
# As above, for the acknowledge, the two flags and the held result.
set core_launch [get_cells {u_ahb_bridge.acknowledge* u_ahb_bridge.core_ready_flag* u_ahb_bridge.core_alive*
    u_ahb_bridge.result_*}]
set_max_delay $core_period -ignore_clock_latency -from $core_launch -to [get_clocks hclk]
set_false_path -hold -from $core_launch -to [get_clocks hclk]
