Hand-off and flat timing at 909.1 ps of release 1.4
===================================================

``make handoff``, ``make handoff-timing`` and ``make check-timing FLAT_GRADE=909.1:1818.2`` in the clean build of run
signoff-08, at d2194fc, with ``THREADS=8``, in 10.7 minutes together. ``make handoff`` wrote the 44 files of release
1.3's list and the manifest, from a clean checkout. Every slack of both grades is positive, and each is release 1.3's
but for the top's sign-off columns, which moved by at most 0.3 ps.

.. code-block:: text

   1.25 GHz grade (the committed constraints):
   level     mode   corner  setup ps  hold ps  sign-off setup  sign-off hold
   zpe_tile  func   SS      +29.9     +25.7    +34.9           +25.1
   zpe_tile  func   TT      +104.3    +14.7    +108.2          +14.3
   zpe_tile  func   FF      +130.5    +7.8     +132.9          +7.8
   zpe_tile  shift  SS      +2177.5   +25.7    +2178.8         +25.1
   zpe       func   SS      +17.6     +31.9    +18.1           +31.5
   zpe       func   TT      +101.7    +16.0    +101.9          +17.8
   zpe       func   FF      +143.8    +6.0     +143.9          +8.1
   zpe       shift  SS      +1854.3   +31.9    +1866.5         +31.5
   zpe_tile: sign-off judged this layout (build/zpe_tile/final/final.def, sha256 9b08cb544f52)
   zpe: sign-off judged this layout (build/zpe/final/final.def, sha256 82e44bbd9c12)
   1.1 GHz grade (clk at 909.1 ps):
   zpe_tile  func  SS      +139.0    +25.7
   zpe_tile  func  FF      +239.6    +7.8
   zpe       func  SS      +126.7    +31.9
   zpe       func  FF      +252.9    +6.0

Flat timing of both levels' netlists with every tile's parasitics, from a copy of the top's func constraints with
``clk`` at 909.1 ps and ``hclk`` at 1818.2 ps, the 1.1 GHz grade's clocks as the block runs them. Release 1.3 did not
run it.

.. code-block:: text

   mode func corner SS setup_wns_ps 130.6 setup_tns_ps 0.0 hold_wns_ps 25.7 hold_tns_ps 0.0 ... clk_insertion_max_ps 494.7 clk_skew_ps 38.1
   mode func corner FF setup_wns_ps 265.1 setup_tns_ps 0.0 hold_wns_ps 8.0 hold_tns_ps 0.0 ... clk_insertion_max_ps 331.9 clk_skew_ps 37.3

At 909.1 ps flat setup rises by 109.1 ps at SS against the 800 ps run, as the period does, and hold is unchanged.
Sign-off itself judged only the committed 1.25 GHz constraints.
