Power of release 1.2 by group and unit
======================================

``make power-estimate`` on release 1.2's final layouts, with the same workload as the baseline (run power-01):

.. code-block:: text

   make power-estimate POWER_LEVEL=zpe_tile POWER_STAGE=final POWER_NAME=r12_tile_final
   make power-estimate POWER_LEVEL=zpe POWER_STAGE=final POWER_NAME=r12_top_final

The tile comes to 12.813 mW against sign-off's 12.571 mW (+1.9%, as in release 1.1), and the top's own cells and SRAMs to 20.220 mW, of which 1.678 mW are the nets that the tiles drive, which sign-off books on the tiles. Every pin was annotated at both levels.

======================  ===========  ===========
Tile, mW                release 1.1  release 1.2
======================  ===========  ===========
clock network           2.054        1.547
registers               5.831        4.467
combinational           6.761        6.565
hold buffers            0.239        0.234
total                   14.885       12.813
lanes                   8.117        8.110
deskew and result path  2.990        1.341
chain register          1.036        1.046
configuration           0.242        0.240
pass-through registers  0.208        0.238
spare cells             none         0.057
======================  ===========  ===========

The SRAMs' gates are open in 58.6% of the workload's cycles for SRAMs 0 and 2, and in 0.1% and 0.0% for SRAMs 1 and 3, so the four macros' Liberty power falls from 12.47 to 4.10 mW. The top's other units move by less than 0.1 mW each, but for its hold buffers (0.988 to 1.091 mW, run power-05) and the spare cells (0.073 mW).

The deskew ring's entries are open in one cycle in seven at most, so the tile's gates now differ: the entry gates are open 11.1 to 11.3% of the cycles each in column 0, and the output stage's gate 78.2%.
