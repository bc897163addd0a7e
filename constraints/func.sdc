# Functional mode constraints

# Core clock
# The period is the speed grade's, which the sign-off configuration or the
# flow passes in as CORE_PERIOD. Every bound below that follows from it
# takes the same value.
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan and test are off in this mode
set_case_analysis 0 [get_ports scan_en]
# Test mode also selects the synchronized core reset and enables the SRAMs
set_case_analysis 0 [get_ports test_mode]
# The chip ties the scan inputs low outside scan test, so the chain heads
# see a constant here and need no budget.
set_case_analysis 0 [get_ports scan_in*]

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

# West beam port
set core_clock [at_mean_arrival clk]
set beam_ports [get_ports {beam_ast_i* beam_ast_q* beam_ref_i* beam_ref_q* beam_chan* beam_valid beam_sof}]
set_input_delay {*}$core_clock -max 2.6 $beam_ports
set_input_delay {*}$core_clock -min 0.0 $beam_ports

# Beamlet bus, west to east
set_input_delay {*}$core_clock -max 2.9 [get_ports beamlet_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports beamlet_in*]
set_output_delay {*}$core_clock -max 3.3 [get_ports beamlet_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports beamlet_out*]

# East cleaned output
set_output_delay {*}$core_clock -max 3.6 [get_ports clean_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports clean_*]

# Epoch strobe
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

# Core reset
# rst_n is asserted without a clock and reaches only the reset synchronizer
# in this mode. Bound its wire to one clk period and leave out hold, which
# has no launching edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan outputs
# scan_out shows the last flip-flop of each chain and has no receiver in
# this mode, and a chain may end in either clock domain. Bound its wire like
# an asynchronous pin and leave its hold to the shift mode.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Bridge crossings from hclk to clk
# The request enters u_request_sync, and the held access is read by the core
# only after that synchronizer has passed the request. Bound both to one clk
# period so that the held bits settle before the request is seen.
set fabric_launch [get_cells {u_ahb_bridge.request* u_ahb_bridge.held_*}]
set_max_delay $core_period -ignore_clock_latency -from $fabric_launch -to [get_clocks clk]
set_false_path -hold -from $fabric_launch -to [get_clocks clk]

# Bridge crossings from clk to hclk
# The acknowledge, the core-ready flag and the alive flag enter their own
# synchronizers, and the held result is taken by the slave only after the
# acknowledge has passed u_acknowledge_sync. The same one-period bound holds.
set core_launch [get_cells {u_ahb_bridge.acknowledge* u_ahb_bridge.core_ready_flag* u_ahb_bridge.core_alive*
    u_ahb_bridge.result_*}]
set_max_delay $core_period -ignore_clock_latency -from $core_launch -to [get_clocks hclk]
set_false_path -hold -from $core_launch -to [get_clocks hclk]

# Scan lockup latches
# A chain passes from hclk to clk through a lockup latch. The scan flops
# check SCD whatever scan_en is, so this hop is bounded like a crossing.
set lockup_latches [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" *]
if {[llength $lockup_latches]} {
    set_max_delay $core_period -ignore_clock_latency -from $lockup_latches -to [get_clocks clk]
    set_false_path -hold -from $lockup_latches -to [get_clocks clk]
}
