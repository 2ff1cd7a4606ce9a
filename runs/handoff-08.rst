Hand-off and flat timing at 909.1 ps of release 1.5
===================================================

``make handoff``, ``make handoff-timing`` and ``make check-timing FLAT_GRADE=909.1:1818.2`` in the clean build of run
signoff-09, at 5280af0, with ``THREADS=8``, in 11.0 minutes together. ``make handoff`` wrote the 44 files of release
1.4's list and the manifest, from a clean checkout. Every slack of both grades is positive, and each is within 0.1 ps
of release 1.4's (run handoff-07).

.. code-block:: text

   1.25 GHz grade (the committed constraints):
   level     mode   corner  setup ps  hold ps  sign-off setup  sign-off hold
   zpe_tile  func   SS      +29.9     +25.7    +34.9           +25.1
   zpe_tile  func   TT      +104.3    +14.7    +108.2          +14.3
   zpe_tile  func   FF      +130.5    +7.8     +132.9          +7.8
   zpe_tile  shift  SS      +2177.5   +25.7    +2178.8         +25.1
   zpe       func   SS      +17.5     +31.9    +18.1           +31.5
   zpe       func   TT      +101.6    +16.0    +101.9          +17.8
   zpe       func   FF      +143.8    +6.0     +144.0          +8.1
   zpe       shift  SS      +1854.4   +31.9    +1866.4         +31.5
   zpe_tile: sign-off judged this layout (build/zpe_tile/final/final.def, sha256 9b08cb544f52)
   zpe: sign-off judged this layout (build/zpe/final/final.def, sha256 1a0b39ae7efb)
   1.1 GHz grade (clk at 909.1 ps):
   zpe_tile  func  SS      +139.0    +25.7
   zpe_tile  func  FF      +239.6    +7.8
   zpe       func  SS      +126.6    +31.9
   zpe       func  FF      +252.9    +6.0

Flat timing of both levels' netlists with every tile's parasitics, from a copy of the top's func constraints with
``clk`` at 909.1 ps and ``hclk`` at 1818.2 ps:

.. code-block:: text

   mode func corner SS setup_wns_ps 133.4 setup_tns_ps 0.0 hold_wns_ps 25.7 hold_tns_ps 0.0 ... clk_insertion_max_ps 494.7 clk_skew_ps 38.2
   mode func corner FF setup_wns_ps 264.8 setup_tns_ps 0.0 hold_wns_ps 7.7 hold_tns_ps 0.0 ... clk_insertion_max_ps 331.9 clk_skew_ps 37.3

Against release 1.4 flat setup rose by 2.8 ps at SS and flat hold fell by 0.3 ps at FF, on the same paths, because
the register that the flat check takes as the ports' clock reference moved (release notes, section Release 1.5).
