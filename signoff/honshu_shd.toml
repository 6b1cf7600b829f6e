# Honshu-SHD sign-off

include = "signoff/honshu_shd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/honshu_shd/synth.v"
def = "build/honshu_shd/final.def"
gds = "build/honshu_shd/final.gds"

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

[power]
mode = "func"
workload = "test=workload"
