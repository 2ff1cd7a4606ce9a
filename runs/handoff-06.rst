Hand-off of release 1.3
=======================

``make handoff`` and ``make handoff-timing`` in the clean build of run signoff-07, at 545c226, with ``THREADS=8``.
``make handoff`` wrote 44 files and the manifest in 193 s: the views of release 1.2's list, the constraints of the
1.25 GHz grade, and the func constraints of the 1.1 GHz grade under ``sdc/1100mhz``. Both grades' top constraints give
``hclk`` at its 1818.2 ps, which sign-off judged at 1601.6 ps, and the 1.1 GHz files give ``clk`` at 909.1 ps. The
session measured the mean ``clk`` arrival at the top at 446.3, 349.9 and 298.9 ps at SS, TT and FF, and the mean
``hclk`` arrival at 147.6, 110.5 and 90.9 ps.

.. code-block:: text

   1.25 GHz grade (the committed constraints):
   level     mode   corner  setup ps  hold ps  sign-off setup  sign-off hold
   zpe_tile  func   SS      +29.9     +25.7    +34.9           +25.1
   zpe_tile  func   TT      +104.3    +14.7    +108.2          +14.3
   zpe_tile  func   FF      +130.5    +7.8     +132.9          +7.8
   zpe_tile  shift  SS      +2177.5   +25.7    +2178.8         +25.1
   zpe_tile  shift  TT      +2261.6   +14.7    +2261.2         +14.3
   zpe_tile  shift  FF      +2307.9   +7.8     +2307.7         +7.8
   zpe       func   SS      +17.6     +31.9    +18.1           +31.5
   zpe       func   TT      +101.7    +16.0    +101.7          +17.8
   zpe       func   FF      +143.8    +6.0     +143.9          +8.2
   zpe       shift  SS      +1854.3   +31.9    +1866.5         +31.5
   zpe       shift  TT      +2054.0   +16.0    +2066.0         +17.8
   zpe       shift  FF      +2166.9   +6.0     +2176.0         +8.2
   1.1 GHz grade (clk at 909.1 ps):
   zpe_tile  func   SS      +139.0    +25.7
   zpe_tile  func   TT      +213.4    +14.7
   zpe_tile  func   FF      +239.6    +7.8
   zpe       func   SS      +126.7    +31.9
   zpe       func   TT      +210.8    +16.0
   zpe       func   FF      +252.9    +6.0

Every slack is positive. At 1.25 GHz the hand-off views lie within 12.2 ps of sign-off's slacks, on sign-off's
layouts, as the digests in the report confirm. The hand-off reads the flow's parasitics, which hold more capacitance
than sign-off's own extraction (run speed-02), so its setup figures lie at or under sign-off's. The top's hold at FF
reads 2.2 ps under sign-off's. At 1.1 GHz setup rises by 109.1 ps at SS, as the period does, and hold is unchanged.
Sign-off itself judged only the committed 1.25 GHz constraints.
