# Flow settings

set build_dir $::env(FLOW_BUILD)
set design_top $::env(DESIGN_TOP)
set thread_count $::env(FLOW_THREADS)
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)

# Kit views
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set sram_lef $::env(SRAM_LEF)
set slow_libs [list $::env(CELL_LIB_SLOW) $::env(SRAM_LIB_SLOW)]
set fast_libs [list $::env(CELL_LIB_FAST) $::env(SRAM_LIB_FAST)]
set wire_rc_file $::env(WIRE_RC_FILE)
set site_name CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set dont_use_cells {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*}

# Synthesis
set rtl_files $::env(RTL_FILES)
set rtl_defines $::env(RTL_DEFINES)
set lanes $::env(LANES)
set synth_dont_use [concat $dont_use_cells {sg13g2_IOPad* sg13g2_dlygate4sd* sg13g2_sdf*}]
set synth_keep_modules {sync_2ff reset_sync}

# Rules
set padding_min_signal_pins 5
set padding_sites 1
set reserved_layer Metal5
set reserved_every 5
set reserved_phase 2
set top_signal_layer Metal5
set clock_layer_count 2

# Floorplan. Each design's outline, SRAMs, pins and spare count stand in
# its own file.
source flow/designs/$::env(BLOCK).tcl
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pin layers and edges
set side_pin_layer Metal3
set south_pin_layer Metal2
set west_pins {beam_* beamlet_in*}
set east_pins {clean_* beamlet_out*}
set south_pins {ahb_* epoch clk rst_n hclk scan_en test_mode scan_in* scan_out*}

# Length of a pin along its edge
set pin_length 0.72

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set landing_clearance 0.84

# Cross the SRAMs in every sixth gap between bands
set macro_strap_width 1.2
set macro_strap_bands 6

# Scan
set scan_chain_count 8
set scan_balance 0.02
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set launch_clock_port hclk
set capture_clock_port clk

# Placement
set place_density 0.62

# Buffers of the scan enable tree by the span of their loads in um
set load_tree_fanout 8
set load_tree_buffers {120 sg13g2_buf_1 400 sg13g2_buf_2 1000 sg13g2_buf_4 100000 sg13g2_buf_8}

# Spare cells: groups within reach of every point outside the SRAM
# channels, two rows of cells each, every input tied below the fanout limit
set spare_prefix spare_
set spare_reach 140.0
set spare_forbidden_fences {ports_*}
set spare_tie_fanout 7
set spare_lower_row {
    tielo0 sg13g2_tielo     0
    flop   sg13g2_sdfrbpq_1 1
    tielo1 sg13g2_tielo     0
    tiehi  sg13g2_tiehi     0
}
set spare_upper_row {
    inv   sg13g2_inv_1   0
    buf   sg13g2_buf_2   0
    nand2 sg13g2_nand2_1 0
    nor2  sg13g2_nor2_1  0
    aoi21 sg13g2_a21oi_1 0
    oai21 sg13g2_o21ai_1 0
    xnor2 sg13g2_xnor2_1 0
    mux2  sg13g2_mux2_1  0
}
set spare_ties {
    tielo0 {inv buf nand2 nor2}
    tielo1 {xnor2 mux2 flop.D}
    tiehi  {aoi21 oai21 flop.RESET_B}
}

# Tie cells: the Liberty's default fanout limit, and a box of loads that
# average register density fills with that many tie loads
set tie_max_fanout 8
set tie_reach 60.0
set tie_own_pins {A_BIST_EN A_BIST_CLK A_BIST_MEN A_BIST_WEN A_BIST_REN A_DLY}
set held_at_zero {scan_en test_mode scan_in*}
set derate 0.05

# Clock tree
set signal_layers Metal1-Metal5
set clock_cluster_size 8
set clock_max_skew 0.3
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_buffer sg13g2_buf_2
set sram_clock_offset 0.2
set sram_delay_buffer sg13g2_buf_1
set hold_uncertainty 0.05
set sram_hold_margin 0.1
set hold_margin 0.05
set setup_margin 0.2
set clock_tree_setup_margin 0.1

# Repairs: hold with delay cells alone, nets with buffers and not
# inverter pairs, and the routed stage to more setup margin, in rounds
set hold_barred_cells {sg13g2_buf_*}
set tree_barred_cells {sg13g2_inv_*}
set eco_setup_margin 0.3
set eco_rounds 3

# The ECO rounds stop once setup keeps this much. A design's own file may
# set it ahead of this default.
if {![info exists eco_stop_setup]} {
    set eco_stop_setup $setup_margin
}

# Global route
set layer_adjustments {Metal1 0.1 Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.0}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set slew_margin 10

# Sign-off takes 1.12 times the nominal capacitance at the slow corner, which
# a 10% margin leaves short on a net at the limit. A design's own file may
# set a larger margin ahead of this default.
if {![info exists cap_margin]} {
    set cap_margin 10
}

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(EXTRACTION_RULES)
