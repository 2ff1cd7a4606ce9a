Own checks beside sign-off
==========================

``make checks`` runs the project's own checks, which sign-off does not make, and prints one pass or fail line for each. Every check reads views that the flow has written and builds nothing, so a missing file fails it. The inputs are the final views of both levels by default. With ``CHECK_STAGE=place`` the checks read the placed databases instead, from which ``check-views`` writes netlists and estimated parasitics. Each input is a make variable (``TILE_NETLIST``, ``TOP_SPEF_SS`` and so on), and the tool command lines are in ``tools/checks.mk``.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Script
   * - ``timing``
     - No setup or hold miss in func and shift at SS and FF. Flat, with every tile's parasitics read at its instance. Every loaded and timed net annotated. ``clk`` insertion at most 595 ps and skew within 100 ps
     - ``scripts/flat_timing.tcl``
   * - ``hold-buffers``
     - Hold buffers under 8% of the tile's cell area
     - ``scripts/check_hold_buffers.py``
   * - ``vt``
     - SLVT at most 35% of the cells of each level
     - ``scripts/cell_stats.py``
   * - ``utilization``
     - Tile sized at 60% of its core, control strip at 54%, channels at most 10 um
     - ``scripts/check_floorplan.py``, ``scripts/check_top_floorplan.py``
   * - ``tile-links``
     - Each net between neighbouring tiles routed within 2 um of its pin-to-pin distance, and twin pins level in the tile's LEF
     - ``scripts/check_tile_links.py``
   * - ``scan-tile``, ``scan-top``
     - A random pattern leaves every chain after the chain's length, with the polarity that the stitching recorded
     - ``tb/zpe_scan_checker.sv``, ``scripts/scan_chains.py``
   * - ``reset-x``, ``reset-x-netlist``
     - No control output is X after both resets, in the top's RTL and in the synthesized netlists
     - ``tb/zpe_reset_x_tb.sv``

Insertion is the latest late arrival at any flop's clock pin, derates included. Skew is the spread of the late arrivals. The hold buffers are the cells that hold repair names ``holdN`` and that the pre-CTS tile does not have. Both simulations run in four states from power-up X, with the kit's cell models and renamed LVT and SLVT copies of them.

Runs
----

No final top exists yet, so the checks ran on the placed views of both levels (run A) and on a copy of a routed tile from the tile flow in progress, taken at 18:47, with the placed top (run B). The placed layouts have no clock tree, so both runs use ideal clocks (``CHECK_CLOCKS=ideal``), which fails the insertion item by design. The commands were:

* ``make BUILD=/var/cache/zpe/checks/build THREADS=4 tile top``
* ``make BUILD=/var/cache/zpe/checks/build THREADS=4 CHECK_STAGE=place CHECK_CLOCKS=ideal checks``
* the same with ``TILE_NETLIST``, ``TILE_SPEF_SS``, ``TILE_SPEF_FF``, ``TILE_DEF``, ``TILE_PRE_CTS_DEF``, ``TILE_FLOORPLAN_TXT``, ``TILE_SCAN_RECORD``, ``TILE_SYNTH_NETLIST`` and ``TILE_MOST_PCT=100.5`` set to the copy in ``/var/cache/zpe/checks/snap``

.. list-table:: Flat timing, ideal clocks (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, run A
     - Setup WNS, run B
     - Hold WNS, both runs
   * - func, SS
     - +25.9
     - +48.5
     - +20.0
   * - func, FF
     - +254.5
     - +254.5
     - -7.0
   * - shift, SS
     - +1627.2
     - +1627.2
     - +20.0
   * - shift, FF
     - +2026.3
     - +2026.3
     - -7.0

TNS is 0 in every run but hold at FF, where it is -166.4 ps. In run A the worst setup path lies inside ``u_tile_r1_c3`` (``format_q[0]`` to a lane's ``depth_q[23]``). With the routed tile it moves to the same path in ``u_tile_r0_c0`` at +48.5 ps. The hold misses at FF end at ``u_sram_0`` from the bias unit, where the placed top has no hold repair.

The timing check also fails on 48 loaded nets without parasitics in both runs. These are the three ``scan_out[k]_scan`` nets of each tile, which the stitching names with brackets. The tile's SPEF writes them unescaped, and reading it by instance path does not find them (``tools/logs/checks-01.txt``). A name without brackets in the stitching would mend it.

With propagated clocks on the placed views (``FLAT_RUNS=func:SS``), the check measured the unbuffered clock nets: ``clk`` insertion 910.1 to 25,721.0 ps over 59,537 flops, and 2,604 flops of deskew stages that the column strap leaves unused had no clock in func mode, as expected.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
   * - hold buffers
     - 0
     - 1,146, 100.5 um2, 2.96% of 3,390.9 um2
   * - SLVT share, tile and top
     - 8.9%, 7.6%
     - 10.4%, 7.6%
   * - tile, synthesized cells over core
     - 59.9%
     - 59.9%
   * - control strip, synthesized cells and SRAMs
     - 54.0% of 63.168 um
     - 54.0%
   * - channels, vertical and horizontal
     - 9.864 um, 9.876 um
     - the same
   * - scan chains, tile and top
     - 896 to 897 flops, 7,168 to 7,176 through the rows, 2,372, 2,373 and 564
     - the same, with the routed tile netlist

The hold buffer count of run B equals the 1,146 that the tile flow reports for the same layout.

``tile-links`` fails on both runs because no routed top exists, and every one of the 5,534 links reads as not routed. To exercise the check, we routed a copy of the placed top once outside the flow. All 5,534 links then passed, at most 0.030 um over their pin-to-pin distance, and the 475 twin pairs of the tile's LEF were level.

Failing probes
--------------

Each check was run once on a bad input and failed, as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - timing
     - ``TILE_SPEF_SS`` set to a file that does not exist
     - ``check-timing: func SS exit 1``
   * - hold-buffers
     - the tile repaired with a hold margin of 120 ps
     - ``hold buffers take 9.72% of the tile's cell area``
   * - vt
     - the tile netlist with every RVT cell renamed SLVT
     - ``SLVT share 72.8% is over the limit of 35.0%``
   * - utilization
     - the top DEF with the tiles of columns 4 to 7 in row 0 moved 1 um east
     - ``channel between the tiles of row 0, columns 3 and 4 is 10.864 um wide``
   * - tile-links
     - the trial route with a 2.5 um stub on one chain net
     - ``net _07624_ from u_tile_r0_c0/chain_out[5] is 12.388 um for 9.948 um``
   * - tile-links
     - the tile LEF with ``chain_out[7]`` moved 0.216 um up
     - ``LEF pin chain_in[7] at y 9.324 is not level with chain_out[7]``
   * - scan-tile
     - one flop of chain 2 with its scan input tied low
     - chain 2, 62 of 128 bits wrong
   * - scan-tile
     - the ``scan_out[1]`` inverter made a buffer
     - chain 1, 128 of 128 bits wrong
   * - scan-tile
     - a stitching record with an unreadable line
     - ``unparsed line '5 sideways flop_x'``
   * - scan-top
     - the tile netlist with the break above
     - chains 2 and 6, 62 and 78 bits wrong
   * - reset-x
     - a copy of the RTL whose result valid line has no reset
     - ``reset_x: FAIL, 8 unknown values``
   * - reset-x-netlist
     - the synthesized top with the D input of the ``res_valid`` flop tied to X
     - ``reset_x: FAIL, 204 unknown values``

Not yet checked
---------------

* Insertion delay and skew against a built tree, and timing with extracted parasitics of the top, wait for the final top.
* The straight-across check has not run on a routed top of the flow.
* The probes ran on the placed views, not on final ones.
