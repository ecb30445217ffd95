run,level,stage,commit,cells,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,record
part_place_130x85,meq_part,global placement (stopped),,41900,77,,,,,,,part_place.rst
part_place_1,meq_part,placement,3bcf2c6,43165,52.9,13.0,0.0,15.3,,,8067,part_place.rst
