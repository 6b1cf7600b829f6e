# Honshu-SHD release 1.4 sign-off

include = "signoff/honshu_shd.limits.toml"
design = "$build/design.json"
patience = 3

# The build folder can be set with -D build=FOLDER to judge a layout built elsewhere.
[vars]
build = "build/honshu_shd_r3"
base = "build/honshu_shd"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Release 1.4 is release 1.3's routed layout with STATUS.ERROR and revision 3 made from its spare cells in metal and
# vias alone. Every cell, fill included, stays where it is, and only the nets that the change touches may differ.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9",
          "V9", "Pad"]
except = ["eco_error_set", "eco_error_clear_n", "eco_error_next", "eco_error_select_n", "eco_error_select",
          "eco_error_tie_high", "eco_error_read_data", "_012554_", "_012556_", "_036708_",
          "spare_05_flop_clk_0_scan_QN", "spare_02_flop_hclk_0_scan_QN", "spare_02_flop_hclk_1_scan_QN", "_036043_",
          "_016583_", "net225", "_016390_", "_045840_", "spare_46_low_0", "spare_46_low_1", "spare_41_low_1",
          "spare_05_low_0", "spare_05_low_1", "spare_02_low_0", "spare_02_low_1", "u_regs.revision[0]"]
reason = "release 1.4 changes metal and vias alone, and only the nets that it touches are routed again: the new nets eco_error_set (the flag's set from the two error events), eco_error_clear_n (its active-low clear), eco_error_next (its next state), eco_error_select_n and eco_error_select (the STATUS select), eco_error_tie_high (the read multiplexer's constant 1) and eco_error_read_data (the new D of read data bit 2); _012554_ and _012556_ (the inverted color and load framing error events), _036708_ (the counters' clear), spare_05_flop_clk_0_scan_QN (the flag, to its own gate and the synchronizer), spare_02_flop_hclk_0_scan_QN (the first stage to the second), spare_02_flop_hclk_1_scan_QN (the synchronized flag to the read multiplexer), _036043_ (the inverted read strobe), _016583_ (address bit 3 inverted), net225 (address bit 2), _016390_ (CLK_RESET) and _045840_ (the old D of read data bit 2), which gain a load; the tie nets spare_02_low_0, spare_02_low_1, spare_05_low_0, spare_05_low_1, spare_41_low_1, spare_46_low_0 and spare_46_low_1, which lose the used inputs; and u_regs.revision[0], which moves from its low tie to the spare high tie"

# Release 1.4's own target: a change in metal from the spares holds the sign-off power of the sustained workload
# window within 1% of release 1.3's 63.402 mW (run record Release 1.3, second build). The own checks hold the
# standard-cell power of the power ratio's two windows to the same band.
[[goal]]
figure = "power_mw"
min = 62.768
max = 64.036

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
# budgets as full load. The whole run adds reset, the first codebook load and the drain.
[power]
mode = "func"
workload = "test=workload"
from_ns = 796.086
to_ns = 4518.682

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
from = ["spare_05_flop_clk_0"]
reason = "the error flag is a level from one clk flip-flop, the spare that release 1.4 takes for u_regs.error_n, through a two-flop synchronizer of spares into hclk"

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
