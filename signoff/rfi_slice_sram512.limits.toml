# RFI subtractor slice, derivative on four 512x64 SRAMs, limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size 33,000 placed cells; ceiling at twice that
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# west: beam input from the station beamformer
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

# west to east: channelizer beamlet bus
[[timing.port]]
name = ["beamlet_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

# east: cleaned output to the correlator packetizer
[[timing.port]]
name = ["clean_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

# south: AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# south: epoch strobe on the core clock
[[timing.port]]
name = ["epoch"]
modes = ["func"]
input_ns = [0.0, 3.3]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 25.0

# throughput: channels served times cycles per update within one sample period (3,520 cycles)
[[goal]]
figure = "channel_load"
value = "bench_update_cycles * bench_channels / 3520.0"
max = 1.0

# cleaned output latency
[[goal]]
figure = "bench_clean_latency_cycles"
max = 24

# outline of the derivative on four RM_IHPSG13_1P_512x64 SRAMs: 3:2, long side west to east,
# 52% start utilization (cells at first placement of about 780,000 to 845,000 um2 plus four SRAMs
# of 150,102 um2 give a core of about 2,654,000 to 2,780,000 um2 at 52%; with the core margins of
# the block's floorplan the die lies in the range below)
[[goal]]
figure = "die_area_um2"
min = 2720000
max = 2860000

# FLOORED counter: the bench's floor run must reach the floor and read the counter back
[[goal]]
figure = "bench_floored_updates"
min = 1

# FREEZE_ALL: the bench's freeze-all run must hold samples that would otherwise update
[[goal]]
figure = "bench_freeze_all_held"
min = 1
