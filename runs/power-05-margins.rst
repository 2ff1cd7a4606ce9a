Timing margins of the re-spin
=============================

The first complete layout of the re-spin, with the ring, the SRAM gates and the spare cells, met every check but the release's margins. Sign-off's slack check gave the tile +23.3 ps of setup at SS and the top +21.4 ps, with +2.8 ps of hold at FF at the top, and flat timing in ``make checks`` gave +7.4 ps of setup at SS and +1.0 ps of hold at FF.

.. code-block:: text

   flat func SS   7.4  u_tile_r1_c2/format_q[0]$_DFF_P_ -> u_tile_r1_c2/g_lane[5].u_lane.depth_q[23]$_DFF_P_
   top  func SS  21.4  quad_valid (input port) -> u_bins.quad_ready$_DFF_P_
   top  func FF   2.8  u_sideband.delay[325]$_DFF_P_ -> u_sideband.res_attr[15]$_DFF_P_ (hold)
   flat func FF   1.0  scan_in[9] (input port) -> u_sideband.first[16]$_DFF_P_ (hold)

Cause
-----

The tile's worst path runs from the format register through the lanes' rounding into the conversion register. The tile's repairs aimed at a setup margin of 0, and the tile's own slack at SS (+23.3 ps) lay 16 ps above what flat timing reads inside the placed tiles, as it did in release 1.1 (+36.3 and +22.7 ps). Release 1.1's tile met the flat margin by the luck of its placement. At the top the request and primitive ports' paths into the bin control had 10 ps of margin in the flow, and sign-off's hold at FF lay 2 ps under the flow's margin of 5 ps.

Fix
---

The tile's repairs keep 25 ps of setup margin (``SETUP_MARGIN``), the top's 20 ps, and the top's hold repair 8 ps (``HOLD_MARGIN``).

==========================  ========  ========
Figure                      before    after
==========================  ========  ========
tile setup at SS, sign-off  +23.3 ps  +52.9 ps
tile hold at FF, sign-off   +5.5 ps   +4.0 ps
top setup at SS, sign-off   +21.4 ps  +29.0 ps
top hold at FF, sign-off    +2.8 ps   +6.9 ps
flat setup at SS            +7.4 ps   +32.8 ps
flat hold at FF             +1.0 ps   +6.4 ps
tile power, sign-off        12.48 mW  12.57 mW
top hold buffers            2,473     3,343
tile hold buffers           1,304     1,280
==========================  ========  ========

The "before" tile power is that of the ring tile without the spare cells and the strap register (run power-02). The margins cost the tile 0.09 mW, of which the spare cells take 0.06 mW.
