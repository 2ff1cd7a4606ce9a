Power of both speed grades
==========================

``make power-estimate`` on the final layouts of release 1.3, at TT on the workload, with ``POWER_PERIOD_NS=0.8`` and
``0.9091``. The tile's layout and parasitics are those of builds e4 to e9 and of the clean build of run signoff-07
(DEF ``9b08cb544f52...``, TT SPEF ``fe07098d0829...``), and the top's those of build e9 and of the clean build (DEF
``3bb5565d5abe...``, TT SPEF ``b4c076c84fd8...``), so the estimates were read on builds e4 and e9.

.. code-block:: text

   level  grade     clock  registers  combinational  hold buffers  macros  total mW
   tile   1.25 GHz  1.792      5.055          7.691         0.259       -    14.797
   tile   1.1 GHz   1.577      4.445          6.764         0.227       -    13.014
   top    1.25 GHz  3.792      5.946          5.967         2.005   6.361    24.071
   top    1.1 GHz   3.364      5.256          5.252         1.767   5.655    21.294

The block's estimate counts each tile at column 0's estimate, the top with its SRAMs from their Liberty, and the
specification's allowance of 6 mW for each SRAM, as sign-off does:

.. code-block:: text

   grade     16 tiles   top     SRAM allowance   block     limit
   1.25 GHz  236.75     24.07   24               284.8 mW  290 mW (sign-off: 278.1 mW)
   1.1 GHz   208.22     21.29   24               253.5 mW  256 mW

The estimate reads the flow's own extraction and ran 2.4% above sign-off's 278.1 mW at 1.25 GHz, as it did at
1.1 GHz in release 1.2 (249.2 against 243.4 mW), so sign-off's figure at 1.1 GHz would lie near 247.6 mW. That is a
ratio, not a run: sign-off judges the grade of the committed constraints alone. The workload at 0.8 ns runs the fabric
clock at 1.602 ns, as the locked testbench sets it, so the register slave counts about 13.5% high there, some
0.05 mW. Release 1.2's layouts gave 12.81 mW for the tile and 20.22 mW for the top at 1.1 GHz (run power-06), so the
800 ps layout costs 1.6% a tile and 5.3% at the top, where the SLVT hold buffers take 1.77 mW against 1.09 mW.
