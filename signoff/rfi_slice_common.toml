# RFI subtractor slice, the checks that every configuration shares

# Port budgets in scan shift, which the specification leaves to the block.
# The functional ports keep their functional budgets, and the scan ports
# and the tester-driven core reset get a quarter of the 40 ns period.
[[timing.port]]
name = ["beam_*"]
modes = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["beamlet_in*"]
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["beamlet_out*"]
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["clean_*"]
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["epoch"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_in*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and the chains are put in by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches join the hclk and clk parts of a scan chain"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_burst*", "ahb_prot*", "ahb_mastlock"]
reason = "AHB-Lite signals that the slave does not use, as the interface description states"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the register bridge, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.core_ready_flag", "u_ahb_bridge.core_alive"]
reason = "core-ready and core-alive flags, each through sync_2ff into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_*", "u_ahb_bridge.result_*"]
reason = "held access and held result, loaded only while the handshake is idle and read after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through u_reset_sync"

# Coverage
[[coverage.exclude]]
module = "reciprocal"
text = ["if (y_scaled[18])", "else if (y_scaled[17])"]
reason = "the clamp of y1 cannot act: y1 depends on v only through the 17-bit mantissa m, and all 131,072 values of m driven through reciprocal by make reciprocal-sweep leave y_scaled[18:17] at 0 (Verification, Known limits)"

# A bench of its own for the negative-alpha decision at k = 15: zero alpha
# must not count as negative, which no run of the main bench reaches
[[extra_bench]]
top = "rfi_slice_alpha_tb"
files = ["tb/rfi_slice_alpha_tb.sv"]
plusargs = ["+run=alpha"]

# A bench of its own for CONTROL's read-back: each read carries the other
# value of bit 9 on the data bus, which a read must not load
[[extra_bench]]
top = "rfi_slice_control_tb"
files = ["tb/rfi_slice_control_tb.sv"]
plusargs = ["+run=control"]

# The main bench on the cases that the sign-off bench has no run for: k and
# FREEZE_ALL changed by one write against updates in flight, and FREEZE_ALL
# in a run of its own
[[extra_bench]]
top = "rfi_slice_tb"
files = ["tb/rfi_slice_tb.sv"]
plusargs = ["+test=freeze_k", "+test=freeze_all"]
