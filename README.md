# Groutite-ZPE

Groutite-ZPE is the depth plane evaluator of one raster partition of a desktop GPU, built from RTL to GDS on ASAP7 at 1.1 GHz. Triangle setup writes one plane record per primitive into a double-buffered store of four 256 x 128 SRAMs, with a depth bias applied on the way in. Quad requests then name a record and give a position to each of 16 hardened evaluation tiles in a 2 by 8 array. Each tile evaluates six samples exactly, clamps them to the viewport depth range and rounds them once into D16, D24 or FP32. All 16 results of a request leave in one cycle, 96 samples a cycle, 17 cycles after the request enters.

<img src="runs/signoff-06-block.png" width="640" alt="The block drawn from its merged GDS: the control strip with its four SRAMs on the west edge, the 2 by 8 tile array with its channels, the clock trunk from the northeast corner with a tap in each vertical channel, the port rows on the edges, and the spare cells of both levels in red">

**Release 1.2.** Release 1.2 is a re-spin of both levels from the RTL through the main flow. It has release 1.1's function, with the register slave's byte and halfword writes folded into `rtl/`, and draws 243.4 mW on the workload at TT, 14.4% under release 1.1's 284.5 mW. The tile's deskew line became a ring of entries written once a beat, each SRAM is clocked through a gate on its enable, and both levels carry spare cells on a grid. `make signoff` in a fresh clone with an empty build and the specification's lock beside it gave SIGNOFF PASS for the tile and then for the top with the release bars (`signoff run --release`), the power goal of 256 mW included, and the project's nine own checks passed (run signoff-06 at commit 5219e65, 1 hour 9 minutes at 8 cores). `make handoff` then built every view for chip integration. The figures below come from that run unless the table says otherwise. Later commits change only documents, run records, generated tables and the unit comparison's script. The release notes (`doc/release.rst`) give the power breakdown before and after, each fix and what is open. Release 1.1 and its ECO flow build from commit 1e7b22a.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Power on the workload at TT | at most 256 mW for the block, 10% under release 1.1 | 243.4 mW: 16 x 12.57 mW of tiles, 14.2 mW of the top's own cells and 28.1 mW of SRAMs (release 1.1: 284.5 mW) | signoff-06 |
| Compute clock, setup at SS, 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 (release margin +20 ps) | tile +52.9 ps; top +29.0 ps; flat +32.8 ps | signoff-06 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +4.0 ps; top +6.9 ps; flat +6.4 ps | signoff-06 |
| Shift mode at 200 MHz, SS and FF | slack >= 0 | flat setup +1820.0 ps, hold +6.4 ps | signoff-06 |
| Clock insertion from the corner pin to any flop | <= 595 ps | 489.9 ps at SS | signoff-06 |
| Clock skew across the block | <= 100 ps | 36.4 ps (late arrivals) | signoff-06 |
| Hold buffers | < 8% of tile cell area | tile 3.27% (1,280 buffers); top, which has no limit, 3,343 buffers and 6.36% of its cell area | signoff-06 |
| SLVT share at each level | <= 35% of cells | tile 11.1%, top 5.8% | signoff-06 |
| Utilization, routed | tile 60% of its core, top 54% of the control strip, within 2 points | tile 61.1%; strip 54.7%, spare cells included | signoff-06 |
| Outline | tile at most 6,150 um2, block at most 147,000 um2 | tile 47.790 x 119.610 um (5,716.2 um2); block 525.150 x 259.470 um (136,261 um2, 2.02 to 1) | signoff-06 |
| Channels between tiles | <= 10 um | 9.810 um and 9.990 um | signoff-06 |
| Nets between neighbouring tiles | straight, within 2 um | 5,534 nets, at most 0.036 um over | signoff-06 |
| Static IR drop | tile 0.5%, top 1.5% | tile 0.41%; top 0.93% | signoff-06 |
| Throughput | >= 64 samples a cycle | 96.00 samples a cycle | bench `test=workload`, signoff-06 |
| Latency, request to result | <= 20 cycles | 17 cycles | bench `test=workload`, signoff-06 |
| Bit-exact against the reference model | every beat | every beat of every run, at RTL and on both levels' netlists | signoff-06 |
| Coverage of lines and branches | >= 90% | tile 100% and 100%; top 100% and 98.8% | signoff-06 |
| Mutants caught, all and control | >= 85% and 70% | tile 96.7% and 80% by the top's bench alone, which binds at a release; top 96.7% and 100% | signoff-06 |
| DRC, LVS and routing | clean | 0 markers outside the rules that stock blocks break (top 276 of 1,378 windows); LVS passes; 0 router violations | signoff-06 |
| Spare cells | about 1% of each level's cell area | tile 252 cells in 21 groups (1.00%); strip 336 cells in 28 groups (1.11%) | signoff-06 |
| Cells | about 415,000 placed | 16 x 21,401 + 32,779 = 375,195 placed (398,721 in release 1.1; the deskew ring takes 1,516 placed cells less a tile); 16 x 17,708 + 17,473 = 300,801 at synthesis | signoff-06 |

Power, the timing of every path into and out of the SRAMs, and the IR drop, which models each SRAM at 6 mW, rest on the SRAM's typical-only model, so they are estimates. The plan (`doc/plan.rst`) derives the sizes from routed areas, and the release notes give what each check left out.

Closed in release 1.2: the register slave's change now in `rtl/`, a power cut of 41.1 mW, spare cells at both levels, and a second draw of the mutants at both levels. Still open, with their reasons in the release notes: the estimates above, the equivalence of the deskew ring with release 1.1's line, which the equivalence tool left undecided, four survivors of the second mutant draw that need tests the locked benches lack (listed in `tb/pending`, none of which a release check fails), the surviving top mutant 0, 70 compare points of the top's `rtl` check settled on random cycles, equivalence with `scan_en` held at 0, DRC on sampled windows, and hold buffers on the input ports by design.

## Building

Everything is built by `make` from this checkout and the installed tools. `build/` is where results go. On a development machine it is best made a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make tile` | the tile through synthesis, floorplan, power grid, scan and spare cells, placement, clock tree, routing, routed repair, GDS and its views |
| `make top` | the top on the tile's views, through the same stages to the merged GDS |
| `make spare-map` | the spare cells' tables of the integration notes (`doc/spares.rst`), from the final DEFs of both levels |
| `make checks` | the project's own checks: flat timing, clock insertion and skew, hold buffers, Vt mix, utilization, straight tile links, scan shift and reset from X |
| `make mutant-equivalence` | the equivalence proofs of the tile's surviving mutants named `tile_*.patch` in `tests/cases/mutants/` (not part of `make ci`); it fails while none is listed, as now |
| `make unit-equivalence` | each unit that release 1.2 changes against release 1.1's RTL in the equivalence tool |
| `make signoff` | both levels from the sources, then one whole sign-off run at a time with the release bars (`--release`), tile first, and `make checks` |
| `make handoff` | the views for chip integration in `build/handoff/`, with constraints that stand alone and a manifest, from the final layouts and the flat timing of `make checks` |
| `make handoff-timing` | each level timed alone from its hand-off netlist, SPEF and constraints, at SS, TT and FF in both modes, beside sign-off's slacks |
| `make pin-map` | the pin map of the integration notes, from the final LEF and DEF |
| `make power-estimate` | the power at TT of one level at one stage (`POWER_LEVEL=zpe_tile` or `zpe`, `POWER_STAGE=place`, `cts`, `route` or `final`) on the bench's workload, by group, unit, net and clock gate, in `build/power/` |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |

`make ci` runs the reference model's tests, runs `signoff run --only lock,design,bench,mutants` at both levels, the tile flow through global placement and scan stitching with a gate that fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or a floating supply pin, the tile's clock tree stage with the floorplan, utilization and scan check, the equivalence proof of the stitched tile against the RTL, `signoff run --early` at both levels (the top's on its synthesized netlist), and prints one line per check and a count of passed and failed checks. `.ci/run` in a fresh clone at commit 527824e, with an empty build and an empty home folder, passed all nine checks in 12.7 minutes on this machine, beside a sign-off run on 6 cores (run ci-07).

The project needs these installed tools: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` is signed off), and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The flow scripts are plain OpenROAD Tcl. Python 3 with pytest runs the model's tests.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification), the interface note, the design review, verification and integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model and its tests |
| `tb/`, `tests/cases/` | the self-checking testbenches of the block and of the tile, the list of open items (`tb/pending`), the vectors that the model writes for the block's, and the patches of surviving mutants |
| `constraints/` | the constraints of each level and mode |
| `flow/`, `scripts/`, `Makefile` | the layout scripts, one per stage, and the project's own checks |
| `tools/` | the tool layer: synthesis script, make include and tool notes |
| `signoff/`, `designs/` | the sign-off configuration of each level and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
