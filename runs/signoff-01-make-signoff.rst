make signoff from a clean checkout
==================================

``make signoff`` at commit 961ec11, in a fresh clone with an empty ``build/`` (a link to an empty folder),
``THREADS=8``, on 15 cores. It rebuilt both levels from the RTL to GDS, ran ``signoff run`` on the tile and then on
the top, each whole and at 8 cores, and then ``make checks``. Nothing else ran beside it but a DRC-only run of the top
at 7 cores (top-11) during its first 40 minutes.

Run time: 1:25:12 (5,113 s) from start to end.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make tile top``: both flows, views, floorplan and scan check, pictures
     - 6.3 minutes
     - exit 0
   * - ``signoff run signoff/zpe_tile.toml -j 8 --record``
     - 1,444 s
     - SIGNOFF PASS: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   * - ``signoff run signoff/zpe.toml -j 8 --record``
     - 3,192 s (drc 3,183 s of it)
     - SIGNOFF PASS: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   * - ``make checks``
     - 102 s
     - 9 passed, 0 failed

The clone had no specification lock beside it, so ``lock`` printed N/A in both runs. The same two limits files were
compared with the lock by ``signoff run --only lock`` at commit 68028bc, in the main checkout: PASS at both levels.
The figures went to ``runs/signoff.csv``.

Timing, worst slack in ps (TNS is 0 in every row; levels from ``signoff run``, flat from ``make checks``):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - tile
     - func
     - +32.6 / +134.5 / +164.3
     - +22.2 / +12.6 / +5.2
   * - tile
     - shift
     - +2108.5 / +2210.3 / +2268.5
     - +22.2 / +12.6 / +5.2
   * - top
     - func
     - +39.9 / +154.2 / +210.0
     - +36.8 / +22.1 / +12.4
   * - top
     - shift
     - +1497.3 / +1810.0 / +1984.6
     - +36.8 / +22.1 / +12.4
   * - flat
     - func
     - +23.8 / not run / +218.4
     - +22.5 / not run / +5.4
   * - flat
     - shift
     - +1484.6 / not run / +1979.0
     - +22.5 / not run / +5.4

Flat timing reads both levels' final netlists and each of the 16 tiles' SPEF by path, at SS and FF, with no
unannotated loaded net.

Other figures:

* Clocks, flat at SS: ``clk`` insertion from the corner pin 393.4 to 491.0 ps (limit 595), skew 38.0 ps (limit 100);
  ``hclk`` 67.6 to 169.5 ps. At FF: 256.4 to 327.2 ps, skew 32.6 ps. Tile: latency 147.8 ps, skew 13.2 ps, port skew
  8.4 ps. Top (``signoff``): latency 443.0 ps, skew 83.0 ps, port skew 42.0 ps, clock slew 30.9 ps.
* Routing: 0 router violations at both levels. DRC: 0 markers outside the rules that stock blocks break (tile 36 of
  60 windows, 17,083 stock markers; top 250 of 1,250 windows, 147,606 stock markers). LVS passes at both levels.
* Static IR drop: tile 0.43% (3.0 mV, limit 0.5%); top 1.17% (8.2 mV, limit 1.5%).
* Power on the workload at TT: tile 14.5 mW; top 283.9 mW with the 16 tiles and the SRAMs (268.4 mW of it in
  macros).
* Cells: tile 19,387 at synthesis, 22,673 placed, 3,390.9 um2; top 17,262 at synthesis, 36,971 placed, 4,629.0 um2
  of standard cells. Block: 16 x 22,673 + 36,971 = 399,739 placed cells.
* Outlines: tile 44.280 x 110.700 um; block 492.480 x 241.650 um.
* Coverage: lines and branches 100% and 100% at the tile, 99.7% and 98.2% at the top.
* Mutants caught, all and control: tile 96.7% and 80%, top 96.7% and 100%.
* Own checks: hold buffers 2.96% of tile cell area; SLVT 6.6% of the top's cells; strip 53.9%; channels 9.864 and
  9.876 um; 5,534 tile links at most 0.030 um over their pin-to-pin distance; all 4 tile chains and 11 top chains
  shift; no control output unknown after reset, at RTL and on the netlist.

Notes that the top's run printed, and what they leave out:

* rtl: 70 of 27,376 compare points (high bits of the bias unit's product register, ``u_prim.u_bias.s3_product_high``)
  rest on 20,000 random cycles, not a proof.
* slack: paths that touch the SRAMs are estimates, since their timing view is typical only; the tiles are timed by
  their views, and flat timing covers them by netlist and SPEF.
* power and IR: activity comes from a run without cell delays (no glitch power); the SRAMs count only what their
  Liberty states; IR is static, with ideal supplies on the 23 M9 pin shapes of each rail.
