Hold-delay cells and the cells that layout adds
===============================================

This record covers the hold-delay cells in hold repair, a fuller scan enable
tree that was tried and not kept, a smaller hold margin tried in the miss
buffer, and the count of every level's cells by class (runs hold-1 to hold-4
and hold-4-signoff in ``runs/runs.csv``).

Hold-delay cells
----------------

The flow's bar on the weak ``xp`` sizes also covered the hold-delay cells
``HB1xp67`` to ``HB4xp67``, which the specification allows for hold repair,
so hold repair strung ``BUFx2`` and ``BUFx4``. Every hold repair now calls
``repair_hold`` (``flow/hold.tcl``), which lifts the bar on the four RVT cells
for that call and sets it again after, so no other repair uses them. In the
miss buffer the repair then mostly chose ``HB1xp67`` for scan links and
``HB3xp67`` for the port registers. An ``HB4xp67`` takes about 114 ps at SS,
and on a path into an SRAM two of them set the tree stage's worst setup path
(hold-1)::

  rebuffer1381/Y (INVx1_ASAP7_75t_R)      38.6  939.4
  hold3439/Y (HB4xp67_ASAP7_75t_R)       113.6 1053.0
  hold3440/Y (HB4xp67_ASAP7_75t_R)       114.0 1167.0
  g_data[0].u_data.u_ram/wd_in[64] (fakeram_256x128)  0.1 slack (MET)

Where setup slack is short the repair still uses ``BUFx2``.

Scan enable tree
----------------

The scan enable tree halves its loads by location until a group fits one
buffer, which fills the leaves to 60% on average (512 leaves of up to 24
loads for 7,379 flops). A split into the fewest groups that the fanout allows
built 418 buffers in the miss buffer in place of 683. The placement that
followed, however, needed far more hold cells, with and without the
hold-delay cells, so the tree was kept as it was:

==========================  ============  =============  =============
miss buffer, final          tree halved   tree filled    tree filled
                            (hold-4)      (hold-1)       (hold-2)
==========================  ============  =============  =============
hold-delay cells freed      yes           yes            no
scan enable tree            683           418            418
hold cells                  5,695         8,208          10,084
cells                       24,120        26,411         28,287
setup at SS (ps)            +70.7         +24.0          +52.9
==========================  ============  =============  =============

In hold-2 the tree stage's hold repair stopped at its buffer limit::

  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4410 buffers

One placement of each tree was run, so the difference may come from the
placement alone rather than from the tree.

Hold margin
-----------

Most hold cells sit on scan links. With the hold cells taken out of the miss
buffer's tree stage, 1,955 scan inputs had under 10 ps of hold at FF in
hold-1, 1,666 of them between 6 and 10 ps, and 1,952 in hold-4, where the
launching and capturing clocks of 95% of them lay within 5 ps of each other.
The cells pay for the 10 ps margin, not for skew. A margin of 6 ps (hold-3, with the filled tree) cut the hold cells
from 8,208 to 7,237, because the route stage's repairs on extracted wires
padded most links again. The partitions keep 10 ps, which allows for flat
timing inside a partition.

At the top the tree stage found 8,411 scan inputs under 10 ps at FF, 5,763 of
them between 5 and 10 ps, and scan links take 21,039 of its 24,464 hold
cells. A smaller margin at the top was not run.

Results
-------

Figures are the flow's final stage (cells, taps and fill excluded, ties
included) and ``make corner-slack-LEVEL`` with one corner loaded.

===============  ==========================  ==========================
figure           before (route-4, route-7)   after (hold-4)
===============  ==========================  ==========================
slice            1,170 hold, 17,982 cells    921 hold, 17,733 cells
  setup SS / FF  +102.3 / +239.8 ps          +98.2 / +239.0 ps
  hold SS / FF   +32.2 / +12.0 ps            +32.2 / +13.0 ps
miss buffer      6,288 hold, 24,906 cells    5,695 hold, 24,120 cells
  setup SS / FF  +79.3 / +234.7 ps           +70.7 / +226.4 ps
  hold SS / FF   +37.3 / +13.0 ps            +36.9 / +13.0 ps
top              25,432 hold, 83,601 cells   24,464 hold, 79,190 cells
  setup SS / FF  +13.3 / +194.3 ps           +48.9 / +211.2 ps
  hold SS / FF   +40.4 / +12.9 ps            +37.0 / +15.1 ps
===============  ==========================  ==========================

The partitions kept their placements, so their changes come from hold repair
alone. The top was placed again on the partitions' new views, and its tree
(1,399 to 1,005 cells) and setup repair (15,367 to 12,386) changed with the
placement. Hold cells by class and by the pins their chains end on are in the
specification (Levels and units, Hold buffers).

Not checked
-----------

The miss buffer's whole sign-off on hold-4 (hold-4-signoff, without
``--record``) had passed lock, placement, size, structure, design, grid, lvs,
equiv, routing, crossings, rtl, power, electrical, parasitics, corners, slack
and bench after 33 minutes, with setup +86.8 ps and hold +36.4 ps at SS and
hold +12.0 ps at FF. Its ir, drc, macros, coverage, mutants, gatesim, levels,
goals, faults and record checks had not reported, and record compares with
``runs/signoff.csv``, which still holds route-4's figures. The slice's and
the top's sign-off were not run on hold-4, and nor was flat timing, which
reads the sign-off runs. Each variant was placed once, with one seed.
