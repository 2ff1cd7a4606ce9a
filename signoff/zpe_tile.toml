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

# The tile's bench is the top's, which holds the SRAMs.
[[macro]]
name = "fakeram_256x128"

# The tile's own bench drives the chain directly. It sends what the top never does, a request right after a reset
# beat, so the register defaults of the tile's configuration are seen at its ports.
[[extra_bench]]
top = "zpe_tile_tb"
files = ["tb/zpe_tb_pkg.sv", "tb/zpe_tile_tb.sv"]
plusargs = ["+test=reset +column=0", "+test=reset +column=4 +seed=2", "+test=reset +column=7 +seed=3"]
timescale = "1ns/1ps"

# A reset beat that meets requests in flight must lose every result due after it and leave own_* as they were. At
# the block's ports the results that a compute reset cuts may still move res_depth, so only the tile shows it.
[[extra_bench]]
top = "zpe_tile_flight_tb"
files = ["tb/zpe_tb_pkg.sv", "tb/zpe_tile_flight_tb.sv"]
plusargs = ["+test=flight +column=0 +seed=4", "+test=flight +column=3 +seed=5", "+test=flight +column=7 +seed=6"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# PORT BUDGETS
# The tile's budgets are the project's own: each pair of facing ports shares one period between the two tiles.
[[timing.port]]
name = "chain_in*"
modes = ["func"]
input_ns = [0.0, 0.396]

[[timing.port]]
name = "tile_column*"
modes = ["func"]
input_ns = [0.0, 0.396]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.396]
output_ns = [0.0, 0.404]

[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 0.272]

[[timing.port]]
name = "chain_out*"
modes = ["func"]
output_ns = [0.0, 0.404]

[[timing.port]]
name = "own_*"
modes = ["func"]
output_ns = [0.0, 0.528]

[[timing.port]]
name = "pass_*"
modes = ["func"]
output_ns = [0.0, 0.528]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
