# Groutite-ZPE

Groutite-ZPE is the depth plane evaluator of one raster partition of a desktop GPU, built from RTL to GDS on ASAP7 at 1.1 GHz. Triangle setup writes one plane record per primitive into a double-buffered store of four 256 x 128 SRAMs, with a depth bias applied on the way in. Quad requests then name a record and give a position to each of 16 hardened evaluation tiles in a 2 by 8 array. Each tile evaluates six samples exactly, clamps them to the viewport depth range and rounds them once into D16, D24 or FP32. All 16 results of a request leave in one cycle, 96 samples a cycle, 17 cycles after the request enters.

<img src="runs/signoff-07-block.png" width="640" alt="The block drawn from its merged GDS: the control strip with its four SRAMs on the west edge, the 2 by 8 tile array with its channels, the clock trunk from the northeast corner with a tap in each vertical channel, the port rows on the edges, and the spare cells of both levels in red">

<img src="runs/signoff-09-strip.png" width="160" alt="The control strip of release 1.5 alone, drawn from its merged GDS: the four SRAMs, the strip's cells and clock branch, the spare groups in red, the six spare cells that release 1.4 uses, in group c1r3, in green, and the two that release 1.5 uses, in groups c1r2 and c1r4, in cyan">

**Release 1.5.** Release 1.5 mends the compute sides of the commit and status handshakes at a compute reset (design review, finding R12) as a second metal-only change, of release 1.4's top. A compute reset cleared an acknowledge that the fabric side was still waiting on, so the compute side landed a commit or took a snapshot a second time after the reset: `COMMIT` could read 1, 0 and 1 for one commit, and a counter read's data could change in its last cycle. During a compute reset an acknowledge now can fall but not rise, and the interface note states the outcome at each phase of each handshake (section "A compute reset and the handshakes"). Two spare AO22 cells of the strip, in groups `c1r2` and `c1r4` on `clk`, and 8 new connections carry the change. Every cell and every layer below M1 are release 1.3's and release 1.4's metal stays under the new wiring, so only the metal and via masks from M1 up change again, and the tile is unchanged. `make signoff` in a fresh clone at commit 5280af0, with an empty build and the specification's lock beside it, rebuilt release 1.3's base and release 1.4's layout equal to those releases by SHA-256, made the second metal change, and gave SIGNOFF PASS for the tile and then for the top with the release bars (`signoff run --release`), the frozen check against release 1.4's layout and the power goal included, and the project's own checks passed, the layer and netlist comparisons and the new benches among them (run signoff-09). The block's picture from that run is byte for byte release 1.3's, since it draws no signal wire, and the strip's marks the spares of both metal revisions apart. The figures below come from that run unless the table says otherwise, and later commits change only documents, run records and pictures. The release notes (`doc/release.rst`) give the defect, the outcomes, the test, the fix, the spares and nets, and what is open. Release 1.4 builds from commit d2194fc, release 1.3 from 545c226, release 1.2 from 5219e65, release 1.1 and its ECO flow from 1e7b22a.

**Release 1.4.** Release 1.4 mended the register slave's handling of a short fabric reset (design review, finding R11) as a metal-only change of release 1.3's top, with six spare cells of group `c1r3` (run signoff-08).

**Release 1.3.** Release 1.3 closed release 1.2's function at a compute clock of 800 ps, so that one layout serves a 1.25 GHz speed grade and the specification's 1.1 GHz, with SIGNOFF PASS at both levels (run signoff-07).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Compute clock, setup at SS, 5% OCV, 27 ps uncertainty | 800 ps (1.25 GHz), slack >= 0; the specification's 909 ps is a ceiling | tile +34.9 ps; top +18.1 ps; flat +24.3 ps | signoff-09 |
| Hold at FF, 8 ps uncertainty | slack > 0 | tile +7.8 ps; top +8.1 ps; flat +7.7 ps | signoff-09 |
| The 1.1 GHz grade (909.1 ps with `hclk` at 1818.2 ps) | slack >= 0 | hand-off constraints: tile setup +139.0 ps, top +126.6 ps at SS; flat: setup +133.4 ps at SS, hold +7.7 ps at FF | handoff-08 |
| Shift mode at 200 MHz, SS and FF | slack >= 0 | tile +2178.8 ps; top +1866.4 ps; hold as in func | signoff-09 |
| Power on the workload at TT | at most 290 mW at 1.25 GHz; at most 256 mW at 1.1 GHz | 278.1 mW at 1.25 GHz (278.133, as in release 1.4): 16 x 14.51 mW of tiles, 17.4 mW of the top's own cells and 28.5 mW of SRAMs; 253.5 mW at 1.1 GHz by `make power-estimate` on release 1.5's layouts (top 21.294 mW) | signoff-09, power-07 |
| Clock insertion from the corner pin to any flop | <= 595 ps | 494.7 ps at SS (flat timing) | signoff-09 |
| Clock skew across the block | <= 100 ps | 38.2 ps (late arrivals) | signoff-09 |
| Hold buffers | < 8% of tile cell area | tile 3.18% (1,306 buffers); top, which has no limit, 3,711 SLVT buffers and 7.11% of its cell area | signoff-09 |
| SLVT share at each level | <= 35% of cells | tile 11.5%, top 27.4% | signoff-09 |
| Utilization, routed | tile 60% of its core, top 54% of the control strip, within 2 points | tile 61.5%; strip 55.5%, spare cells included | signoff-09 |
| Outline | tile at most 6,150 um2, block at most 147,000 um2 | release 1.2's: tile 47.790 x 119.610 um (5,716.2 um2); block 525.150 x 259.470 um (136,261 um2) | signoff-09 |
| Channels between tiles | <= 10 um | 9.810 um and 9.990 um | signoff-09 |
| Nets between neighbouring tiles | straight, within 2 um | 5,534 nets, at most 0.036 um over | signoff-09 |
| Static IR drop | tile 0.5%, top 1.5% | tile 0.43%; top 0.93% | signoff-09 |
| Throughput | >= 64 samples a cycle | 96.00 samples a cycle | bench `test=workload`, signoff-09 |
| Latency, request to result | <= 20 cycles | 17 cycles | bench `test=workload`, signoff-09 |
| Bit-exact against the reference model | every beat | every beat of every run, at RTL and on both levels' netlists | signoff-09 |
| Coverage of lines and branches | >= 90% | tile 100% and 100%; top 100% and 98.7% | signoff-09 |
| Mutants caught, all and control | >= 85% and 70% | tile 96.7% and 80% by the top's bench alone, which binds at a release; top 96.7% and 100% | signoff-09 |
| DRC, LVS and routing | clean | 0 markers outside the rules that stock blocks break, on the release draw of windows at each level and a second draw on release 1.3's layouts, not repeated on the changed metal; LVS passes; 0 router violations | signoff-09, drc-02 |
| Spare cells | about 1% of each level's cell area | tile 252 cells in 21 groups (0.99%); strip 336 cells in 28 groups (1.07%), of which release 1.4 uses 6 in group `c1r3` and release 1.5 the AO22 of groups `c1r2` and `c1r4` | signoff-09 |
| Cells | about 415,000 placed | 16 x 21,703 + 33,881 = 381,129 placed, as in release 1.3; 16 x 17,881 + 17,758 = 303,854 at synthesis of `rtl/` (the base: 17,756) | signoff-09 |
| Metal-only changes of release 1.3's top | every cell and every layer below M1 as release 1.3 | 19 layers below M1, 263 cells' own layouts and 146,789 placements equal to release 1.3; 17 pins rewired on 6 spare cells in release 1.4 and 8 on 2 more in release 1.5; sign-off's frozen check against release 1.4: 0 changes, 8 nets rerouted | signoff-09, eco-02, eco-03 |
| Fabric reset (design review R11) | no acknowledge owed across `hresetn` | `zpe_fabric_reset_tb` passes at both grades' clock pairs on `rtl/` and on the final netlists, and fails on release 1.3; crossing bound met with 517.3 ps to spare at 909.1 ps | signoff-09, bench-fabric-reset |
| Compute reset (design review R12) | no acknowledge owed across `rst_n`; the interface note's outcome at each phase | `zpe_fabric_reset_tb`'s compute, both-resets and sticky runs pass at both grades' clock pairs on `rtl/` and on the final netlists, and the compute runs fail on release 1.4's RTL and netlist; the handshake bench with crossing delays passes at the layout's delays and at the bound and fails over it | signoff-09, bench-compute-reset |

Power, the timing of every path into and out of the SRAMs, and the IR drop, which models each SRAM at 6 mW, rest on the SRAM's typical-only model, so they are estimates. The plan (`doc/plan.rst`) derives the sizes from routed areas, and the release notes give what each check left out.

Closed in release 1.5: R12, the acknowledge owed across a compute reset, by a second metal-only change, with its outcomes stated in the interface note and tested at the ports at both grades' clock pairs, with both resets together and in either order, and with crossing delays in a bench of the handshakes; the wait states after `hresetn`, now checked exactly where the note fixes them; and the reset from X of both handshakes. Still open, with their reasons in the release notes and `tb/pending`: crossing constraints looser than the bound that the settle register and a read behind an ERROR rest on, which `make checks` measures on every layout instead; the estimates above; top mutant 1 of the second draw, which changes no output by reasoning, and top mutant 0; the locked testbench's fabric clock at 800 ps outside the register slave's handshakes; 70 compare points of the top's `rtl` check settled on random cycles; equivalence with `scan_en` held at 0 and no capture-mode test patterns; DRC on sampled windows; hold buffers on the input ports by design; and the benches' own limits, which the verification note lists.

## Building

Everything is built by `make` from this checkout and the installed tools. `build/` is where results go. On a development machine it is best made a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make tile` | the tile through synthesis, floorplan, power grid, scan and spare cells, placement, clock tree, routing, routed repair, GDS and its views |
| `make top` | the top's base on the tile's views, with release 1.3's units where they have changed since (`rtl/base`), through the same stages to the merged GDS, checked against release 1.3's SHA-256 sums; then release 1.4's metal ECO on the strip's spare cells (`flow/zpe/spare_edits.txt`) and its final stage, checked against release 1.4's sums, release 1.5's metal ECO (`flow/zpe/spare_edits_1.5.txt`), the final stage and GDS, and `rtl/` synthesized apart |
| `make spare-map` | the spare cells' tables of the integration notes (`doc/spares.rst`), from the final DEFs of both levels |
| `make checks` | the project's own checks: flat timing, clock insertion and skew, hold buffers, Vt mix, utilization, straight tile links, scan shift, reset from X, and for the metal ECO the base layers and netlist against the base (and both on bad inputs), the fabric reset bench on the final, release 1.4 and release 1.3 netlists, the final netlist's proof against `rtl/`, the crossing bound and the handshake bench with crossing delays |
| `make mutant-equivalence` | the equivalence proofs of the tile's surviving mutants named `tile_*.patch` in `tests/cases/mutants/` (not part of `make ci`); it fails while none is listed, as now |
| `make unit-equivalence` | each unit against an earlier release's RTL in the equivalence tool (`RELEASE_REVISION`, release 1.4 by default, `545c226` for release 1.3, `5219e65` for 1.2, `1e7b22a` for 1.1), with the units in `CHANGED_UNITS` (the compute sides of both handshakes) taken from `rtl/` |
| `make top-equivalence` | the top's final netlist against `rtl/` in the equivalence tool |
| `make fabric-reset-test` | the fabric reset bench on `rtl/` and on a copy with release 1.3's register slave, which it must fail |
| `make compute-reset-test` | the compute reset runs of the fabric reset bench on `rtl/` and on a copy with release 1.4's compute sides, which must fail them |
| `make handshake-delay-test` | the handshake bench with a crossing delay in every synchronizer: passes at the layout's delays and at the bound, fails over it and on release 1.4's compute sides |
| `make ring-proof` | the sequential proof of the tile's deskew ring against release 1.1's deskew line at every column (`RING_PATCH=` a patch gives a wrong version, on which it must fail) |
| `make mutant-tests` | each test written for a surviving mutant, on `rtl/` and on the mutant's patched copy, which it must fail |
| `make signoff` | both levels from the sources, then one whole sign-off run at a time with the release bars (`--release`), tile first, and `make checks` |
| `make handoff` | the views for chip integration in `build/handoff/`, with constraints that stand alone for both speed grades and a manifest, from the final layouts and the flat timing of `make checks` |
| `make handoff-timing` | each level timed alone from its hand-off netlist, SPEF and constraints, at SS, TT and FF in both modes at 1.25 GHz beside sign-off's slacks, and in func mode at 1.1 GHz |
| `make pin-map` | the pin map of the integration notes, from the final LEF and DEF |
| `make power-estimate` | the power at TT of one level at one stage (`POWER_LEVEL=zpe_tile` or `zpe`, `POWER_STAGE=place`, `cts`, `route` or `final`, and `POWER_PERIOD_NS=0.8` or `0.9091` for the speed grade) on the bench's workload, by group, unit, net and clock gate, in `build/power/` |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |

`make ci` runs the reference model's tests, runs `signoff run --only lock,design,bench,mutants` at both levels, the tile flow through global placement and scan stitching with a gate that fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or a floating supply pin, the tile's clock tree stage with the floorplan, utilization and scan check, the equivalence proof of the stitched tile against the RTL, `signoff run --early` at both levels (the top's on its synthesized netlist), and prints one line per check and a count of passed and failed checks. `.ci/run` in a fresh clone at commit 5280af0, with an empty build and an empty home folder, passed all nine checks in 26.1 minutes on this machine at 6 threads, beside a sign-off run (run ci-10).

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
| `formal/` | the sequential proof of the deskew ring |
| `tools/` | the tool layer: synthesis script, make include and tool notes |
| `signoff/`, `designs/` | the sign-off configuration of each level and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
