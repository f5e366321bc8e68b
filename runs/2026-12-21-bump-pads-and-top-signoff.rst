Bump pads in the drop analysis and the top's whole sign-off
===========================================================

This record covers the feed points of the top's drop analysis and the whole
sign-off runs of every level on layouts rebuilt from committed files, then
the top's M8 pairs moved onto the bump rows (runs signoff-9, route-7,
signoff-10 and m8-1 in ``runs/runs.csv``).

Drop at the top
---------------

The top's whole run on route-6 (signoff-8) failed ir on both core rails::

  fail drop/VDD: 3.1767 % (at most 2.5), 22.2 mV at u_slice2 (92.232, 52.416)
  fail drop/VSS: 3.68 % (at most 2.5), 25.8 mV at u_slice2 (92.232, 51.84)

Its feed points were the 71 core bump sites, one point each, on the M9
strap of the bump's rail. M9 is thin (0.4 ohm a square, as the sign-off
command's notes on closing give it), so all of a bump's current entering the
strap at one spot adds a spreading drop around that spot that a real bump,
whose pad contacts the strap along its width, does not have.

``scripts/bump_pads.py`` now spreads every core bump over its rail's M9
strap under a 16 um pad, with a feed point every 2 um along the strap (nine
points a bump), and writes ``signoff/pcm_top.pads.toml``, which the top's
configuration includes in place of the site list. Points beyond the die's
south and north edges are left out: the first and last rows of sites stand
5.16 um inside the outline, so their pads keep seven of nine points
(``bump-edge-rows`` in ``signoff/pending``). 607 points feed ``VDD`` and 607
``VSS``; the sensor's two bumps keep one point each. ``ci-flow`` holds the
file to its generator (``bump_pads.py --check``), which was seen to fail on
a changed copy. The layout is unchanged: the bump sites are those of route-6.

Rebuilt layouts
---------------

The build folder of the earlier runs was lost with the machine, so every
level was built again from the committed files (``make final-pcm_slice
final-pcm_missbuf final-pcm_top``, with the pinned thread counts). Every
figure repeated route-4 for the partitions and route-6 for the top::

  final: setup WNS 102.4 ps, TNS 0.0 ps, hold WNS 13.2 ps, TNS 0.0 ps     (pcm_slice, 17973 cells)
  final: setup WNS 79.3 ps, TNS 0.0 ps, hold WNS 11.8 ps, TNS 0.0 ps      (pcm_missbuf, 24904 cells)
  final: 94799 cells, 13715.2 um2 of cells                                  (pcm_top)

Sign-off
--------

Both partitions' whole runs with ``--record`` (signoff-9, at commit
``c155ead``) read::

  SIGNOFF PASS pcm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS pcm_missbuf: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Their recorded figures are those of signoff-8, so ``runs/signoff.csv`` did
not change.

The top's whole run with ``--record`` on the same rebuilt layout of route-6
(signoff-9, at commit ``c155ead``) ran to its end in 3 h 7 min and failed
one check::

  SIGNOFF FAIL pcm_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  lvs          7 of 7 items passed, 2904 s
  PASS  drc          3 of 3 items passed, 4168 s
  PASS  slack        42 of 42 items passed, 4498 s
  PASS  grid         11 of 11 items passed, 9973 s
  FAIL  ir           3 of 4 items passed, 10608 s
        fail drop/VSS: 2.9176 % (at most 2.5), 20.4 mV at u_slice2 (92.232, 51.84)
  PASS  routing      5 of 5 items passed, 11209 s
  PASS  macros       19 of 19 items passed, 11231 s
  PASS  levels       2 of 2 items passed, 0 s

Every other check passed as well: lock, size, structure, design, bench (16
of 16), equiv, coverage, rtl, gatesim (24 of 24), placement, mutants,
crossings, parasitics, electrical, corners, power, exceptions, constrained,
clocks, sdc and goals. Routing, macros and levels reported for the first
time at the top. The timing figures are those of signoff-8:

=======================  ==========  ==========
figure (sign-off, top)    ``func``    ``scan_shift``
=======================  ==========  ==========
setup at SS (ns)          +0.032      +0.179
setup at FF (ns)          +0.202      +0.474
hold at SS (ns)           +0.0375     +0.0375
hold at FF (ns)           +0.0088     +0.0088
=======================  ==========  ==========

The pads lowered the core rails' drop at the top:

======================  ===========================  ===========================
rail                     signoff-8 (a point a bump)   signoff-9 (points on pads)
======================  ===========================  ===========================
``VDD``                  3.18% (22.2 mV)              2.43% (17.0 mV)
``VSS``                  3.68% (25.8 mV)              2.92% (20.4 mV)
``VDD_SNS``, ``VSS_SNS``  pass                         0.31% (2.14 mV)
======================  ===========================  ===========================

Cause of the remaining drop
---------------------------

The worst nodes are the slices' supply pins (the analysis reports each
partition at its centre): ``u_slice2`` and ``u_slice3`` at 20.4 and 19.4 mV on
``VSS``, the four slices at 16.1 to 17.0 mV on ``VDD``. The top's own cells
reach at most 16.6 mV (``VSS``) and 13.2 mV (``VDD``), along the west edge. The
currents of the ``VSS`` analysis show the path: the strongest current of the
rail, 4.3 mA, runs along the M9 strap at x = 91.193 um from the south edge of
the bump pad at (91.193, 40.16) (y = 48.16 um) north to the M8 strap at y =
58.5 to 60 um, and only there goes down through M8 and M7 to the slice's M6
pins. The M8 pairs lay halfway between the bump rows, so every bump's current
ran 9.5 um past its pad along the 1.6 um M9 strap, about 2.4 ohm at 0.4 ohm a
square, which by that resistance alone (a calculation, not a run) accounts
for about 10 mV at the slices.

Own checks on signoff-9
-----------------------

On the rebuilt final netlists and signoff-9's extraction::

  PASS four-state: 0 unknown values over 2571 clk and 641 hclk cycles
  PASS scan shift pcm_slice: 6 chains of 559 to 560 flops (3355 in all) shift their pattern in exactly their length
  PASS scan shift pcm_missbuf: 14 chains of 527 to 528 flops (7379 in all) shift their pattern in exactly their length
  PASS scan shift pcm_top: 64 chains of 23 to 776 flops (39505 in all) shift their pattern in exactly their length
  PASS flat timing: func SS setup 0.027 hold 0.032, func FF setup 0.201 hold 0.009, scan_shift SS setup 0.174 hold 0.032, scan_shift FF setup 0.475 hold 0.009 ns, routed with extracted parasitics (SRAM views typical only, an estimate)

The target script first stopped on the sensor, ring and channel targets: it
and the floorplan check read each partition's LEF from a folder that no
stage writes any more, and had passed only on a stale copy. They now read
the abstract stage's views, and ``make check-targets`` gives::

  FAIL cells: 191704 placed cells in all levels, planned about 116000 (within 10%: 104400 to 127600)
  pass sensor: 30 x 30 um, centred a third of the width from the east edge at mid-height
  pass sensor ring: keep-out: sensor ring free of cells, blocked for placement, M1 to M5 blocked over the body
  pass channels: 5 partitions placed, widest plain channel 0.0 um, at most 12
  FAIL core ir: VSS through pcm_slice drops 3.21%; VSS through pcm_missbuf drops 3.20%, at most 3%
  pass sensor ir: VDD_SNS 0.31%, VSS_SNS 0.31%, at most 2%
  FAIL targets: 2 of 11 not met or not measured (cells, core ir)

SRAM count, SLVT share (1.7%), utilization (52.9% for both partitions) and
SRAM power (1.333 mW worst, an estimate on the typical-only SRAM views) pass
as before.

M8 through the bump rows (route-7)
----------------------------------

The top's power stage now centres each M8 pair on its bump row, as each M9
pair is on its column, so that every bump's M9 strap meets its own rail's
M8 strap under the middle of its pad. In the sensor's row the core pair is
kept off the stretch between the sensor's two bump sites, where the sensor's
own M8 straps run 2.4 um either side of the row; the power stage's check that
the sensor's supply touches no core shape passes. The bump sites, and so the
feed points, are unchanged.

The top's grid script and bump sites were inputs of every level's power
stage, though only the top sources them, so the change first rebuilt the
partitions as well; they are now inputs of the top's stage alone. The
partitions came out with the same DEF, and only their GDS streams differ, so
their whole runs were repeated on the new streams (signoff-10)::

  SIGNOFF PASS pcm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS pcm_missbuf: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The moved vias between M7 and M8 change the routing resources that the
placer sees, so the top was placed and routed anew:

==========================  ==========  ==========
figure (flow, SS)            route-6     route-7
==========================  ==========  ==========
global route setup (ps)      -109.6      -28.7
routed setup WNS (ps)        +35.1       +13.7
routed hold WNS (ps)         +10.0       +12.9
router violations            0           0
final cells                  94,799      83,530
==========================  ==========  ==========

Flat timing on route-7, with the netlists and extraction of the partial run
m8-1 for the top and of signoff-10 for the partitions, passes with less
setup margin than on route-6::

  PASS flat timing: func SS setup 0.002 hold 0.032, func FF setup 0.193 hold 0.012, scan_shift SS setup 0.167 hold 0.032, scan_shift FF setup 0.466 hold 0.012 ns, routed with extracted parasitics (SRAM views typical only, an estimate)

The levels' mean ``clk`` arrivals lie within 22 ps of each other at SS and
8 ps at FF.

A partial sign-off of route-7 (m8-1, ``--only
grid,ir,lvs,drc,slack,electrical,routing,placement``) had reported six
checks when the session's stop ended it; the run writes its figures only at
its end, so the slack figures are not known::

  PASS  placement    4 of 4 items passed, 325 s
  PASS  lvs          7 of 7 items passed, 3696 s
  PASS  drc          3 of 3 items passed, 4599 s
  PASS  grid         11 of 11 items passed, 4638 s
  PASS  electrical   13 of 13 items passed, 5971 s
  PASS  slack        42 of 42 items passed, 5974 s

Not checked
-----------

Route-7's routing, power and ir had not reported, so its drop is not
measured and the top is not signed off; a whole run of the top on
route-7 (about 3 h 10 min here) is the next step. Its setup margin is thinner
than route-6's (flat +2 ps against +27 ps at SS). The drop with the edge rows'
pads kept inside the outline is not analysed. Flat timing and SRAM power rest
on the typical-only SRAM views and are estimates.
