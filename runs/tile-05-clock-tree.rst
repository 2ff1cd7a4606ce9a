Tile clock tree
===============

The first tree was built from the west-edge clock pin with the tree builder's own choice of cells, clock wires estimated on M5 and skew bounded at 30 ps. It took 209 buffers, mostly RVT BUFx10, in seven levels. The late insertion at SS with the 5% derate came to 267 ps on rising edges and 286 ps on falling edges, over the tile's budget of 240 ps. The 15 clock gates were reached up to 175 ps ahead of the last registers, and hold repair with ``scan_en`` free added 1,955 buffers.

We read the tree rather than the slack. The depth came from the cells, not from the sink count, so we limited the tree to the SLVT buffers BUFx12f, BUFx16f and BUFx24. The same tree from the LVT versions of these cells was also built, at 199 ps late insertion, and left aside for the smaller margin.

.. list-table::
   :header-rows: 1

   * - After the tree and repair, SS and FF
     - tree builder's cells
     - SLVT BUFx12f to BUFx24
   * - clock buffers, levels
     - 209, 7
     - 117, 6
   * - late insertion at SS (rise, fall)
     - 267.4 ps, 285.8 ps
     - 172.6 ps, 174.1 ps
   * - mean register arrival at SS
     - 244.1 ps
     - 152.3 ps
   * - worst setup slack, estimated wires
     - +16.3 ps
     - +16.0 ps
   * - worst hold slack, margin 5 ps
     - +6.5 ps
     - +5.3 ps
   * - hold buffers, share of cell area
     - 1,955, 4.5%
     - 946, 2.3%

The port budgets were read again after the tree, so the port delays follow the mean arrival. Hold repair also covers the shift paths from QN to SI, since ``scan_en`` is free during repair. Setup and hold were repaired at SS and FF in one session. The clock gates still get their clock about 36 ps ahead of the registers. The paths into their enables meet setup at every corner after routing (tile-06).

The first tree was built in a scratch session with the stage script and the tool's default cells. The second is the flow's cts stage, run by ``make BUILD=/var/cache/zpe/be-tile/build THREADS=8 tile-cts``.
