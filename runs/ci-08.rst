CI of release 1.3
=================

``.ci/run`` in a fresh clone at ef30d40, with an empty build and an empty home folder, and ``THREADS=6`` beside the
clean build's sign-off run of the top. All nine checks passed in 13.9 minutes.

.. code-block:: text

   PASS model (2 s)
   PASS function_tile (118 s)
   PASS function_top (389 s)
   PASS tile_flow (23 s)
   PASS tile_floorplan (33 s)
   PASS tile_equivalence (13 s)
   PASS tile_early (102 s)
   PASS top_synth (77 s)
   PASS top_early (78 s)
   ci: 9 passed, 0 failed
