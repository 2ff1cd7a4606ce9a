# Groutite-ZPE

Groutite-ZPE is the depth plane evaluator of one raster partition of a desktop GPU, built from RTL to GDS on ASAP7 at 1.1 GHz. Triangle setup writes one plane record per primitive into a double-buffered store of four 256 x 128 SRAMs, with a depth bias applied on the way in. Quad requests then name a record and give a position to each of 16 hardened evaluation tiles in a 2 by 8 array. Each tile evaluates six samples exactly, clamps them to the viewport depth range and rounds them once into D16, D24 or FP32. All 16 results of a request leave in one cycle, 96 samples a cycle, 17 cycles after the request enters.

<img src="runs/signoff-10-block.png" width="640" alt="The block of release 2.0 drawn from its merged GDS: the control strip with its four SRAMs on the west edge, the 2 by 8 tile array on narrow channels, the clock trunk from the northeast corner down the east margin and west along the horizontal channel with a tap at each column, the port rows on the edges, and the spare cells of both levels in red">

<img src="runs/signoff-10-strip.png" width="160" alt="The control strip of release 2.0 alone, drawn from its merged GDS: the four SRAMs, the strip's cells and clock branch, and the 28 spare groups in red, all free">

**Release 2.0.** Release 2.0 recovers area at the top, on release 1.5's RTL, testbench and tile. The top is laid out again from `rtl/` on channels and margins that are each sized from what they hold (plan, section Floorplan), where releases 1.2 to 1.5 gave every channel the 10 um ceiling. The vertical channels shrink from 9.810 to 1.170 um, the horizontal channel from 9.990 to 5.190 um, and the margins to whole rows of what they carry, so the block goes from 525.150 x 259.470 um (136,261 um2) to 463.806 x 251.100 um (116,461.7 um2), 14.5% less and under the specification's 125,000 um2. The strip was re-sized from its routed cells to 54.0%, its spare grid was placed anew, and the top's hold buffers fell from 3,711 to 3,314. Clocking the input port registers early in place of their hold buffers was tried and not kept (run top-17). The outline and every pin's position change, so chip integration places the block anew: the integration notes give the outline, the pin map and every pin's centre, and the hand-off now holds the block's LEF. The tile is release 1.3's layout, equal by SHA-256. `make signoff` in a fresh clone at commit 693e8d9, with an empty build and the specification's lock beside it, gave SIGNOFF PASS for the tile and then for the top with the release bars (`signoff run --release`), the area goal of 125,000 um2 and the power goal included, and the project's own checks passed (run signoff-10). The figures below come from that run unless the table says otherwise. Later commits change documents, run records and pictures, keep the ECO flows' files of releases 1.1, 1.4 and 1.5 in `eco/` outside the build, have the handshake bench read the layout's crossing delays from its crossing-bound report, and add a bench of subnormal constant biases at ties of the slope term (`zpe_bias_ties_tb`, verification note, section Subnormal constant biases); none changes `rtl/`, the constraints or the layout's flow, and a rebuild of main gave release 2.0's final DEF, GDS and netlist by SHA-256, on which `make checks` passed 14 of 14 (run checks-03). The release notes (`doc/release.rst`, section Release 2.0) give the area by region, the hold buffers by class, timing, power and IR drop against release 1.5, the hops, the chains, the reviews and what was tried. Release 2.0 builds from commit 693e8d9, release 1.5 from 5280af0, release 1.4 from d2194fc, release 1.3 from 545c226, release 1.2 from 5219e65, release 1.1 and its ECO flow from 1e7b22a.

**Release 1.5.** Release 1.5 mended the compute sides of the commit and status handshakes at a compute reset (design review, finding R12) as a second metal-only change of release 1.4's top, with two spare AO22 cells (run signoff-09).

**Release 1.4.** Release 1.4 mended the register slave's handling of a short fabric reset (design review, finding R11) as a metal-only change of release 1.3's top, with six spare cells of group `c1r3` (run signoff-08).

**Release 1.3.** Release 1.3 closed release 1.2's function at a compute clock of 800 ps, so that one layout serves a 1.25 GHz speed grade and the specification's 1.1 GHz, with SIGNOFF PASS at both levels (run signoff-07).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Compute clock, setup at SS, 5% OCV, 27 ps uncertainty | 800 ps (1.25 GHz), slack >= 0; the specification's 909 ps is a ceiling | tile +34.9 ps; top +20.8 ps; flat +29.8 ps | signoff-10 |
| Hold at FF, 8 ps uncertainty | slack > 0 | tile +7.8 ps; top +7.8 ps; flat +6.0 ps | signoff-10 |
| The 1.1 GHz grade (909.1 ps with `hclk` at 1818.2 ps) | slack >= 0 | hand-off constraints: tile setup +139.0 ps, top +129.1 ps at SS; flat: setup +138.9 ps at SS, hold +6.0 ps at FF | handoff-09 |
| Shift mode at 200 MHz, SS and FF | slack >= 0 | tile +2178.8 ps; top +1921.0 ps; hold as in func | signoff-10 |
| Power on the workload at TT | at most 290 mW at 1.25 GHz; at most 256 mW at 1.1 GHz | 277.4 mW at 1.25 GHz (277.445); 252.5 mW at 1.1 GHz by `make power-estimate` on release 2.0's top (20.257 mW) and release 1.3's tile | signoff-10, top-18 |
| Block area | goal at most 125,000 um2 | 463.806 x 251.100 um, 116,461.7 um2 (release 1.5: 136,261 um2) | signoff-10 |
| Clock insertion from the corner pin to any flop | <= 595 ps | 481.2 ps at SS (flat timing) | signoff-10 |
| Clock skew across the block | <= 100 ps | 34.3 ps between the late arrivals; 98.2 ps latest late against earliest early | signoff-10 |
| Hold buffers | < 8% of tile cell area | tile 3.18% (1,306 buffers); top, which has no limit, 3,314 SLVT buffers and 6.91% of its cell area (release 1.5: 3,711) | signoff-10 |
| SLVT share at each level | <= 35% of cells | tile 11.5%, top 26.9% | signoff-10 |
| Utilization, routed | tile 60% of its core, top 54% of the control strip, within 2 points | tile 61.5%; strip 54.0% routed and 52.8% at the repair stage, spare cells included | signoff-10 |
| Outline | tile at most 6,150 um2; the block about 2:1 | tile 47.790 x 119.610 um (5,716.2 um2), release 1.3's; block 1.85 to 1, see Open | signoff-10 |
| Channels between tiles | <= 10 um | 1.170 um and 5.190 um, each sized from what it holds (plan, section Floorplan) | signoff-10 |
| Nets between neighbouring tiles | straight, within 2 um | 5,534 nets, none routed beyond its pin-to-pin distance | signoff-10 |
| Static IR drop | tile 0.5%, top 1.5% | tile 0.43%; top 0.94% | signoff-10 |
| Throughput | >= 64 samples a cycle | 96.00 samples a cycle | bench `test=workload`, signoff-10 |
| Latency, request to result | <= 20 cycles | 17 cycles | bench `test=workload`, signoff-10 |
| Bit-exact against the reference model | every beat | every beat of every run, at RTL and on both levels' netlists | signoff-10 |
| Coverage of lines and branches | >= 90% | tile 100% and 100%; top 100% and 98.7% | signoff-10 |
| Mutants caught, all and control | >= 85% and 70% | tile 96.7% and 80% by the top's bench alone, which binds at a release; top 96.7% and 100% | signoff-10 |
| DRC, LVS and routing | clean | 0 markers outside the rules that stock blocks break, on the release draw of windows and a second draw (`--seed 2`) of the top; LVS passes; 0 router violations | signoff-10, drc-03 |
| Spare cells | about 1% of each level's cell area | tile 252 cells in 21 groups (0.99%); strip 336 cells in 28 groups (1.15%), all free | signoff-10 |
| Cells | about 415,000 placed | 16 x 21,703 + 30,344 = 377,592 placed; 16 x 17,881 + 17,758 = 303,854 at synthesis | signoff-10 |
| Same function as release 1.5 | every unit | `make unit-equivalence` against 5280af0: the top and all 8 tile columns equivalent, no unit changed; the final netlist equivalent to `rtl/` | top-18, signoff-10 |
| Fabric and compute resets (design review R11 and R12) | no acknowledge owed across either reset | `zpe_fabric_reset_tb` passes at both grades' clock pairs on `rtl/` and on the final netlists; the crossing bound holds with 557.1 ps to spare at 909.1 ps; the handshake bench passes at the layout's delays, read from the crossing-bound report (commit 169.9 + 182.1 ps, status 175.1 + 158.8 ps), and at the bound, and fails over it, on release 1.4's compute sides and on a report with the status read over the bound; it does not fail with the commit handshake alone 264 ps over the bound, see Still open | signoff-10, checks-03 |

Power, the timing of every path into and out of the SRAMs, and the IR drop, which models each SRAM at 6 mW, rest on the SRAM's typical-only model, so they are estimates. The plan (`doc/plan.rst`) derives the sizes from routed areas, and the release notes give what each check left out.

Closed in release 2.0: the block's area goal (116,461.7 um2 against 125,000); every channel and margin sized from what it holds, with the plan's width table, reviewed independently before the release build (design review, N1 to N9) and again on the routed results (Q1 to Q5); the strip re-sized to 54.0% from its routed cells; the spare grid placed anew, all free; a main flow that builds the top from `rtl/` alone; the block's LEF and every pin's position for chip integration; and flat timing by class of boundary hop.

Still open, with their reasons in the release notes and `tb/pending`: the block is 1.85 to 1 where the architecture asks for about 2:1, since the unchanged tile's aspect sets the ratio; hold buffers on the input ports by design, after an earlier clock for their registers was tried and not kept (run top-17); flat hold on the request port's registers rests on the 8 ps hold margin alone, since the flat reference reaches them 14.7 ps shorter than the top's own; the clock's spread counted latest late against earliest early is 98.2 ps, while the limit is held on the late arrivals (34.3 ps); crossing constraints looser than the bound that the settle register and a read behind an ERROR rest on, which `make checks` measures on every layout instead (557.1 ps to spare); the handshake bench, which does not fail with the commit handshake alone 264 ps over that bound (run checks-03); the estimates above; top mutant 1 of the second draw, which changes no output by reasoning, and top mutant 0; the locked testbench's fabric clock at 800 ps outside the register slave's handshakes; 70 compare points of the top's `rtl` check settled on random cycles; equivalence with `scan_en` held at 0 and no capture-mode test patterns; DRC on sampled windows; and the benches' own limits, which the verification note lists.

## Building

Everything is built by `make` from this checkout and the installed tools. `build/` is where results go. On a development machine it is best made a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make tile` | the tile through synthesis, floorplan, power grid, scan and spare cells, placement, clock tree, routing, routed repair, GDS and its views |
| `make top` | the top from `rtl/` on the tile's views through synthesis, floorplan, power grid, scan flops, spare cells, placement, clock tree with the chains stitched behind it, repair, routing, routed repair, extraction and the merged GDS, its pictures, the strip check, and the block's LEF |
| `make spare-map` | the spare cells' tables of the integration notes (`doc/spares.rst`), from the final DEFs of both levels |
| `make checks` | the project's own checks: flat timing with clock insertion and skew and the boundary hops by class, hold buffers, Vt mix, utilization, straight tile links, scan shift, reset from X, the crossing bound and its bad input, the fabric reset bench on the final netlists, the final netlist's proof against `rtl/`, and the handshake bench with the crossing delays of the layout's crossing-bound report and on bad reports |
| `make mutant-equivalence` | the equivalence proofs of the tile's surviving mutants named `tile_*.patch` in `tests/cases/mutants/` (not part of `make ci`); it fails while none is listed, as now |
| `make unit-equivalence` | each unit against an earlier release's RTL in the equivalence tool (`RELEASE_REVISION`, release 1.5's 5280af0 by default), with the units in `CHANGED_UNITS` (none by default) taken from `rtl/` |
| `make top-equivalence` | the top's final netlist against `rtl/` in the equivalence tool |
| `make fabric-reset-test` | the fabric reset bench on `rtl/` and on a copy with release 1.3's register slave (`tests/regression`), which it must fail |
| `make compute-reset-test` | the compute reset runs of the fabric reset bench on `rtl/` and on a copy with release 1.4's compute sides (`tests/regression`), which must fail them |
| `make handshake-delay-test` | the handshake bench with a crossing delay in every synchronizer: passes at the layout's delays, read from the crossing-bound report that `make check-crossing-bound` writes (`HANDSHAKE_REPORT=` names another) and failing without one, and at the bound, fails over it and on release 1.4's compute sides |
| `make handshake-delay-faults` | the layout's runs of the handshake bench on bad reports, which they must fail: the status read over the bound, a line that does not parse, no report |
| `make ring-proof` | the sequential proof of the tile's deskew ring against release 1.1's deskew line at every column (`RING_PATCH=` a patch gives a wrong version, on which it must fail) |
| `make mutant-tests` | each test written for a surviving mutant, on `rtl/` and on the mutant's patched copy, which it must fail |
| `make signoff` | both levels from the sources, then one whole sign-off run at a time with the release bars (`--release`), tile first, and `make checks` |
| `make handoff` | the views for chip integration in `build/handoff/`, with constraints that stand alone for both speed grades and a manifest, from the final layouts and the flat timing of `make checks` |
| `make handoff-timing` | each level timed alone from its hand-off netlist, SPEF and constraints, at SS, TT and FF in both modes at 1.25 GHz beside sign-off's slacks, and in func mode at 1.1 GHz |
| `make pin-map` | the pin map of the integration notes and every block pin's centre (`doc/block_pins.csv`), from the final LEF and DEF |
| `make power-estimate` | the power at TT of one level at one stage (`POWER_LEVEL=zpe_tile` or `zpe`, `POWER_STAGE=place`, `cts`, `route` or `final`, and `POWER_PERIOD_NS=0.8` or `0.9091` for the speed grade) on the bench's workload, by group, unit, net and clock gate, in `build/power/` |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |

`make ci` runs the reference model's tests, runs `signoff run --only lock,design,bench,mutants` at both levels, the tile flow through global placement and scan stitching with a gate that fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or a floating supply pin, the tile's clock tree stage with the floorplan, utilization and scan check, the equivalence proof of the stitched tile against the RTL, `signoff run --early` at both levels (the top's on its synthesized netlist), and prints one line per check and a count of passed and failed checks. `.ci/run` in a fresh clone at commit 693e8d9, with an empty build and an empty home folder, passed all nine checks in 13.4 minutes on this machine at 6 threads, beside a sign-off run (run ci-11).

The project needs these installed tools: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` is signed off), and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The flow scripts are plain OpenROAD Tcl. Python 3 with pytest runs the model's tests.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification), the interface note, the design review, verification and integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model and its tests |
| `tb/`, `tests/` | the self-checking testbenches of the block and of the tile, the list of open items (`tb/pending`), the vectors that the model writes for the block's, the patches of surviving mutants, and the faulty units of releases 1.3 and 1.4 that the reset and handshake benches must fail on (`tests/regression`) |
| `constraints/` | the constraints of each level and mode |
| `flow/`, `scripts/`, `Makefile` | the layout scripts, one per stage, and the project's own checks |
| `formal/` | the sequential proof of the deskew ring |
| `tools/` | the tool layer: synthesis script, make include and tool notes |
| `signoff/`, `designs/` | the sign-off configuration of each level and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the scripts, patches and edit lists of the ECO flows of releases 1.1, 1.4 and 1.5, outside the build and CI; they run from a checkout of commit 1e7b22a (release 1.1) or 5280af0 (releases 1.4 and 1.5), at the paths that `eco/README.rst` gives |
