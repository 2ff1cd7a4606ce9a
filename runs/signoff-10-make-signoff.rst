Make signoff of release 2.0
===========================

``make signoff`` at 693e8d9 in a fresh clone whose parent folder holds the specification lock, with an empty ``build/`` (a link to an empty folder) and ``THREADS=8`` on 15 cores. The top's main figures had been recorded beforehand on the development build of run top-18 (``signoff run signoff/zpe.toml --record``), and the tile's stand from release 1.3. The clean build's final DEF, GDS and netlist have the development build's SHA-256 (top ``dc528c71d2da...``, ``3a3db7589735...`` and ``7b396bb35e3c...``; tile ``9b08cb544f52...`` and ``7a365ce51fec...``, as in releases 1.3 to 1.5), and so do the block's and strip's pictures. CI ran beside it (run ci-11).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make tile top``
     - about 4 minutes
     - exit 0; floorplan and strip checks passed, the block's LEF written
   * - ``signoff run signoff/zpe_tile.toml -j 8 --release``
     - 1,259 s
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/zpe.toml -j 8 --release``
     - 1,225 s
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``make checks``
     - 203 s
     - 14 passed, 0 failed

The whole call took 2,924 s. ``signoff lock`` passes in the clone.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 284 s
           note: not a full proof: 70 of 27418 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 287 s
   PASS  ir           2 of 2 items passed, 339 s
   PASS  clocks       16 of 16 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 842 s
           note: survivor 0 (all): rtl/zpe_booth_recoder.sv:24: 'middle & low' stuck at 0
   PASS  drc          3 of 3 items passed, 1220 s
           note: the deck ran on 245 of the die's 1222 windows; --seed draws others
           note: 151566 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures: setup +20.8, +99.8 and +139.9 ps at SS, TT and FF, hold +25.2, +14.5 and +7.8 ps, shift setup +1,921.0 ps at SS; power 277.4 mW on the workload (goal at most 290); die 116,462 um2 (goal at most 125,000); IR drop 0.94% on VDD and 0.86% on VSS; port registers within 14.6 ps of the mean arrival; lines 100% and branches 98.7% (236 of 239) covered; 29 of 30 mutants caught, control 20 of 20. The development run of top-18 had covered 237 of the 239 branches: the clean run also left ``rtl/zpe_ahb.sv:154`` (else) uncovered, which the record's 2% band and the 90% limit both allow, and the difference between the two runs was not traced.

``make checks`` in the same build gave the development build's figures exactly: flat setup +29.8 ps at SS and hold +6.0 ps at FF, ``clk`` insertion 383.0 to 481.2 ps, skew 34.3 ps between late arrivals and 98.2 ps latest late against earliest early, every hop of run top-18, the crossing bound with 557.1 ps to spare, and all chains flushed.
