Top, first detailed routes
==========================

The first global route had no overflow on real capacity, but detailed routing left 234 violations, all but six at the west edge: 95 shorts, 81 end-of-line keep-outs and 47 spacings on M5 and M6, each between a port's net and VDD or VSS. The floorplan placed the ports before it built the grid, so the pin placer put many west ports on the tracks of the M6 straps, next to the M5 strap at x = 0.3 um.

With the grid built ahead of the ports, the pin placer keeps them off the straps. Two violations were then left, both M4 spacing at y = 120.672 um, where the two SRAMs of a column met edge to edge. A wire into a pin near the top of the lower SRAM could not keep its spacing to the corner of the upper one. The SRAMs of a column now stand 1.92 um apart, with a hard placement blockage between them.

.. list-table::
   :header-rows: 1

   * - Run
     - router violations
     - of them at the west edge
   * - ports placed before the grid
     - 234
     - 228
   * - grid first
     - 2
     - 0
   * - grid first, SRAMs 1.92 um apart
     - 0
     - 0

.. code-block:: text

   [INFO GRT-9010] 86 gcell edges exceed the adjusted capacity by 92 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

Global routing keeps a quarter of each layer's tracks in reserve (ROUTE_ADJUSTMENT), and the edges above that reserve all had free tracks, so the route had no overflow. These runs used the stand-in tile views of top-06. The commands were ``make BUILD=/var/cache/zpe/be-top/build THREADS=4 TILE_LEF=... TILE_LIB_SS=... TILE_LIB_FF=... TILE_LIB_TT=... top-route``.
