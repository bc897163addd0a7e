# Release 1.7 on eight 256x64 SRAMs

# Outline fixed at RTL freeze: 3:2, long side west to east, 52% start
# utilization on the frozen RTL
set die_box {0 0 2143.26 1428.84}
set core_box {10.08 11.34 2133.12 1417.50}

# SRAMs and their keep-outs
set macro_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_channel 64.0
set macro_halo 4.8
set pin_register_depth 24.0
set corner_blockage_size 30.0
set corner_blockage_density 40

# Macro rows from north to south, pin edges toward the center line
set macro_rows {
    north  {u_pmat2 u_pmat3} R0
    second {u_pmat0 u_pmat1} R0
    third  {u_hist0 u_wgt0}  MX
    south  {u_hist1 u_wgt1}  MX
}

# Pins as release 1.3 has them: its pin list, written by the views of
# commit d3871b0
set pin_list flow/pins.csv
set pin_band_margin 20.0
set beamlet_reach 100.0

# Keep the top straps' pitch a whole number of 0.48 um tracks
set top_strap_pitch 75.84

# The 256x64 reads in time with its pin registers on the tree as built
set sram_read_lag 0.0

# Spare groups that the field plan gives on this outline, trying the
# lattice at 4 offsets a reach along and across the rows
set spare_groups 77
set spare_lattice_steps 4
