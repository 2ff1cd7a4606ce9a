make signoff on the resized outlines
====================================

``make signoff`` at commit 68dc4b6, in a fresh clone whose parent folder holds the specification lock, with an empty ``build/`` and ``THREADS=8`` on 15 cores. The clone's layouts were byte for byte those of the main checkout's runs tile-10 and top-15 (the SHA-256 of both final DEFs matched). For its last 15 minutes CI ran beside it (run ci-05).

An earlier attempt at b968f35 (run signoff-03) was stopped in the tile's sign-off, once ``make checks`` on the same layouts in the main checkout had failed flat timing at the request port (run top-15).

Run time: 1:33:57 (5,637 s) from start to end.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make tile top``
     - 9.4 minutes
     - exit 0
   * - ``signoff run signoff/zpe_tile.toml -j 8 --record``
     - 1,340 s
     - SIGNOFF PASS: 27 passed (lock among them); not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   * - ``signoff run signoff/zpe.toml -j 8 --record``
     - 3,643 s
     - SIGNOFF PASS: 29 passed (lock, goals and drc among them); not applicable: frozen, antenna, rebuilt, faults, record
   * - ``make checks``
     - 105 s
     - 9 passed, 0 failed

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3633 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
           note: 169266 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 818 s
   PASS  mutants      2 of 2 items passed, 1278 s
           note: survivor 0 (all): rtl/zpe_booth_recoder.sv:24: 'middle & low' stuck at 0, in the logic of u_tile_r0_c5.g_lane[5].u_lane.u_recoder_x.digit_neg
   SIGNOFF PASS zpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  mutants      2 of 2 items passed, 1147 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS zpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures, in ps unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Flat (``make checks``)
   * - setup, func, SS / TT / FF
     - +36.3 / +126.7 / +154.3
     - +28.4 / +143.6 / +202.8
     - +22.7 at SS, +211.3 at FF
   * - hold, func, SS / TT / FF
     - +22.2 / +13.4 / +6.6
     - +31.0 / +15.1 / +3.5
     - +23.7 at SS, +5.2 at FF
   * - setup, shift, SS / FF
     - +2101.1 / +2262.5
     - +1905.5 / +2197.5
     - +1885.1 / +2185.9
   * - mean clock arrival at SS / TT / FF
     - 160.3 / 118.5 / 97.1
     - clk 456.3 / 358.4 / 306.2; hclk 109.7 / 82.3 / 68.2
     - clk insertion 400.1 to 500.8 at SS, 267.1 to 334.7 at FF
   * - skew, port skew
     - 14.7, 9.5
     - 24.4, 13.2
     - 37.2 at SS, 29.2 at FF (late arrivals)
   * - IR drop
     - 0.39%
     - 1.08%
     -
   * - power at TT on the workload
     - 14.58 mW
     - 283.7 mW with the tiles and SRAMs
     -
   * - die, utilization
     - 5,891.8 um2, 60.4% of the core
     - 139,553.6 um2, strip 54.3%
     -
   * - cells placed, synthesized
     - 22,917, 19,387
     - 31,853, 17,275
     -
   * - coverage, lines / branches
     - 100% / 100%
     - 99.7% / 98.2%
     -

The own checks also gave 1,151 hold buffers in the tile (3.01% of its cell area) and 3,157 in the top (6.13%), SLVT 9.7% of the tile's cells and 6.5% of the top's, and 5,534 nets between neighbouring tiles, none more than 0.057 um over its pin-to-pin distance. The picture of the block, ``signoff-04-block.png``, and of the tile, ``signoff-04-tile.png``, were drawn from the merged GDS of the main checkout's identical layouts with ``make top-image tile-image``.
