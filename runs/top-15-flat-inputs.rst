Flat hold at the request port
=============================

``make checks`` on the layouts of top-14 passed eight checks and failed flat timing. Hold at FF missed in both modes, on the request port's inputs alone:

.. code-block:: text

   mode func corner FF setup_wns_ps 213.0 setup_tns_ps 0.0 hold_wns_ps -3.1 hold_tns_ps -88.5
   FAULT: func FF: hold slack -3.1 ps
   mode shift corner FF setup_wns_ps 2184.4 setup_tns_ps 0.0 hold_wns_ps -3.8 hold_tns_ps -148.5
   FAULT: shift FF: hold slack -3.8 ps

Listing every violating endpoint in shift mode gave 91, each from a ``quad_data`` bit to ``u_request.input_data``. The top's own timing had read these paths at +5.1 ps, and sign-off's slack check of the top at +3.7 ps or more. The constraints are the same in both views, but the mean arrival that places the port budgets is not. At the top it is taken over the top's own registers, the tiles being macros. In flat timing it is taken over every register of the block, and the register nearest that mean is a tile flop (``u_tile_r1_c6/g_lane[5].u_lane.tree_carry_q[17]``), reached through the trunk and a tap. Its early arrival at FF is 276.2 ps, against the 330.8 ps late arrival at the request register, and no clock path is common to both.

The port budgets stay as they are. The repair stages now give every register that captures one of the compute clock's input ports (548 clock pins) 12 ps more hold uncertainty while they run, from ``flow/zpe/hold_margins.tcl``, which also holds the SRAMs' margin. The 12 ps cover the 8.9 ps between the two views with about 3 ps to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-14
     - top-15
   * - flat hold at FF, func and shift
     - -3.1 ps, -3.8 ps
     - +5.2 ps, +5.2 ps
   * - flat setup at SS, func and shift
     - +22.7 ps, +1897.8 ps
     - +22.7 ps, +1885.1 ps
   * - flat clk insertion at SS, latest and earliest, and skew of late arrivals
     - 500.5 ps, 400.0 ps, 37.0 ps
     - 500.8 ps, 400.1 ps, 37.2 ps
   * - hold buffers in the top, share of its cell area
     - 2,649, 5.19%
     - 3,157, 6.13%
   * - strip utilization, routed
     - 54.1%
     - 54.3%
   * - make checks
     - 8 of 9
     - 9 of 9

The top was rebuilt from its repair stage with ``make THREADS=8 tile top`` (the tile and the earlier stages were unchanged), and the checks with ``make THREADS=8 checks``.
