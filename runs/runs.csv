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
