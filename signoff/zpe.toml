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
lef = "build/zpe_tile/abstract/zpe_tile.lef"
gds = "build/zpe_tile/final/final.gds"
lib = { slow = "build/zpe_tile/abstract/zpe_tile_ss.lib", typical = "build/zpe_tile/abstract/zpe_tile_tt.lib", fast = "build/zpe_tile/abstract/zpe_tile_ff.lib" }
report = "build/signoff/zpe_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# PORT BUDGETS
# Beside the specification's: the ready outputs take their port's input budget, hresetn the register
# slave's, and the scan ports a budget of their own in func mode, where they carry no traffic.
[[timing.port]]
name = "prim_ready"
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "quad_ready"
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.910]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset is asynchronous at the pin and passes the two-flop synchronizer u_reset.u_sync on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit.request", "u_ahb.status_request"]
reason = "four-phase requests from the fabric domain, each held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apply.acknowledge", "u_status.acknowledge", "u_reset.rst"]
reason = "acknowledges of the two handshakes and the compute reset state, back into the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_commit.buffer"]
reason = "the commit buffer is loaded before the request rises and held until the acknowledge, and the compute domain copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
reason = "the snapshot is loaded before the acknowledge rises and held until the request falls, and the fabric domain reads it after the synchronized acknowledge"
