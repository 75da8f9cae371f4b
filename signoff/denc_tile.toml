include = "signoff/denc_tile.limits.toml"
design = "designs/denc_tile.json"

[[mode]]
name = "func"
sdc = ["sdc/denc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/denc_tile_shift.sdc"]
