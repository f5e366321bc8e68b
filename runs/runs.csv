run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_note
toptiming-4,pcm_top,detail_place,-267.9,-4508.0,2.5,n/a,n/a,93541,baseline at 937614e with MSHR_ENTRIES 32; scan_enable group -458.5
layout-1,pcm_slice,detail_place,55.7,0.0,-9.2,n/a,n/a,n/a,MSHR_ENTRIES 32; scan_en timed at the shift period
layout-1,pcm_missbuf,detail_place,61.8,0.0,-8.5,n/a,n/a,n/a,MSHR_ENTRIES 32; scan_en timed at the shift period
layout-1,pcm_top,detail_place,-873.8,-152503.5,-6.5,n/a,n/a,n/a,west pins around the spine; whole units fenced; write data and completions crossed the die in one cycle
layout-2,pcm_slice,detail_place,58.0,0.0,-6.7,n/a,n/a,7023,MSHR_ENTRIES 18; slice 135.216 x 100.440 um from its SRAM row; scan_en tree kept as built
layout-2,pcm_missbuf,detail_place,51.1,0.0,-8.6,n/a,n/a,10532,MSHR_ENTRIES 18; scan_en tree kept as built
layout-2,pcm_top,detail_place,-198.0,-5167.6,-6.4,n/a,n/a,n/a,west strip holds the port registers only
layout-3,pcm_top,detail_place,-210.3,-3633.6,-111.8,n/a,n/a,n/a,completion registers and free slot mask left free; hold at the sensor enable
layout-4,pcm_top,detail_place,-1466.8,-38724.0,-6.4,n/a,n/a,n/a,completion queue in the middle of the spine; stale count in the south-east
layout-5,pcm_top,detail_place,-691.4,-5548.7,-6.4,n/a,n/a,n/a,stale count free again
layout-6,pcm_top,detail_place,-1515.5,-803148.8,-6.4,n/a,n/a,n/a,write data and read stage in the spine region; legalizer pushed repair buffers out of the regions
layout-7,pcm_top,detail_place,73.4,0.0,-6.4,n/a,n/a,86407,regions released after global placement
layout-7,pcm_top,global_route,23.6,0.0,n/a,0,n/a,86407,tightest gcell 119% at (298.7 107.2); 3.0% of the die above 100%
layout-9,pcm_top,detail_place,73.4,0.0,-6.4,n/a,n/a,86407,final flow of this record; same as layout-7
layout-9,pcm_top,global_route,23.6,0.0,n/a,0,n/a,86407,tightest gcell 119% at (298.7 107.2); 3.0% of the die above 100%
layout-10,pcm_top,detail_place,48.0,0.0,-6.5,n/a,n/a,n/a,spine region kept short of the corner of slice 3; reverted
layout-10,pcm_top,global_route,42.8,0.0,n/a,0,n/a,n/a,tightest gcell still 119% (now at 152.8 103.7); 3.1% of the die above 100%; reverted
route-1,pcm_slice,clock_tree,-0.9,-0.9,9.9,n/a,n/a,7173.5,memory clock gates left where placed; PLRU file clocked 430.8 ps at SS against 72.5 at its registers; 2033 hold buffers
route-2,pcm_slice,clock_tree,34.8,0.0,10.4,n/a,n/a,7061.6,memory clock gates moved to their clock pins as ICGx3; 85 ports buffered; SS and FF
route-2,pcm_slice,global_route,56.5,0.0,10.6,0,n/a,7092.1,after repair on the global routes (4.9 ps before); tightest gcell 116%
route-2,pcm_slice,route,76.9,0.0,12.6,0,0,7103.5,extracted; hold repaired after detailed routing and routed again; filled
route-2,pcm_slice,final,76.9,0.0,12.6,0,0,7103.5,SS and FF in one session with the SPEF
route-2,pcm_missbuf,clock_tree,28.5,0.0,8.3,n/a,n/a,10939.1,638 ports buffered; memory clock gates at their pins
route-2,pcm_missbuf,global_route,51.9,0.0,10.5,0,n/a,11013.8,after repair on the global routes (-21.4 ps before); tightest gcell 117%
route-2,pcm_missbuf,route,79.3,0.0,11.8,0,0,11081.2,extracted; hold repaired after detailed routing and routed again; filled
route-2,pcm_missbuf,final,79.3,0.0,11.8,0,0,11081.2,SS and FF in one session with the SPEF
signoff-1,pcm_slice,signoff,137.4,n/a,12.7,n/a,0,7102.5,whole run on the layout before output ports were buffered; FAIL: bench and coverage (two RTL assertions since dropped); gatesim; record
signoff-1,pcm_missbuf,signoff,90.3,n/a,11.3,n/a,0,11081.2,whole run on route-2; FAIL: gatesim; record
route-2,pcm_top,clock_tree,-68.6,-386.7,-271.5,n/a,n/a,87057.6,setup misses on hclk scan paths; clk registers 267.8 to 586.4 ps of latency; sensor enable +17.5 ps behind 2 HB4 cells
route-2,pcm_top,global_route,-35.0,-78.7,-281.4,0,n/a,89933.1,slew and load repair on global routes added 27525 buffers against coupling over the partitions; 103000 cells
route-2,pcm_top,route,n/a,n/a,n/a,0,1562,89933.1,stopped in the ninth detailed routing pass after 24 minutes
route-3,pcm_top,global_route,-15.4,-15.4,-280.2,0,n/a,87843.4,no slew and load repair on global routes; 76408 cells; clk +2.1 ps
route-3,pcm_top,route,17.0,0.0,-255.4,0,0,88368.0,hold repair after routing added 6030 buffers and left the divider-to-SI path open
route-3,pcm_top,final,17.0,0.0,-255.4,0,0,88368.0,82438 cells; SS and FF in one session with the SPEF
se-1,pcm_slice,signoff,137.4,n/a,12.7,n/a,n/a,7102.5,slack and electrical only; pass after port buffers and ICGx3 memory gates (before: SRAM gate slew 0.392 ns; 9 ports without buffer)
se-1,pcm_missbuf,signoff,90.3,n/a,11.3,n/a,n/a,11081.2,slack and electrical only; pass after output port buffers (before: scan_out[5:7] driven by flops)
se-1,pcm_top,signoff,21.1,n/a,-258.7,n/a,n/a,88368.0,slack electrical and crossings on route-3; FAIL: hold divider to scan SI; scan_mode slew 0.381 ns; one unlisted crossing to scan_out[62]
gatesim-1,pcm_missbuf,signoff,n/a,n/a,n/a,n/a,n/a,n/a,bench and gatesim only after 9dfe475 and 688dacc; gatesim 24 of 24 pass (before: 0 of 24)
signoff-2,pcm_slice,signoff,88.2,n/a,12.4,n/a,0,7103.9,"whole run with --record after 9dfe475 and 688dacc; every check passes, record failed only on its stale pending row (since removed)"
signoff-2,pcm_missbuf,signoff,90.3,n/a,11.3,n/a,0,11081.2,"whole run with --record after 9dfe475 and 688dacc; every check passes, record failed only on its stale pending row (since removed)"
eco-1,pcm_top,final,17.4,0.0,10.5,0,0,n/a,repair stage on route-3 at 442d54a: hold split on the divider's scan link and six scan_mode repeaters; 83867 cells
signoff-3,pcm_slice,signoff,88.2,n/a,12.4,n/a,0,n/a,whole run on the layouts of 9d52628 before the slice's RTL change; SIGNOFF PASS
signoff-3,pcm_missbuf,signoff,90.3,n/a,11.3,n/a,0,n/a,whole run started before the slice's RTL change landed in the tree mid-run; FAIL: bench coverage gatesim on the case plru_behind_hit; void
route-4,pcm_slice,final,102.4,0.0,13.2,0,0,7099.9,after a342397 (RTL freeze); 17973 cells
route-4,pcm_missbuf,final,79.3,0.0,11.8,0,0,11081.2,layout unchanged by the freeze; 24904 cells
route-4,pcm_top,global_route,-141.5,-142.4,-384.4,0,n/a,87853.9,hclk scan chain's first flop timed from scan_in on clk; route stopped at the -100 ps floor
route-5,pcm_top,final,36.1,0.0,10.0,0,0,89220.9,after 85545b5 4e46c68 e1decf4: scan inputs split off the clock source net; hclk chain ports on hclk; repair stage mends missed hold only; 92567 cells
signoff-4,pcm_slice,signoff,123.3,n/a,12.2,n/a,0,7100.3,whole run on route-4; every check passes but record (setup figure moved from 0.088 to 0.123 ns)
signoff-4,pcm_missbuf,signoff,90.3,n/a,11.3,n/a,0,11081.2,whole run on route-4; SIGNOFF PASS
signoff-5,pcm_slice,signoff,123.3,n/a,12.2,n/a,0,7100.3,whole run with --record on route-4; SIGNOFF PASS
signoff-6,pcm_top,signoff,n/a,n/a,n/a,n/a,n/a,89220.9,whole run with --record on route-5; read before its end: FAIL structure (111 unread inputs and 5 constant outputs) lvs (merged GDS) slack (scan shift output hold -397.6 ps at scan_out[62]) electrical (slew 0.334 ns); setup and functional hold met; drc (old GDS); stopped after 2.5 h before ir routing macros clocks sdc constrained exceptions levels reported
st-1,pcm_top,signoff,n/a,n/a,n/a,n/a,n/a,n/a,structure only with the [[allow]] list of c91111e; PASS 7 of 7
ci-function-2,all,signoff,n/a,n/a,n/a,n/a,n/a,n/a,lock design bench coverage mutants at every level with the cases of d6db710; PASS; survivors slice 108 109; miss buffer 7 27; top 18 94 97 103
eco-2,pcm_top,final,36.1,0.0,10.0,0,0,89220.9,repair stage with slew repeaters at 16555d0 on route-5: nine repeaters; no pin over the slew limit; 92576 cells
signoff-7,pcm_slice,signoff,123.3,n/a,12.2,n/a,0,7100.3,whole run with --record on route-4 with the cases of d6db710; SIGNOFF PASS; the GDS was streamed again after the tree script changed (same layout); signoff-8 repeats it
signoff-7,pcm_missbuf,signoff,90.3,n/a,11.3,n/a,0,11081.2,whole run with --record on route-4 with the cases of d6db710; SIGNOFF PASS; the GDS was streamed again after the tree script changed (same layout); signoff-8 repeats it
signoff-7,pcm_top,signoff,n/a,n/a,n/a,n/a,n/a,89220.9,whole run on eco-2; stopped after 40 minutes (lock to mutants passed) to judge the balanced layout of route-6 instead
route-6,pcm_top,final,35.1,0.0,10.0,0,0,89358.0,after a905e8e: each partition's clock pin delayed until its registers' mean arrival meets the top's (four BUFx4 a slice; two at the miss buffer); 94799 cells
signoff-8,pcm_slice,signoff,123.3,n/a,12.2,n/a,0,7100.3,whole run with --record on the layout of a905e8e (unchanged from route-4); SIGNOFF PASS
signoff-8,pcm_missbuf,signoff,90.3,n/a,11.3,n/a,0,11081.2,whole run with --record on the layout of a905e8e (unchanged from route-4); SIGNOFF PASS
signoff-8,pcm_top,signoff,32.0,n/a,8.8,n/a,0,89358.0,whole run with --record on route-6; 24 checks passed (lvs drc electrical slack grid among them); FAIL ir (VDD 3.18% and VSS 3.68% against 2.5%); ended when the session stopped before routing macros levels reported; not signed off
signoff-9,pcm_slice,signoff,123.3,n/a,12.2,n/a,0,7100.3,whole run with --record at c155ead on the layout rebuilt from committed files (same figures as route-4 and signoff-8); SIGNOFF PASS
signoff-9,pcm_missbuf,signoff,90.3,n/a,11.3,n/a,0,11081.2,whole run with --record at c155ead on the layout rebuilt from committed files (same figures as route-4 and signoff-8); SIGNOFF PASS
signoff-9,pcm_top,signoff,32.0,n/a,8.8,n/a,0,89358.0,whole run with --record at c155ead on the rebuilt layout of route-6 (pads in the drop analysis); ran to its end in 3 h 7 min; 28 passed; FAIL ir (VSS 2.92% against 2.5%; VDD 2.43%); routing macros levels pass; not signed off
route-7,pcm_top,final,13.7,0.0,12.9,0,0,88874.8,after the M8 pairs moved onto the bump rows; global route setup -28.7 ps and hold -15.5 ps before repair; slew repair placed 11 repeaters; 83530 cells
signoff-10,pcm_slice,signoff,123.3,n/a,12.2,n/a,0,7100.3,whole run with --record at 0b5f1ff after the power stage's inputs changed and the GDS was streamed again (same DEF as signoff-9); SIGNOFF PASS
signoff-10,pcm_missbuf,signoff,90.3,n/a,11.3,n/a,0,11081.2,whole run with --record at 0b5f1ff after the power stage's inputs changed and the GDS was streamed again (same DEF as signoff-9); SIGNOFF PASS
m8-1,pcm_top,signoff,n/a,n/a,n/a,n/a,0,88874.8,partial run (--only grid ir lvs drc slack electrical routing placement) on route-7 at 0b5f1ff; placement lvs drc grid electrical slack pass; routing power ir had not reported when the stop ended the run
scan-1,pcm_top,final,75.1,0.0,9.5,0,0,88811.8,34 top clk scan chains at a122443 (547 to 548 flops; every clk chain of the block 527 to 560); global route setup -95.6 ps and hold -10.4 ps before repair; slew repair placed 3 repeaters; 83515 cells
scan-1-checks,pcm_top,signoff,n/a,n/a,n/a,n/a,n/a,88811.8,partial run (--only lock design bench structure equiv) on scan-1; all five pass; own scan shift (74 chains of 23 to 560 flops) and four-state checks pass; no timing or layout check run
rebuilt-1,pcm_top,signoff,n/a,n/a,n/a,n/a,n/a,n/a,partial run (--only rebuilt) at d151751: the four sensor views equal their generator's; a changed LEF width and SS enable setup fail it
faults-1,pcm_slice,signoff,n/a,n/a,n/a,n/a,n/a,n/a,partial run (--only faults) at 81c2ed0 on the branch build: scan_enable_cut caught (chains do not shift) in 131 s
faults-1,pcm_missbuf,signoff,n/a,n/a,n/a,n/a,n/a,n/a,partial run (--only faults) at 8ff8163 on the branch build: descriptor_sram_off_edge caught in 12 s
faults-1,pcm_top,signoff,n/a,n/a,n/a,n/a,n/a,n/a,partial run (--only faults) at f542185 on the branch build: four entries caught in 315 s; with the release mark taken off all five in 1019 s
hold-1,pcm_missbuf,final,24.0,0.0,12.7,0,0,11089.8,trial: hold-delay cells freed for hold repair and a scan enable tree of full leaves (418 buffers); 8208 hold cells; 26411 cells; not kept
hold-2,pcm_missbuf,final,52.9,0.0,10.1,0,0,11308.1,trial: scan enable tree of full leaves with the hold-delay cells barred; tree stage hold repair stopped at its buffer limit (RSZ-0508); 10084 hold cells; 28287 cells
hold-3,pcm_missbuf,final,27.4,0.0,11.0,0,0,11035.1,trial: as hold-1 with a 6 ps hold margin; 7237 hold cells; 25444 cells; not kept
hold-4,pcm_slice,final,98.2,0.0,13.2,0,0,7062.0,at ec05f6a: hold-delay cells freed for hold repair alone; same placement as route-4; 921 hold cells; 17733 cells; FF hold 13.0 ps alone
hold-4,pcm_missbuf,final,70.7,0.0,13.0,0,0,10921.8,at ec05f6a: hold-delay cells freed for hold repair alone; same placement as route-4; 5695 hold cells (5499 hold-delay); 24120 cells
hold-4,pcm_top,final,52.5,0.0,15.1,0,0,87868.4,at ec05f6a on the partitions' hold-4 views; placed anew; 24464 hold cells (21039 on scan inputs); 79190 cells; SS alone setup 48.9 ps
hold-4-signoff,pcm_missbuf,signoff,86.8,n/a,12.0,n/a,n/a,10921.8,whole run on hold-4 at c60e0ff without --record; lock placement size structure design grid lvs equiv routing crossings rtl power electrical parasitics corners slack bench passed (hold +36.4 ps SS and +12.0 ps FF); ir drc macros coverage mutants gatesim levels goals faults record had not reported after 33 minutes
route-8,pcm_top,final,13.7,0.0,12.9,0,0,88874.8,at b1f381d: the first and last bump rows pulled in to 8 um from the edges so that every pad lies inside the outline; grid and layout as route-7 (same slacks and 83530 cells)
route-9,pcm_slice,final,98.2,0.0,13.2,0,0,7062.0,built at eeb6af0 (layout inputs as at 6691833) with the hold-delay cells and the 74 scan ports (package rebuilt every level); same placement and figures as hold-4; 17724 cells
route-9,pcm_missbuf,final,70.7,0.0,13.0,0,0,10921.8,built at eeb6af0; same placement and figures as hold-4; 24118 cells
route-9,pcm_top,final,52.1,0.0,12.9,0,0,n/a,"built at eeb6af0: 34 clk scan chains and hold-delay cells; global route setup -119.0 ps and hold -18.7 ps before repair; 0 router and antenna violations; 78758 cells (23847 hold cells, 18668 of them on scan links)"
flat-9,pcm_top,flat,46.0,0.0,12.0,n/a,n/a,n/a,"make check-pcm_top-flat-timing FLAT_SOURCE=final on route-9 (the flow's own extraction at every level, an estimate): func SS setup +46 ps and hold +32 ps; FF hold +13 ps; scan_shift FF hold +12 ps; worst SS path flash_cpl_valid to u_flash_queue.cpl_entry[1]"
faults-2,all,signoff,n/a,n/a,n/a,n/a,n/a,n/a,"--only faults on route-9's build at 6691833: top 4 of 4 (259 s; the release-only entry not run), slice 1 of 1 (85 s), miss buffer 1 of 1 (13 s)"
signoff-12,pcm_slice,signoff,107.3,n/a,13.0,n/a,0,7062.0,"whole run with --record at b019851 on route-9 (hold-delay cells; same placement as route-4); SIGNOFF PASS (28 passed, faults 1 of 1); drop VDD 0.34% VSS 0.29%"
signoff-12,pcm_missbuf,signoff,86.8,n/a,12.0,n/a,0,10921.8,"whole run with --record at b019851 on route-9 (hold-delay cells; same placement as route-4); SIGNOFF PASS (28 passed, faults 1 of 1); drop VDD 0.26% VSS 0.28%"
signoff-11,pcm_top,signoff,10.4,n/a,11.9,n/a,0,88874.8,whole run with --record at b1f381d on route-8 (edge bump rows inside the outline) in 4 h 16 min; SIGNOFF FAIL with 27 passed: ir fails only on the stale pending row pcm_top:ir:drop/VSS (drops VDD 1.39% VSS 1.33% sensor 0.31%) and levels because the partitions' GDS had been streamed again after signoff-10; routing lvs drc slack electrical macros power pass
flat-11,pcm_top,flat,2.0,0.0,12.0,n/a,n/a,n/a,make check-pcm_top-flat-timing on signoff-11 with signoff-10's partitions: PASS func SS setup +2 ps hold +32 ps; FF hold +12 ps; clock offsets 22 ps SS and 8 ps FF
resolve-1,all,final,n/a,n/a,n/a,n/a,n/a,n/a,make handoff at 17458f3 on route-9: each mode's SDC resolved on the final layout (flow/resolve_sdc.tcl) gives the same worst setup and hold at SS as the original (top func +52.65/+33.07 ps); a resolved file with a 990 ps clock fails the comparison
signoff-13,pcm_slice,signoff,107.3,n/a,13.0,n/a,0,7062.4,make signoff SIGNOFF_FLAGS=--record from a clean checkout at b880f5f on route-9 (GDS streamed again without time stamps); SIGNOFF PASS (28 passed) in 39 min; figures equal to signoff-12; drop 0.34%
signoff-13,pcm_missbuf,signoff,86.8,n/a,12.0,n/a,0,10921.9,make signoff SIGNOFF_FLAGS=--record from a clean checkout at b880f5f on route-9; SIGNOFF PASS (28 passed) in 44 min; figures equal to signoff-12; drop 0.28%
signoff-13,pcm_top,signoff,46.9,n/a,12.4,n/a,0,87498.6,make signoff SIGNOFF_FLAGS=--record from a clean checkout at b880f5f on route-9; SIGNOFF PASS (31 passed; levels 2 of 2; faults 4 of 4) in 4 h 6 min beside the partitions; drop VDD 1.50% VSS 1.53% sensor 0.31%; power 77.2 mW at TT
release-1,pcm_slice,signoff,107.3,n/a,13.0,n/a,0,7062.4,signoff run --release at b880f5f on route-9 after signoff-13's record; SIGNOFF PASS (29 passed; record 18 of 18) in 47 min
release-1,pcm_missbuf,signoff,86.8,n/a,12.0,n/a,0,10921.9,signoff run --release at b880f5f on route-9 after signoff-13's record; SIGNOFF PASS (29 passed; record 18 of 18) in 51 min
flat-13,pcm_top,flat,42.0,0.0,12.0,n/a,n/a,n/a,"make signoff's own checks on signoff-13 at b880f5f: flat timing PASS func SS setup +42 ps hold +32 ps; FF hold +12 ps; clock offsets 22 ps SS and 9 ps FF; scan shift PASS at every level; four-state PASS; check-targets FAIL on cells (173,881) and clock trees (clk 611 ps SS, 384 ps FF, 39 ps over the top's flops at FF), the rest pass (core drop summed 1.83%)"
stitch-1,pcm_slice,final,73.1,0.0,13.1,n/a,0,n/a,"scan chains ordered by clock root along a Hilbert curve (5cdd9c0) on route-9's synthesis: 17,694 cells (flow count; 17,703 by make cell-classes) against 17,724; hold cells 850 against 921; scan shift PASS"
stitch-1,pcm_missbuf,final,57.2,0.0,12.8,n/a,0,n/a,"scan chains ordered by clock root (85 roots): 21,846 cells (21,848 by make cell-classes) against 24,118; hold cells 3,323 against 5,695 (196 on scan inputs against 3,505); scan shift PASS"
stitch-1,pcm_top,final,48.1,0.0,14.2,n/a,0,n/a,"scan chains ordered by clock root (30 clk roots): 60,402 cells (60,473 by make cell-classes) against 78,758; hold cells 5,044 against 23,847 (723 on scan inputs against 18,668); scan shift PASS; flat timing with the flow's extraction (estimate) func SS +38 ps FF hold +13 ps; clk insertion 578 ps SS 357 ps FF (estimate); whole design 153,133 cells"
signoff-14,pcm_slice,signoff,91.6,n/a,13.0,n/a,0,7054.6,"whole run with --record on stitch-1, from a clone whose flow, RTL and constraints equal 5cdd9c0; SIGNOFF PASS (28 passed) in 39 min; drop 0.38%"
signoff-14,pcm_missbuf,signoff,67.3,n/a,12.7,n/a,0,10809.3,"whole run with --record on stitch-1, from the same clone; SIGNOFF PASS (28 passed) in 42 min; drop 0.34%"
timing-1,pcm_top,signoff,43.8,n/a,13.9,n/a,n/a,n/a,"partial run (--only slack,parasitics) on stitch-1's top from the clone of signoff-14, stopped after the functional mode at SS and FF: setup +43.8 ps (flash_cmd_ready to u_flash_queue.queue_head_valid), hold +13.9 ps (scan link in u_write_buffer.g_group[1]); no check judged, scan shift mode not timed"
cts-4a,pcm_top,clock_tree,-32.6,-154.3,9.6,n/a,n/a,10591.3,"trial on stitch-1's placed top (scripts/clock_gate_copies.tcl with 144 registers a gate; -max_skew 30): 26 gates split into 128; builder latency 268.3 to 580.4 ps; mean arrival at the top's flops 594.7 ps against the stock tree's 583.4 ps (placement parasitics, estimate); not kept"
cts-4b,pcm_top,clock_tree,5.3,0.0,10.2,n/a,n/a,10482.9,trial on stitch-1's placed top with -max_skew 30 -no_timing: builder latency 257.9 to 598.1 ps; mean at the top's flops 613.1 ps; not kept
cts-4c,pcm_top,clock_tree,-60.4,-289.5,10.0,n/a,n/a,10570.7,trial with gate copies and -no_timing: builder latency 297.2 to 634.7 ps; mean at the top's flops 654.4 ps; not kept
cts-4d,pcm_top,clock_tree,14.1,0.0,10.0,n/a,n/a,10435.9,trial with -max_skew 400 -no_timing: the tree is still balanced; builder latency 259.4 to 568.8 ps; mean at the top's flops 566.4 ps; not kept
release-2,pcm_slice,signoff,107.3,n/a,13.0,n/a,0,7062.4,release 1.0: make signoff SIGNOFF_FLAGS=--release from a clean checkout at b76b9d2 on route-9; SIGNOFF PASS (29 passed; record 18 of 18) in 46 min; drop 0.34%
release-2,pcm_missbuf,signoff,86.8,n/a,12.0,n/a,0,10921.9,release 1.0 from the same checkout; SIGNOFF PASS (29 passed; record 18 of 18) in 49 min; drop 0.28%
release-2,pcm_top,signoff,46.9,n/a,12.4,n/a,0,87498.6,release 1.0 from the same checkout; SIGNOFF PASS (32 passed; record 19 of 19; levels 2 of 2; faults 5 of 5) in 4 h 16 min; drop VDD 1.50% VSS 1.53% sensor 0.31%; power 77.2 mW; 38 hand-off views built at b76b9d2
flat-14,pcm_top,flat,42.0,0.0,12.0,n/a,n/a,n/a,"make signoff's own checks on release-2 at b76b9d2: flat timing PASS func SS setup +42 ps hold +32 ps; FF hold +12 ps; clock offsets 22 ps SS and 9 ps FF; scan shift PASS at every level; four-state PASS; check-targets FAIL on cells (173,881) and clock trees (clk 611 ps SS, 384 ps FF, 39 ps over the top's flops at FF), the rest pass"
route-10,pcm_slice,final,73.1,0.0,13.1,n/a,0,n/a,"built at fb6256c from an empty cache; same stages and figures as stitch-1 (17,694 cells in the flow's count); GDS a1387dcf..."
route-10,pcm_missbuf,final,57.2,0.0,12.8,n/a,0,n/a,"built at fb6256c from an empty cache; same stages and figures as stitch-1 (21,846 cells); GDS a2f14c43..."
route-10,pcm_top,final,58.0,0.0,12.7,n/a,0,n/a,"the top's RTL with the AHB slave's reset repair (d2c6e34) and the flash command spacing (50a2cbc) on the flow of stitch-1: 59,822 cells (59,893 by make cell-classes; hold cells 4,684; setup repair 12,824); global route -158.6 ps before repair; 0 router violations; whole design 152,553 cells; a second clone with an empty cache gave the same GDS (1bc69f23...)"
signoff-15,pcm_slice,signoff,91.6,n/a,13.0,n/a,0,7054.6,make signoff SIGNOFF_FLAGS=--record at fb6256c on route-10; SIGNOFF PASS (28 passed) in 19 min; figures equal to signoff-14; drop VDD 0.38% VSS 0.25%
signoff-15,pcm_missbuf,signoff,67.3,n/a,12.7,n/a,0,10809.3,make signoff SIGNOFF_FLAGS=--record at fb6256c on route-10; SIGNOFF PASS (28 passed) in 20 min; figures equal to signoff-14; drop VDD 0.25% VSS 0.34%
signoff-15,pcm_top,signoff,74.3,n/a,5.7,n/a,0,86422.2,make signoff SIGNOFF_FLAGS=--record at fb6256c on route-10; SIGNOFF PASS (31 passed; levels 2 of 2; faults 5 of 5 with ahb_pending_through_reset) in 1 h 54 min beside the partitions; setup at SS flash_cpl_valid to u_flash_queue.cpl_write; hold at FF dram_rd_data[104] to u_read_return.port_data[104]; drop VDD 1.49% VSS 1.53% sensor 0.31%; power 77.0 mW at TT
flat-15,pcm_top,flat,65.0,0.0,10.0,n/a,n/a,n/a,"make signoff's own checks on signoff-15 at fb6256c: flat timing PASS func SS setup +65 ps hold +27 ps; FF hold +10 ps; clock offsets 16 ps SS and 9 ps FF; scan shift PASS at every level (74 chains, 39,506 flops at the top); four-state PASS (0 unknowns over 2,563 clk and 639 hclk cycles); check-targets FAIL on cells (152,553) and clock trees (clk 619 ps SS, 397 ps FF, 34 ps over the top's flops at FF), the rest pass (core drop summed 1.88%)"
release-3,pcm_slice,signoff,91.6,n/a,13.0,n/a,0,7054.6,make signoff SIGNOFF_FLAGS=--release from a clean checkout at 3cbe57a (release 1.1) with an empty cache; every stage rebuilt to the GDS of signoff-15 (a1387dcf...); SIGNOFF PASS (29 passed; record 18 of 18) in 31 min; drop VDD 0.38% VSS 0.25%
release-3,pcm_missbuf,signoff,67.3,n/a,12.7,n/a,0,10809.3,make signoff SIGNOFF_FLAGS=--release from a clean checkout at 3cbe57a (release 1.1); GDS a2f14c43...; SIGNOFF PASS (29 passed; record 18 of 18) in 34 min; drop VDD 0.25% VSS 0.34%
release-3,pcm_top,signoff,74.3,n/a,5.7,n/a,0,86422.2,make signoff SIGNOFF_FLAGS=--release from a clean checkout at 3cbe57a (release 1.1); GDS 1bc69f23...; SIGNOFF PASS (32 passed; record 19 of 19; levels 2 of 2; faults 6 of 6 with the release-only chains_crossed_at_slice; rebuilt sensor views equal) in 3 h 46 min beside the partitions; drop VDD 1.49% VSS 1.53% sensor 0.31%; power 77.0 mW at TT; make handoff at 3cbe57a built 38 views with the resolved SDC's slacks equal (top func +75.27/+30.32 ps at SS)
flat-16,pcm_top,flat,65.0,0.0,10.0,n/a,n/a,n/a,"make signoff's own checks on release-3 at 3cbe57a: flat timing PASS func SS setup +65 ps hold +27 ps; FF hold +10 ps; clock offsets 16 ps SS and 9 ps FF; scan shift PASS at every level (74 chains, 39,506 flops at the top); four-state PASS (0 unknowns over 2,563 clk and 639 hclk cycles); check-targets FAIL on cells (152,553) and clock trees (clk 619 ps SS, 397 ps FF, 34 ps over the top's flops at FF), the rest pass"
