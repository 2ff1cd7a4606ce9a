DRC, a second draw of windows
=============================

Sign-off's ``drc`` check runs the kit's deck on a random draw of each die's windows. The release's whole runs drew the
default windows (run signoff-07), and a run of ``drc`` alone with ``--seed 2`` drew others on the same layouts (the
development build, whose tile and top DEF and GDS have the same SHA-256 as the clean build's).

.. code-block:: text

   level  draw     command                                                          windows     markers judged  markers in rules that stock blocks break   time
   tile   default  signoff run signoff/zpe_tile.toml -j 8 --release                    36 of 60            0           19,651 in 11 rules                  767 s
   tile   seed 2   signoff run signoff/zpe_tile.toml --only drc --seed 2 --out ...     36 of 60            0           18,614 in 11 rules                  380 s
   top    default  signoff run signoff/zpe.toml -j 8 --release                        276 of 1,378         0           see run signoff-07
   top    seed 2   signoff run signoff/zpe.toml --only drc --seed 2 -j 4 --out ...    276 of 1,378         0          172,101 in 14 rules                4,429 s

Each run passed all three items: no wire, via or pin of the database missing from the GDS, no cell differing between
the GDS and the database, and no marker of a judged rule. The check names the windows that it drew by their clipped
layouts only, so how far the two draws overlap was not worked out, and the dies' other windows were not run. The top's
second draw ran beside the clean build's sign-off run, which slowed both.
