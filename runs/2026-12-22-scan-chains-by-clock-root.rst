Scan chains by clock root
=========================

This record covers the cause of the hold cells on scan links and the scan
stitching that removes it (run stitch-1 in ``runs/runs.csv``). The layouts
of stitch-1 come from the same synthesis as route-9, and only the order of
the scan chains differs at the start.

Cause
-----

On route-9 the top held 23,847 hold cells, 18,668 of them on chains that end
on a scan input. A trace of every scan link of the top's final netlist, from
each flop's ``SI`` back through buffers and hold cells to the flop before it,
and of each flop's clock pin back to its clock gate or clock net, gave:

==============================  ======  ==========
links of the top                links   hold cells
==============================  ======  ==========
both flops under one root       6,914   305
flops under two roots           11,756  18,344
==============================  ======  ==========

The chains were cut in strips by location and ordered in bands of 1 um, so
neighbouring flops of different register banks followed each other. Each
bank sits behind its own clock gate, whose tree reaches its flops 30 to 45
ps later or earlier than its neighbour's at FF. A typical link at FF in the
flow, before and after its one hold cell (hold slack with the 10 ps margin
still to meet)::

  u_write_buffer.g_slot[4].line[42]$_DFF_P_/CLK  302.7   (launch, slot 4's gate)
  .../QN (SDFHx1_ASAP7_75t_R)                    341.9
  hold42351/Y (HB1xp67_ASAP7_75t_R)              358.8
  u_append_path.app_be[6]$_DFF_P_/CLK            347.0   (capture, append gate)
  clock reconvergence pessimism                  -31.9
  library hold time                                9.5
  slack (MET)                                     26.2

Without the cell the link had about 9 ps, under the margin, and the
smallest hold cell adds 17 ps.

Fix
---

``flow/scan_stitch.tcl`` now finds each scan flop's clock root (the clock
gate, or the clock net, that its clock pin reaches through buffers), and
orders each domain's flops root by root, each root's flops along a Hilbert
curve over the die, roots in the order of their centres on the curve. The
order is cut into chains of equal length as before, so the chain lengths and
their balance do not change, and the ports go to the chains in the order of
their centres from west to east. A chain now changes root only where one
root's flops end: the top's 18,603 ``clk`` flops lie under 30 roots, the
miss buffer's 7,379 under 85 and a slice's 3,355 under one.

Results
-------

Flow figures of the final stage, the flow's own extraction:

===================  ===========  ===========  ===========  ===========  ===========  ===========
figure               slice                     miss buffer               top
-------------------  ------------------------  ------------------------  ------------------------
\                    route-9      stitch-1     route-9      stitch-1     route-9      stitch-1
===================  ===========  ===========  ===========  ===========  ===========  ===========
final cells (flow)   17,724       17,694       24,118       21,846       78,758       60,402
hold cells           921          850          5,695        3,323        23,847       5,044
setup at SS (ps)     +98.2        +73.1        +70.7        +57.2        +52.1        +48.1
hold at FF (ps)      +13.2        +13.1        +13.0        +12.8        +12.9        +14.2
router violations    0            0            0            0            0            0
===================  ===========  ===========  ===========  ===========  ===========  ===========

Hold cells are those of ``make cell-classes``, whose totals (17,703, 21,848
and 60,473 in stitch-1) count a few cells more than the flow's report. The
whole design falls from 173,881 to 153,133 cells by that count. The slice,
whose flops share one root, changes little. Its setup fell by 25 ps, from
another placement after the new chains, and stays well above its margin.

Own checks on the stitch-1 layouts:

* scan shift passes at every level (slice 6 chains of 559 to 560 flops, miss
  buffer 14 of 527 to 528, top 74 chains of 39,505 flops in all);
* flat timing with the flow's extraction (an estimate, no sign-off
  parasitics) passes: func SS setup +38 ps, hold +13 ps at FF, scan shift
  hold +13 ps at FF;
* the clock trees still miss their budget: ``clk`` reaches a flop after 578
  ps at SS and 357 ps at FF, and spreads 35 ps over the top's flops at FF.

Sign-off of the stitch-1 partitions (run signoff-14, whole runs with
``--record``, from a clone whose flow, RTL and constraints equal ``5cdd9c0``):

=============  ==============  ==============
figure         slice           miss buffer
=============  ==============  ==============
verdict        SIGNOFF PASS    SIGNOFF PASS
checks passed  28              28
setup at SS    +91.6 ps        +67.3 ps
hold at FF     +13.0 ps        +12.7 ps
drop           0.38%           0.34%
cells          17,703          21,848
run time       39 min          42 min
=============  ==============  ==============

A partial sign-off run of the stitch-1 top (``--only slack,parasitics``,
run timing-1) had timed the functional mode at SS and FF when it was
stopped, before its other scenes:

=====================  ===========  ======================================================
figure                 slack        path
=====================  ===========  ======================================================
setup, func, SS        +43.8 ps     ``flash_cmd_ready`` to ``u_flash_queue.queue_head_valid``
hold, func, FF         +13.9 ps     a scan link inside ``u_write_buffer.g_group[1]``
output hold, func, FF  +46.3 ps     ``dram_cmd_data[398]``
=====================  ===========  ======================================================

These match signoff-13's top (+46.9 ps and +12.4 ps). The run judged no
check: the scan shift mode and every other group are still to be run.

What remains
------------

The top's setup repair is now its largest addition (12,874 cells in
stitch-1). A trace of route-9's 12,377 rebuffering cells back to the first
driver that is no repair buffer put 2,315 behind the ingress, 2,905 behind
the read return and 1,031 behind the ``dram_rd_data`` ports, the wide data
paths that cross the spine. Those buffers carry the paths' timing and were
left as they are.

Not run on stitch-1: the top's whole sign-off, and every own check that reads a
top sign-off run (drop, SRAM power, flat timing on sign-off parasitics). The
top's figures above are flow figures.
