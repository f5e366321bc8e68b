Top placement: west ports, regions and the spine
=================================================

Before these runs the top placed at -267.9 ps on ``clk`` at SS, with 14
violating endpoints (run toptiming-4). Two causes were physical. The read
return's beat buffer and output register were placed near x = 270 um while
the completion pins ran from the middle of the west edge down to its
south-west corner, so the beat multiplexer reached ``cxl_cpl_data`` through
about 530 ps of wire. ``dram_cmd_ready`` stood at the north-east corner
(580, 283), far from the command bus at y = 169 and from the arbiter::

  u_read_return.cxl_cpl_data[52]$_DFF_P_/D   935.0 1203.0 -267.9 (VIOLATED)
  cxl_cpl_data[210] (output)                 570.0  718.2 -148.2 (VIOLATED)
  u_dram_arbiter.rep_release_index[1]$_DFF_P_/D  928.5  979.3  -50.9 (VIOLATED)

Fix
---

The west ports now stand in a 100 um band centred on the spine, completions
below ``clk`` and ``rst_n`` and requests above, each interface with its
handshake and tag in the middle of its data. On the east edge the flash
ports stand at the south end beside the flash queue, then the DRAM read
data, then the DRAM commands level with the spine, with the command
handshake nearest the arbiter.

Global placement holds three groups of units to regions, and the logic
cells between a group's registers join it by connectivity (a cell whose
loads, or drivers, all belong to one group). The west strip takes the CXL
port registers, the ingress logic that answers ``cxl_req_ready``, the
beat buffer and the completion output. The south-east and east strip takes
the write buffer, the arbiter, the append path, the flash queue and the
read data port. The registers that hand data from one strip to the other
(the router output with its write buffer data, the read return's bus stage
and the write completion queue) stand in the middle of the spine.

The first try held whole units to the strips. That put single-cycle
transfers across the whole die, from the router output in the west to the
write buffer slots (-833 ps), and from the arbiter's completion registers to
the completion queue (-874 ps, run layout-1). With the west strip cut to
the port registers, the queue still followed the completion output west
(-198.0 ps, run layout-2). Placing the queue in the middle of the spine
removed those misses, but the stale response count, tried beside the ports
that drop responses, stretched its carry chain to -1466.8 ps (run
layout-4), so the count stays free. Run layout-6 then showed that the
legalizer treats every region as a fence: repair reached +14.3 ps, and
legalization moved cells by up to 325 um and lengthened the wires by 45%.
The regions now hold the units through global placement only and are
removed before the chains are stitched (run layout-7).

Results
-------

==========================  ===========  ===========  ==========
figure at SS                toptiming-4  layout-1     layout-9
==========================  ===========  ===========  ==========
``clk`` WNS (ps)            -267.9       -873.8       +73.4
TNS (ps)                    -4508.0      -152503.5    0.0
``hclk`` WNS (ps)           +319.1       +389.7       +334.1
``clk_sensor`` WNS (ps)     +318.4       +562.0       +323.5
hold WNS (ps)               +2.5         -6.5         -6.4
placed cells                54506        53405        56295
==========================  ===========  ===========  ==========

Global routing of layout-9 ends without overflow on any layer, with the
estimate of the global routes at +23.6 ps on ``clk``. Its tightest gcell,
at (298.7, 107.2) where the spine meets slice 3 and the south-east strip,
is at 119% of what detailed routing can fill, and 3.0% of the die is above
100%. In scan shift the placed top has +5708.1 ps on ``clk`` and +6475.5 ps
on ``hclk``. Keeping the spine region short of that corner (run layout-10)
moved the tightest gcell to (152.8, 103.7) at the same 119%, with 3.1% of
the die above 100%, and cost 25 ps of placed slack, so it was taken back.

Not checked
-----------

The figures are from placement with ideal clocks and estimated wires. The
slices' views used here come from MSHR_ENTRIES = 18 (runs layout-2 on),
the baseline from 32. Hold is not repaired before the clock tree, so the
-6.4 ps at the ``cxl_req`` port registers stands open, and run layout-3
showed -111.8 ps at the sensor's ``enable``, which needs its 0.5 ns of
hold from delay cells after the tree. Detailed routing and the spine's
congestion after the tree were not run.
