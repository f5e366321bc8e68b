Edge bump rows, the top's whole run on route-8, and route-9
===========================================================

Edge bump rows (route-8)
------------------------

The first and last rows of core bump sites stood 5.16 um inside the south
and north edges, so a 16 um pad reached 2.84 um past the outline. The power
stage now pulls those rows in along their M9 straps until the pad lies inside
(8.0 um and 282.32 um). Their M8 pairs still run under the pads, so the grid
and the layout did not change: route-8 repeats route-7 (setup +13.7 ps and
hold +12.9 ps in the flow, 83,530 cells, no router violation).

The top's whole run on route-8 (signoff-11)
-------------------------------------------

The whole run with ``--record`` at ``b1f381d`` took 4 h 16 min (the serial
timing audits take most of it) and ended in SIGNOFF FAIL with 27 checks
passing. Neither failure is a fault of the layout:

::

    FAIL  ir           4 of 5 items passed, 14830 s
            fail pending/drop/VSS: nothing fails under the pending row pcm_top:ir:drop/VSS: remove the row
    FAIL  levels       0 of 2 items passed, 0 s
            fail pcm_slice: no run of its own has judged this GDS; see 'signoff help levels'

The M8 pairs through the bump rows took the drop from 2.43% (``VDD``) and
2.92% (``VSS``) on route-6 to 1.39% and 1.33%, at the west clock buffers
(4.6, 165 um), and the sensor's rails to 0.31%; every drop item passed, and
the check failed only on the pending row that the run was to settle. With the
partitions' drops of signoff-10 the summed core drop is 1.73% at most, and
``make check-targets`` passes core and sensor IR (after the target script
learned to pass over the ``pending/`` items, which hold no drop).

The levels check failed because the partitions' GDS had been streamed again
after signoff-10 judged them. The checkout of this session made
``flow/stream.py`` newer than the GDS, the stream rule goes by dates, and
each stream wrote the time into the file, so the same layout gave a new file.
The stream now writes no time stamps (``c4e834c``): two streams of the
slice's layout give the same sha256, where before two streams seconds apart
differed.

=====================  ==============  ==============
figure                 signoff-9       signoff-11
                       (route-6)       (route-8)
=====================  ==============  ==============
setup at SS            +32.0 ps        +10.4 ps
hold at FF             +8.8 ps         +11.9 ps
drop ``VDD``           2.43%           1.39%
drop ``VSS``           2.92%           1.33%
drop sensor rails      0.31%           0.31%
checks passed          28              27
=====================  ==============  ==============

The power figure that the run recorded fell from 78.6 mW (signoff-9) to
28.4 mW; the cause was not looked into.

Route-9: hold-delay cells and 74 scan ports
-------------------------------------------

Two changes rebuilt every level. Hold repair alone may now use the kit's
hold-delay cells (``flow/hold.tcl``, runs hold-1 to hold-4 in
``runs/2026-12-21-hold-cells.rst``), and the top has 34 ``clk`` scan chains
(``runs/2026-12-21-top-scan-chains.rst``). The package change rebuilt the
partitions too, with the same placements as before.

============  ==================  ==================  =============  ======================
level         flow setup at SS    flow hold           final cells    sign-off
============  ==================  ==================  =============  ======================
slice         +98.2 ps            +13.2 ps            17,724         PASS, setup +107.3 ps,
                                                                     hold +13.0 ps
miss buffer   +70.7 ps            +13.0 ps            24,118         PASS, setup +86.8 ps,
                                                                     hold +12.0 ps
top           +52.1 ps            +12.9 ps            78,758         not run
============  ==================  ==================  =============  ======================

The sign-off column is signoff-12, the partitions' whole runs with
``--record`` at ``b019851``. The top of route-9 was judged by the flow and the
own checks only: every one of its 74 chains shifts in exactly its length, the
four-state run has no unknown control output over 2,571 ``clk`` and 641
``hclk`` cycles, and its four planted faults are caught (faults-2). Flat
timing on route-9 used the flow's own extraction at every level, since the
top has no sign-off parasitics yet, and is an estimate:

::

    PASS flat timing: func SS setup 0.046 hold 0.032, func FF setup 0.213 hold 0.013,
    scan_shift SS setup 0.269 hold 0.032, scan_shift FF setup 0.562 hold 0.012 ns,
    routed with the flow's own extraction at every corner, not the sign-off's (an estimate)

Setup of the top: flow, sign-off and flat timing
------------------------------------------------

==========  ==============  ===============  =========================
layout      flow (final)    sign-off         flat timing
==========  ==============  ===============  =========================
route-8     +13.7 ps        +10.4 ps         +2.1 ps (signoff-11's
                            (signoff-11)     parasitics, flat-11)
route-9     +52.1 ps        not run          +46 ps (the flow's own
                                             extraction, an estimate)
==========  ==============  ===============  =========================

Setup at SS in the functional mode. All three read the same worst path on
route-8. The 8 ps between sign-off and flat timing was not traced; the path's
budget counts from the registers' mean clock arrival, which flat timing takes
over the flops of every level and the top's sign-off over the top's own flops
and the partitions' timing views. Hold at FF is +11.9 ps at sign-off and +12 ps flat on
route-8, and +12.9 ps in the flow and +13 ps flat on route-9.

On route-9 the top's tree also came out shorter with the new placement:
flat timing with the flow's extraction puts ``clk`` at the flops at 534 to
592 ps at SS (729 ps on route-8), still over the 500 ps budget.

On both layouts the worst flat path at SS is the east input
``flash_cpl_valid`` into ``u_flash_queue.cpl_entry``. Its budget counts from
the registers' mean clock arrival, while the capturing register's clock is
taken early by the 5% derate, so the path pays about a tenth of the 700 ps
insertion (``runs/2026-12-21-top-clock-tree.rst``). Route-9 gained on it from
its new placement and repair, not from a change aimed at it. Shortening the
tree is the fix at the cause, and three attempts at it failed.

Not run
-------

The top's whole sign-off on route-9 (about three and a half hours here), and
so its drop, its sign-off slack and flat timing with its sign-off parasitics.
``signoff run --release`` was not run at any level.
