include = "signoff/zpe_tile.limits.toml"
design = "designs/zpe_tile.json"
patience = 3

[files]
synth = "build/zpe_tile/synth/synth.v"
def = "build/zpe_tile/final/final.def"
gds = "build/zpe_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zpe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zpe_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
