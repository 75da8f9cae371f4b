include = "signoff/denc_tile.limits.toml"
design = "designs/denc_tile.json"

[[mode]]
name = "func"
sdc = ["sdc/denc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/denc_tile_shift.sdc"]

# Port budgets split from the top's, as shares of the 0.8 ns period so that shift keeps them:
# ctl_* 150 ps from the copy registers at the tile's pins; feed_window, cfg_*, dac_rst_n and
# scan_in 300 ps; code_out 520 ps; the partner exchange 260 ps in and 570 ps out
[[timing.port]]
name = "*"
input_pct = [0, 18.75]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "feed_window*"
input_pct = [0, 37.5]

[[timing.port]]
name = "cfg_*"
input_pct = [0, 37.5]

[[timing.port]]
name = "dac_rst_n"
input_pct = [0, 37.5]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 37.5]

[[timing.port]]
name = "xe_code_in*"
input_pct = [0, 32.5]

[[timing.port]]
name = "xw_code_in*"
input_pct = [0, 32.5]

[[timing.port]]
name = "xe_code_out*"
output_pct = [0, 71.25]

[[timing.port]]
name = "xw_code_out*"
output_pct = [0, 71.25]

[files]
synth = "build/denc_tile/synth/denc_tile.v"
def = "build/denc_tile/5_4_fill.def"
gds = "build/denc_tile/denc_tile.gds"

# The RTL declares the chain ports and ties scan_out low; layout stitches the four chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so only the layout has them"

# The tile alone, against the tile's own vectors, which drive resets, holds and partner codes
# that the top never produces
[[extra_bench]]
top = "tile_unit_tb"
files = ["tb/tile_unit_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=modes_even", "+test=modes_odd", "+test=mute", "+test=reset", "+test=hold_even",
            "+test=hold_odd", "+test=saturation", "+test=exchange"]

# The tile alone against a reference of its own in the bench, with seeded random stimulus on
# an even and an odd tile
[[extra_bench]]
top = "denc_tile_tb"
files = ["tb/denc_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic +odd=0", "+test=traffic +odd=1", "+test=holds +odd=0", "+test=holds +odd=1",
            "+test=mutes +odd=0", "+test=mutes +odd=1", "+test=resets +odd=0", "+test=resets +odd=1",
            "+test=saturation +odd=0", "+test=saturation +odd=1"]
