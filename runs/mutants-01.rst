Surviving mutants caught or proved
==================================

At bdded63 the mutants check left five survivors in the tile and one in the top. Four of the tile's change what a reset beat does to a tile: three reset defaults of the configuration (6, 104, 108) and the chain's reset bit itself (102). The top's testbench cannot see them, because the top always sends a configuration beat before the first request after a compute reset, and the requests that a missing tile reset lets finish land inside the window where the interface lets the results move. The tile's own testbench (commit 6cc0812) sends requests right after reset beats and catches all four. Tile mutant 93 is proved equal to the RTL at every column (commits 51e57f4 and 8ffa9cc). Top mutant 0 is exact arithmetic, and the proof gave no answer.

``signoff run CONFIG --only lock,design,bench,mutants -j 3`` ran at 8ffa9cc on both levels, as CI does:

.. code-block:: text

   zpe_tile
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        12 of 12 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 207 s
         note: all: 96.7% by the design's own bench alone, which is what binds at a release
         note: control: 80.0% by the design's own bench alone, which is what binds at a release
         note: survivor 93 (control): rtl/zpe_tile.sv:272: g_deskew[0].entry stuck at 1 in 'entry & convert_valid_q', in the logic of deskew_valid_in
   zpe
   PASS  design       14 of 14 items passed, 44 s
   PASS  bench        14 of 14 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 703 s
         note: survivor 0 (all): rtl/zpe_booth_recoder.sv:24: 'middle & low' stuck at 0, in the logic of u_tile_r0_c5.g_lane[5].u_lane.u_recoder_x.digit_neg

   6,all,caught,"zpe_tile_tb.test=reset,column=4,seed=2","bit 3 of a constant inverted in 'memwr_v2', in the logic of quad_y_q ..."
   102,control,caught,"zpe_tile_tb.test=reset,column=4,seed=2",rtl/zpe_tile.sv:38: chain_reset_q stuck at 0
   104,control,caught,"zpe_tile_tb.test=reset,column=4,seed=2","rtl/zpe_tile.sv:111: 'quad_x_q[s] <= ...' stuck at 1, in the logic of quad_x_q"
   108,control,caught,"zpe_tile_tb.test=reset,column=4,seed=2","rtl/zpe_tile.sv:110: chain_reset_q stuck at 0 in 'pixel_y_q[s] <= ...'"

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All
     - Control
     - Tile's CI set, 3 cores
   * - tile
     - bdded63
     - 29 of 30
     - 16 of 20
     - 199 s
   * - tile
     - 8ffa9cc
     - 30 of 30
     - 19 of 20
     - 193 s
   * - top
     - bdded63
     - 29 of 30
     - 20 of 20
     -
   * - top
     - 8ffa9cc
     - 29 of 30
     - 20 of 20
     -

The two tile sets in the table ran back to back, from an export of bdded63 and from the branch at 8ffa9cc. The first run at 8ffa9cc, whose lines are above, took 211 s. The top's configuration and benches did not change, so its time did not either: its set took 707 s at 8ffa9cc, and its mutants check alone 897 s at bdded63 under a heavier load from other work on the machine.

``make THREADS=3 mutant-equivalence`` at 8ffa9cc proved tile mutant 93 in all nine proofs in 193 s, and ``python3 -m pytest -q -p no:cacheprovider model`` gave 134 passed. The target was seen to fail with the strap left free and on a patch of the caught mutant 105 (exit 1), and ``make THREADS=3 build/mutants/top_0/verdict.txt`` ended INCONCLUSIVE (exit 2) after its 600 s budget.

Not checked here: ``lock`` had nothing to compare with on this machine and was not applicable, the proofs are not part of CI, and top mutant 0 remains a survivor.
