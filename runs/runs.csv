run,stage,logic_cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
