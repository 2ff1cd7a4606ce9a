DRC of release 2.0, a second draw of windows
============================================

Sign-off's ``drc`` check runs the kit's deck on a random draw of the die's windows. A run of ``drc`` alone with ``--seed 2`` drew other windows of release 2.0's top (run top-18's layout, final DEF ``dc528c71d2da...``), beside the release run's default draw.

.. code-block:: text

   draw     command                                                                      windows     markers judged  markers in rules that stock blocks break   time
   default  signoff run signoff/zpe.toml -j 4 --record (run top-18)                      245 of 1,222  0  151,566 in 15 rules                      3,073 s
   seed 2   signoff run signoff/zpe.toml --only drc --seed 2 -j 4 --out build/signoff/drc_seed2   245 of 1,222  0  150,553 in 15 rules                      2,026 s

The run passed all three items: no wire, via or pin of the database missing from the GDS, no cell differing between the GDS and the database, and no marker of a judged rule (258 rules ran). The SRAMs have no layout and were read as their LEF pins. The smaller die has 1,222 windows against release 1.3's 1,378. How far the two draws overlap was not worked out, and the die's other windows were not run. The run went beside the top's recorded sign-off run and a power estimate, which slowed it. The tile is release 1.3's layout, whose second draw is run drc-02.
