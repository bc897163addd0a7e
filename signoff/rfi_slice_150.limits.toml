# RFI subtractor slice, 150 MHz speed grade, limits from the specification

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
period_ns = 6.666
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

# throughput: channels served times cycles per update within one sample period (3,840 cycles at 150 MHz)
[[goal]]
figure = "channel_load"
value = "bench_update_cycles * bench_channels / 3840.0"
max = 1.0

# cleaned output latency
[[goal]]
figure = "bench_clean_latency_cycles"
max = 24

# outline fixed at the RTL freeze of release 1.1: 3:2, long side west to east, 52% start utilization
# (cells at first placement about 803,000 um2 in run r08 plus eight SRAMs of 93,180 um2 give a core of
# about 2,978,000 um2; the range allows 51% to 53% at that cell area, on the row and strap grid)
[[goal]]
figure = "die_area_um2"
min = 3000000
max = 3110000

# FLOORED counter: the bench's floor run must reach the floor and read the counter back
[[goal]]
figure = "bench_floored_updates"
min = 1

# FREEZE_ALL: the bench's freeze-all run must hold samples that would otherwise update
[[goal]]
figure = "bench_freeze_all_held"
min = 1
