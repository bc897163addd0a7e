# Derivative on four 512x64 SRAMs

# Outline: 3:2, long side west to east, 52% start utilization
set die_box {0 0 2046.87 1364.58}
set core_box {10.08 11.34 2036.64 1353.24}

# SRAMs and their keep-outs. One row on each side leaves no channel.
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_halo 4.8
set pin_register_depth 24.0
set corner_blockage_size 30.0
set corner_blockage_density 40

# The P matrix halves north, read by the update lanes in the center band.
# History west, at the beam input and steering, and weights east, at the
# filter output and cleaned output.
set macro_rows {
    north {u_pmat0 u_pmat1} R0
    south {u_hist u_wgt}   MX
}

# Pins in release 1.3's order on each edge, spread over this outline
set pin_list flow/designs/rfi_slice_sram512_pins.csv
set pin_band_margin 20.0
set beamlet_reach 100.0

# Keep the top straps' pitch a whole number of 0.48 um tracks. At 74.88 um
# 27 straps of each supply cross the core, and the last VSS strap stands
# 23.5 um from the east core edge, where the base's 75.84 um would leave
# 73.4 um of VSS rails fed from one side.
set top_strap_pitch 74.88

# Clock each SRAM's pin registers at least this long after the SRAM, since
# the 512x64 read takes up to 6.56 ns of the 7.272 ns period. The lag is
# judged on the tree's placement estimates, where whole buffers land it up
# to 0.08 ns over this, and routing moves it by up to 0.05 ns. At 0.30 the
# routed read paths kept +0.19 ns and the skew was 0.55 ns, and at 0.45
# the skew was 0.67 ns.
set sram_read_lag 0.30

# Spare groups that the field plan gives on this outline. With no channel
# to leave out, 4 lattice offsets a reach gave 81 groups, over 2% of the
# placed cells, and 8 give 79.
set spare_groups 79
set spare_lattice_steps 8

# Repair capacitance to the sign-off's maximum RC, 1.12 times the nominal.
# At the flow's 10% the beamlet hop across the center band left its driver
# 302 fF against 300 fF.
set cap_margin 12

# Buffer an SRAM input whose slew passes 0.25 ns on the flow's extraction.
# The sign-off read u_pmat1's A_MEN at 0.675 ns against the 512x64's 0.595
# ns where the flow saw 0.316 ns (run r38), a ratio of 2.14, so 0.25 ns
# keeps about 10% in hand.
set sram_input_slew 0.25
set sram_input_buffer sg13g2_buf_4

# Stop the ECO rounds at 0.15 ns of setup. The derivative's target is
# +0.1 ns, and the sign-off read 0.02 ns more than the flow (run r38). A
# second round from 0.185 ns to the 0.3 ns repair margin added 1,578
# cells and routed the clock nets of 3,363 cells again, which cost 1.3
# mW, the cell and area targets and 0.14 ns of skew (run r39).
set eco_stop_setup 0.15

# Trim a read lag on the routed wires when the skew passes 0.55 ns, by
# one sg13g2_buf_1 of 0.135 ns as routed (run r39). The tree stage set
# u_pmat0's lag on estimates, and it came to 0.445 to 0.47 ns against its
# 0.30 ns target, which made a skew of 0.677 ns (run r40).
set sram_skew_limit 0.55
set sram_clock_step 0.135
