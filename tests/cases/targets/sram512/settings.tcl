# Flow settings of the derivative with the base's figures

set die_box {0 0 2143.26 1428.84}
set core_box {10.08 11.34 2133.12 1417.50}
set reserved_layer Metal5
set reserved_every 5
set padding_min_signal_pins 5
set padding_sites 1
set side_pin_layer Metal3
set south_pin_layer Metal2
set top_signal_layer Metal5
set clock_layer_count 2
set scan_chain_count 8
set scan_balance 0.02
set macro_rows {
    north  {u_pmat2 u_pmat3} R0
    second {u_pmat0 u_pmat1} R0
    third  {u_hist0 u_wgt0}  MX
    south  {u_hist1 u_wgt1}  MX
}
set spare_reach 140.0
set spare_tie_fanout 7
