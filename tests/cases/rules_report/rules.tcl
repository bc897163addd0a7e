set padding_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1}
set reserved_pitch 0.42
set reserved_offset 0.0
set reserved_band 0.62
set clock_layers {Metal4 Metal5}
