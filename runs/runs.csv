run,date,commit,stage,cells,area_um2,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,notes
synth-1,2026-12-25,2cc42f9,synthesis,75815,22514,9.4,-151,-68585,,,,before repair; LANES = 32 kept
place-1,2026-12-25,d3dbe4f,placement,81406,24588,7.8,12.4,0,30.0,,,func and mbist at SS with ideal clocks; 16 chains; utilization 64.8%
