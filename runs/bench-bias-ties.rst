Bench of subnormal constant biases at ties
==========================================

``tb/zpe_bias_ties_tb.sv`` tests the bias unit's normalizing shift for a subnormal ``CONST_BIAS`` at the block's ports. The change that it answers, the shift turned to a right shift (``tests/cases/mutants/bias_const_shift_right.patch``), passed every test of CI at 07f62f8. The verification note (section Subnormal constant biases) gives the reasoning and the bench's cases and limits. All runs below are at a7b3d11 or on the working tree that became it, on this machine.

Mutant tests
------------

``make mutant-tests``, the new lines (the simulator, ``clk`` at 909.1 ps):

.. code-block:: text

   +test=constant +seed=1: rtl pass, mutant fail (exit 0)
   +test=constant +seed=2: rtl pass, mutant fail (exit 0)

   rtl/, seed 1:   test constant seed 1: 552 beats checked in 11403.7 ns
                   BENCH PASS
   patched, seed 1: ERROR at 145.145 ns: case 0 (format 2 zmin 00000000 zmax 80000000 slope c0d70000
                   const 00000001 clamp 00000000 ...): depth 0 is 3917d7a0, expected 3917d7b0
                   BENCH FAIL

Seeds 1 to 7 at ``clk`` 800 ps and 909.1 ps (``hclk`` 1818.2 ps): all 14 pass on ``rtl/`` and fail on the patched copy.

Sign-off's mutants check
------------------------

``signoff run signoff/zpe.toml --only mutants -j 4`` on the tree as committed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 775 s
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   survivor 0 (all): rtl/zpe_booth_recoder.sv:24: 'middle & low' stuck at 0, ...

The same check on a copy of the tree with the patch applied to ``rtl/``, as CI would run it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 291 s
   error run: with no mutant on, run test=constant,seed=1 of zpe_bias_ties_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL, after: ERROR at 135.600 ns: case 0 (format 2 ... slope bf080000
   const 00000001 clamp 3f800000 ...): depth 0 is 38bba880, expected 38bba8a0

Probes
------

Edited copies of the bench, run once and not kept (``clk`` 800 ps, seed 1):

.. code-block:: text

   patched, leading one at bits 12..22:  BENCH PASS (44 cases, 220 records at a tie, 264 beats checked)
   patched, leading one at bit 11:       BENCH FAIL (const 00000800, depth 0 is 38d53660, expected 38d53680)
   rtl/, choice of a inverted:           BENCH FAIL (CONST_BIAS 00000001 does not decide the tie of
                                         SLOPE_SCALE c0910000 in record 0)
