Whole sign-off from a clean checkout, release runs of the partitions
=====================================================================

This record covers ``make signoff`` from a clean checkout at ``b880f5f`` on
the layouts of route-9 (run signoff-13), the release runs of both partitions
on the same layouts (release-1), the own checks on signoff-13, and the
resolved SDC files of the hand-off.

Clean checkout
--------------

The checkout was cloned from the repository at ``b880f5f`` into a folder of
its own, with ``build/`` a link to the cache that held route-9's stages.
Every stage keeps a list of its inputs' sha256 and none had changed, so make
ran no synthesis or layout stage. It streamed the three GDS files again,
because the checkout made ``flow/stream.py`` newer than them. The stream
writes no time stamps since ``c4e834c``, so each GDS is a pure function of
its layout (slice ``64a41705...``). signoff-12 had judged the partitions'
older GDS, which still held time stamps, so the partitions had to be judged
again on these files before the top's levels check could pass.

``make signoff`` now runs the three levels side by side (``-j 3`` for each
partition, ``-j 8`` for the top) and then the own checks. The top's levels
check is decided at the end of its run, after every other check, so the
partitions' verdicts (about 40 minutes each) are in place long before it.
Run with ``SIGNOFF_FLAGS=--record``, each run wrote its figures to
``runs/signoff.csv``. The partitions' rows came out unchanged from
signoff-12.

Results
-------

All three levels read SIGNOFF PASS: the slice and the miss buffer with 28
checks passed each, the top with 31 (its levels check found both
partitions' runs PASS on the same GDS and RTL, and its four faults were each
caught). The top's run took 4 h 6 min, the partitions' 39 and 44 min. The
top's worst paths at SS, from its report::

  setup/func/SS   0.046892 ns  dram_cmd_ready to u_dram_arbiter.u_data_gate.u_icg/ENA
  hold/func/FF    0.012449 ns
  drop/VDD        1.495 %  10.5 mV at u_slice0 (92.232, 237.024)
  drop/VSS        1.5336 % 10.7 mV at u_slice2 (92.232, 51.84)
  drop/VDD_SNS    0.30643 % 2.14 mV at u_sensor

Power reads 77.2 mW at TT on the workload, 51.8 mW of it in macros. Each
partition copy now counts with its own run's power, as the levels check
passed. signoff-11 read 28.4 mW, when its levels check had failed.


=============  ===========  ===========  ===========
figure         slice        miss buffer  top
=============  ===========  ===========  ===========
verdict        PASS         PASS         PASS
setup at SS    +107.3 ps    +86.8 ps     +46.9 ps
hold at FF     +13.0 ps     +12.0 ps     +12.4 ps
drop           0.34%        0.28%        1.53%
run time       39 min       44 min       4 h 6 min
=============  ===========  ===========  ===========

Own checks
----------

``make signoff`` ran the own checks on signoff-13 after the three runs:

==============================  ========  ==============================================
check                           verdict   figure
==============================  ========  ==============================================
four-state                      PASS      0 unknown values over 2,571 ``clk`` and 641
                                          ``hclk`` cycles
scan shift, every level         PASS      74 chains at the top (39,505 flops), 6 in the
                                          slice, 14 in the miss buffer
flat timing (flat-13)           PASS      func SS setup +42 ps, hold +32 ps; FF hold +12
                                          ps; scan shift FF hold +12 ps; clock offsets
                                          22 ps at SS, 9 ps at FF (estimate: SRAM views)
targets                         FAIL      cells 173,881 (pending); clock trees: ``clk``
                                          611 ps at SS, 384 ps at FF, 39 ps over the
                                          top's flops at FF (pending); the other ten pass,
                                          core drop summed 1.83%, sensor 0.31%
==============================  ========  ==============================================

``make signoff`` therefore fails, on the two targets that stand in
``signoff/pending``. With the sign-off parasitics the top's ``clk``
insertion reads 611 ps at SS, against 592 ps with the flow's extraction
(flat-9), and the skew at FF 39 ps against 35.

Release runs of the partitions
------------------------------

``signoff run --release`` refuses ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"), and it must run
every check. After signoff-13 had recorded their figures, both partitions
were run with ``--release`` from the same checkout, with ``--out`` outside
``build/signoff`` so that the top's levels check read only signoff-13:

=============  ==============================================
level          release-1
=============  ==============================================
slice          SIGNOFF PASS, 29 passed (record 18 of 18), 47 min
miss buffer    SIGNOFF PASS, 29 passed (record 18 of 18), 51 min
=============  ==============================================

The project's own rows in ``signoff/pending`` (targets-cells,
targets-clock-trees, mutant-survivors) name no check of the command, and the
release runs did not refuse them. The top's release run has not been made:
it needs the top's record from signoff-13 and takes as long as a whole run.

Resolved SDC files
------------------

The SDC files of every level source the sign-off command's helper for the
port budgets. ``make handoff`` now also delivers each mode's SDC resolved on
the final layout (``flow/resolve_sdc.tcl``): the router reads the mode's SDC
on the built tree at SS and writes it back with ``write_sdc``, each budget
naming the register clock pin that the helper chose. A second session reads
the resolved file alone and fails unless the worst setup and hold slacks
equal those of the original within 0.5 ps. On route-9:

===========  ==========================  ==========================
level        func (setup / hold at SS)   scan shift (setup / hold)
===========  ==========================  ==========================
slice        +98.23 / +32.23 ps          +3700.88 / +32.23 ps
miss buffer  +70.21 / +36.87 ps          +3670.21 / +36.87 ps
top          +52.65 / +33.07 ps          +269.41 / +33.07 ps
===========  ==========================  ==========================

Both files of each pair gave the same figures. A resolved file with the
clock changed from 1000 to 990 ps failed the comparison (setup 88.23 ps
against 98.23 ps). The comparison covers the SS corner only.
