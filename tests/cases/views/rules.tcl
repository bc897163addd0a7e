set reserved_pitch 0.42
set reserved_offset 0.0
set reserved_band 0.62
