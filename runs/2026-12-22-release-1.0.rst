Release 1.0
===========

Release 1.0 is commit ``b76b9d2``, the layouts of route-9. This record covers
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at that commit
(run release-2), which runs ``signoff run --release`` at all three levels side
by side and then the own checks, and compares its figures with the README of
that commit.

Why route-9
-----------

Route-9 is the layout set that the closure signed off: ``make signoff`` from
a clean checkout at ``b880f5f`` gave SIGNOFF PASS at every level (signoff-13),
and ``b76b9d2`` holds signoff-13's figures of every level in
``runs/signoff.csv``, which a release run compares its own with. The later
flow (stitch-1, ``5cdd9c0``) builds smaller layouts, but its top has no whole
sign-off run and no record yet, so it cannot be released.

Clean checkout
--------------

The repository was cloned at ``b76b9d2`` into a folder of its own, beside the
others, with ``build/`` a link to the cache that holds route-9's stages (the
folders of signoff-13's runs were moved aside first, since a run empties its
folder). No synthesis or layout stage ran, since no stage's sha256 list of
inputs had changed. The three GDS were streamed again, because that commit's
GDS rule still went by file dates, and came out equal to the files that
signoff-13 judged (slice ``64a41705...``, miss buffer ``79d37291...``, top
``74ad5d1c...``). Since ``01130d7`` the GDS and the resolved SDC files are
also made again only when their inputs' content changes.

Results
-------

``make signoff SIGNOFF_FLAGS=--release`` started the three runs at 02:52
(``-j 3`` for each partition, ``-j 8`` for the top). Every level read SIGNOFF
PASS, each with its ``record`` check passing, so every figure that
signoff-13 recorded came out again within the command's tolerance:

=============  =================  =================  =================
figure         slice              miss buffer        top
=============  =================  =================  =================
verdict        PASS, 29 passed    PASS, 29 passed    PASS, 32 passed
record         18 of 18           18 of 18           19 of 19
setup at SS    +107.3 ps          +86.8 ps           +46.9 ps
hold at FF     +13.0 ps           +12.0 ps           +12.4 ps
drop           0.34% VDD,         0.26% VDD,         1.50% VDD,
               0.29% VSS          0.28% VSS          1.53% VSS,
                                                     0.31% sensor rails
power at TT    11.5 mW            4.4 mW             77.2 mW
faults         1 of 1             1 of 1             5 of 5
run time       46 min             49 min             4 h 16 min
=============  =================  =================  =================

Not applicable: ``frozen`` (nothing frozen) and ``antenna`` (the kit has no
antenna rules) at every level; ``rebuilt``, ``levels`` and ``goals`` at the
partitions, which list no rebuilt view, hold no partition and set no goal.
The top's ``levels`` check read both partitions' release runs as PASS on the
same GDS and RTL, and its ``rebuilt`` check found the committed sensor views
equal to their generator's. The top's worst paths, from its report::

  setup/func/SS        0.046892 ns  dram_cmd_ready to u_dram_arbiter.u_data_gate.u_icg/ENA
  hold/func/FF         0.012449 ns  u_read_return.cxl_cpl_data[250] to cxl_cpl_data[242]/SI
  setup/scan_shift/SS  0.28048 ns   u_ahb_registers.request_clear to answer_stale[9]
  drop/VDD             1.495 %      10.5 mV at u_slice0 (92.232, 237.024)
  drop/VSS             1.5336 %     10.7 mV at u_slice2 (92.232, 51.84)
  drop/VDD_SNS         0.30643 %    2.14 mV at u_sensor

Setup, hold and drop at every level equal the figures that the README at
``b76b9d2`` gives from signoff-13, and the top's power equals signoff-13's
(77.2 mW). The
release runs judged these GDS files, which ``make handoff`` at the same commit
then delivered with 35 other views (38 in its manifest, ``build/handoff/``):

::

  pcm_slice/pcm_slice.gds      64a4170570dce256cc9f691d41f687675b0fe1c774581b13124e3a8b07409e44
  pcm_missbuf/pcm_missbuf.gds  79d37291e9f841c9962751998b552f01fc21083beeb1ef8ad5294c7d957a82ce
  pcm_top/pcm_top.gds          74ad5d1ca5fd9ee0c0cfebd1ab17a7fd1b18473d04922a0649917f3b3ffacb11

The hand-off build resolved each mode's SDC again and timed each level with
both files: the same worst slacks as resolve-1 (top func +52.65 / +33.07 ps
at SS), and every clock-to-output falling from SS to TT to FF.

Own checks
----------

``make signoff`` ran the own checks on release-2 after the three runs (run
flat-14 for the flat timing), from 07:08 to 07:25. Each figure equals
signoff-13's:

==============================  ========  ==============================================
check                           verdict   figure
==============================  ========  ==============================================
four-state                      PASS      0 unknown values over 2,571 ``clk`` and 641
                                          ``hclk`` cycles
scan shift, every level         PASS      74 chains at the top (39,505 flops), 6 in the
                                          slice, 14 in the miss buffer
flat timing (flat-14)           PASS      func SS setup +42 ps, hold +32 ps; FF hold +12
                                          ps; scan shift FF hold +12 ps; clock offsets
                                          22 ps at SS, 9 ps at FF (estimate: SRAM views)
targets                         FAIL      cells 173,881 (pending); clock trees: ``clk``
                                          611 ps at SS, 384 ps at FF, 39 ps over the
                                          top's flops at FF, ``clk_sensor`` 722 and 447
                                          ps (pending); the other ten pass, core drop
                                          summed 1.83%, sensor rails 0.31%, SRAM power
                                          1.333 mW at most (estimate), SLVT 1.7%
==============================  ========  ==============================================

``make signoff`` therefore fails, on the two targets that stand in
``signoff/pending``, as it did for signoff-13.

What the release runs refused
-----------------------------

Nothing. ``--release`` must run every check, and refuses ``--record``
("CI and releases compare figures with the record; write it in a run of your
own"), which is why signoff-13 wrote the record first. The pending list at
``b76b9d2`` holds only the project's own rows (``targets-cells``,
``targets-clock-trees``, ``mutant-survivors``), which name no check of the
command, and no run refused them.

What release 1.0 is, and what it is not
---------------------------------------

Release 1.0 is signed off by the sign-off command at every level. It misses
two of the specification's own targets, which the command does not measure
and which stay open in ``signoff/pending``: the final layouts hold 173,881
cells against the requirement's estimate of about 116,000, and ``clk`` reaches
the flops after up to 611 ps at SS and 384 ps at FF, against the insertion
budget of 500 and 300 ps, with 39 ps of spread over the top's flops at FF
against 30. Six mutants survive the testbench, none of which changes a port
where the interface gives it a meaning or a bound. Figures that rest on the
typical-only SRAM views are estimates.

Later commits change the flow (stitch-1 and after). They are not part of the
release: to rebuild release 1.0, check out ``b76b9d2`` and run ``make
handoff`` or ``make signoff``.
