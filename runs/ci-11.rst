CI of release 2.0
=================

``.ci/run`` in a fresh clone at 693e8d9, with an empty build, an empty home folder, no specification lock beside it and ``THREADS=6``, beside the clean build's sign-off run of the tile. All nine checks passed in 801 s (13.4 minutes).

.. code-block:: text

   PASS model (2 s)
   PASS function_tile (67 s)
   PASS function_top (563 s)
   PASS tile_flow (12 s)
   PASS tile_floorplan (21 s)
   PASS tile_equivalence (7 s)
   PASS tile_early (52 s)
   PASS top_synth (35 s)
   PASS top_early (38 s)
   ci: 9 passed, 0 failed
