include = "signoff/denc_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["sdc/denc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/denc_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "denc_tile"
lef = "build/denc_top/tile/denc_tile.lef"
lib = { SS = "build/denc_top/tile/denc_tile_SS.lib", TT = "build/denc_top/tile/denc_tile_TT.lib", FF = "build/denc_top/tile/denc_tile_FF.lib" }

# Scan chain ends, in both modes
[[timing.port]]
name = "scan_in"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 4.0]

# The functional budgets hold in shift too
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "code_*"
modes = ["shift"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.500]
output_ns = [0.0, 4.500]
