Input port registers clocked early
==================================

Most of the top's hold buffers sit on the input port registers of ``u_request`` and ``u_prim``, which capture ``quad_data`` and ``prim_data`` straight from the ports. The tree stage can clock a group early (``CLOCK_ADVANCE``, ``CLOCK_ADVANCE_GROUPS``), so that the registers' hold comes from the tree in place of buffers. We routed the floorplan of run top-16 twice from the committed sources with ``make THREADS=8 top-final``: once as committed, which rebuilt run top-16's layout exactly (3,362 hold buffers, 30,385 cells, +18.5 ps), and once with ``CLOCK_ADVANCE=20`` on both input gates (``*.u_gate_input.u_icg/CLK``). Sign-off read both with ``--only clocks,slack``, and ``--only power,ir`` once the tile's own sign-off report was there. Hold buffers are counted by ``scripts/hold_classes.py`` in the final netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - No advance
     - 20 ps advance
   * - hold buffers
     - 3,362
     - 3,140
   * - input port: ``quad_data``, ``prim_data``
     - 1,961, 668
     - 1,560, 525
   * - flop to flop through logic
     - 203
     - 529
   * - SRAM input
     - 283
     - 302
   * - flop to flop, scan shift, output port
     - 45, 40, 57
     - 75, 36, 9
   * - cells of the top's netlist
     - 30,385
     - 30,233
   * - cell area, tiles and SRAMs included
     - 101,172.0 um2
     - 101,152.7 um2
   * - strip's cells, taps and SRAMs
     - 9,499.4 um2 (53.5%)
     - 9,484.3 um2 (53.5%)
   * - setup at SS, sign-off
     - +20.5 ps, ``prim_valid`` to ``u_bins.bin_count[2]``
     - +11.0 ps, ``quad_valid`` to ``u_bins.drain[4]``
   * - hold at FF, sign-off
     - +5.4 ps
     - +7.1 ps
   * - port registers from the mean at SS (clocks check, at most 40 ps)
     - 15.9 ps, ``u_launch.north_payload[187]``
     - 24.8 ps, ``u_prim.input_word[103]``
   * - clock skew, latest late against earliest early (flow) and flat late arrivals
     - 93.2 ps, not run
     - 104.0 ps, 45.2 ps
   * - power on the workload at TT
     - 277.4 mW
     - 277.1 mW
   * - IR drop, VDD and VSS
     - 0.94% and 0.95%
     - 0.94% and 0.94%

The advance took 545 buffers off the input ports, and 326 came back on flop-to-flop paths through logic, 30 on paths with no logic between and 19 at SRAM inputs, on the paths out of the advanced registers. The port registers stayed inside the clocks check's bound with 15 ps to spare. Setup at sign-off fell by 9.5 ps on ``quad_valid`` into ``u_bins.drain[4]``, which the advance does not touch. The same endpoints moved both ways between the two layouts (``bin_count[2]`` from +20.5 to +68.8 ps), and the paths into and out of the advanced registers kept more than 50 ps, so we take the setup change, and the output ports' 48 fewer buffers, for the spread between two layouts.

The gain is 222 buffers, 19 um2 of cells, which leave the strip's width on its 0.192 um grid unchanged, and 0.3 mW. The flow's clock report (``clock.txt``) reads the clock's spread, latest late against earliest early, at 104.0 ps with the advance, where the advanced registers become the earliest, against 93.2 ps without it. Flat timing reads the late arrivals, on which ``make checks`` holds the requirement's 100 ps, at 45.2 ps. Held to 100 ps on the stricter count, the advance could reach about 17 ps here and 12 ps on the kept layout of run top-18, for about half the gain. The advance is not kept, and the input ports keep their hold buffers.
