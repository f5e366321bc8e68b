Scan enable timing and tree
===========================

The flow leaves ``scan_en`` free, so that the shift paths get hold repair,
and it used to time the port at the functional clock with a quarter of the
period outside. Placement then spent repair on a signal that sign-off
holds at 0 in the functional mode and that changes only at the 10 ns shift
clock. The scan enable group was the worst of the top (run toptiming-4)::

  u_missbuf/scan_en (pcm_missbuf)        705.1 1163.6 -458.5 (VIOLATED)
  u_append_path.app_data[483]$_DFF_P_/SE 801.1 1123.3 -322.2 (VIOLATED)

Its path from the port ran through 17 buffers, of which only 3 were the
tree's own.

Fix
---

Every stage now times ``scan_en`` as scan shift does: the budget outside in
that mode (3.0 ns at the top, 6.0 ns at a partition) and a maximum delay of
the shift period to every clock it reaches. A multicycle path does not
serve, because the port reaches ``hclk`` and ``clk_sensor`` registers too,
where ten ``clk`` periods give no whole number of cycles.

With that slack the repairs rebuilt the tree into chains of its own leaf
buffers, 24 buffers deep (run layout-1). The tree is therefore built once
and kept: leaves of up to 24 loads on BUFx4, then levels of up to four
buffers on BUFx12f down to a single root, each buffer at the centre of its
loads, so that every load lies the same number of levels from the port.
The repairs may still add repeaters on the long trunk wires for slew.

Results
-------

=================  ===========================  ===========================
level              before                       after (layout-9)
=================  ===========================  ===========================
``pcm_top``        -458.5 ps, 3 levels, 1092    +4993.5 ps, 6 levels, 1365
``pcm_slice``      2 levels, 272 buffers        +3590.6 ps, 5 levels, 341
``pcm_missbuf``    3 levels, 546 buffers        +3576.5 ps, 6 levels, 683
=================  ===========================  ===========================

The slice and the miss buffer moved from 4,240 and 9,619 scan flops to
3,355 and 7,379 between the two columns (MSHR_ENTRIES 32 to 18). Hold on
the group is +819.2 ps at the top.

Not checked
-----------

The slew of the trunk after the clock tree and routing, and the tree's
skew across the shift clock, were not measured.
