Hand-off of release 1.2
=======================

``make handoff`` and ``make handoff-timing`` in the clean build of run signoff-06, at 5219e65. The hand-off gathered 38 views and its manifest in 144 s (``handoff_manifest: 38 files listed in build/handoff/manifest.tsv, checkout 5219e65 (clean)``), and the timing of each level from its hand-off netlist, SPEF and constraints took 320 s.

.. code-block:: text

   level     mode   corner  setup ps  hold ps  sign-off setup  sign-off hold
   zpe_tile  func   SS      +46.4     +19.8    +52.9           +18.3
   zpe_tile  func   FF      +171.0    +5.2     +172.0          +4.0
   zpe       func   SS      +28.9     +22.3    +29.0           +24.0
   zpe       func   FF      +211.9    +7.1     +212.0          +6.9
   zpe       shift  SS      +1831.9   +22.3    +1851.1         +24.0

Every slack is positive. The largest gap to sign-off, 19.2 ps on the top's shift setup at SS, and the tile's 6.5 ps on func setup at SS come from the parasitics, since the hand-off SPEF is the flow's own extraction and sign-off extracts afresh. The hand-off constraints carry mean arrivals within 1.5 ps of sign-off's at every corner.
