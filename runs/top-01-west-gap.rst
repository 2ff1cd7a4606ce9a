Top, SRAM column off the west edge
==================================

The first floorplan of the top put the west SRAM column flush with the die's west edge, with its pins facing the channel. Pin placement then stopped, because the SRAMs took the pin slots along 168 um of that edge:

.. code-block:: text

   [WARNING PPL-0110] Constraint has 579 pins, but only 440 available slots.
   [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

We moved the west column 1.152 um off the edge (1 um rounded up to the 0.192 um macro grid). The ports beside the SRAMs now take M6 pins at the edge and cross the SRAMs on M6, which the SRAMs leave free. The gap is too narrow for rows, so it needs no taps. Pin placement then found 11,995 slots for 609 ports.

This run used a stand-in netlist with the top's ports, SRAMs and tiles and a provisional tile LEF of 40.6 x 103 um, because the top's RTL and the tile's views did not exist yet. Only the floorplan stage was run.
