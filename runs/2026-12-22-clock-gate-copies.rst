Top clock tree: copies of the large clock gates, and where the insertion goes
=============================================================================

The top's ``clk`` insertion stays over the specification's budget (Clock tree,
Skew and insertion budget: 500 ps at SS, 300 ps at FF; ``targets-clock-trees``
in ``signoff/pending``). The record of the first three attempts
(``runs/2026-12-21-top-clock-tree.rst``) named one cause that had not been
tried: the trees behind the spine's large clock gates. This record adds that
attempt (run cts-4) and a trace of where the latest branch spends its time.

Every trial ran the top's clock tree stage on the placed top of stitch-1 (the
layouts of commit ``5cdd9c0``) in a scratch build folder, four threads, and
is judged at the tree, before timing repair, by the tree builder's latency
report and by the flow's own balance line, which gives the mean clock arrival
at the top's registers at SS with placement parasitics (an estimate, without
derate).

The clock gates
---------------

A trace of every clock gate of the stock tree of stitch-1 (times in ps; its tree stage,
placement parasitics, SS):

===================================  =========  ===========================  ============  ===============
largest gates                        registers  span of the registers        gate's clock  registers
===================================  =========  ===========================  ============  ===============
12 write buffer slots                576 each   x 378 to 577 um, 80 um tall  385 to 431    577 to 590 ps
4 DRAM replay entries                622 each   x 376 to 576 um, 93 um tall  362 to 387    576 to 593 ps
read return, 5 gates                 528 each   x 2 to 24 um, 125 um tall    448 to 464    576 to 591 ps
ingress port register                632        x 2 to 24 um                 468           584 to 590 ps
flash command queue                  64         x 561 to 577 um              493           582 to 593 ps
===================================  =========  ===========================  ============  ===============

The gated trees take 90 to 200 ps below their gate, and the gates near the
clock port (the read return's and the ingress's, at x = 7 to 13 um) get their
clock 450 ps after the port: the builder holds them back to meet the branches
that run to the east edge.

Run cts-4: copies of the gates
------------------------------

``scripts/clock_gate_copies.tcl`` (not part of the flow) splits the registers
of every gate of 288 or more into groups of about 144, by halving the longer
side of their bounding box at the median, gives each group but the first a
copy of the gate with the same clock, enable and test enable, and places each
gate at its group's centre before the tree is built. 26 gates became 128.

============  ====================================  ===========================  =========================
run           tree builder options                  builder latency, ``clk``     mean at the top's flops
============  ====================================  ===========================  =========================
stitch-1      ``-max_skew 30`` (the flow's)         269.4 to 570.4 ps            583.4 ps
cts-4a        ``-max_skew 30``, gate copies         268.3 to 580.4 ps            594.7 ps
cts-4b        ``-max_skew 30 -no_timing``           257.9 to 598.1 ps            613.1 ps
cts-4c        ``-max_skew 30 -no_timing``, copies   297.2 to 634.7 ps            654.4 ps
cts-4d        ``-max_skew 400 -no_timing``          259.4 to 568.8 ps            566.4 ps
============  ====================================  ===========================  =========================

The copies shortened the gated trees (the gates now get their clock 133 ps
before their last register instead of 225 ps, CTS-0927) but lengthened the
tree above them by more: the mean arrival rose 11 ps, and setup after the
stage's repair fell from +2.5 ps to -32.6 ps, on the path from the sensor
clock's last scan flop to ``scan_out[73]``, whose launch clock now came 755 ps
after the port. A looser skew bound (cts-4d) still gives a balanced tree, 17 ps earlier.
None of them comes near the 500 ps budget, and the flow keeps the stock tree.

Where the latest branch spends its time
----------------------------------------

The register farthest from the clock port is in the flash command queue, at
(577, 20) um, 680 um from the port at (2, 144) um along the rows and columns.
Its clock path in the stock tree of stitch-1 (falling edge, placement
parasitics, SS, no derate):

=========================================  ==================  ==========
point                                      place, um           arrival
=========================================  ==================  ==========
root buffer                                (2, 144)            6 ps
trunk, five buffers                        (105 to 415, 142)   48 to 218 ps
six buffers turning south-east             (426, 122) to       251 to 476 ps
                                           (557, 30)
``u_flash_queue.u_command_gate``           (562, 27)           493 ps
two buffers under the gate                 (562 to 577, 25)    526 to 560 ps
register clock pin                         (577, 20)           584 ps
=========================================  ==================  ==========

The trunk runs at 0.53 ps a micron (413 um in 212 ps); the last 262 um to the
gate take 275 ps, because the builder joins branches in twos to fours on the
way (CTS-0995) and two buffers stand 5 um apart just ahead of the gate. At the
trunk's pace the whole 680 um would take about 360 ps, and the gate and its
tree 90 ps, so even a direct branch would reach this register after about
450 ps at SS before the 5% late derate, about 473 ps with it, and about 300 ps
at FF by the ratio of the measured FF and SS insertion (384 to 611 ps,
flat-13). The budget therefore leaves no room for detours on the east branches;
a tree that meets it needs straight trunks to the east edge, gates at the
trunk's end, and no balancing delay on the way there. That is a hand-built
tree of the whole top, which has not been written.
