Hand-off and flat timing at 909.1 ps of release 2.0
===================================================

``make handoff handoff-timing`` in the clean build of run signoff-10, at 693e8d9, with ``THREADS=8``, in 320 s, then ``make check-timing FLAT_GRADE=909.1:1818.2`` in the same build. ``make handoff`` wrote 45 files and the manifest from a clean checkout: release 1.5's 44 and the block's LEF (``lef/zpe.lef``), new in release 2.0. Every slack of both grades is positive. The tile's are release 1.3's, and the top's follow its new layout.

.. code-block:: text

   1.25 GHz grade (the committed constraints):
   level     mode   corner  setup ps  hold ps  sign-off setup  sign-off hold
   zpe_tile  func   SS      +29.9     +25.7    +34.9           +25.1
   zpe_tile  func   TT      +104.3    +14.7    +108.2          +14.3
   zpe_tile  func   FF      +130.5    +7.8     +132.9          +7.8
   zpe_tile  shift  SS      +2177.5   +25.7    +2178.8         +25.1
   zpe       func   SS      +20.0     +25.6    +20.8           +25.2
   zpe       func   TT      +101.1    +14.7    +99.8           +14.5
   zpe       func   FF      +141.8    +8.3     +139.9          +7.8
   zpe       shift  SS      +1893.6   +25.6    +1903.9         +25.2
   zpe_tile: sign-off judged this layout (build/zpe_tile/final/final.def, sha256 9b08cb544f52)
   zpe: sign-off judged this layout (build/zpe/final/final.def, sha256 dc528c71d2da)
   1.1 GHz grade (clk at 909.1 ps):
   zpe_tile  func  SS      +139.0    +25.7
   zpe_tile  func  FF      +239.6    +7.8
   zpe       func  SS      +129.1    +25.6
   zpe       func  FF      +250.9    +8.3

The hand-off constraints carry the mean arrivals measured on the hand-off netlist and SPEF: ``clk`` 434.6, 339.9 and 289.4 ps and ``hclk`` 123.0, 92.6 and 76.7 ps at SS, TT and FF.

Flat timing of both levels' netlists with every tile's parasitics, from a copy of the top's func constraints with ``clk`` at 909.1 ps and ``hclk`` at 1818.2 ps: setup +138.9 ps at SS and +264.0 ps at FF, hold +25.6 ps at SS and +6.0 ps at FF, with ``clk`` insertion of 383.0 to 481.2 ps at SS.
