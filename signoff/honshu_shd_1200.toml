# Honshu-SHD sign-off, 1.2 GHz grade

include = "signoff/honshu_shd_1200.limits.toml"
design = "design.json"
patience = 3

# The build folder can be set with -D build=FOLDER to judge a layout built elsewhere.
[vars]
build = "build/honshu_shd"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs of the platform
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# scan chains and their controls come in after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# fabric reset, synchronous to hclk like the AHB-Lite inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

# scan ports in the functional mode, held idle but timed like the color port
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# every port in scan shift, at 5 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# No sources are given, because the chip's bumps are not placed yet: each supply is fed over its M9 pins.
# Power is taken over the sustained window of the workload run, from its first color to its last, which a chip
# budgets as full load. The whole run adds reset, the first codebook load and the drain. The window is the one that
# the workload run prints at 833 ps: clk cycles 850 to 4806.
[power]
mode = "func"
workload = "test=workload"
from_ns = 708.050
to_ns = 4003.398

# ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["col_data[54]", "col_data[55]", "col_data[56]", "col_data[57]", "col_data[58]",
         "col_data[59]", "col_data[60]", "col_data[61]", "col_data[62]", "col_data[63]"]
reason = "bits 63 to 54 of a color are zero by the interface"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "a transfer starts on ahb_trans[1] alone, because IDLE and BUSY both get a zero-wait OKAY"

# crossings of the register bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.request", "u_regs.u_bridge.acknowledge"]
reason = "the bridge's request and acknowledge are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.idle"]
reason = "the idle flag is a level from one clk flip-flop, through a two-flop synchronizer into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.error_n"]
reason = "the error flag is a level from one clk flip-flop, which holds its complement, through a two-flop synchronizer into hclk"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
reason = "the clk domain's reset state reaches hclk only through the bridge's third synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the two-flop reset synchronizer, which test_mode bypasses in shift"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.held_write", "u_regs.u_bridge.held_index", "u_regs.u_bridge.held_write_data"]
reason = "held address and write data, read in clk only while the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.read_data"]
to = ["u_regs.read_data"]
reason = "read data held in clk, taken in hclk only once the synchronized acknowledge is seen"

# hand-off views, written by make views from the final database
[[rebuilt]]
committed = "views/honshu_shd.lef"
built = "$build/views/honshu_shd.lef"

[[rebuilt]]
committed = "views/honshu_shd_*.lib"
built = "$build/views/honshu_shd_*.lib"
