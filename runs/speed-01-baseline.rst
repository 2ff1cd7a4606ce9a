Release 1.2 timed at 800 ps
===========================

We timed release 1.2's signed-off layouts (run signoff-06) at a compute clock of 800 ps, with no rebuild, to see which
paths stand between the layout and the 1.25 GHz grade. Each level was read at SS with the flow's extracted
parasitics, propagated clocks and release 1.2's constraints with the period set to 800 ps. The tile's port budgets
were scaled by 800/909.09 (396, 404, 272 and 528 ps), since a pair of facing ports shares one period. The top reads
the tiles and SRAMs by their Liberty views, and flat timing reads both netlists with each tile's parasitics at every
instance, as ``make check-timing`` does.

``scripts/path_slacks.tcl`` lists the worst setup path to every endpoint under a bound, and
``scripts/path_classes.py`` sorts them into classes by start and end register. The tables are its output, cut after
the count of failing endpoints. They give each class's worst slack, also for the classes that pass (paths within
400 ps of failing at the levels and within 150 ps flat). The lists themselves stay in the build folder.

Tile
----

.. code-block:: text

   class                                             worst ps endpoints
   lane partial products and tree                       -65.5       143
   configuration format into the rounding               -58.4        13
   configuration into the lanes                         -57.5       247
   lane final adder                                     -51.9        42
   lane clamp and leading zeros                         -46.6        77
   lane rounding                                        -39.2        18
   chain register                                       -32.1         1
   lane positions                                       +26.2         0
   pass-through                                         +40.2         0
   deskew ring                                          +41.4         0
   result outputs                                       +79.7         0
   other                                               +209.9         0

The tile missed by 65.5 ps, with 541 failing endpoints and a TNS of -13.0 ns. Every lane stage fails by 39 to 66 ps,
so no single stage is far longer than the others, and moving logic between stages would gain little. The
configuration's fan-out into the lanes (``dzdx_q`` and ``dzdy_q`` into the tree, ``format_q`` into the rounding) fails
as badly as the lane's own stages.

Top
---

.. code-block:: text

   class                                             worst ps endpoints
   input ports into the bin control                     -80.3        37
   input ports into the status counters                 -78.4         1
   bias unit                                            -70.4       233
   status counters                                      -62.9         5
   input ports, other                                   -16.7         2
   SRAM paths                                           +42.9         0
   launch and sideband                                  +45.0         0
   request                                              +53.6         0
   primitive path                                       +64.3         0
   other                                                +64.4         0
   result launch                                       +219.4         0

The top missed by 80.3 ps, with 278 failing endpoints and a TNS of -10.2 ns. The input ports' paths into the bin
control (``quad_valid`` into ``u_bins.quad_ready`` at -76.1 ps) and the bias unit's stages lead.

Flat
----

.. code-block:: text

   class                                             worst ps endpoints
   input ports into the bin control (top)               -76.3        36
   input ports into the status counters (top)           -74.5         1
   bias unit (top)                                      -70.4       233
   lane partial products and tree (in tiles)            -65.5      2288
   status counters (top)                                -62.9         5
   configuration format into the rounding (in tiles)     -58.4       208
   configuration into the lanes (in tiles)              -57.5      3952
   lane final adder (in tiles)                          -51.9       672
   lane clamp and leading zeros (in tiles)              -46.6      1232
   lane rounding (in tiles)                             -39.2       288
   chain register (in tiles)                            -32.1        16
   input ports, other (top)                             -12.8         2
   lane positions (in tiles)                            +26.2         0
   deskew ring (in tiles)                               +41.1         0
   SRAM paths (top)                                     +42.9         0
   launch and sideband (top)                            +45.0         0
   request (top)                                        +49.7         0
   other (top)                                          +60.5         0
   primitive path (top)                                 +64.3         0
   between the top and a tile                          +138.0         0

Flat timing missed by 76.3 ps over 8,933 endpoints (TNS -218.7 ns). Inside the tiles it reads every class exactly as
the tile alone does, to 0.1 ps. No path between two tiles lies within 150 ps of failing, and the tiles' paths to
the top's ports pass by 138 ps. Hold was not timed here, since the period does not enter the hold checks.
