Tile, layout scripts in stock OpenROAD
======================================

The layout scripts are meant to keep to OpenROAD's commands, so that the flow survives a change of router. Two calls in them had used options of the team's router alone, a report of failing paths and a repair option for ports under case analysis. We dropped both. The scan enable already had its own port buffer, and the repair built the same tree behind it without the option, with the placed results of tile-02 unchanged.

We then ran synthesis through placement with stock OpenROAD as the router, from the same scripts and settings. Every stage ran, and the floorplan check passed, with the same four chains.

.. list-table::
   :header-rows: 1

   * - Placed
     - team's router (tile-02)
     - OpenROAD
   * - worst setup slack at SS, OCV 5%, uncertainty 27 ps
     - +41.3 ps
     - -38.5 ps
   * - total negative slack
     - 0
     - -439.4 ps
   * - placed cells, area
     - 14,780, 2237.8 um2
     - 15,410, 2296.5 um2
   * - SLVT share
     - 6.9%
     - 10.1%
   * - time from synthesis to placement
     - 1 minute
     - 5.6 minutes

OpenROAD's repair leaves the tile 38.5 ps short at placement, inside the target of -45 ps but with no room for the clock tree. The abstract and the picture were not made from this run.

The run's command was ``make BUILD=/var/cache/zpe/flow-tile/ortest PNR=openroad tile-place``.
