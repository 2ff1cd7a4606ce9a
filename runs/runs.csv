run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile-01,2026-12-20,tile,synth,,,,,,12985,1932.5,first synthesis of the tile RTL with 9.9% SLVT
tile-01,2026-12-20,tile,place,42.1,0.0,18.0,,0,14519,2238.0,first placement with ideal clocks and 7.1% SLVT
tile-02,2026-12-20,tile,synth,,,,,,13202,1934.5,scan ports timed in func mode and every output loaded with 10.7% SLVT
tile-02,2026-12-20,tile,place,41.3,0.0,18.1,0.0997,0,14780,2237.8,scan_en port buffer with ideal clocks and 6.9% SLVT
top-01,2026-12-20,top,floorplan,,,,,,,,stand-in netlist with the west SRAM column moved 1.152 um off the edge for pin slots
top-02,2026-12-20,top,place,6.9,0.0,20.3,0.0985,,,,launch regions and soft channel blockages with the worst path to scan_out[8] and ideal clocks
top-03,2026-12-20,top,synth,,,,,,16522,2523.3,tile as the macro of its Liberty view with 7.3% SLVT
top-03,2026-12-20,top,place,62.7,0.0,20.4,0.0984,,25098,3584.6,scan ports at 200 and 400 ps in func mode with ideal clocks and 7.6% SLVT
tile-03,2026-12-20,tile,place,-38.5,-439.4,10.6,,0,15410,2296.5,same layout scripts run in stock OpenROAD as the router
tile-eq-01,2026-12-20,tile,stitch,,,,,,14019,2196.7,stitched netlist proved equal to the RTL with scan_en held low and scan_out removed
tile-04,2026-12-20,tile,synth,,,,,,19387,2835.3,six samples and 30-bit result ports with 11.4% SLVT
tile-04,2026-12-20,tile,place,31.1,0.0,18.0,,0,22412,3288.5,six samples with ideal clocks; gate passes after stitching
top-04,2026-12-20,top,synth,,,,,,17383,2623.8,six-sample tile views with 6.6% SLVT
top-04,2026-12-20,top,place,72.9,0.0,20.0,,,27963,3896.7,six-sample tiles with tied result bits placed by tile span and ideal clocks
tile-05,2026-12-20,tile,cts,16.3,0.0,6.5,,,24622,3488.6,tree of the tree builder's own RVT buffers with 267 ps late insertion at SS and 1955 hold buffers
tile-05,2026-12-20,tile,cts,16.0,0.0,5.3,,,23485,3393.9,SLVT tree of BUFx12f to BUFx24 with 173 ps late insertion at SS and 946 hold buffers
tile-06,2026-12-20,tile,route,23.8,0.0,5.4,0,0,23689,3420.5,extracted at SS and FF after detailed route with cells counted without fillers and no miss left for the ECO stage
tile-06,2026-12-20,tile,final,32.6,0.0,5.2,,0,22673,3390.9,sign-off slack at SS and hold at FF with placement routing slack clocks electrical drc and lvs passing but for their pending rows
top-05,2026-12-20,top,cts,,,,,,,,own trunk and column taps with 32 groups balanced by 137 delay buffers on stand-in tile views and 569.9 ps latest arrival with 113.5 ps skew at SS on global routes
top-06,2026-12-20,top,repair,19.7,0.0,6.2,,,,,stand-in tile views with the tile tree as ideal latency of 165 130 and 110 ps and SLVT clock cells with 6380 hold buffers
top-07,2026-12-20,top,route,41.5,0.0,10.2,0,0,41527,5036.9,grid before ports and SRAMs 1.92 um apart on stand-in tile views with cells and area counted without macros
top-08,2026-12-20,top,cts,,,,,,,,routed tile views with 119 delay buffers and 539.1 ps latest arrival with 103.4 ps skew at SS on global routes
top-08,2026-12-20,top,repair,17.0,0.0,10.8,,,,,hold repaired to 15 ps at SS and FF on placement estimates with 5301 hold buffers
top-08,2026-12-20,top,route,38.2,0.0,9.1,0,0,,,extracted at SS and FF after detailed route
top-08,2026-12-20,top,final,38.0,0.0,14.5,0,0,36991,4629.0,ECO took one delay buffer from six tile columns and clk reached 491.0 ps with 96.3 ps skew at SS extracted
tile-07,2026-12-20,tile,signoff,32.6,0.0,5.2,0,0,22673,3390.9,first whole sign-off run; parasitics missing on six scan-output nets named with brackets
tile-08,2026-12-20,tile,signoff,32.6,0.0,5.2,0,0,22673,3390.9,second whole sign-off run; every check passes but four pending rows; IR 0.43%
checks-02,2026-12-20,block,final,23.8,0.0,5.4,,,,,own checks on the routed levels; clk insertion 491.0 ps and skew 38.0 ps at SS; all nine pass
tile-09,2026-12-20,tile,signoff,32.6,0.0,5.2,0,0,22673,3390.9,SIGNOFF PASS
top-09,2026-12-20,top,signoff,35.3,0.0,1.6,0,0,36971,4629.0,every check but DRC; netlist checks stop on 25 clock nets named like their buffers
ci-03,2026-12-20,block,ci,,,,,,,,make ci from an empty build: 9 passed and 0 failed in 18.4 minutes beside the top's sign-off run
top-10,2026-12-20,top,signoff,39.9,0.0,12.4,0,0,36971,4629.0,rebuilt top; netlist checks pass; IR 1.17%; structure lists the tied result bits and undecoded AHB inputs
top-11,2026-12-20,top,drc,,,,,0,,,DRC alone on the final GDS: 250 of 1250 windows; 0 markers outside the stock rules; 49.6 minutes at 7 cores
signoff-01,2026-12-20,tile,signoff,32.6,0.0,5.2,0,0,22673,3390.9,make signoff from a clean checkout: SIGNOFF PASS; 1444 s at 8 cores
signoff-01,2026-12-20,top,signoff,39.9,0.0,12.4,0,0,36971,4629.0,make signoff from a clean checkout: SIGNOFF PASS with DRC; 3192 s at 8 cores
signoff-01,2026-12-20,block,final,23.8,0.0,5.4,,,,,make checks after both sign-off runs: 9 passed; make signoff took 1:25:12 in all
signoff-02,2026-12-21,tile,signoff,32.6,0.0,5.2,0,0,22673,3390.9,make signoff from a clean checkout with the lock compared: SIGNOFF PASS; 1401 s at 8 cores
signoff-02,2026-12-21,top,signoff,39.9,0.0,12.4,0,0,36971,4629.0,make signoff from a clean checkout with the lock compared: SIGNOFF PASS with DRC; 3619 s at 8 cores
signoff-02,2026-12-21,block,final,23.8,0.0,5.4,,,,,make checks after both sign-off runs: 9 passed; make signoff took 1:34:14 in all
ci-04,2026-12-21,block,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME at 019d21b: 9 passed and 0 failed in 15.1 minutes
tile-10,2026-12-21,tile,final,22.7,0.0,7.3,0,0,22917,3415.9,tile on the outline sized from its routed cells: 48.492 x 121.500 um; 60.4% routed
tile-10,2026-12-21,tile,signoff,36.3,0.0,6.6,,,22917,3415.9,signoff --only slack and clocks on the new tile: passed
top-12,2026-12-21,top,final,20.5,0.0,15.1,0,0,33913,4371.1,new outlines; strip chains stitched after the tree by clock leaf; 4865 hold buffers
top-13,2026-12-21,top,final,48.6,0.0,5.2,0,0,30310,4091.4,hclk groups balanced; SRAM clock root; hold margin 5 ps from the correlation; 1772 hold buffers
top-13,2026-12-21,top,signoff,56.4,0.0,2.8,,,30310,4091.4,signoff --only slack and clocks: passed; worst hold gap to the flow 4.7 ps
top-14,2026-12-21,top,final,34.7,0.0,5.1,0,0,31337,4164.2,strip sized from the routed cells of top-13: 530.118 x 263.250 um; strip 54.1%; 2649 hold buffers
top-14,2026-12-21,top,signoff,38.3,0.0,3.7,,,31337,4164.2,signoff --only slack and clocks: passed; worst hold gap to the flow 4.1 ps
handoff-01,2026-12-21,tile,handoff,23.9,,5.5,,,,,hand-off constraints read in OpenSTA on the hand-off netlist and SPEF; clk mean 148.9 ps at SS; sign-off's own extraction gives +32.6 ps
handoff-01,2026-12-21,top,handoff,38.8,,14.6,,,,,hand-off constraints read in OpenSTA on the hand-off netlist and SPEF; clk mean 442.1 ps and hclk 113.9 ps at SS
mutants-01,2026-12-21,tile,mutants,,,,,,,,lock design bench and mutants at 8ffa9cc: 30 of 30 and 19 of 20 mutants caught with the tile's own testbench; 193 s at 3 cores against 199 s at bdded63
mutants-01,2026-12-21,top,mutants,,,,,,,,lock design bench and mutants at 8ffa9cc: 29 of 30 and 20 of 20 mutants caught; 707 s at 3 cores
mutants-01,2026-12-21,tile,proof,,,,,,,,make mutant-equivalence at 8ffa9cc: tile mutant 93 equal to the RTL in 9 of 9 proofs; 193 s at 3 threads
top-15,2026-12-21,top,final,26.4,0.0,5.1,0,0,31853,4194.1,12 ps more hold margin on the compute input ports' registers; 3157 hold buffers; strip 54.3% routed
top-15,2026-12-21,block,final,22.7,0.0,5.2,,,,,make checks: flat hold at FF +5.2 ps in both modes; 9 of 9 passed
signoff-03,2026-12-21,block,signoff,,,,,,,,make signoff at b968f35 stopped in the tile's sign-off once make checks on the same layouts had failed flat hold at FF (top-15)
signoff-04,2026-12-21,tile,signoff,36.3,0.0,6.6,0,0,22917,3415.9,make signoff at 68dc4b6 from a clean checkout with the lock compared: SIGNOFF PASS; 1340 s at 8 cores
signoff-04,2026-12-21,top,signoff,28.4,0.0,3.5,0,0,31853,4194.1,make signoff at 68dc4b6: SIGNOFF PASS with DRC and goals; 3643 s at 8 cores
signoff-04,2026-12-21,block,final,22.7,0.0,5.2,,,,,make checks after both sign-off runs: 9 passed; make signoff took 1:33:57 in all
ci-05,2026-12-21,block,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME at 4a218ac: 9 passed and 0 failed in 14.4 minutes beside the top's DRC
handoff-02,2026-12-21,tile,handoff,27.1,,7.2,,,,,make handoff and handoff-timing on the layouts of signoff-04: 38 views; sign-off +36.3 and +6.6 ps
handoff-02,2026-12-21,top,handoff,29.7,,5.2,,,,,make handoff and handoff-timing on the layouts of signoff-04: clk mean 456.3 ps at SS as at sign-off; sign-off +28.4 and +3.5 ps
handoff-03,2026-12-21,tile,handoff,27.1,,7.2,,,,,make handoff-timing at SS TT and FF on the layouts of signoff-04: TT func +124.5 and +14.2 ps beside sign-off +126.7 and +13.4 ps; the tile GDS repeats the release bytes
handoff-03,2026-12-21,top,handoff,29.7,,5.2,,,,,top GDS without time stamps: two builds give f04d3a83d127 and match the release's layout; TT func +144.5 and +15.6 ps beside sign-off +143.6 and +15.1 ps
eco-01,2026-12-21,top,eco,25.1,0.0,4.1,,0,32049,4215.0,make eco on the rebuilt release 1.0: 279 changed registers; 612 cells and 4 lane registers added with 5 port buffers 42 spares and 25 repair cells; 488 removed; 0 router violations; strip 54.4%
eco-try1,2026-12-21,top,signoff,29.7,0.0,3.5,,0,32075,4218.2,first ECO layout: 29 passed; electrical failed on 32 slew misses of new nets (worst 332.5 ps against 320 ps) and record on wire length; DRC clean on 292 windows
eco-try2,2026-12-21,top,signoff,27.7,0.0,3.5,,,,,logic timing and layout groups with LVS: 21 passed; equiv could not decide two spare flops on gated leaves
eco-try3,2026-12-21,top,signoff,28.0,0.0,3.5,,,,,spare flops on free leaves: structure equiv frozen electrical slack clocks and constrained passed; frozen 681 added 488 removed 0 moved 2097 nets rerouted
ci-06,2026-12-21,block,ci,,,,,,,,.ci/run in a fresh clone with an empty HOME at 9fb0fe4: 10 passed and 0 failed in 15.7 minutes beside a partial sign-off run
signoff-05,2026-12-21,tile,final,36.3,0.0,6.6,,0,22917,3415.9,make signoff of release 1.1 at 211db97 with --release: SIGNOFF PASS 28 passed in 1432 s; tile views byte for byte those of release 1.0
signoff-05,2026-12-21,top,final,28.0,0.0,3.5,,0,32049,4215.0,make signoff of release 1.1 at 211db97 with --release: SIGNOFF PASS 31 passed in 3622 s; frozen 681 added 488 removed 0 moved; DRC 292 windows clean
signoff-05,2026-12-21,block,final,22.7,0.0,4.0,,,,,make checks after both sign-off runs: 9 passed in 92 s; flat clk insertion 400.1 to 502.4 ps and skew 38.8 ps at SS
handoff-04,2026-12-21,tile,handoff,27.1,,7.2,,,,,make handoff and handoff-timing on the layouts of signoff-05 at SS TT and FF: 38 views; tile GDS 8c689a224cba as in release 1.0
handoff-04,2026-12-21,top,handoff,28.9,,4.0,,,,,make handoff and handoff-timing on the ECO top of signoff-05: GDS d6ffb3c4a8b8; sign-off +28.0 and +3.5 ps; shift setup at SS +1702.5 against sign-off +1719.9 ps
power-01,2026-12-21,tile,cts,,,,,,22709,,power estimate at TT on the workload of release 1.1's tile: 14.81 mW with propagated clocks and placement parasitics
power-01,2026-12-21,tile,final,,,,,,22917,,power estimate at TT on the workload: 14.89 mW against sign-off's 14.62 mW (+1.8%)
power-01,2026-12-21,top,cts,,,,,,27609,,power estimate at TT of release 1.0's top at its clock tree stage: 27.91 mW with the SRAMs from their Liberty
power-01,2026-12-21,top,final,,,,,,32069,,power estimate at TT of release 1.1's top: 28.30 mW of which SRAMs 12.47 mW from their Liberty
power-02,2026-12-21,tile,cts,,,,,,21551,,power estimate of the tile with the deskew ring and spares: 12.71 mW against 14.80 mW for the re-spin baseline
power-02,2026-12-21,tile,final,25.8,0.0,5.3,,,,,sign-off power 12.48 mW against 14.62 mW in release 1.1; setup +25.8 ps from the tile_column pin
power-03,2026-12-21,top,cts,,,,,,28110,,power estimate of the top with the SRAM clock gates: 20.18 mW against 28.58 mW for the re-spin baseline
power-03,2026-12-21,top,final,,,,,,,,sign-off power of the top alone 42.08 mW against 50.51 mW in release 1.1
power-04,2026-12-21,tile,cts,13.8,0.0,6.4,,,22459,3362.4,LVT x4f to x8 clock tree: 215 buffers and 36 ps more insertion for 7% of the tree's power; not kept
power-05,2026-12-21,tile,final,52.9,0.0,4.0,,0,21401,3348.2,setup margin 25 ps in the tile's repairs: sign-off +52.9 ps at SS (was +23.3) and 12.57 mW
power-05,2026-12-21,top,final,29.0,0.0,6.9,,,,4294.4,setup margin 20 ps and hold margin 8 ps at the top: sign-off +29.0 ps at SS and +6.9 ps at FF (were +21.4 and +2.8); flat +32.8 and +6.4 ps
power-06,2026-12-21,tile,final,,,,,,21401,,power estimate of release 1.2's tile: 12.81 mW against sign-off's 12.57 mW
power-06,2026-12-21,top,final,,,,,,32799,,power estimate of release 1.2's top: 20.22 mW with the SRAMs at 4.10 mW from their Liberty
ci-07,2026-12-21,all,ci,,,,,,,,.ci/run in a fresh clone at 527824e with an empty home folder: 9 of 9 checks in 12.7 minutes
signoff-06,2026-12-21,tile,final,52.9,0.0,4.0,,0,21401,3348.2,make signoff at 5219e65 in a fresh clone: SIGNOFF PASS with the release bars in 949 s; 12.57 mW
signoff-06,2026-12-21,top,final,29.0,0.0,6.9,,0,32779,4294.4,SIGNOFF PASS with the release bars in 2754 s; block 243.39 mW against the goal of 256 mW; make checks 9 of 9
handoff-05,2026-12-21,tile,handoff,46.4,,5.2,,,,,make handoff and handoff-timing on the layouts of signoff-06 at SS TT and FF: 38 views; tile GDS 0cef50fa624c
handoff-05,2026-12-21,top,handoff,28.9,,7.1,,,,,make handoff-timing on the top of signoff-06: GDS 0084d8839409; every slack within 19.2 ps of sign-off's
ring-01,2026-12-21,tile,rtl,,,,,,,,make ring-proof: the deskew ring proved equal to release 1.1's line at columns 0 to 7 in 18.6 minutes at 4 threads; a ring that wraps at 8 fails at column 0 in 20 s
unit-eq-01,2026-12-21,top,synth,,,,,,,,make unit-equivalence-top: equivalent to release 1.1 with the SRAM gate in its golden (7.4 s) and to release 1.2 (8.3 s) on 11521 points; one AND2 changed to an OR2 fails
unit-eq-01,2026-12-21,tile,synth,,,,,,,,make unit-equivalence-tile RELEASE_REVISION=5219e65: equivalent to release 1.2 at all 8 columns in 58 s; one AND2 changed to an OR2 fails at column 0
ring-02,2026-12-21,tile,rtl,,,,,,,,make ring-proof with the survivor patches of tile mutants 102 and 109: both proved equal to release 1.1's line at columns 0 to 7 in 20.0 and 24.7 minutes
speed-01,2026-12-21,tile,final,-65.5,-13041.3,,,,21401,3348.2,release 1.2's tile timed at 800 ps with no rebuild: 541 failing endpoints led by the lanes' partial products and tree
speed-01,2026-12-21,top,final,-80.3,-10178.8,,,,32799,4294.4,release 1.2's top timed at 800 ps: 278 failing endpoints led by the input ports into the bin control and the bias unit
speed-01,2026-12-21,block,final,-76.3,-218655.2,,,,,,flat timing of release 1.2 at 800 ps: 8933 failing endpoints; inside the tiles equal to the tile alone
speed-02,2026-12-21,tile,final,43.6,0.0,,,,,,release 1.2 at 909 ps: flat timing inside the tiles +43.6 ps equals the tile alone on the flow's parasitics; sign-off +52.9 ps on its own extraction with 9.7% less capacitance
speed-03,2026-12-21,tile,final,29.8,0.0,8.2,,0,21703,3372.3,rebuild at 800 ps with release 1.2's outline and a hold margin of 8 ps (e3 to e9); sign-off +34.9 and +7.8 ps
speed-03,2026-12-21,top,final,17.7,0.0,8.2,,0,33881,4442.1,rebuild at 800 ps with SLVT hold buffers and hclk signed off at 1601.6 ps (e9); sign-off +18.1 and +8.2 ps; SLVT 27.3%
speed-03,2026-12-21,block,final,21.5,0.0,8.0,,,,,flat timing of e9 at 800 ps: bound by quad_valid into u_bins.beat_pending
power-07,2026-12-21,block,final,,,,,,,,make power-estimate on the final layouts: block 284.8 mW at 1.25 GHz (sign-off 278.1 mW) and 253.5 mW at 1.1 GHz
drc-02,2026-12-21,tile,final,,,,,0,,,signoff --only drc --seed 2 on the release layout: 36 of 60 windows clean; 18614 markers in 11 rules not judged
drc-02,2026-12-21,top,final,,,,,0,,,signoff --only drc --seed 2 -j 4 on the release layout: 276 of 1378 windows clean in 4429 s; 172101 markers in 14 rules not judged
signoff-07,2026-12-21,tile,final,34.9,0.0,7.8,,0,21703,3372.3,make signoff at 545c226 in a fresh clone: SIGNOFF PASS with the release bars in 1471 s; 14.51 mW at 1.25 GHz
signoff-07,2026-12-21,top,final,18.1,0.0,8.2,,0,33881,4442.1,SIGNOFF PASS with the release bars in 2966 s; block 278.13 mW against the goal of 290 mW; make checks 9 of 9
signoff-07,2026-12-21,block,final,21.5,0.0,8.0,,,,,make checks after both sign-off runs: flat clk insertion 391.7 to 494.7 ps and skew 38.1 ps at SS
handoff-06,2026-12-21,tile,handoff,29.9,,7.8,,,,,make handoff and handoff-timing on the layouts of signoff-07: 44 files; 1.1 GHz grade setup +139.0 ps at SS
handoff-06,2026-12-21,top,handoff,17.6,,6.0,,,,,make handoff-timing on the top of signoff-07: within 12.2 ps of sign-off; 1.1 GHz grade setup +126.7 ps at SS
ci-08,2026-12-21,all,ci,,,,,,,,.ci/run in a fresh clone at ef30d40 with an empty home folder: 9 of 9 checks in 13.9 minutes
bench-fabric-reset,2026-12-21,top,bench,,,,,,,,zpe_fabric_reset_tb: 4 runs fail on release 1.3's RTL and netlist and pass on rtl/ and the final netlists; make compute-reset-probe fails on rtl/ (open)
eco-02,2026-12-21,top,metal,17.5,0.0,8.2,,0,33881,4442.1,metal ECO on release 1.3's top: 17 edits on spare group c1r3 in 23 s; 0 router violations; 0 cells changed; base layers and netlist checks pass
eco-02,2026-12-22,top,final,18.1,0.0,8.1,,0,33881,4442.1,signoff --record on the ECO: power 278.13 mW; setup and hold as release 1.3 within 0.01 ps
ci-09,2026-12-22,all,ci,,,,,,,,.ci/run in a fresh clone at d2194fc with an empty home folder: 9 of 9 checks in 15.5 minutes
signoff-08,2026-12-22,tile,final,34.9,0.0,7.8,,0,21703,3372.3,SIGNOFF PASS with the release bars in 1514 s; the layout of release 1.3
signoff-08,2026-12-22,top,final,18.1,0.0,8.1,,0,33881,4442.1,SIGNOFF PASS with the release bars in 3160 s; frozen check against release 1.3's base; block 278.13 mW; make checks 15 of 15
signoff-08,2026-12-22,block,final,21.5,0.0,8.0,,,,,make checks after both sign-off runs: flat clk insertion 391.7 to 494.7 ps and skew 38.1 ps at SS
handoff-07,2026-12-22,tile,handoff,29.9,,7.8,,,,,make handoff and handoff-timing on the layouts of signoff-08: 44 files; 1.1 GHz grade setup +139.0 ps at SS
handoff-07,2026-12-22,top,handoff,17.6,,6.0,,,,,make handoff-timing on the top of signoff-08; 1.1 GHz grade setup +126.7 ps at SS; flat at 909.1 ps +130.6 ps setup at SS and +8.0 ps hold at FF
eco-03,2026-12-22,top,metal,17.5,0.0,8.2,,0,33881,4442.1,second metal ECO on release 1.4's top: 8 edits on the AO22 spares of c1r2 and c1r4 in 12 s; 0 router violations; 0 cells changed; base layers and both netlist checks pass
eco-03,2026-12-22,top,final,18.1,0.0,8.1,,0,33881,4442.1,signoff --record on the ECO: power 278.13 mW; setup and hold as release 1.4 within 0.01 ps
bench-compute-reset,2026-12-22,top,bench,,,,,,,,zpe_fabric_reset_tb: 12 runs pass on rtl/ and the final netlists; the compute runs fail on release 1.4's RTL and netlist; handshake-delay-test: passes at the layout's delays and the bound and fails over it and on release 1.4
ci-10,2026-12-22,all,ci,,,,,,,,.ci/run in a fresh clone at 5280af0 with an empty home folder: 9 of 9 checks in 26.1 minutes
signoff-09,2026-12-22,tile,final,34.9,0.0,7.8,,0,21703,3372.3,SIGNOFF PASS with the release bars in 1761 s; the layout of release 1.3
signoff-09,2026-12-22,top,final,18.1,0.0,8.1,,0,33881,4442.1,SIGNOFF PASS with the release bars in 2886 s; frozen check against release 1.4's layout; block 278.13 mW; make checks 16 of 16
signoff-09,2026-12-22,block,final,24.3,0.0,7.7,,,,,make checks after both sign-off runs: flat clk insertion 391.7 to 494.7 ps and skew 38.2 ps at SS
handoff-08,2026-12-22,tile,handoff,29.9,,7.8,,,,,make handoff and handoff-timing on the layouts of signoff-09: 44 files; 1.1 GHz grade setup +139.0 ps at SS
handoff-08,2026-12-22,top,handoff,17.5,,6.0,,,,,make handoff-timing on the top of signoff-09; 1.1 GHz grade setup +126.6 ps at SS; flat at 909.1 ps +133.4 ps setup at SS and +7.7 ps hold at FF
top-16,2026-12-22,top,final,18.5,0.0,8.1,,0,30385,4095.5,channels and margins set in rows: 464.400 x 251.100 um (116,611 um2); 3362 hold buffers
top-16,2026-12-22,top,signoff,20.5,0.0,5.4,,0,30385,4095.5,signoff without --release: 25 checks passed; power ir and levels not run without the tile's report; record failed on the new outline
top-17,2026-12-22,top,final,18.5,0.0,8.1,,0,30385,4095.5,top-16 rebuilt to the same layout; sign-off setup +20.5 ps; 277.4 mW; IR 0.95%
top-17,2026-12-22,top,final,10.8,0.0,8.0,,0,30233,4076.2,input port gates clocked 20 ps early: 3140 hold buffers (-222); sign-off setup +11.0 ps; 277.1 mW; spread with OCV 104.0 ps; not kept
top-18,2026-12-22,top,floorplan,,,,,,,,two-row horizontal channel: the tap stage removed the band and the row check stopped the run
top-18,2026-12-22,top,final,19.8,0.0,8.4,,0,30364,4100.9,strip re-sized from top-17 (growth 1.4567): 463.806 x 251.100 um (116,461.7 um2); 3314 hold buffers
top-18,2026-12-22,top,signoff,20.8,0.0,7.8,,0,30364,4100.9,signoff --record: SIGNOFF PASS; 277.4 mW; IR 0.94%; DRC on 245 of 1222 windows
top-18,2026-12-22,block,final,29.8,0.0,6.0,,,,,make checks 14 of 14; flat clk insertion 383.0 to 481.2 ps and skew 34.3 ps at SS; 909.1 ps setup +138.9 ps
drc-03,2026-12-22,top,signoff,,,,,0,,,second DRC draw (--seed 2) of top-18's layout: 245 of 1222 windows and no judged marker
ci-11,2026-12-22,block,ci,,,,,,,,.ci/run in a fresh clone at 693e8d9 with an empty home folder at 6 threads: 9 of 9 passed in 801 s
signoff-10,2026-12-22,tile,final,34.9,0.0,7.8,,0,21703,3372.3,SIGNOFF PASS with the release bars in 1259 s; the layout of release 1.3
signoff-10,2026-12-22,top,final,20.8,0.0,7.8,,0,30344,4100.9,SIGNOFF PASS with the release bars in 1225 s; 463.806 x 251.100 um (116462 um2 against 125000); 277.4 mW; make checks 14 of 14
signoff-10,2026-12-22,block,final,29.8,0.0,6.0,,,,,make checks after both sign-off runs: flat clk insertion 383.0 to 481.2 ps and skew 34.3 ps at SS
handoff-09,2026-12-22,tile,handoff,29.9,,7.8,,,,,make handoff and handoff-timing on the layouts of signoff-10: 45 files; 1.1 GHz grade setup +139.0 ps at SS
handoff-09,2026-12-22,top,handoff,20.0,,8.3,,,,,make handoff-timing on the top of signoff-10; 1.1 GHz grade setup +129.1 ps at SS; flat at 909.1 ps +138.9 ps setup at SS and +6.0 ps hold at FF
checks-03,2026-12-23,block,final,29.8,0.0,6.0,,,,,make checks 14 of 14 on a rebuild of release 2.0's layout (same SHA-256); handshake bench at the layout's delays read from the crossing-bound report (commit 169.9 + 182.1 ps; status 175.1 + 158.8 ps); fails on bad reports; passes with the commit alone 264 ps over the bound (open)
ci-12,2026-12-23,block,ci,,,,,,,,.ci/run in a fresh clone at ce1caca with an empty build and an empty home folder and THREADS=8: 9 of 9 in 549 s
bench-bias-ties,2026-12-23,block,rtl,,,,,,,,zpe_bias_ties_tb +test=constant (seeds 1 and 2) passes on rtl/ and fails on the constant bias's normalizing shift turned right; mutants check 29 of 30 and 20 of 20 with it; the same check fails on the patched rtl/
ci-13,2026-12-23,block,ci,,,,,,,,.ci/run in a fresh clone at a7b3d11 with an empty build and an empty home folder and THREADS=8: 9 of 9 in 659 s; function_top 457 s with zpe_bias_ties_tb among the extra benches
