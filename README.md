# Groutite-ZPE

Groutite-ZPE is the depth plane evaluator of one raster partition of a desktop GPU, built from RTL to GDS on ASAP7 at 1.1 GHz. Triangle setup writes one plane record per primitive into a double-buffered store of four 256 x 128 SRAMs, with a depth bias applied on the way in. Quad requests then name a record and give a position to each of 16 hardened evaluation tiles in a 2 by 8 array. Each tile evaluates six samples exactly, clamps them to the viewport depth range and rounds them once into D16, D24 or FP32. All 16 results of a request leave in one cycle, 96 samples a cycle, 17 cycles after the request enters.

<img src="runs/top-04-placed.png" width="640" alt="Placed top: the control strip with its four SRAMs on the west edge and the 2 by 8 tile array">

**Status: not signed off.** Both levels are synthesized and placed on their designed floorplans with ideal clocks. Clock trees, routing, GDS and the whole sign-off runs are not done yet, and every check that needs them stands open in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Compute clock at SS, 5% OCV, 27 ps setup uncertainty | 909 ps, WNS >= 0 | tile +31.1 ps, top +72.9 ps, placed with ideal clocks | tile-04, top-04, dbb6e71 |
| Hold at FF, 8 ps uncertainty | >= 0 | not run (no clock tree) | |
| Throughput | >= 64 samples a cycle | 96.00 samples a cycle | bench `test=workload`, bd3c32d |
| Latency, request to result | <= 20 cycles | 17 cycles | bench `test=workload`, bd3c32d |
| Bit-exact against the reference model | every beat | every beat of 10 runs | bench, bd3c32d |
| Coverage of lines and branches | >= 90% | 99.7% and 98.2% (at four samples) | sign-off coverage, 7cc54ae |
| Mutants caught, all and control | >= 85% and 70% | tile 93.3% and 80% (bd3c32d); top 90% and 100% (dbb6e71) | sign-off mutants |
| Clock insertion from the corner pin | <= 595 ps | not built | |
| Clock skew across the block | <= 100 ps | not built | |
| Hold buffers | < 8% of tile cell area | not built | |
| SLVT share at each level | <= 35% of cells | tile 8.9%, top 7.6%, placed | tile-04, top-04 |
| Utilization | tile 60%, top 54% of the control strip | tile 60% at the floorplan (70% placed); strip sized at 54% | tile-04, top-04 |
| Channels between tiles | <= 10 um | 9.864 um and 9.876 um | top-04 |
| Static IR drop | 2% (0.5% tile, 1.5% top) | not run | |
| Cells | about 415,000 placed | 327,600 at synthesis (16 x 19,387 and 17,383) | tile-04, top-04 |

The block is 492.480 x 241.650 um and each tile 44.280 x 110.700 um. The plan (`doc/plan.rst`) derives these sizes and records why ``SAMPLES`` is 6.

## Building

Everything is built by `make` from this checkout and the installed tools. `build/` is where results go. On a development machine it is best made a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make tile` | the tile through synthesis, floorplan, power grid, scan, placement and its timing views |
| `make top` | the top on the tile's views, through placement |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |

`make ci` runs the reference model's tests, `signoff run --only lock,design,bench,mutants` at both levels, the tile flow through global placement and scan stitching with a gate that fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or a floating supply pin, the floorplan and scan check, the equivalence proof of the stitched tile against the RTL, `signoff run --early` at both levels, and prints one line per check and a count of passed and failed checks. It takes about 20 minutes.

The project needs these installed tools: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` is signed off), and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. The flow scripts are plain OpenROAD Tcl. Python 3 with pytest runs the model's tests.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification), the interface note, the design review, verification and integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model and its tests |
| `tb/`, `tests/cases/` | the self-checking testbench and the vectors that the model writes for it |
| `constraints/` | the constraints of each level and mode |
| `flow/`, `scripts/`, `Makefile` | the layout scripts, one per stage, and the project's own checks |
| `tools/` | the tool layer: synthesis script, make include and tool notes |
| `signoff/`, `designs/` | the sign-off configuration of each level, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
