run,date,commit,stage,clock_ns,corner,wns_ns,tns_ns,hold_ns,overflow,drc,placed_cells,taps,cell_area_um2,core_um,note
place-0,2026-12-22,none,detailed placement,1.2195,SS ideal clocks,+0.0306,0,not run,not run,not run,62768,4823,10215,240.3 x 171.7,RTL before the queue sizing and without inferred clock gates; 17 chains needed
place-1,2026-12-23,ba26129,detailed placement,1.2195,SS ideal clocks,+0.1275,0,not run,not run,not run,55924,5235,12720,253.8 x 181.4,queues of 67 with inferred clock gates; 27 chains of at most 941
route-explore-1,2026-12-23,ba26129,detailed route,1.2195,SS propagated clocks (global route),+0.0505,0,452 endpoints before repair,0 edges short,0 router violations,55924,5235,12720,253.8 x 181.4,stock clock tree and global route on place-1; trees unbalanced by about 250 ps
