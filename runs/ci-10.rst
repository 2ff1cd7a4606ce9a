CI of release 1.5
=================

``.ci/run`` in a fresh clone at 5280af0, with an empty build and an empty home folder, and ``THREADS=6`` beside the
clean build's sign-off run of the tile. All nine checks passed in 26.1 minutes. The top's function check took
1,027 s against release 1.4's 490 s, with the fabric reset bench grown from four runs to twelve, four of which take
30 to 40 s each in Verilator, and the machine shared with the sign-off run.

.. code-block:: text

   PASS model (3 s)
   PASS function_tile (109 s)
   PASS function_top (1027 s)
   PASS tile_flow (23 s)
   PASS tile_floorplan (39 s)
   PASS tile_equivalence (13 s)
   PASS tile_early (119 s)
   PASS top_synth (137 s)
   PASS top_early (93 s)
   ci: 9 passed, 0 failed
