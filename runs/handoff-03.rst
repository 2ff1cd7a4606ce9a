Repeatable top GDS, and hand-off timing at TT
=============================================

We ran in a copy of the build folder of run signoff-04, outside the checkout, with ``THREADS=4``, at commit 2ea01e2 with the changes to the top's GDS writer and to ``make handoff-timing`` below. No layout was rebuilt. The stage stamps record ``THREADS`` and the paths of their inputs under the build folder, so in the copy at 4 threads every stamp changes although every digest in it is the same, and make would redo both levels from synthesis. The GDS was therefore made with the final databases marked old:

.. code-block:: text

   make BUILD=DIR THREADS=4 -o DIR/zpe/final/final.odb -o DIR/zpe_tile/final/final.odb DIR/zpe/final/final.gds

GDS
---

The top's GDS of release 1.0 carries the time of its writing in the library record and in each of its 271 cell records (2026-12-21 05:08:49), because ``scripts/top_gds.py`` wrote the layout with the writer's default options. The tile's writer already turned the time stamps off, and the tile's GDS holds zeros there. The top's writer now does the same.

We built the top's GDS twice from the same final DEF and tile GDS: once with make into the build folder, and ten minutes later with the script alone into a folder of its own. We also ran the tile's writer twice, a minute apart, into two scratch folders.

.. list-table::
   :header-rows: 1

   * - GDS
     - Release 1.0 (signoff-04)
     - First build
     - Second build
   * - Top, 80,637,804 bytes
     - ``0b928dce5b00...``
     - ``f04d3a83d127...``
     - ``f04d3a83d127...``
   * - Tile, 29,701,628 bytes
     - ``8c689a224cba...``
     - ``8c689a224cba...``
     - ``8c689a224cba...``

Both builds of the top give ``f04d3a83d127298e2a7f986c666b97af23b212d6c12b08aa31918059669544dd``, and the tile's runs give the release's own ``8c689a224cba3994bad33fc0fcc5eef5f61920c29e198aebfeb52aa4a65736d1``. With the 272 date fields set to zero, the release's top GDS has the same SHA-256 as the new one, so the two files differ in those fields alone. KLayout's LayoutDiff finds the two layouts identical, and both have 272 cells and 118,291,826 shapes on 50 layers with the tiles' instances counted, equal on every layer.

``make handoff`` then took 3.4 minutes and listed 38 files. The manifest now gives the top's GDS as ``f04d3a83d127...``. The 12 constraint files differ from the release's in one comment line, which names the final database by its path under the build folder. Their arrivals and commands are the same.

Hand-off timing
---------------

``make handoff-timing`` now runs at SS, TT and FF in both modes, 12 sessions. TT reads the kit's TT Liberty and the tile's TT view, and the SRAM's typical view as at every corner. All 12 passed in 7.3 minutes, each session 30 to 42 s.

.. code-block:: text

   level     mode   corner  setup ps  hold ps  sign-off setup  sign-off hold  registers
   zpe_tile  func   SS      +27.1     +23.6    +36.3           +22.2          3587
   zpe_tile  func   TT      +124.5    +14.2    +126.7          +13.4          3587
   zpe_tile  func   FF      +152.4    +7.2     +154.3          +6.6           3587
   zpe_tile  shift  SS      +2097.3   +23.6    +2101.1         +22.2          3587, 15 gates freed
   zpe_tile  shift  TT      +2202.2   +14.2    +2204.1         +13.4          3587, 15 gates freed
   zpe_tile  shift  FF      +2260.9   +7.2     +2262.5         +6.6           3587, 15 gates freed
   zpe       func   SS      +29.7     +31.9    +28.4           +31.0          5313
   zpe       func   TT      +144.5    +15.6    +143.6          +15.1          5313
   zpe       func   FF      +204.0    +5.2     +202.8          +3.5           5313
   zpe       shift  SS      +1898.2   +31.9    +1905.5         +31.0          5313, 20 gates freed
   zpe       shift  TT      +2091.0   +15.6    +2095.8         +15.1          5313, 20 gates freed
   zpe       shift  FF      +2193.4   +5.2     +2197.5         +3.5           5313, 20 gates freed
   zpe_tile: sign-off judged this layout (DIR/zpe_tile/final/final.def, sha256 f12b6986de66)
   zpe: sign-off judged this layout (DIR/zpe/final/final.def, sha256 f52577fe6e74)

The SS and FF rows equal those of run handoff-02. At TT the hand-off views lie within 4.8 ps of sign-off (the top's shift setup) and every slack is positive. TT binds nowhere, as setup binds at SS and hold at FF.

Not run
-------

* No stage of either layout, and no sign-off, DRC or LVS on the new GDS.
* The top's picture was not redrawn from the new GDS.
* KLayout's XOR was not run. LayoutDiff, the shape counts and the zeroed date fields stand for it.
* Flat timing (``make check-timing``) is still run at SS and FF only, and sign-off was not run on the hand-off constraints.
