include = "signoff/zpe.limits.toml"
design = "designs/zpe.json"
patience = 4

[files]
synth = "build/zpe/synth/synth.v"
def = "build/zpe/final/final.def"
gds = "build/zpe/final/final.gds"

# POWER
# The block's power on the workload at TT and 1.25 GHz, the tiles' own runs included: release 1.2's 2.30 pJ a sample
# plus 5%. The 1.1 GHz grade stays under 256 mW, as make power-estimate shows on the same layouts.
[[goal]]
figure = "power_mw"
max = 290.0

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

# Cases that the locked testbench does not reach: a bin closed by a marker alone that takes its next record before
# the close lands, subnormal slope scales at ties, and the primitive counter past 2^16.
[[extra_bench]]
top = "zpe_cases_tb"
files = ["tb/zpe_tb_pkg.sv", "tb/zpe_cases_tb.sv"]
plusargs = ["+test=marker", "+test=slope", "+test=prim_count"]
timescale = "1ns/1ps"

# Subnormal constant biases at ties of the slope term, where the constant term decides the rounding.
[[extra_bench]]
top = "zpe_bias_ties_tb"
files = ["tb/zpe_tb_pkg.sv", "tb/zpe_bias_ties_tb.sv"]
plusargs = ["+test=constant +seed=1", "+test=constant +seed=2"]
timescale = "1ns/1ps"

# Short fabric resets (Groutite-ZPE design review, R11), short compute resets (R12) and both together against commits
# and compute reads in flight, with the counters moving, and the sticky errors across both kinds of clearing, at both
# speed grades' clock pairs as the block runs them.
[[extra_bench]]
top = "zpe_fabric_reset_tb"
files = ["tb/zpe_tb_pkg.sv", "tb/zpe_fabric_reset_tb.sv"]
plusargs = [
  "+test=commit +period_ns=0.8 +hclk_period_ns=1.8182 +seed=1",
  "+test=counter +period_ns=0.8 +hclk_period_ns=1.8182 +seed=1",
  "+test=commit +period_ns=0.9091 +hclk_period_ns=1.8182 +seed=1",
  "+test=counter +period_ns=0.9091 +hclk_period_ns=1.8182 +seed=1",
  "+test=compute_commit +period_ns=0.8 +hclk_period_ns=1.8182 +seed=1",
  "+test=compute_counter +period_ns=0.8 +hclk_period_ns=1.8182 +seed=1",
  "+test=compute_commit +period_ns=0.9091 +hclk_period_ns=1.8182 +seed=1",
  "+test=compute_counter +period_ns=0.9091 +hclk_period_ns=1.8182 +seed=1",
  "+test=both_resets +period_ns=0.8 +hclk_period_ns=1.8182 +seed=1",
  "+test=sticky +period_ns=0.8 +hclk_period_ns=1.8182 +seed=1",
  "+test=both_resets +period_ns=0.9091 +hclk_period_ns=1.8182 +seed=1",
  "+test=sticky +period_ns=0.9091 +hclk_period_ns=1.8182 +seed=1"
]
timescale = "1ns/1ps"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "res_depth[30]", "res_depth[31]", "res_depth[62]", "res_depth[63]", "res_depth[94]", "res_depth[95]",
  "res_depth[126]", "res_depth[127]", "res_depth[158]", "res_depth[159]", "res_depth[190]", "res_depth[191]",
  "res_depth[222]", "res_depth[223]", "res_depth[254]", "res_depth[255]", "res_depth[286]", "res_depth[287]",
  "res_depth[318]", "res_depth[319]", "res_depth[350]", "res_depth[351]", "res_depth[382]", "res_depth[383]",
  "res_depth[414]", "res_depth[415]", "res_depth[446]", "res_depth[447]", "res_depth[478]", "res_depth[479]",
  "res_depth[510]", "res_depth[511]", "res_depth[542]", "res_depth[543]", "res_depth[574]", "res_depth[575]",
  "res_depth[606]", "res_depth[607]", "res_depth[638]", "res_depth[639]", "res_depth[670]", "res_depth[671]",
  "res_depth[702]", "res_depth[703]", "res_depth[734]", "res_depth[735]", "res_depth[766]", "res_depth[767]",
  "res_depth[798]", "res_depth[799]", "res_depth[830]", "res_depth[831]", "res_depth[862]", "res_depth[863]",
  "res_depth[894]", "res_depth[895]", "res_depth[926]", "res_depth[927]", "res_depth[958]", "res_depth[959]",
  "res_depth[990]", "res_depth[991]", "res_depth[1022]", "res_depth[1023]", "res_depth[1054]", "res_depth[1055]",
  "res_depth[1086]", "res_depth[1087]", "res_depth[1118]", "res_depth[1119]", "res_depth[1150]", "res_depth[1151]",
  "res_depth[1182]", "res_depth[1183]", "res_depth[1214]", "res_depth[1215]", "res_depth[1246]", "res_depth[1247]",
  "res_depth[1278]", "res_depth[1279]", "res_depth[1310]", "res_depth[1311]", "res_depth[1342]", "res_depth[1343]",
  "res_depth[1374]", "res_depth[1375]", "res_depth[1406]", "res_depth[1407]", "res_depth[1438]", "res_depth[1439]",
  "res_depth[1470]", "res_depth[1471]", "res_depth[1502]", "res_depth[1503]", "res_depth[1534]", "res_depth[1535]",
  "res_depth[1566]", "res_depth[1567]", "res_depth[1598]", "res_depth[1599]", "res_depth[1630]", "res_depth[1631]",
  "res_depth[1662]", "res_depth[1663]", "res_depth[1694]", "res_depth[1695]", "res_depth[1726]", "res_depth[1727]",
  "res_depth[1758]", "res_depth[1759]", "res_depth[1790]", "res_depth[1791]", "res_depth[1822]", "res_depth[1823]",
  "res_depth[1854]", "res_depth[1855]", "res_depth[1886]", "res_depth[1887]", "res_depth[1918]", "res_depth[1919]",
  "res_depth[1950]", "res_depth[1951]", "res_depth[1982]", "res_depth[1983]", "res_depth[2014]", "res_depth[2015]",
  "res_depth[2046]", "res_depth[2047]", "res_depth[2078]", "res_depth[2079]", "res_depth[2110]", "res_depth[2111]",
  "res_depth[2142]", "res_depth[2143]", "res_depth[2174]", "res_depth[2175]", "res_depth[2206]", "res_depth[2207]",
  "res_depth[2238]", "res_depth[2239]", "res_depth[2270]", "res_depth[2271]", "res_depth[2302]", "res_depth[2303]",
  "res_depth[2334]", "res_depth[2335]", "res_depth[2366]", "res_depth[2367]", "res_depth[2398]", "res_depth[2399]",
  "res_depth[2430]", "res_depth[2431]", "res_depth[2462]", "res_depth[2463]", "res_depth[2494]", "res_depth[2495]",
  "res_depth[2526]", "res_depth[2527]", "res_depth[2558]", "res_depth[2559]", "res_depth[2590]", "res_depth[2591]",
  "res_depth[2622]", "res_depth[2623]", "res_depth[2654]", "res_depth[2655]", "res_depth[2686]", "res_depth[2687]",
  "res_depth[2718]", "res_depth[2719]", "res_depth[2750]", "res_depth[2751]", "res_depth[2782]", "res_depth[2783]",
  "res_depth[2814]", "res_depth[2815]", "res_depth[2846]", "res_depth[2847]", "res_depth[2878]", "res_depth[2879]",
  "res_depth[2910]", "res_depth[2911]", "res_depth[2942]", "res_depth[2943]", "res_depth[2974]", "res_depth[2975]",
  "res_depth[3006]", "res_depth[3007]", "res_depth[3038]", "res_depth[3039]", "res_depth[3070]", "res_depth[3071]"
]
reason = "bits 31:30 of every depth value are zero in every format: D16 and D24 are zero-extended and FP32 values lie in [0, 1] (Groutite-ZPE plan, Chain and tile)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the register slave takes any NONSEQ or SEQ transfer as a transfer and decodes neither burst nor protection (Groutite-ZPE interface, Register slave)"
