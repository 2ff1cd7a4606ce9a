Power of release 1.1 by group and unit
======================================

We now have a power estimate of our own. It can be run on either level at any stage and gives a breakdown that sign-off's power check does not. One level is simulated as the stage's netlist with the kit's cell models and the other as RTL, on the testbench's workload run (``+test=workload +period_ns=0.9091``). The SAIF is read into a TT session on the stage's database with the func constraints, propagated clocks after the tree, and the stage's extracted TT parasitics, or the placement estimate before routing. The tile's activity is that of ``u_tile_r0_c0``, and the top's that of its own cells with the tiles as macros. The run covers 981 clk cycles (893.2 ns) from reset release to the drained sixth bin.

.. code-block:: text

   make power-estimate POWER_LEVEL=zpe_tile POWER_STAGE=cts
   make power-estimate POWER_LEVEL=zpe POWER_STAGE=final POWER_BUILD=$R11 POWER_FOLDER=zpe_eco POWER_NAME=r11_zpe_final

``POWER_BUILD`` names another build folder and ``POWER_FOLDER`` a layout folder of another name in it (``zpe_eco`` for the top of release 1.1). The results go to ``build/power/POWER_NAME``: ``breakdown.txt``, ``instances.tsv`` with every cell's group and unit, ``nets.tsv`` with every net's capacitance and activity, and the session's own reports. The estimate stops if the workload run does not print ``BENCH PASS`` or if fewer than 98% of the pins get their activity from the simulation. Both levels had every pin annotated (tile 91,877 pins, top 122,975 at the final stage).

Tile
----

Release 1.1's tile at its clock tree stage and at its final stage, by group:

===============  ======  ======  ===============
Group, mW        cts     final   sign-off, final
===============  ======  ======  ===============
clock network    2.080   2.054   2.019
registers        5.858   5.831   5.758
combinational    6.681   6.761   6.612
hold buffers     0.195   0.239   0.235
total            14.814  14.885  14.624
of it leakage    0.034   0.033   0.034
of it switching  6.236   6.275   6.070
===============  ======  ======  ===============

The clock network holds the 121 tree buffers and the 15 clock gates with the nets that they drive. Sign-off's column sums its per-instance figures over our groups.

By unit, where a cell with a flat name is shared among the units of the registers that its outputs reach, and failing that among those that drive its inputs:

======================  =====  =====
Unit, mW                cts    final
======================  =====  =====
lanes                   8.064  8.117
deskew and result path  2.993  2.990
clock tree              2.080  2.054
chain register          1.036  1.036
configuration           0.237  0.242
hold buffers            0.195  0.239
pass-through registers  0.208  0.208
======================  =====  =====

The lanes take 55% of the tile and the deskew line another 20%. The 20 nets of highest switching power are all tree nets, led by ``clknet_0__03601_`` (48.9 fF, 0.021 mW at the final stage). The clock nets switch 1.25 of the 6.31 mW that the nets switch in all. The signal net of highest switching power is ``net746`` of a lane (``rebuffer746``, 43.3 fF, 0.20 of the clock's toggle rate, 0.005 mW).

Top
---

The top at the clock tree stage is release 1.0's layout, since release 1.1 changed the routed top. Its hold buffers come only at the repair stage.

=============  ======  ======
Group, mW      cts     final
=============  ======  ======
clock network  3.148   3.032
registers      5.339   5.157
combinational  4.982   5.152
hold buffers   0       0.988
macros         14.446  13.973
total          27.914  28.302
of it leakage  0.559   0.554
=============  ======  ======

The tiles' views have no power, so the macros hold the four SRAMs (12.47 mW at the final stage, 3.1 mW each from the internal power of their Liberty) and the switching of the top's nets that the tiles drive (1.50 mW).

==========================  ======  ======
Unit, mW                    cts     final
==========================  ======  ======
SRAM macros                 12.498  12.472
launch and sideband         3.832   3.899
clock trunk and strip tree  3.148   3.032
bias                        2.589   2.596
request                     1.805   1.777
tile output nets            1.947   1.501
ports and tile links        1.521   1.448
hold buffers                0       0.988
register slave              0.333   0.347
SRAM interface              0.161   0.156
bins                        0.068   0.074
credits                     0.012   0.012
==========================  ======  ======

The register slave includes ``u_commit``, ``u_apply``, ``u_status`` and ``u_reset``, the bins ``u_bind``, and the SRAM interface the write path of ``u_prim`` outside the bias unit. The ports and tile links are the buffers whose walks end only at ports and tiles, most of them the 2,984 output buffers from the tiles' results to the result port. Here too the clock nets lead, the strip's leaves and the eight column taps (``clk_tap_*_out``, 27 to 29 fF, 0.015 mW each), and the first signal net is a launch net into the tiles (``rebuffer1525``, 0.0017 mW).

Clock gating
------------

A gate is counted open in a cycle when its gated clock pulses, so its share of open cycles is the toggle rate of the gated clock over that of its clock input. The shares below are over the whole run, reset and the drain included.

==================================  ==========  =============
Gate (final stage)                  registers   open cycles
==================================  ==========  =============
tile ``u_gate_tree``                498         78.4%
tile ``u_gate_chain``               281         79.7%
tile ``u_gate_position``            266         78.3%
tile ``u_gate_sum``                 258         78.4%
tile ``u_gate_clamp``               234         78.3%
tile ``u_gate_convert``             186         78.3%
tile ``g_deskew[0..6].u_gate``      186 each    78.3 to 78.4%
tile ``g_deskew[7].u_gate``         372         78.3%
tile ``u_gate_config``              175         1.6%
top ``u_launch.u_gate_north``       457         78.4%
top ``u_request.u_gate_input``      372         78.2%
top ``u_request.u_gate_request``    364         78.3%
top ``u_launch.u_gate_south``       281         78.4%
top ``u_prim.u_bias.g_gate[1..7]``  133 to 319  39.1 to 39.2%
top ``u_prim.u_gate_input``         139         39.1%
top ``u_commit``, ``u_apply``       272, 270    0.2%, 1.3%
top ``u_bind`` (three gates)        446         0.3 to 0.6%
top ``u_status.u_gate_snapshot``    71          0.0%
top ``u_sideband`` (two gates)      48          78.2 to 78.3%
==================================  ==========  =============

In the tile, 3,572 of 3,587 registers are behind a gate. The last deskew stage's gate also clocks the 186 pass-through registers. In the top, 4,520 of 5,319 are, and of the 799 that are not, 373 are in the register slave and 357 in the launch and sideband.

Agreement with sign-off
-----------------------

Sign-off's power check of the final tile (``signoff run signoff/zpe_tile.toml --only power``) gave 14.624 mW, against our 14.885 mW (+0.26 mW, +1.8%). Internal power agrees within 0.7% and leakage exactly. Switching is 3.4% higher. On the tree buffers, whose activity is fixed by the clock and the gates, our switching is higher on every one by 1.1 to 4.4% (median 3.0%). We read the flow's ``final_tt.spef``, which comes from the platform's single extraction model, while sign-off extracts its own TT parasitics, so most of the gap is likely wire capacitance. On the logic the ratio spreads wider (0.94 to 1.13 from the 10th to the 90th percentile of cells), so the activity also differs net by net, as two runs from different random start states would. Neither run has cell delays, so glitches are left out of both.

Per unit, with each cell given whole to its largest unit for both estimates, the gap is spread evenly: lanes +1.3%, deskew +3.3%, clock tree +1.7%, chain register +1.4%.

The first version of the estimate kept the clocks ideal and gave 14.907 mW at the final stage and 14.402 mW at the clock tree stage. Its clock network's internal power was 0.700 mW against sign-off's 0.801 mW, because the tree's cells saw ideal slews. With propagated clocks it is 0.800 mW, and the clock tree stage moved to within 0.5% of the final stage, so the estimate can judge a change before routing.

Sign-off's power check of release 1.1's top (``signoff run signoff/zpe.toml --only power``, run on the build of that release) gave 50.51 mW, in which the tiles count nothing, since a partial run has no tile report to take their power from. Its per-instance figures add up to 26.51 mW: 14.07 mW in the top's own cells and 12.44 mW in the four SRAMs from their Liberty. The other 24.00 mW is the specification's allowance of 6 mW for each SRAM, which sign-off adds to the Liberty figure. Our 28.30 mW is 1.79 mW above the per-instance sum, and 1.50 mW of that is the tile output nets, which sign-off books on the tiles. The SRAMs thus take 36.44 mW with the allowance and the top's own cells 14.07 mW, as release 1.1's integration notes give them.

Run times
---------

At 4 threads, one run at a time:

* Tile, either stage: 6.2 minutes. The simulator's build takes 1.3 minutes and the workload run 4.8 minutes, since all 16 tiles are netlists and the SAIF holds every scope (320 MB). The power session takes 10 s.
* Top, either stage: 1.1 minutes (73 MB of SAIF), since the tiles run as RTL.

Not run or not checked
----------------------

* The place and route stages. The tile's route stage has its own SPEF. The top's has none, so the estimate falls back to the placement estimate there.
* The activity of the steady window alone. Every figure here is an average over the whole run, reset and drain included.
