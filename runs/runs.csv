run,stage,logic_cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
p1,3_place after repair_design (SS func ideal clocks),179279,53.9,-1492,-1015936,not run,not run,not run,25315,runs/p1_placement.rst
