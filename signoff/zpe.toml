include = "signoff/zpe.limits.toml"
design = "designs/zpe.json"
patience = 4

[files]
synth = "build/zpe/synth/synth.v"
def = "build/zpe/final/final.def"
gds = "build/zpe/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zpe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "zpe_tile"
lef = "build/zpe_tile/views/zpe_tile.lef"
gds = "build/zpe_tile/final/final.gds"
lib = { slow = "build/zpe_tile/views/zpe_tile_ss.lib", fast = "build/zpe_tile/views/zpe_tile_ff.lib" }
report = "build/signoff/zpe_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
