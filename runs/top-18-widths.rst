Strip re-sized and channel rows settled
=======================================

Run top-17 showed the strip's routed cells and taps at 3,881.5 um2 for 2,664.6 um2 synthesized, a growth of 1.4567 against the 1.4845 of run top-13 that had sized the strip of run top-16. Two changes went into this run, each from the plan's width table:

* The strip's growth is set to 1.4567, so that the strip holds 54% routed.
* The horizontal channel holds only the trunk buffers, the taps and 3% of other cells in its three rows, so a first floorplan took it to two rows (``CHANNEL_ROWS=2``). The tap stage then removed the band, and the floorplan's row check stopped the run::

    FLOORPLAN tile pitch 48.960 x 124.416 um, channels 1.170 x 4.806 um
    FLOORPLAN channel band: 0 rows, 2 needed
    Error: floorplan.tcl, 201 floorplan: the channel band holds 0 rows, fewer than 2

  Two rows between the tiles' 2 um halos are too few for the tap stage, so the channel keeps three.

``make THREADS=8 top-final`` then built the top with three channel rows and the new growth, and ``make THREADS=4 checks`` read it.

.. list-table::
   :header-rows: 1

   * - Region
     - Run top-16
     - This run
   * - die
     - 464.400 x 251.100 um, 116,610.8 um2
     - 463.806 x 251.100 um, 116,461.7 um2
   * - control strip
     - 70.656 um, 17,741.7 um2, 53.5% routed
     - 70.080 um, 17,597.1 um2, 54.0% routed, 52.8% at the repair stage
   * - vertical channels, 7 of 1.170 um
     - 2,001.7 um2
     - 2,001.7 um2
   * - horizontal channel, 5.190 um
     - 2,026.7 um2
     - 2,026.7 um2
   * - south, north and east margins
     - 1,349.6, 1,262.9 and 812.1 um2
     - 1,349.6, 1,262.9 and 807.5 um2 (east 3.216 um)
   * - tiles
     - 91,458.6 um2
     - 91,458.6 um2

Hold buffers by class (``scripts/hold_classes.py``): 3,314 in all, of which input port 2,770 (``quad_data`` 2,063, ``prim_data`` 705, ``ahb_hwdata`` 2), SRAM input 153, input port behind logic 142, flop to flop through logic 137, scan shift 49, flop to flop 40 and output port 23.

From the flow's final reports: setup +19.8 ps at SS and hold +8.4 ps at FF in func mode, 30,364 cells, 26.9% SLVT, clock arrivals 392.8 to 481.2 ps at SS (88.4 ps latest late against earliest early).

Flat timing (``make checks``, both netlists with their SPEF):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - ``clk`` insertion and skew (late arrivals)
   * - func SS
     - +29.8 ps
     - +25.6 ps
     - 383.0 to 481.2 ps, 34.3 ps
   * - func FF
     - +154.9 ps
     - +6.0 ps
     - 247.8 to 320.7 ps, 36.6 ps
   * - shift SS and FF
     - +1881.0 and +2181.8 ps
     - +25.6 and +6.0 ps
     -
   * - func at 909.1 ps with ``hclk`` at 1818.2 ps, SS and FF
     - +138.9 and +264.0 ps
     - +25.6 and +6.0 ps
     -

Boundary hops, worst setup at SS and hold at FF through each tile's receiving pins (``hops.txt``), with column 7 nearest the clock corner and column 0 farthest:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup at SS
     - Worst hold at FF
     - Column 7, setup and hold
     - Column 0, setup and hold
   * - chain
     - +139.1 ps, strip into r0 c0
     - +49.6 ps, r0 c5 into r0 c6
     - +242.7 and +50.5 ps (r0); +243.3 and +50.2 ps (r1)
     - +139.1 and +66.4 ps (r0); +250.4 and +71.1 ps (r1)
   * - pass-through, north row into south row
     - +475.3 ps, column 6
     - +57.6 ps
     - +476.1 and +57.6 ps
     - +476.0 and +57.8 ps
   * - result, south row to the ports
     - +140.0 ps, column 7
     - +24.8 ps, column 7
     - +140.0 and +24.8 ps
     - +151.6 and +45.0 ps
   * - scan, shift mode at 200 MHz
     - +2159.5 ps, strip into r0 c0
     - +13.3 ps, strip into r0 c0
     - +4602.4 and +58.8 ps (r0)
     - +2159.5 and +13.3 ps (r0); +2193.8 and +15.3 ps (r1)

All 14 of ``make checks`` passed: flat timing, hold buffers, Vt mix, utilization, straight tile links, the scan shift of all 4 tile chains and 11 top chains (8 of 7,264 or 7,272 flops through the tile rows, 2,399 and 2,400 in the strip on ``clk``, 572 on ``hclk``), reset from X on the synthesis and final netlists, the crossing bound's bad input, the fabric reset bench on the final netlists, the final netlist's proof against ``rtl/`` (EQUIVALENT), the crossing bound at the layout's delays (at least +557.1 ps, the commit handshake at 909.1 ps) and the handshake bench at those delays.

The tile's final DEF and GDS and its LEF and Liberty views have release 1.3's SHA-256 sums (``9b08cb544f52...``, ``7a365ce51fec...``).

The region and hold-class reports were each seen to fail on a bad input: ``scripts/region_report.py`` on a copy of the DEF with one hold buffer's placement removed (``component without a placement '- hold10000 ...'``, exit 1), and ``scripts/hold_classes.py`` on a copy of the netlist with one hold buffer's output renamed (``hold9997 drives nothing``, exit 1).

A whole sign-off run of the top on this layout, ``signoff run signoff/zpe.toml -j 4 --record``, gave SIGNOFF PASS with 29 checks in about 53 minutes, beside other runs, and wrote the new outline's figures into ``runs/signoff.csv``: die 116,462 um2 against the goal of 125,000, setup +20.8 ps at SS (``quad_data[9]`` into ``u_bins.read_bin``), hold +7.8 ps at FF, power 277.4 mW on the workload, IR drop 0.94% on VDD and 0.86% on VSS, port registers within 14.6 ps of the mean arrival (438.1 ps at SS), DRC on 245 of 1,222 windows with no judged marker, LVS, coverage (100% of lines, 99.2% of branches) and mutants (29 of 30) among them.
