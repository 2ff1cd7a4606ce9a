CI of release 1.4
=================

``.ci/run`` in a fresh clone at d2194fc, with an empty build and an empty home folder, and ``THREADS=6`` beside the
clean build's sign-off run of the tile. All nine checks passed in 15.5 minutes. The top's synthesis step now also
synthesizes ``rtl/`` apart from the base, and its early check reads that netlist.

.. code-block:: text

   PASS model (3 s)
   PASS function_tile (100 s)
   PASS function_top (490 s)
   PASS tile_flow (23 s)
   PASS tile_floorplan (36 s)
   PASS tile_equivalence (11 s)
   PASS tile_early (99 s)
   PASS top_synth (88 s)
   PASS top_early (81 s)
   ci: 9 passed, 0 failed
