Routed tile
===========

The tile now runs through clock tree, routing, an ECO stage, the final database and its views. Global routing on M2 to M6 with a layer adjustment of 0.25 ended without overflow. One gcell edge at (21.7, 62.7) um came out one track over the adjusted capacity, with real tracks still free there, so the stage went on. Repair on the global routes at SS and FF started from +4.5 ps and added 199 hold buffers. The router then reached zero violations in its sixth iteration, and every row was filled with filler and decap cells of each threshold voltage, since a gap takes the implant of its neighbours.

The ECO stage read the routed database with extracted parasitics at SS and FF, with ``scan_en`` free, and found no setup or hold miss and no slew or capacitance violation, so it passed the database on unchanged. Its repair branch was tried once on a copy, with a setup margin of 40 ps that made 41 endpoints miss. It rewired 433 nets and routed them clean, and the worst setup slack rose from +23.8 to +37.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed (tile-04)
     - after the tree (tile-05)
     - routed, extracted
   * - worst setup slack, SS and FF
     - +31.1 ps, ideal clock
     - +16.0 ps
     - +23.8 ps
   * - worst hold slack, SS and FF
     - +18.0 ps, ideal clock
     - +5.3 ps
     - +5.4 ps
   * - cells with taps, area
     - 22,412, 3288.5 um2
     - 23,485, 3393.9 um2
     - 23,689, 3420.5 um2
   * - hold buffers, share of cell area
     - none
     - 946, 2.3%
     - 1,146, 3.0%
   * - router violations
     -
     -
     - 0

The late insertion at SS with the 5% derate is 167.9 ps on rising edges and 170.7 ps on falling edges after routing, inside the budget of 240 ps. The SLVT share is 10.4%.

Sign-off ran on the final DEF and GDS in two partial runs. Every item of placement, routing, slack, clocks, electrical, drc and lvs passed. Each of these checks still fails on one item alone, its row in the list of open items, which sign-off asks to remove now that nothing fails under it.

.. code-block:: text

   figures: die_area_um2=4901.8 core_area_um2=4735.6 cell_area_um2=3390.9 wire_length_um=1.3713e+05
            period_ns=0.90909 setup_slack_ns=0.032629 hold_slack_ns=0.005227
   hold/func/FF    0.005227 ns, chain_payload_q[189]$_DFF_P_/QN to quad_y_q[4][3]$_DFF_P_/SI
   slew/func/TT    34.753 ps (at most 60)
   port_skew/func/FF/clk  0.0084087 ns (at most 0.045455)
   drc  the deck ran on 36 of the die's 60 windows; 17083 markers lie in 10 rules that stock blocks break too

Sign-off's setup slack at SS is 8.8 ps better than the flow's, and its hold slack at FF 0.2 ps worse. The worst hold path is a scan hop, which the flow repairs only because ``scan_en`` is free during repair. The netlist of the final database was also proved equal to the RTL, with the equivalence job of tile-eq-01 run by hand on ``final.v``.

Not checked: the other sign-off checks, among them antenna, grid, power, ir, corners and parasitics, and drc on the 24 windows that were not drawn. The FF libraries give the RVT XOR2 and XNOR2 cells a third, non-unate group from A to Y that the SS libraries lack. The timer reports it and passes it by, and times those arcs by their two unate groups. The platform's extraction rules hold one model, so the SPEF files of the three corners are the same. The picture is ``tile-06-routed.png``.

The flow's command was ``make BUILD=/var/cache/zpe/be-tile/build THREADS=8 tile``. Sign-off ran in a copy of the repository whose ``build`` links to that folder, as ``signoff run signoff/zpe_tile.toml --only placement,routing,slack,clocks,electrical`` and then ``--only drc,lvs``.
