Top clock tree: budget, measurement and three attempts at a shorter tree
=========================================================================

The specification now budgets every clock's insertion delay and skew at the
flops of every level (Clock tree, Skew and insertion budget): 500 ps and 50 ps
at SS, 300 ps and 30 ps at FF. The flat timing script writes the figures for
each clock, level copy and corner, and ``make check-targets`` judges them.

Measurement
-----------

Flat timing in the functional mode on route-8 (the same layout as route-7),
with the top's parasitics from the partial sign-off run m8-1 and the
partitions' from signoff-10:

==========  ======  ==================  ===================  ============
clock       corner  flops of the top    flops of partitions  skew, worst
==========  ======  ==================  ===================  ============
clk         SS      675.7 to 714.0 ps   698.0 to 728.7 ps    38.3 ps top
clk         FF      425.7 to 446.6 ps   435.6 to 452.9 ps    20.9 ps top
hclk        SS      63.0 to 64.0 ps     none                 1.0 ps
clk_sensor  SS      683.5 to 697.4 ps   none                 13.9 ps
==========  ======  ==================  ===================  ============

Skew meets the budget everywhere. Insertion does not: ``clk`` reaches flops
after up to 729 ps at SS and 453 ps at FF, and ``clk_sensor`` after 697 ps.
SRAM clock pins, behind their own gates, come up to 100 ps after their
level's flops (819 ps in ``u_slice3``), and the clock divider's register,
whose early clock is part of ``clk_sensor``'s insertion, at 205 ps.

The insertion matters most on the top's port paths. Their budgets count from
the registers' mean arrival, while the capturing register's clock is taken
early by the 5% derate, so a port path pays about a tenth of the insertion.
The worst flat path at SS (+2.1 ps) runs from ``flash_cpl_valid`` to
``u_flash_queue.cpl_entry[4]``:

::

    709.789  709.789   clock network delay (propagated)
    550.000 1259.789 v input external delay
    ...
    600.835 1600.835   clock network delay (propagated)
      2.147   slack (MET)

Cause
-----

The tree builder starts the top's tree at the centre of the sinks. From the
root buffer at the ``clk`` port (20, 144 um) the tree runs east to (294, 144)
in 131 ps, then through branch points at (330, 252), (306, 206), (269, 167)
and (181, 150) before it turns west again, so that the slices' pins at
x = 68 um are reached after 465 ps and the ingress port registers at
x = 4 um after 701 ps. About 14,500 of the top's 18,600 flops sit behind 31
clock gates of about 580 flops each, and the builder balances those gated
trees against the free branches. Its report for the stock tree:

::

    Clock net "clk" has 18645 sinks. Created 1387 clock buffers.
    Path depth 6 - 20
    Latency 393.3 - 733.7 ps, skew 340.4 ps, largest slew at a register 38.6 ps, wire 56851 um

Attempts
--------

Each attempt ran the tree stage on route-8's placed top in a scratch folder
and was judged at the tree, before repair.

1. A trunk of ``BUFx16f`` cells along the spine at y = 112 um (between the
   south slices and the sensor's ring) with eight taps at a pitch of 72.6 um,
   every load of ``clk`` moved to the tap of its band, and the builder given
   the tap nets, the gated nets and ``hclk`` as ``-clk_nets``. The trunk
   reached the taps after 79 to 344 ps (38.5 ps a segment), but the builder
   did not balance the listed gated nets against their bands: one band's
   flops spread from 340 to 907 ps. Listing the gated nets first changed
   nothing.
2. The same trunk with four taps at 145 um, each tap's output made a clock
   of its own while the tree was built, so that the builder took every band
   through its gates, and ``-no_tree_balance``. The trunk reached the taps
   after 86, 151, 216 and 273 ps. The west band's 3,364 flops came 320 ps
   after their tap, and the middle band's 14,498 flops, behind the write
   buffer's, arbiter's and ingress buffer's gates, came 95 to 573 ps after
   theirs (mean 780 ps from the port). Balanced by delay cells ahead of the
   taps, every band ended at a mean of 1,075 to 1,090 ps, worse than the
   stock tree.
3. The stock tree with other bounds: ``-max_skew 60`` (latency 344 to
   667 ps), ``-sink_clustering_max_diameter 40`` (354 to 686 ps) and
   ``-sink_clustering_size 24`` (355 to 689 ps), and ``-clone_clock_gates``,
   which copied no gate (393 to 734 ps, as stock).

None of them shortens the tree, because the gated trees of the dense middle
of the spine take 300 to 570 ps by themselves with this builder, which is more
than the detour that a trunk saves. The committed flow keeps the stock tree,
and the insertion budget stays open (``targets-clock-trees`` in
``signoff/pending``). A tree that clones the large clock gates towards their
flops, or a registered split of the gated write-buffer slots, would attack
that cause and has not been tried.
