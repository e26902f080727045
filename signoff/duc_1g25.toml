include = "signoff/duc_1g25.limits.toml"
design = "design_1g25.json"

[files]
synth = "build/flow/synth/duc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
# database in every configuration of both grades. The four SRAMs take 0.516 mW of it.
[[goal]]
figure = "leakage_power_mw"
max = 0.600
