run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile-01,2026-12-20,tile,synth,,,,,,12985,1932.5,first synthesis of the tile RTL with 9.9% SLVT
tile-01,2026-12-20,tile,place,42.1,0.0,18.0,,0,14519,2238.0,first placement with ideal clocks and 7.1% SLVT
tile-02,2026-12-20,tile,synth,,,,,,13202,1934.5,scan ports timed in func mode and every output loaded with 10.7% SLVT
tile-02,2026-12-20,tile,place,41.3,0.0,18.1,0.0997,0,14780,2237.8,scan_en port buffer with ideal clocks and 6.9% SLVT
top-01,2026-12-20,top,floorplan,,,,,,,,stand-in netlist with the west SRAM column moved 1.152 um off the edge for pin slots
top-02,2026-12-20,top,place,6.9,0.0,20.3,0.0985,,,,launch regions and soft channel blockages with the worst path to scan_out[8] and ideal clocks
top-03,2026-12-20,top,synth,,,,,,16522,2523.3,tile as the macro of its Liberty view with 7.3% SLVT
top-03,2026-12-20,top,place,62.7,0.0,20.4,0.0984,,25098,3584.6,scan ports at 200 and 400 ps in func mode with ideal clocks and 7.6% SLVT
tile-03,2026-12-20,tile,place,-38.5,-439.4,10.6,,0,15410,2296.5,same layout scripts run in stock OpenROAD as the router
tile-eq-01,2026-12-20,tile,stitch,,,,,,14019,2196.7,stitched netlist proved equal to the RTL with scan_en held low and scan_out removed
tile-04,2026-12-20,tile,synth,,,,,,19387,2835.3,six samples and 30-bit result ports with 11.4% SLVT
tile-04,2026-12-20,tile,place,31.1,0.0,18.0,,0,22412,3288.5,six samples with ideal clocks; gate passes after stitching
top-04,2026-12-20,top,synth,,,,,,17383,2623.8,six-sample tile views with 6.6% SLVT
top-04,2026-12-20,top,place,72.9,0.0,20.0,,,27963,3896.7,six-sample tiles with tied result bits placed by tile span and ideal clocks
