Release 1.1
===========

Release 1.1 is commit ``3cbe57a``, the layouts of route-10: the top's RTL
with the AHB slave's reset repair and the flash command spacing (design
review, rows L2 and L3), laid out with the flow of stitch-1. This record
covers ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at that
commit (run release-3), which runs ``signoff run --release`` at all three
levels side by side and then the own checks (flat-16), and ``make handoff``
at the same commit.

Why route-10
------------

Route-10 is the layout set that ``make final-LEVEL`` builds at this commit,
and its whole sign-off with ``--record`` (signoff-15, at ``fb6256c``) gave
SIGNOFF PASS at every level. ``3cbe57a`` holds signoff-15's figures of every
level in ``runs/signoff.csv``, which a release run compares its own with,
and differs from ``fb6256c`` only in records and documents.

Clean checkout
--------------

The repository was cloned at ``3cbe57a`` into a folder of its own, with
``build/`` a link to an empty cache folder. ``make final-pcm_slice`` and
``make final-pcm_missbuf`` (6 threads each, side by side), then ``make
final-pcm_top`` (8 threads), built every stage from synthesis to GDS in
under 8 minutes. The three GDS came out with the sha256 that signoff-15
judged::

  pcm_slice/pcm_slice.gds      a1387dcf1eb93123e570b05d6075c062760816260e489ca85cfb5d1871f69227
  pcm_missbuf/pcm_missbuf.gds  a2f14c43b8456d37a8319507105d387875150dc7b05ad20aee694f5fe8428829
  pcm_top/pcm_top.gds          1bc69f23ce5dbddd989bac3efb8872b3ce9003dfc178605ba3d0d956d92de322

Results
-------

``make signoff SIGNOFF_FLAGS=--release`` started the three runs at 03:48
(``-j 3`` for each partition, ``-j 8`` for the top). Every level read SIGNOFF
PASS, each with its ``record`` check passing, so every figure that
signoff-15 recorded came out again within the command's tolerance:

=============  =================  =================  =================
figure         slice              miss buffer        top
=============  =================  =================  =================
verdict        PASS, 29 passed    PASS, 29 passed    PASS, 32 passed
record         18 of 18           18 of 18           19 of 19
setup at SS    +91.6 ps           +67.3 ps           +74.3 ps
hold at FF     +13.0 ps           +12.7 ps           +5.7 ps
drop           0.38% VDD,         0.25% VDD,         1.49% VDD,
               0.25% VSS          0.34% VSS          1.53% VSS,
                                                     0.31% sensor rails
power at TT    11.5 mW            4.5 mW             77.0 mW
faults         1 of 1             1 of 1             6 of 6
run time       31 min             34 min             3 h 46 min
=============  =================  =================  =================

Not applicable: ``frozen`` (nothing frozen) and ``antenna`` (the kit has no
antenna rules) at every level; ``rebuilt``, ``levels`` and ``goals`` at the
partitions, which list no rebuilt view, hold no partition and set no goal.
The top's ``levels`` check read both partitions' release runs as PASS on the
same GDS and RTL, and its ``rebuilt`` check found the committed sensor views
equal to their generator's. The top's ``faults`` check ran six planted
faults, one more than under ``--record`` (``chains_crossed_at_slice``, which
the configuration plants only in a release run), and each was caught,
``ahb_pending_through_reset`` by ``make check-pcm_top-ahb-power-up``. The
top's worst paths, from its report::

  setup/func/SS        0.074337 ns  flash_cpl_valid to u_flash_queue.cpl_write$_DFFE_PP_/D
  hold/func/FF         0.005744 ns  dram_rd_data[104] to u_read_return.port_data[104]$_DFF_P_/D
  setup/scan_shift/SS  0.26149 ns   u_ahb_registers.request_clear$_DFFE_PP_/QN to u_ahb_registers.answer_stale[9]$_DFFE_PP_/D
  drop/VDD             1.4941 %     10.5 mV at u_slice0 (92.232, 237.024)
  drop/VSS             1.5321 %     10.7 mV at u_slice2 (92.232, 51.84)
  drop/VDD_SNS         0.30643 %    2.14 mV at u_sensor (374.06, 145.176)

Setup, hold and drop at every level equal the figures that the README at
``3cbe57a`` gives from signoff-15, and so does the top's power (77.0 mW).
The runs took longer than signoff-15's (19 min, 20 min and 1 h 54 min);
``make handoff`` (2 minutes) and a CI run (12 minutes) ran beside the
top's run for part of its time. No check's result changed, and the
longer run time was not looked into further.

Own checks
----------

``make signoff`` ran the own checks on release-3 after the three runs (run
flat-16 for the flat timing), from 07:34 to 07:49. Each figure equals
flat-15's, the own checks on signoff-15:

==============================  ========  ==============================================
check                           verdict   figure
==============================  ========  ==============================================
four-state                      PASS      0 unknown values over 2,563 ``clk`` and 639
                                          ``hclk`` cycles
scan shift, every level         PASS      74 chains at the top (39,506 flops), 6 in the
                                          slice, 14 in the miss buffer
flat timing (flat-16)           PASS      func SS setup +65 ps, hold +27 ps; FF hold +10
                                          ps; scan shift FF hold +9 ps; clock offsets
                                          16 ps at SS, 9 ps at FF (estimate: SRAM views)
targets                         FAIL      cells 152,553 (pending); clock trees: ``clk``
                                          619 ps at SS, 397 ps at FF, 34 ps over the
                                          top's flops at FF, ``clk_sensor`` 749 and 459
                                          ps (pending); the other ten pass, core drop
                                          summed 1.88%, sensor rails 0.31%, SRAM power
                                          1.333 mW at most (estimate), SLVT 2.2%
==============================  ========  ==============================================

``make signoff`` therefore fails (make exits 2), on the two targets that stand in
``signoff/pending``, as it did for signoff-15.

What the release runs refused
-----------------------------

Nothing. ``--release`` must run every check and refuses ``--record``, which
is why signoff-15 wrote the record first. The pending list at ``3cbe57a``
holds only the project's own rows (``targets-cells``,
``targets-clock-trees``, ``mutant-survivors``), which name no check of the
command, and no run refused them.

Hand-off views
--------------

``make handoff`` at ``3cbe57a``, in the same checkout, built the 38 views of
its manifest (``build/handoff/MANIFEST.txt``, which names the commit) in 2
minutes, among them the three GDS above. It resolved each mode's SDC on the
final layouts and timed each level with both files, which gave the same
worst slacks (setup and hold at SS: slice +73.08 / +33.74 ps, miss buffer
+57.24 / +31.54 ps, top +75.27 / +30.32 ps in the functional mode), and
every clock-to-output falls from SS to TT to FF (top 191 to 2,132 ps at SS,
97 to 1,728 ps at FF).

What release 1.1 is, and what it is not
---------------------------------------

Release 1.1 is signed off by the sign-off command at every level, and
replaces release 1.0 (``b76b9d2``, route-9), whose top holds the two port
faults of rows L2 and L3. It misses two of the specification's own targets,
which the command does not measure and which stay open in
``signoff/pending``: the final layouts hold 152,553 cells against the
requirement's estimate of about 116,000, and ``clk`` reaches the flops after
up to 619 ps at SS and 397 ps at FF, against the insertion budget of 500 and
300 ps, with 34 ps of spread over the top's flops at FF against 30. Six
mutants survive the testbench, none of which changes a port where the
interface gives it a meaning or a bound. The top's worst hold at FF in
sign-off is +5.7 ps, an input path from ``dram_rd_data[104]``, below the
flow's own 10 ps margin. The sign-off bench holds ``hready`` high through
reset, so only the own test ``make check-pcm_top-ahb-power-up``, which
forces that state inside the RTL, sees the AHB slave's power-up fault (row
L2); the top's ``faults`` check shows that the test catches the old slave
(``ahb_pending_through_reset``). Figures that rest on
the typical-only SRAM views are estimates.

To rebuild release 1.1, check out ``3cbe57a`` and run ``make handoff`` or
``make signoff``; later commits that change only records and documents build
the same layouts.
