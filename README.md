# Groutite-ZPE

Groutite-ZPE is the depth plane evaluator of one raster partition of a desktop GPU, built from RTL to GDS on ASAP7 at 1.1 GHz. Triangle setup writes one plane record per primitive into a double-buffered store of four 256 x 128 SRAMs, with a depth bias applied on the way in. Quad requests then name a record and give a position to each of 16 hardened evaluation tiles in a 2 by 8 array. Each tile evaluates six samples exactly, clamps them to the viewport depth range and rounds them once into D16, D24 or FP32. All 16 results of a request leave in one cycle, 96 samples a cycle, 17 cycles after the request enters.

<img src="runs/signoff-05-block.png" width="640" alt="The block drawn from its merged GDS: the control strip with its four SRAMs on the west edge, the 2 by 8 tile array with its channels, the clock trunk from the northeast corner with a tap in each vertical channel, and the port rows on the edges">

**Release 1.1.** Release 1.1 adds byte and halfword writes to the register slave, made as an ECO on the routed top of release 1.0, with spare cells in the control strip for the next change. The tile is that of release 1.0, byte for byte. `make signoff` in a fresh clone with an empty build and the specification's lock beside it rebuilt release 1.0 to the same SHA-256 sums, applied the ECO and gave SIGNOFF PASS for the tile and then for the top with the release bars (`signoff run --release`), DRC, LVS, the frozen check and the lock included, and the project's nine own checks passed (run signoff-05 at commit 211db97, 1 hour 41 minutes at 8 cores). `make handoff` then built every view for chip integration. The figures below come from that run unless the table says otherwise. The change, the ECO's figures and what is open are in the release notes (`doc/release.rst`). `rtl/` keeps the RTL of release 1.0, frozen at dbb6e71, and `eco/` holds the change as a patch.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Compute clock, setup at SS, 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | tile +36.3 ps; top +28.0 ps; flat +22.7 ps | signoff-05 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +6.6 ps; top +3.5 ps; flat +4.0 ps | signoff-05 |
| Shift mode at 200 MHz, SS and FF | slack >= 0 | flat setup +1702.8 ps, hold +4.0 ps | signoff-05 |
| Clock insertion from the corner pin to any flop | <= 595 ps | 502.4 ps at SS | signoff-05 |
| Clock skew across the block | <= 100 ps | 38.8 ps (late arrivals) | signoff-05 |
| Hold buffers | < 8% of tile cell area | tile 3.01% (1,151 buffers); top, which has no limit, 3,156 buffers and 6.10% of its cell area (6,641 and 11.54% at signoff-01) | signoff-05 |
| SLVT share at each level | <= 35% of cells | tile 9.7%, top 6.5% | signoff-05 |
| Utilization, routed | tile 60% of its core, top 54% of the control strip, within 2 points | tile 60.4% (60.2% at the clock tree stage); strip 54.4% after the ECO (54.3% in release 1.0, 53.8% at its repair stage) | signoff-05 |
| Outline | tile at most 6,150 um2, block at most 147,000 um2 | tile 48.492 x 121.500 um (5,891.8 um2); block 530.118 x 263.250 um (139,553.6 um2, 2.01 to 1) | signoff-05 |
| Channels between tiles | <= 10 um | 9.876 um and 9.828 um | signoff-05 |
| Nets between neighbouring tiles | straight, within 2 um | 5,534 nets, at most 0.057 um over | signoff-05 |
| Static IR drop | tile 0.5%, top 1.5% | tile 0.39%; top 1.08% | signoff-05 |
| Throughput | >= 64 samples a cycle | 96.00 samples a cycle | bench `test=workload`, signoff-05 |
| Latency, request to result | <= 20 cycles | 17 cycles | bench `test=workload`, signoff-05 |
| Bit-exact against the reference model | every beat | every beat of every run, at RTL and on both levels' netlists | signoff-05 |
| Coverage of lines and branches | >= 90% | tile 100% and 100%; top 100% and 98.8% | signoff-05 |
| Mutants caught, all and control | >= 85% and 70% | tile 96.7% and 80% by the top's bench alone, which binds at a release; top 96.7% and 100% | signoff-05 |
| DRC, LVS and routing | clean | 0 markers outside the rules that stock blocks break (tile 36 of 65 windows, top 292 of 1,458); LVS passes; 0 router violations | signoff-05 |
| Cells | about 415,000 placed | 16 x 22,917 + 32,049 = 398,721 placed; 16 x 19,387 + 17,358 = 327,550 at synthesis | signoff-05 |

Power (284.5 mW for the block on the workload at TT), the timing of every path into and out of the SRAMs, and the IR drop, which models each SRAM at 6 mW, rest on the SRAM's typical-only model, so they are estimates. The plan (`doc/plan.rst`) derives the sizes from routed areas, and the release notes give what each check left out.

Closed in release 1.1: byte and halfword writes on the register slave, found in a review of release 1.0; a top GDS that repeats byte for byte between builds; hand-off timing at TT; and a release judged with `signoff run --release` at both levels. Still open, with their reasons in the release notes: the estimates above, the surviving top mutant 0, 70 compare points of the top's `rtl` check settled on random cycles, equivalence with `scan_en` held at 0, DRC on sampled windows, and hold buffers on the input ports by design. A bound at 1.0 lowered by narrow writes to its lower lanes first keeps 1.0 for those writes, as the interface note specifies.

## Building

Everything is built by `make` from this checkout and the installed tools. `build/` is where results go. On a development machine it is best made a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make tile` | the tile through synthesis, floorplan, power grid, scan and spare cells, placement, clock tree, routing, ECO stage, GDS and its views |
| `make top` | the released top of release 1.0 on the tile's views, through the same stages to the merged GDS |
| `make eco` | the ECO of release 1.1 on the released top: the start check against release 1.0's SHA-256 sums (`make eco-start`), the patched RTL and its synthesis, the changed cones and their proof, the layout change with spare cells, the final views, GDS and pictures |
| `make spare-map` | the spare cells' tables of the integration notes (`doc/spares.rst`), from the final DEFs of both levels |
| `make checks` | the project's own checks: flat timing, clock insertion and skew, hold buffers, Vt mix, utilization, straight tile links, scan shift and reset from X |
| `make mutant-equivalence` | the equivalence proofs of the tile's surviving mutants, from their patches in `tests/cases/mutants/` (not part of `make ci`) |
| `make signoff` | both levels and the ECO from the sources, then one whole sign-off run at a time with the release bars (`--release`), tile first, and `make checks` |
| `make handoff` | the views for chip integration in `build/handoff/`, with constraints that stand alone and a manifest, from the final layouts and the flat timing of `make checks` |
| `make handoff-timing` | each level timed alone from its hand-off netlist, SPEF and constraints, at SS, TT and FF in both modes, beside sign-off's slacks |
| `make pin-map` | the pin map of the integration notes, from the final LEF and DEF |
| `make power-estimate` | the power at TT of one level at one stage (`POWER_LEVEL=zpe_tile` or `zpe`, `POWER_STAGE=place`, `cts`, `route` or `final`) on the bench's workload, by group, unit, net and clock gate, in `build/power/` |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |

`make ci` runs the reference model's tests, makes the patched RTL, runs `signoff run --only lock,design,bench,mutants` at both levels, the tile flow through global placement and scan stitching with a gate that fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or a floating supply pin, the tile's clock tree stage with the floorplan, utilization and scan check, the equivalence proof of the stitched tile against the RTL, `signoff run --early` at both levels (the top's on the resynthesized netlist of the ECO), and prints one line per check and a count of passed and failed checks. `.ci/run` in a fresh clone at commit 9fb0fe4, with an empty build and an empty home folder, passed all ten checks in 15.7 minutes on this machine, beside a partial sign-off run on 8 cores (run ci-06).

The project needs these installed tools: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` is signed off), and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The flow scripts are plain OpenROAD Tcl. Python 3 with pytest runs the model's tests.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification), the interface note, the design review, verification and integration notes |
| `rtl/` | the SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | the RTL change of release 1.1 as a patch, and the SHA-256 sums of release 1.0's views that the ECO starts from |
| `model/` | the bit-exact reference model and its tests |
| `tb/`, `tests/cases/` | the self-checking testbenches of the block and of the tile, the vectors that the model writes for the block's, and the patches of surviving mutants |
| `constraints/` | the constraints of each level and mode |
| `flow/`, `scripts/`, `Makefile` | the layout scripts, one per stage, and the project's own checks |
| `tools/` | the tool layer: synthesis script, make include and tool notes |
| `signoff/`, `designs/` | the sign-off configuration of each level, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
