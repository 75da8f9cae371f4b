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
