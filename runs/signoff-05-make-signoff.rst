make signoff of release 1.1
===========================

``make signoff`` in a fresh clone whose parent folder holds the specification lock, with an empty ``build/`` and ``THREADS=8`` on 15 cores. It ran in two calls on one build:

* At 6a3a4b3 the call rebuilt both levels of release 1.0 and the ECO in 14.5 minutes, then stopped at sign-off, which refuses ``--release`` beside ``--record``:

  .. code-block:: text

     FAIL signoff_tile (2 s, exit 2); last lines of build/signoff_logs/signoff_tile.log:
         SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

* The target now signs off with ``--release`` alone (9fb0fe4). The top's main figures were recorded in a run of their own on this build, ``signoff run signoff/zpe.toml --record --only bench,size,placement,sdc,exceptions,constrained,slack,power,routing`` (15.7 minutes), and committed (211db97). Only the wire length had moved beyond 2%, from 287,631 to 302,880 um. That run's power check had no tile report yet and wrote no power figure.
* At 211db97 the call found every stage up to date, since the stamps hang on content, and ran sign-off and the checks in 86.1 minutes.

``make eco-start`` found the rebuilt release equal to the SHA-256 sums of release 1.0, so the tile's DEF, GDS, LEF and Liberty views and the released top's DEF came out byte for byte as released. The ECO's top GDS has the same SHA-256 (``d6ffb3c4a8b8...``) as the one built in the main checkout for run eco-01.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make tile top eco``
     - 14.5 minutes
     - exit 0; start check, patch proof and exception list passed
   * - ``signoff run signoff/zpe_tile.toml -j 8 --release``
     - 1,432 s
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/zpe.toml -j 8 --release``
     - 3,622 s
     - SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt, faults
   * - ``make checks``
     - 92 s
     - 9 passed, 0 failed

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 488 changes
   PASS  drc          3 of 3 items passed
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
           note: 175779 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zpe: 31 passed; not applicable: antenna, rebuilt, faults

Figures, in ps unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Flat (``make checks``)
   * - setup, func, SS / TT / FF
     - +36.3 / +126.7 / +154.3
     - +28.0 / +142.8 / +202.7
     - +22.7 at SS, +211.0 at FF
   * - hold, func, SS / TT / FF
     - +22.2 / +13.4 / +6.6
     - +29.2 / +14.0 / +3.5
     - +23.7 at SS, +4.0 at FF
   * - setup, shift, SS / TT / FF
     - +2101.1 / +2204.1 / +2262.5
     - +1719.9 / +1978.6 / +2121.9
     - +1702.8 at SS, +2114.2 at FF
   * - frozen: cells added, removed, resized, moved; nets routed again
     -
     - 681, 488, 0, 0; 2,097
     -
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 98.8%
     -
   * - mutants, all and control
     - 96.7%, 80.0%
     - 96.7%, 100%
     -
   * - static IR drop
     - 0.39%
     - 1.08%
     -
   * - power at TT (estimate)
     - 14.62 mW
     - 284.5 mW for the block
     -
   * - clk insertion at SS and skew
     -
     -
     - 400.1 to 502.4 ps, 38.8 ps

The top's setup at SS fell by 0.4 ps and its shift setup by 186 ps on the new paths through the lane merge, and the flat hold at FF by 1.2 ps, all positive. The tile's figures are those of release 1.0.

``make handoff`` then built the 38 views and their manifest in 2.0 minutes, and ``make handoff-timing`` timed each level alone at SS, TT and FF in both modes in 4.5 minutes (run handoff-04). Every slack was positive and within 17.4 ps of sign-off's, the largest gap being the top's shift setup at SS, +1702.5 ps against +1719.9 ps. The first pass of the slack table named the ``[frozen]`` start as the judged layout, since the report now reads both DEFs. The table now takes the configuration's ``files.def``, and the rerun named the ECO's DEF.

Not run here: a second draw of mutants, DRC on the windows that the deck did not draw, and sign-off on the hand-off constraints.
