Rebuild at 800 ps
=================

Both levels were rebuilt through the main flow with the compute clock at 800 ps in the func constraints and the
design files. The RTL is release 1.2's. Each step below is one complete build from synthesis to the final views with
8 threads, judged by the flow's final report and flat timing (``make check-timing``), e5 also by sign-off's slack check
(``signoff run --only slack,electrical,clocks``), and the kept layout e9 by the release run. Slacks are in ps, setup at SS and hold at
FF. A whole build of both levels took 5 minutes 21 seconds.

.. code-block:: text

   step                                 tile setup  hold  top setup  hold  flat setup  hold  tile hold cells
   release 1.2 at 800 ps (speed-01)        -65.5      -      -80.3     -      -76.3      -     1,280
   e1  constraints at 800 ps               +33.5    +7.9      +0.2   +8.1        -       -     1,497
   e2  and release 1.2's outline           +34.5    +5.1      +6.7   +8.2     +16.7   +2.3    1,157
   e3  and the hold margins                +29.8    +8.2     +14.8   +8.0     +20.4   +4.7    1,306
   e5  sign-off's slack check              +34.9    +7.8     +16.7   +5.2     +20.4   +5.0    1,306
   e7  SLVT in the top's hold repair       +29.8    +8.2     +24.5   +8.1     +24.5   +4.4    1,306
   e8  every top hold buffer in SLVT       +29.8    +8.2     +20.8   +8.2     +20.8   +4.2    1,306
   e9  and hclk signed off at 1601.6 ps    +29.8    +8.2     +17.7   +8.2     +21.5   +8.0    1,306
   e9  sign-off, run signoff-07            +34.9    +7.8     +18.1   +8.2     +21.5   +8.0    1,306

The constraints were the cause of every class of run speed-01: synthesis had built the lanes, the bias unit and the
bin control for 909 ps, and the repairs stopped at that period's margin. With the clock at 800 ps, synthesis
estimated a miss of 44 ps at the tile and the repairs after placement and the tree closed it. They chose faster
threshold voltages by path and upsized cells, so the tile's LVT share went from 22.7% to 36.6% and its SLVT share from
11.1% to 11.5%, while the top's SLVT share went from 5.8% to 10.8%, well within the bar of 35%.

Step e1 let the outlines follow the synthesized area, as the floorplan scripts derive them. The tile grew to
47.952 x 120.150 um and the block to 526.662 x 260.550 um, so the step was not kept. From e2 on, the tile's core is
given as release 1.2's 865 sites by 439 rows and the strip as 68.160 um. The tile's routed cell area rose by
0.7%, from 3,380.2 to 3,404.3 um2 in the flow's final report.

Step e2 left the tile's hold at FF at +5.1 ps in the flow, and flat timing at +2.3 ps, on the strip's compute scan
input ``scan_in[9]`` into ``u_apply.applied[195]``. In e3 the tile's hold repair keeps the top's margin of 8 ps
instead of 5 ps, and the strip's two compute scan inputs join the input ports whose registers keep a hold margin of
12 ps. Tile hold rose to +8.2 ps for 149 hold buffers (2.86% to 3.18% of the tile's cell area) and 4.7 ps of the
tile's setup, and flat hold to +4.7 ps. The top's setup rose by 8.1 ps with the new tile views. Step e5 differs from
e3 only in comments and in naming the two scan inputs alone, and gave the same tile and a top within 0.1 ps.

Path classes of the kept layout (e9), as ``scripts/path_classes.py`` prints them:

.. code-block:: text

   class                                   worst ps
   lane final adder                           +29.8
   lane rounding                              +32.9
   lane clamp and leading zeros               +33.5
   pass-through                               +34.3
   configuration format into the rounding     +36.8
   lane partial products and tree             +37.4
   configuration into the lanes               +39.0
   chain register                             +39.2
   result outputs                             +62.4
   lane positions                            +103.7
   other                                     +121.6
   deskew ring                               +132.8

.. code-block:: text

   class                                 worst ps
   input ports into the bin control         +17.5
   input ports, other                       +37.7
   bias unit                                +65.5
   input ports into the status counters     +69.6
   SRAM paths                               +91.6
   primitive path                           +93.9
   status counters                          +96.5
   launch and sideband                     +115.7
   other                                   +119.7
   request                                 +150.4
   result launch                           +222.6

.. code-block:: text

   class                                              worst ps
   input ports into the bin control (top)                +21.5
   lane final adder (in tiles)                           +29.9
   lane rounding (in tiles)                              +32.9
   lane clamp and leading zeros (in tiles)               +33.5
   configuration format into the rounding (in tiles)     +36.8
   lane partial products and tree (in tiles)             +37.4
   configuration into the lanes (in tiles)               +39.0
   chain register (in tiles)                             +39.2
   input ports, other (top)                              +41.8
   bias unit (top)                                       +65.5
   input ports into the status counters (top)            +73.6
   SRAM paths (top)                                      +91.6
   primitive path (top)                                  +93.9
   status counters (top)                                 +96.5
   lane positions (in tiles)                            +103.7
   launch and sideband (top)                            +115.7
   other (top)                                          +116.6
   between the top and a tile                           +129.9
   deskew ring (in tiles)                               +132.5

Synthesis at high effort was tried once on the kept tile (e6), since synthesis estimated a miss of 44 ps at medium
effort. It gave 464 cells and 29 um2 less at synthesis and an estimated miss of 41 ps, but after layout the tile's
setup moved only from +29.8 to +30.0 ps, its hold at FF fell from +8.2 to +3.9 ps and its hold buffers rose from
1,306 to 1,543 (3.91% of its cell area). It was not kept.

The input ports' registers of the top take their hold delay from buffers on their own setup paths, since the input
delay's reference register shares no credit for the common clock path with them. On ``quad_data[199]`` into
``u_request.input_data[199]`` in e5 the path held the port buffer (46.7 ps) and four RVT hold buffers (157 ps together
at SS), and no logic. The kit's buffers grow 1.95 times in delay from FF to SS in RVT (BUFx2 20.8 to 41.2 ps and
BUFx4 26.8 to 51.5 ps, rising at 10 ps of slew and 5.76 fF), 1.8 times in LVT and 1.7 times in SLVT, and 1.9 against
1.7 at the tables' middle. For the same hold delay at FF an SLVT chain thus puts 10 to 13% less delay on the setup
path. In e7 the top's hold repairs took SLVT buffers alone (``repair_hold`` in ``flow/zpe/hold_margins.tcl``).

The review of e7 (design review, section Release 1.3) found that this held for only three quarters of the hold
buffers. The router's setup repair also repairs hold, in RVT, and swaps hold buffers between thresholds: in the route
stage it added 719 RVT hold buffers and moved 192 SLVT ones back, so 921 of 3,664 stayed RVT. Part of e7's gain on
``quad_data[199]`` (+14.5 to +47.3 ps) also came from a smaller port buffer (11.4 ps) and less hold padding, and the
bias unit moved from +20.4 to +24.5 ps between the two builds with no change of its own, which shows the spread from
build to build. In e8 ``repair_hold`` first moves every hold buffer to its SLVT twin (``HOLD_BUFFER_VT``) and then
repairs hold with SLVT buffers alone. It moved 10 buffers at the repair stage and 457 at the route stage, and all
3,419 hold buffers of e8's top are SLVT. The request port's inputs went from +14.5 (e5) to +41.2 ps and the bin
control's from +20.1 to +27.2 ps, and the top is bound by the bias unit at +20.8 ps. The top's SLVT share rose from
10.8% to 23.1% (bar 35%), and ``make power-estimate`` gives the top 19.81 mW at 1.1 GHz in e4, whose top e5 repeats to
within 0.1 ps, and 20.64 mW in e8 (22.41 and 23.35 mW at 1.25 GHz), of which the hold buffers take 0.87 and 1.60 mW at
1.1 GHz. The fix was kept. Flat hold at FF moved from +5.0 to +4.2 ps, on ``scan_in[3]`` into the first scan flop of
tile r0_c0, which the top's timing reads through the tile's view.

Step e9 is e8 with the fabric clock at 1601.6 ps in the func constraints, which sign-off's power check needs (design
review, finding H1, and the release notes). Synthesis and every repair of the top ran again on the tighter
``hclk``, so the top came out as another draw of the same flow: the bias unit rose to +65.5 ps, and the top is now
bound by ``quad_valid`` into ``u_bins.beat_pending`` at +17.5 ps, through seven gates of the bin control's next-state
logic (138 ps at SS) and two SLVT hold buffers. Taking the port bits last in that logic is the next fix, and was not
made, since setup is met. The top's SLVT share rose to 27.3%, its hold buffers to 3,711, and its power by
``make power-estimate`` to 21.29 mW at 1.1 GHz and 24.07 mW at 1.25 GHz. Flat hold at FF rose to +8.0 ps.

No class fails. The top's own timing is bound by the bin control's port path above, flat timing by the same path
(+21.5 ps), and the tile by its final adder. Inside the tiles flat timing equals the tile
alone to 0.1 ps (run speed-02).
