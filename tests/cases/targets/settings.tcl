# Flow settings with targets missed

set die_box {0 0 2400.00 1534.68}
set reserved_layer Metal5
set reserved_every 4
set padding_sites 0
set side_pin_layer Metal2
set south_pin_layer Metal2
set top_signal_layer TopMetal1
set clock_layer_count 4
set scan_chain_count 4
set scan_balance 0.05
set macro_rows {
    north  {u_pmat2 u_pmat3} R0
    second {u_pmat0 u_pmat1} R0
    third  {u_hist0 u_wgt0}  R0
    south  {u_hist1 u_wgt1}  MX
}
set macro_halo 4.8
set spare_prefix spare_
set spare_reach 200.0
set spare_forbidden_fences {ports_*}
set spare_tie_fanout 8
set spare_groups 2
set spare_lower_row {
    tielo0 sg13g2_tielo     0
    flop   sg13g2_sdfrbpq_1 1
    tielo1 sg13g2_tielo     0
    tiehi  sg13g2_tiehi     0
}
set spare_upper_row {
    inv0  sg13g2_inv_1   0
    inv1  sg13g2_inv_1   0
    buf   sg13g2_buf_2   0
    nand2 sg13g2_nand2_1 0
    nor2  sg13g2_nor2_1  0
    aoi21 sg13g2_a21oi_1 0
    oai21 sg13g2_o21ai_1 0
    xnor2 sg13g2_xnor2_1 0
    mux2  sg13g2_mux2_1  0
}
