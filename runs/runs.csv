run,date,commit,stage,clock_ns,corner,wns_ns,tns_ns,hold_ns,overflow,drc,placed_cells,taps,cell_area_um2,core_um,note
place-0,2026-12-22,none,detailed placement,1.2195,SS ideal clocks,+0.0306,0,not run,not run,not run,62768,4823,10215,240.3 x 171.7,RTL before the queue sizing and without inferred clock gates; 17 chains needed
place-1,2026-12-23,ba26129,detailed placement,1.2195,SS ideal clocks,+0.1275,0,not run,not run,not run,55924,5235,12720,253.8 x 181.4,queues of 67 with inferred clock gates; 27 chains of at most 941
route-explore-1,2026-12-23,ba26129,detailed route,1.2195,SS propagated clocks (global route),+0.0505,0,452 endpoints before repair,0 edges short,0 router violations,55924,5235,12720,253.8 x 181.4,stock clock tree and global route on place-1; trees unbalanced by about 250 ps
route-1,2026-12-23,a5c8479,GDS,1.2195,SS and FF extracted,+0.1982,0,+0.0070 FF (sign-off +0.0061),0 edges short,0 router violations,66205,5235,13561,253.8 x 181.4,own clock hooks; axil_clk delayed by 8 BUFx4; tree means 24.8 ps apart at SS and 1.6 at FF; 8233 hold buffers; sign-off slack clocks electrical pass
grid-1,2026-12-23,34cd774,GDS and full sign-off,1.2195,SS and FF extracted,+0.1154,0,+0.0039 FF (sign-off),0 edges short,0 router violations 0 DRC,65161,5235,13447,253.8 x 181.4,register files on a macro grid of M5 at 1.08 um and M7 to M9 straps at 10.8 um; IR drop 1.22% VDD and 0.65% VSS; full sign-off OPEN with only mutants listed
grid-2,2026-12-23,none,detailed route,1.2195,SS and FF extracted,not read,not read,not read,0 edges short,351 router violations,not counted,5228,not read,253.638 x 181.170,outline fixed at 1.4:1; register file pin edges off grid-1's track offsets; final report stopped on shorts
grid-3,2026-12-23,none,detailed route,1.2195,SS and FF extracted,not read,not read,not read,0 edges short,338 router violations,not counted,5228,not read,253.638 x 181.170,register file pin edges on a 0.432 um pitch; violations at the east macro
grid-4,2026-12-23,none,detailed route,1.2195,SS and FF extracted,not read,not read,not read,0 edges short,336 router violations,not counted,5228,not read,253.638 x 181.170,register file pins midway between M3 tracks; violations at the west macro
grid-5,2026-12-23,3769c10,GDS and full sign-off,1.2195,SS and FF extracted,+0.1893,0,+0.0102 FF (sign-off),0 edges short,0 router violations 0 DRC,67016,5228,13572,253.638 x 181.170,register file pin edges at grid-1's offsets; hold repaired on extracted wires after routing; 6546 hold buffers; IR drop 1.15%; full sign-off OPEN with only mutants listed
eco-0,2026-12-23,64607c1,ECO round 0 (timing at 850 MHz),1.176,SS and FF extracted (sign-off),+0.1654,0,+0.0102 FF (sign-off),0 edges short,0 router violations,67016,5228,13572,253.638 x 181.170,grid-5 database at 850 MHz; every slack electrical and clock check passes; rounds 1 and 2 not run; 0 of 3350 cells touched
signoff-1,2026-12-23,3afffc4,make signoff from a clean clone (820 MHz),1.2195,SS and FF extracted (sign-off),+0.1893,0,+0.0102 FF (sign-off),0 edges short,0 router violations 0 DRC,67016,5228,13572,253.638 x 181.170,layout equal to grid-5; SIGNOFF PASS; every own check passes; 151 min for both revisions
eco-1,2026-12-23,3afffc4,ECO round 0 in make signoff (850 MHz),1.176,SS and FF extracted (sign-off),+0.1654,0,+0.0102 FF (sign-off),0 edges short,0 router violations 0 DRC,67016,5228,13572,253.638 x 181.170,every slack electrical and clock check passes at 850 MHz; rounds 1 and 2 not run; 0 of 3350 cells touched; full sign-off FAIL on power (workload period) fixed in dfe03ab
release-1,2026-12-23,dfe03ab,sign-off with the release bars (both revisions),1.2195 and 1.176,SS and FF extracted (sign-off),+0.1893 and +0.1654,0,+0.0102 FF (sign-off),0 edges short,0 DRC,67016,5228,13572,253.638 x 181.170,build of signoff-1; SIGNOFF PASS for hjt_slice (29 passed) and hjt_slice_850 (30 passed); release 1.0
eco11-1,2026-12-24,6c5cc9e,functional ECO of revision 1.1 in make signoff (820 MHz),1.2195,SS and FF extracted (sign-off),+0.1889,0,+0.0101 FF (sign-off),0 edges short,0 router violations 0 DRC,67138,5228,13585,253.638 x 181.170,MAX_DISTANCE on the routed 1.0 database; 122 cells added (0.18%); 0 removed resized or moved; 182 nets routed again; 892 fill and decap taken out; proved equal to the 1.1 RTL; 27 chains pass
eco-2,2026-12-24,6c5cc9e,timing ECO round 0 on the 1.1 database in make signoff (850 MHz),1.176,SS and FF extracted (sign-off),+0.1650,0,+0.0101 FF (sign-off),0 edges short,0 router violations 0 DRC,67138,5228,13585,253.638 x 181.170,every slack electrical and clock check passes at 850 MHz; rounds 1 and 2 not run; 0 of 3356 cells touched; round 0 proved equal to the 1.1 RTL
signoff-2,2026-12-24,6c5cc9e,make signoff from a clean clone (release 1.1 both bins),1.2195 and 1.176,SS and FF extracted (sign-off),+0.1889 and +0.1650,0,+0.0101 FF (sign-off),0 edges short,0 DRC,67138,5228,13585,253.638 x 181.170,1.0 database equal to release 1.0; SIGNOFF PASS for hjt_slice (30 passed) and hjt_slice_850 (29 passed); 25 of 25 steps pass; 94 min
release-2,2026-12-24,6c5cc9e,sign-off with the release bars (both bins of release 1.1),1.2195 and 1.176,SS and FF extracted (sign-off),+0.1889 and +0.1650,0,+0.0101 FF (sign-off),0 edges short,0 DRC,67138,5228,13585,253.638 x 181.170,build of signoff-2; SIGNOFF PASS for hjt_slice (31 passed; record 16 of 16) and hjt_slice_850 (30 passed; record 17 of 17); release 1.1
eco12-1,2026-12-24,d3ee32e,spare ECO of release 1.2 on the 1.1 database (820 MHz; repeated in signoff-3),1.2195,SS and FF extracted (sign-off),+0.1886,0,+0.0111 FF (sign-off),0 edges short,0 router violations 0 DRC,67998,5228,13675,253.638 x 181.170,52 spare groups (832 cells: 728 spares and 104 ties); 28 hold buffers; 0 removed resized or moved; 311 nets routed again; fill 254 out 444 back and decap 685 out 476 back; largest distance 23.6 um; accepted on hold FF +11.1 ps both modes and setup SS -0.3 ps; proved equal to the 1.1 RTL
eco-3,2026-12-24,3ae3611,timing ECO round 0 on the 1.2 database in make signoff (850 MHz),1.176,SS and FF extracted (sign-off),+0.1647,0,+0.0111 FF (sign-off),0 edges short,0 router violations 0 DRC,67998,5228,13675,253.638 x 181.170,every slack electrical and clock check passes at 850 MHz; rounds 1 and 2 not run; 0 of 3399 cells touched; round 0 proved equal to the 1.1 RTL
signoff-3,2026-12-24,3ae3611,make signoff from a clean clone (release 1.2 both bins),1.2195 and 1.176,SS and FF extracted (sign-off),+0.1886 and +0.1647,0,+0.0111 FF (sign-off),0 edges short,0 DRC,67998,5228,13675,253.638 x 181.170,1.0 and 1.1 databases equal to their releases; SIGNOFF PASS for hjt_slice (30 passed) and hjt_slice_850 (29 passed); 31 of 31 steps pass; 112 min
release-3,2026-12-24,3ae3611,sign-off with the release bars (both bins of release 1.2),1.2195 and 1.176,SS and FF extracted (sign-off),+0.1886 and +0.1647,0,+0.0111 FF (sign-off),0 edges short,0 DRC,67998,5228,13675,253.638 x 181.170,build of signoff-3; SIGNOFF PASS for hjt_slice (31 passed; record 16 of 16) and hjt_slice_850 (30 passed; record 17 of 17); release 1.2
eco13-1,2026-12-24,524a1e3,metal-only change of release 1.3 on the 1.2 bin (820 MHz; repeated in signoff-4),1.2195,SS and FF extracted (sign-off),+0.0982,0,+0.0111 FF (sign-off),0 edges short,0 router violations 0 DRC,67998,5228,13675,253.638 x 181.170,19 spares taken (11 of g22 and 8 of g32); 0 cells added removed resized or moved; 37 nets routed again on M2 to M4; masks M2 M3 M4 V1 V2 V3 changed and M1 V4 to M9 equal; hold FF +11.1 ps unchanged; setup SS -0.1 ps on ends that the change left and +98.2 ps on the new path into WRITE_ERROR; proved equal to the 1.3 RTL
eco-4,2026-12-24,e7bfae6,timing ECO round 0 on the 1.3 bin in make signoff (850 MHz),1.176,SS and FF extracted (sign-off),+0.0547,0,+0.0111 FF (sign-off),0 edges short,0 router violations 0 DRC,67998,5228,13675,253.638 x 181.170,every slack electrical and clock check passes at 850 MHz; round 0 alone; 0 of 3399 cells touched; proved equal to the 1.3 RTL
signoff-4,2026-12-24,e7bfae6,make signoff from a clean clone (release 1.3 both bins),1.2195 and 1.176,SS and FF extracted (sign-off),+0.0982 and +0.0547,0,+0.0111 FF (sign-off),0 edges short,0 DRC,67998,5228,13675,253.638 x 181.170,1.0 1.1 and 1.2 databases equal to their releases; SIGNOFF FAIL for hjt_slice (30 passed) and hjt_slice_850 (29 passed) on the frozen layer M1 item alone (fixed in 7aa2bb4); 36 of 38 steps pass; 131 min
release-4,2026-12-24,7aa2bb4,sign-off with the release bars (both bins of release 1.3),1.2195 and 1.176,SS and FF extracted (sign-off),+0.0982 and +0.0547,0,+0.0111 FF (sign-off),0 edges short,0 DRC,67998,5228,13675,253.638 x 181.170,build of signoff-4 with the configurations of 7aa2bb4; SIGNOFF PASS for hjt_slice (32 passed; record 16 of 16; frozen 16 of 16) and hjt_slice_850 (31 passed; record 17 of 17; goals 5 of 5); release 1.3
signoff-5,2026-12-24,65fb02d,make signoff from a clean clone (release 1.3 both bins; design scripts and configurations of 7aa2bb4),1.2195 and 1.176,SS and FF extracted (sign-off),+0.0982 and +0.0547,0,+0.0111 FF (sign-off),0 edges short,0 DRC,67998,5228,13675,253.638 x 181.170,1.0 1.1 and 1.2 databases equal to their releases; SIGNOFF PASS for hjt_slice (31 passed) and hjt_slice_850 (30 passed); 38 of 38 steps pass; 141 min; eco-1.3 and eco DEF database netlist and picture equal to signoff-4's by digest; runs/signoff.csv written equal to the committed file
release-5,2026-12-25,65fb02d,sign-off with the release bars (both bins of release 1.3),1.2195 and 1.176,SS and FF extracted (sign-off),+0.0982 and +0.0547,0,+0.0111 FF (sign-off),0 edges short,0 DRC,67998,5228,13675,253.638 x 181.170,make release on the build of signoff-5; SIGNOFF PASS for hjt_slice (32 passed; record 16 of 16; frozen 16 of 16; faults 7 of 7) and hjt_slice_850 (31 passed; record 17 of 17; goals 5 of 5); release 1.3
eco1000-1:round0,2026-12-25,c59a9c9,timing ECO round 0 on the 1.3 bin (1 GHz),1.000,SS and FF extracted (sign-off),-0.1213,-0.1921,+0.0111 FF (sign-off),0 edges short,0 router violations,67998,5228,13675,253.638 x 181.170,the 820 MHz bin of release 1.3 timed at 1 GHz; 5 setup ends fail (WRITE_ERROR -121.3 ps and ack_rdata[3] -53.3 ps through the 1.3 spares); electrical and clock checks pass; 0 cells touched
eco1000-1:round1_logic,2026-12-25,c59a9c9,timing ECO round for the 1.3 logic (1 GHz),1.000,SS and FF extracted (sign-off),-0.0074,-0.0128,+0.0111 FF (sign-off),0 edges short,0 router violations,67998,5228,13675,253.638 x 181.170,40 cells swapped RVT to LVT (18 used spares and 22 on their paths) and 15 used gates moved; 28 nets routed again on M2 to M7; the five rewired registers from -121.3/-53.3/-2.5/+27.1/+75.4 to +91.1/+95.2/+143.6/+53.0/+102.4 ps; proved
eco1000-1:round2_setup,2026-12-25,c59a9c9,timing ECO round of Vt swaps and sizes (1 GHz),1.000,SS and FF extracted (sign-off),+0.0094,0,+0.0111 FF (sign-off),0 edges short,0 router violations,67998,5228,13675,253.638 x 181.170,23 cells swapped RVT to LVT and none sized; no net routed; SLVT share 0.61% (415 of 67998); proved
eco1000-1:round3_hold,2026-12-25,c59a9c9,timing ECO hold round (1 GHz),1.000,SS and FF extracted (sign-off),+0.0094,0,+0.0120 FF (sign-off),0 edges short,0 router violations,68001,5228,13675,253.638 x 181.170,3 BUFx2 before write-data pins of bank 3's low SRAM (+11.1 to +22.5 ps); 6 nets routed again; slack electrical and clock checks pass; 81 of 3399 cells touched in all (63 swapped of which 15 moved and 3 added); proved
signoff-6,2026-12-25,62ddc8e,make signoff from a clean clone (release 1.4 three bins),1.2195 and 1.176 and 1.000,SS and FF extracted (sign-off),+0.0982 and +0.0547 and +0.0094,0,+0.0111 FF and +0.0120 FF at 1 GHz (sign-off),0 edges short,0 DRC,67998 and 68001 at 1 GHz,5228,13675,253.638 x 181.170,1.0 1.1 1.2 and 1.3 databases equal to their releases; SIGNOFF PASS for hjt_slice (31 passed) hjt_slice_850 (30) and hjt_slice_1000 (30); 51 of 51 steps pass; 197 min; the 1 GHz rounds equal eco1000-1 by digest; 81 of 3399 cells touched; 1 GHz 84.4 mW and 1.38% drop
release-6,2026-12-25,62ddc8e,sign-off with the release bars (1 GHz bin of release 1.4),1.000,SS and FF extracted (sign-off),+0.0094,0,+0.0120 FF (sign-off),0 edges short,0 DRC,68001,5228,13675,253.638 x 181.170,build of signoff-6; SIGNOFF PASS for hjt_slice_1000 (31 passed; record 17 of 17; goals 6 of 6; frozen 9 of 9); the 820 and 850 MHz configurations not run with the release bars at this commit
eco15-1:820,2026-12-25,db82a46,metal-only change of revision 1.5 on the 820 MHz bin of 1.3,1.2195,SS and FF extracted (sign-off),+0.0796,0,+0.0111 FF (sign-off),0 edges short,0 router violations,67998,5228,13675,253.638 x 181.170,6 spares (AND2 and BUFx4 of g23 g24 g37) between the output buffers and build_ready probe_ready match_valid; 13 nets routed on M2 to M4; masks M2 to M4 and V1 to V3 changed; proved against revision 1.5; worst setup is the match_valid output from the core reset; register ends +98.3 ps
eco15-1:850,2026-12-25,db82a46,timing ECO round 0 on the 820 MHz bin of 1.5 (850 MHz),1.176,SS and FF extracted (sign-off),+0.0548,0,+0.0111 FF (sign-off),0 edges short,0 router violations,67998,5228,13675,253.638 x 181.170,slack electrical and clock checks pass; match_valid output +55.6 ps; no later round; 0 cells touched; proved against revision 1.5
eco15-1:1000,2026-12-25,db82a46,metal-only change of revision 1.5 on the 1 GHz bin of 1.4,1.000,SS and FF extracted (sign-off),+0.0094,0,+0.0120 FF (sign-off),0 edges short,0 router violations,68001,5228,13675,253.638 x 181.170,6 spares (AND2 and BUFx4 of g12 g14 g17) reading the core reset register's own net; 13 nets routed on M2 to M7; masks M2 to M7 and V1 to V6 changed; proved; an earlier trial reading the nearest reset copy missed match_valid by -32.9 ps
signoff-7,2026-12-25,3641e17,make signoff from a clean clone (release 1.5 three bins),1.2195 and 1.176 and 1.000,SS and FF extracted (sign-off),+0.0796 and +0.0548 and +0.0094,0,+0.0111 FF and +0.0120 FF at 1 GHz (sign-off),0 edges short,0 DRC,67998 and 68001 at 1 GHz,5228,13675,253.638 x 181.170,1.0 to 1.4 databases equal to their releases; SIGNOFF PASS for hjt_slice (31 passed) hjt_slice_850 (30) and hjt_slice_1000 (30); 51 of 53 steps pass in 239 min; eco-accept-1.5 and eco-accept-selftest failed on the acceptance script's figure check (mended in 98c00cd); revision 1.5 results equal eco15-1 by digest; 75.9/77.4/84.4 mW; drop 1.15/1.19/1.38%
accept-7,2026-12-25,98c00cd,acceptance of the 1.5 bins on every end (build of signoff-7),1.2195 and 1.000,SS and FF extracted (sign-off),+0.0796 and +0.0094,0,+0.0111 FF and +0.0120 FF,not run,not run,67998 and 68001,5228,13675,253.638 x 181.170,eco-accept-1.5 and eco-accept-1.5-1000 pass (every end at least 0 ps setup and 10 ps hold at SS and FF in both modes); eco-accept-selftest passes with 11 plants; outputs lost 246 to 333 ps at 820 MHz and 61 to 81 ps at 1 GHz; 50 reset-fed register ends lost 50 to 90 ps at 1 GHz
