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
