Balanced scan chains across the levels
======================================

This record covers the top rebuilt with 34 ``clk`` scan chains in place of
24 (runs scan-1 and scan-1-checks in ``runs/runs.csv``).

Cause
-----

The flow balanced chains within each level and clock domain only. The top's
24 ``clk`` chains therefore held 775 and 776 flops while the partitions'
held 527 to 560, and every scan load took 776 shift cycles. The scan stage
of route-7 reported::

  scan: clk chains of 775 to 776 flops
  scan: hclk chains of 80 to 80 flops
  scan: clk_sensor chains of 23 to 23 flops

A design review asked that every ``clk`` chain of the block lie within 10%
of every other. Against the miss buffer's 527 flops a chain that allows at
most 585, and the top's 18,603 ``clk`` flops need 32 chains for that. With
34 chains (547 and 548 flops) the top's chains are also shorter than the
slices' 560, so the slices set the load length. ``TOP_CLK_SCAN_CHAINS`` is now
34, ``SCAN_CHAINS`` 74, and the hclk chain, which the top's SDCs name by
number, moved from 62 to 72.

The scan shift check of the top now reads the chain plan from the package
and fails when the ``clk`` chains of the levels differ by more than 10%.
Run on route-7 with the package of 24 chains, it stopped before simulating::

  scan shift: 62 clk chains of 527 to 776 flops, 32.1% apart
  FAIL scan shift pcm_top: clk chains of 527 to 776 flops differ by more than 10%

Build
-----

Only the top was built again (``make final-pcm_top LAYOUT_THREADS=4
SYNTH_THREADS=4``). Every layout stage and the partitions' synthesis hash
``rtl/pcm_pkg.sv``, so the partitions' views were held as they were with
make's ``-o`` on their ``abstract.odb`` and GDS. The partitions' RTL reads
neither ``TOP_CLK_SCAN_CHAINS`` nor ``SCAN_CHAINS``, and their netlists were
not rebuilt. A plain ``make`` will build the partitions again because the
package changed.

Synthesis gave 38,062 cells with 18,718 registers and an estimated 14 ps to
spare. Scan replacement swapped 18,706 flops and kept 12 reset synchronizer
flops, as before. Stitching after global placement reported::

  scan: clk chains of 547 to 548 flops
  scan: hclk chains of 80 to 80 flops
  scan: clk_sensor chains of 23 to 23 flops
  scan: scan_en reaches every load through 6 levels of 1365 buffers

The 20 new ports are placed with the other test ports on the north edge, and
the floorplan check passed on the placed design (2,714 signal pins on their
planned sides and layers, 34 chains of ``clk``, 547 to 548 flops).

========================  ====================  ====================
figure (flow, SS and FF)   route-7, 24 chains    scan-1, 34 chains
========================  ====================  ====================
top ``clk`` chains         775 to 776 flops      547 to 548 flops
block ``clk`` chains       527 to 776 (32.1%)    527 to 560 (5.9%)
shift cycles a load        776                   560
global route setup (ps)    -28.7                 -95.6
global route hold (ps)     -15.5                 -10.4
routed setup WNS (ps)      +13.7                 +75.1
routed hold WNS (ps)       +12.9                 +9.5
router violations          0                     0
final cells                83,530                83,515
cell area (um2)            12,860.4              12,797.4
========================  ====================  ====================

The top was placed and routed anew, so its slack moved with the new
placement. The worst setup path is functional (``u_ingress.ready``), and the
worst hold endpoints are shift paths into the read return's data registers
(``u_read_return.g_beat[1].stored[452]``, +9.5 ps).

Checks
------

On the new final netlists::

  PASS scan shift pcm_top: 74 chains of 23 to 560 flops (39505 in all) shift their pattern in exactly their length
  PASS four-state: 0 unknown values over 2571 clk and 641 hclk cycles

The top's scan shift check took 11 min 24 s. Equivalence of the synthesized
netlist (``make equivalence-pcm_top``) was proved with ``scan_en`` held at 0,
the scan outputs left out and the seven boxes compared at their pins. The
sign-off command's partial run (``signoff run signoff/pcm_top.toml --only
lock,design,bench,structure,equiv``) read::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 143 s
  PASS  structure    7 of 7 items passed, 144 s
  PASS  equiv        6 of 6 items passed, 271 s
  PASS  bench        16 of 16 items passed, 275 s
  SIGNOFF PARTIAL pcm_top (not signed off): 5 passed

``make lint`` fails as it did before the change, because its file list holds
no models of the kit cells and SRAMs that the wrappers instantiate. Run with
those models added, Verilator gives the same ten warnings before and after
the change.

Not checked
-----------

Sign-off timing, drop, DRC, LVS and the other layout checks were not run on
scan-1, so the flow's figures above are the only timing of this layout, and
flat timing across the levels was not repeated. The partitions were not
rebuilt.
