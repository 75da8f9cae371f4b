include = "signoff/denc_top.limits.toml"
design = "design.json"
patience = 3                        # the top runs longer than the default time-outs

[[mode]]
name = "func"
sdc = ["sdc/denc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/denc_top_shift.sdc"]

[vars]
stage = "6_2_setup"

[files]
synth = "build/denc_top/synth/denc_top.v"
def = "build/denc_top/$stage.def"
gds = "build/denc_top/denc_top.gds"

# The kit's SRAM has a typical view only, read at every corner. The run-time copy has no power
# groups, so the 3 mW that [power] adds is each SRAM's whole load. It has no GDS and stays a
# black box.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/denc_top/fakeregfile_128x64.lib"

# The tile's final views and layout; its own sign-off run vouches for its GDS
[[macro]]
name = "denc_tile"
lef = "build/denc_tile/views/denc_tile.lef"
lib = { SS = "build/denc_tile/views/denc_tile_SS.lib", TT = "build/denc_tile/views/denc_tile_TT.lib", FF = "build/denc_tile/views/denc_tile_FF.lib" }
gds = "build/denc_tile/denc_tile.gds"
report = "build/signoff/denc_tile/report.json"

# The RTL declares all 41 chain ports. Chains 0 to 31 pass through the tiles as the RTL wires
# them, and layout stitches chains 32 to 40 through the top's own flops.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped after the floorplan and stitched by location after placement, so only the layout has them"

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

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "register bits above 15 are not defined, and unlisted bits are ignored on write"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.mute_bits", "u_register_file.request", "u_register_file.apb_reset", "u_dac_control.commit_ack", "u_dac_control.cfg_loaded"]
reason = "MUTE bits, the commit request and the APB reset into the dac domain, the commit acknowledge and cfg_loaded back into the APB domain, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.chan[*].mode", "u_register_file.chan[*].delay", "u_register_file.chan_weight[*].rise", "u_register_file.chan_weight[*].fall", "u_register_file.coef[*].value"]
reason = "staged configuration, held stable while a commit is pending and taken into the shadow registers and the restart only on load, which follows from the commit request's synchronizer"

[[crossing]]
scheme = "reset"
from = ["dac_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its synchronizer and released on the synchronizer's second edge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["tiles[*].u_tile.scan_in"]
reason = "chain inputs of the tiles, captured only in shift, where scan_en makes every scan flop take SI; in func no flop reads them"
