# Groutite-ZPE

Groutite-ZPE is the depth plane evaluator of one raster partition of a desktop GPU, built from RTL to GDS on ASAP7 at 1.1 GHz. Triangle setup writes one plane record per primitive into a double-buffered store of four 256 x 128 SRAMs, with a depth bias applied on the way in. Quad requests then name a record and give a position to each of 16 hardened evaluation tiles in a 2 by 8 array. Each tile evaluates six samples exactly, clamps them to the viewport depth range and rounds them once into D16, D24 or FP32. All 16 results of a request leave in one cycle, 96 samples a cycle, 17 cycles after the request enters.

<img src="runs/signoff-01-top.png" width="640" alt="Routed top: the control strip with its four SRAMs on the west edge, the 2 by 8 tile array, the clock taps in the row channel and the result buffers on the south edge">

**Status: signed off at both levels.** `make signoff` from a clean checkout with an empty build rebuilt both levels to GDS and gave SIGNOFF PASS for the tile and then for the top, DRC and the comparison with the specification's lock included, and the project's nine own checks passed (run signoff-02 at commit 68028bc, 1 hour 34 minutes at 8 cores; run signoff-01 at 961ec11 gave the same figures). No item is open in `signoff/pending`. The RTL is frozen at dbb6e71.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Compute clock, setup at SS, 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | tile +32.6 ps; top +39.9 ps; flat +23.8 ps | signoff-01 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +5.2 ps; top +12.4 ps; flat +5.4 ps | signoff-01 |
| Shift mode at 200 MHz, SS and FF | slack >= 0 | flat setup +1484.6 ps, hold +5.4 ps | signoff-01 |
| Clock insertion from the corner pin to any flop | <= 595 ps | 491.0 ps at SS | signoff-01 |
| Clock skew across the block | <= 100 ps | 38.0 ps (late arrivals), 96.3 ps (late against early) | signoff-01, top-08 |
| Hold buffers | < 8% of tile cell area | 2.96% (1,146 buffers) | tile-06, signoff-01 |
| SLVT share at each level | <= 35% of cells | tile 10.4%, top 6.6% | checks-02, signoff-01 |
| Utilization | tile 60%, top 54% of the control strip | tile 60% at the floorplan (72.2% routed); strip 53.9% | tile-08, signoff-01 |
| Channels between tiles | <= 10 um | 9.864 um and 9.876 um | signoff-01 |
| Nets between neighbouring tiles | straight, within 2 um | 5,534 nets, at most 0.030 um over | signoff-01 |
| Static IR drop | tile 0.5%, top 1.5% | tile 0.43%; top 1.17% | signoff-01 |
| Throughput | >= 64 samples a cycle | 96.00 samples a cycle | bench `test=workload`, signoff-01 |
| Latency, request to result | <= 20 cycles | 17 cycles | bench `test=workload`, signoff-01 |
| Bit-exact against the reference model | every beat | every beat of 10 runs, at RTL and on both levels' netlists | signoff-01 |
| Coverage of lines and branches | >= 90% | tile 100% and 100%; top 99.7% and 98.2% | signoff-01 |
| Mutants caught, all and control | >= 85% and 70% | tile 100% and 95% (93 proved equal to the RTL); top 96.7% and 100% | mutants-01 at 8ffa9cc |
| DRC, LVS and routing | clean | 0 markers outside the rules that stock blocks break (tile 36 windows, top 250); LVS passes; 0 router violations | signoff-01, top-11 |
| Cells | about 415,000 placed | 16 x 22,673 + 36,971 = 399,739 placed; 327,454 at synthesis | signoff-01 |

The block is 492.480 x 241.650 um and each tile 44.280 x 110.700 um. The plan (`doc/plan.rst`) derives these sizes and records why ``SAMPLES`` is 6.

## Building

Everything is built by `make` from this checkout and the installed tools. `build/` is where results go. On a development machine it is best made a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make tile` | the tile through synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO stage, GDS and its views |
| `make top` | the top on the tile's views, through the same stages to the merged GDS |
| `make checks` | the project's own checks: flat timing, clock insertion and skew, hold buffers, Vt mix, utilization, straight tile links, scan shift and reset from X |
| `make mutant-equivalence` | the equivalence proofs of the tile's surviving mutants, from their patches in `tests/cases/mutants/` (not part of `make ci`) |
| `make signoff` | both levels from the sources, then one whole sign-off run at a time, tile first, and `make checks` |
| `make handoff` | the views for chip integration in `build/handoff/`, with constraints that stand alone and a manifest, from the final layouts and the flat timing of `make checks` |
| `make handoff-timing` | each level timed alone from its hand-off netlist, SPEF and constraints, at SS and FF in both modes, beside sign-off's slacks |
| `make pin-map` | the pin map of the integration notes, from the final LEF and DEF |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |

`make ci` runs the reference model's tests, `signoff run --only lock,design,bench,mutants` at both levels, the tile flow through global placement and scan stitching with a gate that fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or a floating supply pin, the floorplan and scan check, the equivalence proof of the stitched tile against the RTL, `signoff run --early` at both levels, and prints one line per check and a count of passed and failed checks. `.ci/run` in a fresh clone at commit 019d21b, with an empty build and an empty home folder, passed all nine checks in 15.1 minutes on this machine, with nothing beside it.

The project needs these installed tools: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` is signed off), and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The flow scripts are plain OpenROAD Tcl. Python 3 with pytest runs the model's tests.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification), the interface note, the design review, verification and integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model and its tests |
| `tb/`, `tests/cases/` | the self-checking testbenches of the block and of the tile, the vectors that the model writes for the block's, and the patches of surviving mutants |
| `constraints/` | the constraints of each level and mode |
| `flow/`, `scripts/`, `Makefile` | the layout scripts, one per stage, and the project's own checks |
| `tools/` | the tool layer: synthesis script, make include and tool notes |
| `signoff/`, `designs/` | the sign-off configuration of each level, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
