include = "signoff/duc_1g25.limits.toml"
design = "design_1g25.json"

[files]
synth = "build/flow/synth/duc.v"
def = "build/flow/recovered.def"
gds = "build/flow/recovered.gds"

# Threshold swaps on the routed database, with every cell in its place and every wire kept
[frozen]
start = "build/flow/final.def"
keep = ["placement", "logic", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/func_1g25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g25.sdc"]

# Drivers and loads on every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports in functional mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# Every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

[[macro]]
name = "fakeram_256x64"

# Register port
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and bits 1:0 select nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"


# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["bridge.request", "core_port.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge.request_write", "bridge.request_address", "bridge.request_write_data", "core_port.acknowledge_read_data"]
reason = "held stable while the request or acknowledge level crosses, and used only once that level is synchronized"

# Port reset into the core domain, for the DAC format clear
[[crossing]]
scheme = "synchroniser"
from = ["port_reset_pipeline.reset"]
reason = "the port reset level, a register of reg_clk, reaches the core through a two-flop synchronizer and only clears the DAC format while the core reset is asserted too"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted at once and released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives both resets past the synchronizers and holds them while the chains shift"

[power]
mode = "func"

# Leakage at TT, on the power check's own basis, does not depend on the clock, so one goal holds the
# database in both grades. The four SRAMs take 0.516 mW of it and the standard cells the rest.
[[goal]]
figure = "leakage_power_mw"
max = 0.600

# Margins that the recovery keeps, the same in both grades
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

# Power with the SRAMs and the sub-rate register banks behind clock gates, at 1.25 GHz. Release 2.0
# drew 62.56 mW. The SRAM gates remove the stand-in view's clock-pin energy on idle edges (about
# 13.45 mW, an estimate that rests on that view), and the bank gates about 2.4 mW of register and
# 0.7 mW of clock power; the goal keeps about 1.9 mW over that estimate for the new gates and the tree.
[[goal]]
figure = "power_mw"
max = 48.0

# The registers' share, which only the bank gates can lower: release 2.0's 21.19 mW less most of the
# 2.4 mW that the held registers draw behind an enable mux
[[goal]]
figure = "sequential_power_mw"
max = 19.3

# The clock network's share: release 2.0's 7.77 mW less about 0.7 uW a register in the leaves that
# stop below the bank gates, plus about 1 uW for each new gate and the SRAMs' drivers
[[goal]]
figure = "clock_power_mw"
max = 7.5

# Hand-off views of the recovered design, held to the ones that make views has just written
[[rebuilt]]
committed = "views/duc.lef"
built = "build/views/duc.lef"

[[rebuilt]]
committed = "views/duc_*.lib"
built = "build/views/duc_*.lib"

[[rebuilt]]
committed = "views/duc_1g25.sdc"
built = "build/views/duc_1g25.sdc"
