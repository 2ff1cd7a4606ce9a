Power fixes that were tried and not kept
========================================

Smaller clock buffers in the tile
---------------------------------

The tile's tree is built from SLVT BUFx12f to BUFx24 (plan, section Clock), and its 121 buffers took 1.99 mW at sign-off in release 1.1. We built the tree of the ring tile's placed database again with LVT BUFx4f, BUFx6f and BUFx8, from the same placement, and compared the two with OpenROAD's own estimate, without the workload's activity:

===========================  ==============  ==================
Figure                       SLVT tree       LVT x4f to x8 tree
===========================  ==============  ==================
tree buffers                 120             215
insertion at SS, early/late  136.3/173.8 ps  171.6/212.5 ps
mean arrival at SS           154.8 ps        191.1 ps
worst setup slack, flow      +18.9 ps        +13.8 ps
hold buffers                 1,066           1,095
clock power, estimate        0.866 mW        0.803 mW
===========================  ==============  ==================

The smaller buffers need almost twice as many cells and save 7% of the tree's power, about 0.1 mW a tile, for 36 ps more insertion, which the top's tree and the flat insertion limit would have to absorb, and 5 ps of setup. Not kept.

Power recovery by the router's repair
-------------------------------------

``repair_timing -recover_power 100`` on release 1.1's tile at its clock tree stage, with setup margins of 30 ps and of 0, resized no cell: every trial move was taken back, and the power report was unchanged. The tile's logic is almost all of the smallest sizes that the flow allows (the platform bars the x1p and xp cells), and its leakage at TT is 0.03 mW, 0.2% of the tile, so neither sizing nor threshold swaps have much to give. No sizing stage was added to the flow.
