AHB slave at reset and flash command spacing
============================================

This record covers two port faults of the top's RTL, their repairs
(``d2c6e34`` and ``50a2cbc``), the tests that fail before and pass after
them, the top laid out again on the repaired RTL (run route-10) and the
whole sign-off of every level on it (run signoff-15, own checks flat-15).

The AHB slave at power-up
-------------------------

The slave's address-phase registers (``bus_pending``, ``bus_write``,
``bus_word``, ``bus_offset``) stay outside every reset, so that a transfer
started while the synchronized ``hresetn`` is still asserted is captured,
held and performed after it (interface, X6). They load only while ``hready``
is high, and ``hreadyout`` is low while ``bus_pending`` is set and the AHB
reset is asserted. On an AHB-Lite segment with this slave alone, ``hready``
is the block's own ``hreadyout``, so a power-up value of ``bus_pending``
held ``hreadyout`` low from the third ``hclk`` edge of the reset, once the
synchronized reset had arrived, to its end; the registers were never
reloaded, and the stale state was performed as a transfer at the release.

The test, ``make check-pcm_top-ahb-power-up`` (``tests/pcm_ahb_power_up_tb.sv``,
Verilator, run by CI), takes ``hready`` from ``hreadyout``, forces the
address phase to a pending word write of CONTROL and then, in a second run,
of OT_THRESHOLD at power-up, keeps the master idle and holds ``rst_n`` and
``hresetn`` low together for 10 ``hclk`` cycles. On the RTL before the
repair::

  ERROR 11000: hreadyout is 0 at hclk edge 3 of the reset
  ...
  ERROR 39000: hreadyout is 0 at hclk edge 10 of the reset
  ERROR 67000: CONTROL reads 00000000, expected 00000003
  ERROR 239000: core copies valid 1 enable 0 alarm enable 0 threshold 300
  FAIL ahb power-up at offset 1

and from OT_THRESHOLD ``OT_THRESHOLD reads 00000000, expected 00000300``.
With CONTROL at 0 the core refuses every request (status 1) until software
writes CONTROL again.

Repair: ``pcm_reset_sync`` also gives the output of its second
asynchronous-reset flop (``released``), which rises after the second edge
that follows the pin's release. Until then, the slave clears
``bus_pending`` at an edge at which ``hready`` is low and at which it did
not load the address phase at the edge before (``bus_loaded``, a register
of ``hready``). A transfer loaded at the first edge after the release is
kept at the next edge by ``bus_loaded`` and meets ``released`` high at the
edge after, so X6 holds with ``hready`` from another slave (the bench's
``test=reset_ahb``) or from ``hreadyout`` itself (the third part of the new
test). The first flop of the synchronizer would serve as well, but the
sign-off command's crossing check requires every stage of a reset
synchronizer but the last to feed only the next flop; ``released`` is the
last stage of that chain, and ``crossings`` passes (10 of 10).

After the repair both runs pass: ``hreadyout`` high at the 8 checked
edges, CONTROL 3, OT_THRESHOLD 0x300, the core's copies at their reset
values, and the write in the first cycle after ``hresetn`` alone held and
performed (OT_THRESHOLD 0x155). The old slave is planted as the top's fault
``ahb_pending_through_reset``, which the check catches under
``signoff run --only faults``.

No other register that no reset clears can hold a ready output low: the
other ready outputs (``cxl_req_ready``, ``dram_rd_ready``,
``flash_cpl_ready``) come from registers with a synchronous reset, each
ANDed with the synchronized core reset.

Flash commands after back-pressure
----------------------------------

While the command register waited for ``flash_cmd_ready``, the queue had
already read its next head (``queue_head_valid``), and
``consume_head = queue_head_valid && (!flash_cmd_valid || flash_cmd_ready)``
reloaded the register at the edge of the transfer. The two-cycle spacing
came only from the read waiting for the head to move on, and after a stall
that wait was already over, so the next command left at the following edge.

Test: the bench's flash model fails a run in which two commands are taken
on consecutive edges, and the case ``flash_commands_after_back_pressure``
queues eight fetches in all four slices while ``flash_cmd_ready`` is low for
100 cycles, then holds it high. On the RTL before the repair seven of the
top's twelve runs failed on the port rule (``test=cases`` in the new case,
102 cycles after its start); after it, the top's bench passes 16 of 16, with
throughput 64.00 GB/s unchanged.

Repair: the register loads the head only while it is empty
(``consume_head = queue_head_valid && !flash_cmd_valid``) and stays empty
for the cycle after each transfer (``flash_cmd_valid <= queue_head_valid &&
!flash_cmd_valid`` on a load). With ``flash_cmd_ready`` always high the rate
stays one command every two cycles. ``flash_cmd_ready`` no longer reaches
the command register's clock gate enable; the flow's worst path of stitch-1
(``flash_cmd_ready`` to ``u_flash_queue.queue_head_valid``) is gone.

Only the flash command port carries a spacing rule, so the cause occurs
nowhere else.

Function checks
---------------

``signoff run signoff/pcm_top.toml --only lock,design,bench,coverage,mutants``
on the repaired RTL: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with the
same four top survivors as before (18, 94, 97, 103), so ``mutant-survivors``
is unchanged. The four-state run passes with 0 unknown values over 2,563
``clk`` and 639 ``hclk`` cycles (2,571 and 641 on the RTL before; the
bench ends when its traffic has drained, which the repairs moved).

Layout, route-10
----------------

Only the top's RTL changed, so the partitions' stages rebuilt to the same
layouts as stitch-1 (same figures, 17,694 and 21,846 cells in the flow's
count), and the top was synthesized and laid out again with the flow of
stitch-1. The whole build, from an empty cache, took about 12 minutes at 6
and 8 threads:

================  ==========  ==========  =================================
stage (top)       setup (SS)  hold (FF)   cells
================  ==========  ==========  =================================
synthesis         +5 ps       \-          37,976 (estimate with the layout)
clock tree        -11.9 ps    +10.1 ps    56,874
global route      -158.6 ps   -0.2 ps     56,874, before repair
repaired          +37.4 ps    +11.9 ps    59,458
final             +58.0 ps    +12.7 ps    59,822, 0 router violations
================  ==========  ==========  =================================

The ECO stage still adds three repeaters to the far loads of ``scan_mode``
and eight slew repeaters, and split no hold endpoint here; it stays in the
flow. No script or patch of an earlier ECO or metal change became unneeded.
``scripts/clock_gate_copies.tcl`` remains a trial outside the flow (run
cts-4), which runs on the placed top of stitch-1 at ``3adf347``.

By ``make cell-classes`` the top holds 59,893 cells (60,473 in stitch-1):
4,684 hold cells against 5,044, 12,824 setup repair cells against 12,874.
The whole design holds 4 x 17,703 + 21,848 + 59,893 = 152,553 cells, and
the synthesis reports give 4 x 15,682 + 15,960 + 37,976 = 116,664.

A second clone at ``fb6256c`` with an empty cache built the three levels
again and gave GDS with the same sha256 (slice ``a1387dcf...``, miss buffer
``a2f14c43...``, top ``1bc69f23...``).

Whole sign-off, signoff-15
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` at ``fb6256c`` in the checkout whose
cache held route-10 (no stage reran) started the three runs side by side at
22:29 (``-j 3`` for each partition, ``-j 8`` for the top), then the own
checks. Every level read SIGNOFF PASS and recorded its figures in
``runs/signoff.csv``; the partitions' figures came out equal to signoff-14's,
so only the top's rows of that file changed:

=============  =================  =================  =================
figure         slice              miss buffer        top
=============  =================  =================  =================
verdict        PASS, 28 passed    PASS, 28 passed    PASS, 31 passed
setup at SS    +91.6 ps           +67.3 ps           +74.3 ps
hold at FF     +13.0 ps           +12.7 ps           +5.7 ps
drop           0.38% VDD,         0.25% VDD,         1.49% VDD,
               0.25% VSS          0.34% VSS          1.53% VSS,
                                                     0.31% sensor rails
power at TT    11.5 mW            4.5 mW             77.0 mW
faults         1 of 1             1 of 1             5 of 5
run time       19 min             20 min             1 h 54 min
=============  =================  =================  =================

Not applicable: ``frozen`` and ``antenna`` at every level, and ``record``,
which writes and does not compare under ``--record``; ``rebuilt``,
``levels`` and ``goals`` at the partitions. The top's ``levels`` check read
both partitions' runs as PASS on the same GDS (2 of 2), and its ``faults``
check caught every planted fault, ``ahb_pending_through_reset`` among them.

The top's worst setup path at SS now runs from ``flash_cpl_valid`` to
``u_flash_queue.cpl_write`` (+74.3 ps, +46.9 ps on route-9 in signoff-13).
Its worst hold at FF is the input path from ``dram_rd_data[104]`` to
``u_read_return.port_data[104]``, +5.7 ps: above the sign-off's 0 ps, but
below the flow's 10 ps margin, which the flow's own extraction met there
(+12.7 ps at the top in the flow). At SS the same path has +22.7 ps.

Own checks (flat-15), from the same ``make signoff``:

- four-state PASS, 0 unknown values over 2,563 ``clk`` and 639 ``hclk``
  cycles;
- scan shift PASS at every level (74 chains and 39,506 flops at the top, 72
  ``clk`` chains of 527 to 560 flops);
- flat timing PASS: functional mode setup +65 ps and hold +27 ps at SS,
  hold +10 ps at FF; scan shift hold +9 ps at FF; the levels' mean ``clk``
  arrivals within 16 ps at SS and 9 ps at FF (estimate on the typical-only
  SRAM views);
- check-targets FAIL on the two pending targets only: cells 152,553, and
  the clock trees (``clk`` reaches a flop after up to 619 ps at SS and 397 ps
  at FF, and spreads 34 ps over the top's flops at FF; ``clk_sensor`` 749 ps
  at SS). The rest pass: 35 SRAMs, SLVT 2.2%, utilization 52.9% in both
  partitions, sensor placement and ring, channels, SRAM power 1.333 mW at
  most (estimate), core drop summed 1.88% at most, sensor drop 0.31%.

So ``make signoff`` fails on the target script, as it did on route-9.

The clock insertion moved little with the new top (619 against 611 ps at SS
on route-9, the top's flops' spread at FF 34 against 39 ps);
``targets-clock-trees`` stays open with these figures.

Not run
-------

No release run (``--release``) on route-10, and no ``make handoff`` at this
commit; both followed at ``3cbe57a`` (release-3,
``runs/2026-12-23-release-1.1.rst``).
