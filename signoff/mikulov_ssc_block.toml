# The block's sign-off configuration, shared by the routine run, the BIST
# workload, the whole DRC deck and the timing run at 140 MHz. Each of those
# names its design, netlist and layout from [vars], and its modes.
include = "signoff/mikulov_ssc.limits.toml"
design = "$design"
patience = 3
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "$synth"
def = "build/flow/results/ihp-sg13g2/mikulov_ssc/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/mikulov_ssc/$variant/6_final.gds"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Cells and inputs the structure check would otherwise question
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk flops to core_clk flops, transparent while reg_clk is low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte addresses of word registers; the low two bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a writable bit above 27"

# Reset synchronizers take the raw resets on their first stage
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset ports, synchronized in assertion and release by reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so the tester drives the resets directly"
