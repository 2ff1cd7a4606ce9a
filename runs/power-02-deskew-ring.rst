Deskew ring in the tile
=======================

Release 1.1's breakdown (run power-01) put the deskew line second in the tile, at 2.99 of 14.81 mW at the clock tree stage. Sign-off measures the tile at ``u_tile_r0_c0``, in column 0, where a result passes all eight stages of the line, so every one of the 1,488 deskew flops is clocked on every beat there, and the block counts that tile 16 times. Of sign-off's 14.624 mW, the deskew flops took 2.28 mW and their part of the clock tree most of the rest of the tree's 1.99 mW.

Cause and fix
-------------

A result needs to wait ``7 - tile_column`` cycles, not to move through every stage while it waits. The line is now a ring of seven entries, each behind a clock gate of its own, with a write pointer that counts every cycle from the chain reset on and a valid bit delayed alike. A result is clocked into one entry and, exactly ``7 - tile_column`` cycles later, into the output stage, which also clocks the pass-through registers as before. Column 7 loads its output stage from the lane directly. The entries need no input multiplexers, and the read side is one 7:1 multiplexer in front of the output stage, so the tile's synthesized cells fall from 19,387 to 17,760 and its area from 2,835.3 to 2,751.1 um2.

The first layout of the ring missed sign-off's setup margin at SS: +25.8 ps, on a path from the ``tile_column`` pin, which has a 450 ps input budget, through the read select into the output stage.

.. code-block:: text

   Startpoint: tile_column[0] (input port clocked by clk)
   Endpoint: output_depth_q[30]$_DFF_P_
                                 0.4500    0.6145 v input external delay
                                           0.0258   slack (MET)

The strap is tied at the top, so its wait is now taken through a register loaded every cycle (commit d235801), and no path runs from the pin to the output stage.

Results
-------

Estimates at the clock tree stage on the workload's activity (``make power-estimate``), both with the spare cells, and sign-off's power check of the final tile:

==========================  =================  ==========  ===================  ==========
Figure, mW                  re-spin baseline   with ring   release 1.1 final    ring final
                            cts (estimate)     cts         (sign-off)           (sign-off)
==========================  =================  ==========  ===================  ==========
tile                        14.795             12.708      14.624               12.482
registers                   5.902              4.391       5.758                4.292
clock network               2.083              1.490       2.019                1.389
combinational               6.618              6.633       6.612                6.561
deskew and result path      2.982              1.485
==========================  =================  ==========  ===================  ==========

The gain is 2.09 mW a tile at the clock tree stage (14.1%) and 2.14 mW at sign-off (14.6%), 33 to 34 mW for the block. The read multiplexer costs about as much as the stage multiplexers that it replaces, so the combinational power stays where it was. The final column is the ring's layout before the spare cells and the strap register, since sign-off's power check was run on it. The re-spin baseline is release 1.1's RTL with the spare cells, built through the main flow in a folder of its own.

The tile's outline follows its synthesized area, so it shrinks from 48.492 x 121.500 um to 47.790 x 119.610 um, and the block from 530.118 x 263.250 um to 525.150 x 259.470 um. The channels stay within 10 um (9.810 and 9.990 um).

Not checked
-----------

The equivalence tool could not decide the ring against release 1.1's line: ``make unit-equivalence`` ended INCONCLUSIVE on column 0 (budget of 1,200 s used, "no relation between the registers was found"), since the entries do not pair with the stages. The bench and the gate-level runs pass on the ring, and the tile's ports see the same values on the same edges by construction, but no proof covers it.
