run,date,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells
lane-s01,2026-12-25,7ed8d04,ttp_lane,synthesis,0.17,0.00,,,,332697,25227
