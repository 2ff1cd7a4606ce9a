include = "signoff/zpe.limits.toml"
design = "designs/zpe.json"
patience = 4

# The top is release 1.0's routed layout with the ECO of release 1.1, whose netlist is the changed RTL's resynthesis.
[files]
synth = "build/zpe_eco/synth/synth.v"
def = "build/zpe_eco/final/final.def"
gds = "build/zpe_eco/final/final.gds"

[frozen]
start = "build/zpe/final/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = [
  "_26966_", "_26970_", "_30434_", "_30435_", "_30438_", "_30440_", "_30441_", "_30442_", "_30443_", "_30445_", "_30448_", "_30449_",
  "_30450_", "_30451_", "_30452_", "_30453_", "_30454_", "_30455_", "_30456_", "_30457_", "_30458_", "_30459_", "_30460_", "_30461_",
  "_30462_", "_30463_", "_30464_", "_30465_", "_30466_", "_30467_", "_30468_", "_30469_", "_30470_", "_30471_", "_30472_", "_30473_",
  "_30474_", "_30475_", "_30476_", "_30477_", "_30478_", "_30479_", "_30480_", "_30481_", "_30482_", "_30483_", "_30484_", "_30485_",
  "_30486_", "_30487_", "_30488_", "_30489_", "_30490_", "_30491_", "_30492_", "_30493_", "_30494_", "_30495_", "_30496_", "_30497_",
  "_30498_", "_30499_", "_30500_", "_30501_", "_30502_", "_30503_", "_30504_", "_30505_", "_30506_", "_30507_", "_30508_", "_30509_",
  "_30510_", "_30511_", "_30512_", "_30514_", "_30516_", "_30517_", "_30518_", "_30519_", "_30520_", "_30521_", "_30522_", "_30523_",
  "_30524_", "_30525_", "_30526_", "_30527_", "_30528_", "_30529_", "_30530_", "_30531_", "_30532_", "_30533_", "_30534_", "_30535_",
  "_30536_", "_30537_", "_30538_", "_30539_", "_30541_", "_30542_", "_30543_", "_30544_", "_30545_", "_30547_", "_30548_", "_30549_",
  "_30550_", "_30551_", "_30552_", "_30553_", "_30554_", "_30555_", "_30556_", "_30557_", "_30558_", "_30559_", "_30560_", "_30561_",
  "_30563_", "_30564_", "_30565_", "_30566_", "_30567_", "_30568_", "_30569_", "_30570_", "_30571_", "_30572_", "_30573_", "_30574_",
  "_30575_", "_30576_", "_30577_", "_30578_", "_30579_", "_30580_", "_30581_", "_30582_", "_30583_", "_30584_", "_30585_", "_30586_",
  "_30587_", "_30588_", "_30589_", "_30590_", "_30592_", "_30593_", "_30594_", "_30595_", "_30596_", "_30597_", "_30598_", "_30599_",
  "_30600_", "_30601_", "_30602_", "_30603_", "_30604_", "_30605_", "_30606_", "_30607_", "_30608_", "_30609_", "_30610_", "_30611_",
  "_30612_", "_30613_", "_30614_", "_30615_", "_30616_", "_30617_", "_30618_", "_30619_", "_30620_", "_30621_", "_30622_", "_30623_",
  "_30624_", "_30625_", "_30626_", "_30627_", "_30628_", "_30629_", "_30630_", "_30631_", "_30632_", "_30633_", "_30634_", "_30635_",
  "_30636_", "_30637_", "_30638_", "_30639_", "_30640_", "_30641_", "_30642_", "_30643_", "_30644_", "_30645_", "_30646_", "_30647_",
  "_30648_", "_30649_", "_30650_", "_30651_", "_30652_", "_30653_", "_30654_", "_30655_", "_30656_", "_30657_", "_30658_", "_30659_",
  "_30660_", "_30661_", "_30662_", "_30663_", "_30664_", "_30665_", "_30666_", "_30667_", "_30668_", "_30669_", "_30670_", "_30671_",
  "_30672_", "_30673_", "_30674_", "_30675_", "_30676_", "_30677_", "_30678_", "_30679_", "_30680_", "_30681_", "_30682_", "_30683_",
  "_30684_", "_30685_", "_30686_", "_30687_", "_30688_", "_30689_", "_30690_", "_30691_", "_30692_", "_30693_", "_30694_", "_30695_",
  "_30696_", "_30697_", "_30698_", "_30699_", "_30700_", "_30701_", "_30702_", "_30703_", "_30704_", "_30705_", "_30706_", "_30707_",
  "_30708_", "_30709_", "_30710_", "_30711_", "_30712_", "_30713_", "_30714_", "_30715_", "_30716_", "_30717_", "_30718_", "_30719_",
  "_30720_", "_30721_", "_30722_", "_30723_", "_30724_", "_30725_", "_30726_", "_30727_", "_30728_", "_30729_", "_30730_", "_30731_",
  "_30732_", "_30733_", "_30734_", "_30735_", "_30736_", "_30737_", "_30738_", "_30739_", "_30740_", "_30741_", "_30742_", "_30743_",
  "_30744_", "_30745_", "_30746_", "_30747_", "_30748_", "_30749_", "_30750_", "_30751_", "_30752_", "_30753_", "_30754_", "_30755_",
  "_30756_", "_30757_", "_30758_", "_30759_", "_30760_", "_30761_", "_30762_", "_30763_", "_30764_", "_30765_", "_30766_", "_30767_",
  "_30768_", "_30769_", "_30770_", "_30771_", "_30772_", "_30773_", "_30774_", "_30775_", "_30776_", "_30777_", "_30778_", "_30779_",
  "_30780_", "_30781_", "_30782_", "_30783_", "_30784_", "_30785_", "_30786_", "_30787_", "_30788_", "_30789_", "_30790_", "_30791_",
  "_30792_", "_30793_", "_30794_", "_30795_", "_30796_", "_37151_", "_37154_", "_37155_", "_37156_", "_37157_", "_37158_", "_37159_",
  "_37161_", "_37162_", "_37163_", "_37164_", "_37165_", "_37166_", "_37167_", "_37168_", "_37170_", "_37171_", "_37172_", "_37173_",
  "_37244_", "_37276_", "_37277_", "_37278_", "_37279_", "_37280_", "_37281_", "_37282_", "_37283_", "hold18124", "load_slew17181", "rebuffer10",
  "rebuffer11", "rebuffer12941", "rebuffer12942", "rebuffer12943", "rebuffer12944", "rebuffer12945", "rebuffer1387", "rebuffer1388", "rebuffer1389", "rebuffer1392", "rebuffer14", "rebuffer18",
  "rebuffer2", "rebuffer21", "rebuffer2344", "rebuffer2549", "rebuffer2550", "rebuffer2551", "rebuffer2552", "rebuffer2553", "rebuffer2554", "rebuffer26", "rebuffer27", "rebuffer28",
  "rebuffer29", "rebuffer2963", "rebuffer2964", "rebuffer2965", "rebuffer2966", "rebuffer2967", "rebuffer2968", "rebuffer3", "rebuffer30", "rebuffer3059", "rebuffer3060", "rebuffer3061",
  "rebuffer3062", "rebuffer3063", "rebuffer3064", "rebuffer31", "rebuffer3120", "rebuffer3121", "rebuffer3122", "rebuffer3123", "rebuffer3124", "rebuffer3126", "rebuffer3127", "rebuffer3128",
  "rebuffer3129", "rebuffer32", "rebuffer3220", "rebuffer3221", "rebuffer3222", "rebuffer3223", "rebuffer3224", "rebuffer3225", "rebuffer3226", "rebuffer3228", "rebuffer3229", "rebuffer3232",
  "rebuffer3295", "rebuffer3296", "rebuffer3297", "rebuffer3298", "rebuffer3299", "rebuffer33", "rebuffer3300", "rebuffer3363", "rebuffer34", "rebuffer36", "rebuffer4", "rebuffer40",
  "rebuffer42", "rebuffer44", "rebuffer46", "rebuffer47", "rebuffer48", "rebuffer5086", "rebuffer5088", "rebuffer5089", "rebuffer5825", "rebuffer5826", "rebuffer5987", "rebuffer6079",
  "rebuffer6119", "rebuffer6205", "rebuffer6341", "rebuffer7", "rebuffer8", "rebuffer9", "remap14241", "remap14242", "remap14243", "remap14244", "remap14245", "remap14246",
  "remap14247", "remap14248", "remap14249", "remap14250", "remap14251", "remap14252", "remap14255", "remap14256"
]
reason = "the ECO of release 1.1 removes the 488 released cells of the register slave's replaced write logic, its multiplexers, range comparators and address decode and the buffers that fed only them, as the change stage lists them in removed.txt"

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
