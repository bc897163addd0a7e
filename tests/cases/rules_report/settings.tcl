# Rules of the bad-input case
set padding_sites 1
set reserved_layer Metal5
set reserved_every 5
set reserved_phase 2
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
