Hand-off of release 1.0
=======================

``make THREADS=8 handoff`` and ``make THREADS=8 handoff-timing`` ran in the clone of run signoff-04, on its final layouts and its sign-off reports, in 8.9 minutes together. The manifest lists 38 views: the GDS of both levels, the tile's LEF and its Liberty at SS, TT and FF, both netlists, the SPEF of both levels at each corner, the 12 stand-alone constraint files and the 12 flat timing reports, with the checkout's commit, 68dc4b6. The clone's ``runs/signoff.csv`` held the figures that sign-off had just recorded, which the manifest notes as uncommitted changes.

The mean clock arrivals written into the top's hand-off constraints, measured in OpenSTA on the hand-off netlist and the flow's SPEF, and sign-off's own figures:

.. list-table::
   :header-rows: 1

   * - Clock
     - Hand-off SS / TT / FF
     - Sign-off SS / TT / FF
   * - ``clk``, 4,749 registers
     - 456.3 / 357.9 / 305.5 ps
     - 456.3 / 358.4 / 306.2 ps
   * - ``hclk``, 564 registers
     - 110.9 / 83.1 / 68.7 ps
     - 109.7 / 82.3 / 68.2 ps

The worst slacks on the hand-off views, beside sign-off's on the same layouts (``make handoff-timing``):

.. code-block:: text

   level     mode   corner  setup ps  hold ps  sign-off setup  sign-off hold  registers
   zpe_tile  func   SS      +27.1     +23.6    +36.3           +22.2          3587
   zpe_tile  func   FF      +152.4    +7.2     +154.3          +6.6           3587
   zpe       func   SS      +29.7     +31.9    +28.4           +31.0          5313
   zpe       func   FF      +204.0    +5.2     +202.8          +3.5           5313
   zpe       shift  SS      +1898.2   +31.9    +1905.5         +31.0          5313, 20 gates freed
   zpe       shift  FF      +2193.4   +5.2     +2197.5         +3.5           5313, 20 gates freed

The largest gap is the tile's setup at SS, 9.2 ps lower on the flow's SPEF than on sign-off's own extraction, as in flat timing. The 40 ps gap of run handoff-01 on the ``hclk`` outputs in shift mode is down to 7.3 ps at the top's shift setup, since ``hclk``'s gated branch is now balanced with its free flops. The TT corner of ``make handoff-timing`` was not run, and sign-off was not run on the hand-off constraints.
