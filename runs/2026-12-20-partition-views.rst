Partition outlines and timing views
===================================

With MSHR_ENTRIES at 18 the slice synthesizes to 15,608 cells and
2,407.9 um2 of cells after scan replacement. At the row height of 108 um the
53% utilization gave a core 122.3 um wide, narrower than the row of six tag
SRAMs in three mirrored pairs (132.7 um), and the floorplan stopped::

  [ERROR MPL-0034] Cannot place u_tag_store.g_bank\[0\].g_macro\[0\].u_sram.u_ram
  at (-4.158, 1.08) (12.562, 43.08), outside of the core (1.08, 1.08) (123.336, 106.92).

Fix
---

A slice whose SRAM row is wider than its utilization allows now takes the
row's width and gets its height from the utilization. The slice is
135.216 x 100.440 um at 52.9%, and stands flush with the outer edge of its
row in the top, so the spine between the rows grows from 70 um to 84 um
while the die stays 580.640 x 290.320 um. The miss buffer keeps the
width of its corner (146.016 um) and is now 138.240 um tall at 52.9%.

Each partition now writes its timing view at SS, TT and FF, each corner in
a layout session of its own, from a copy of the SDC without
``set_driving_cell``. The clock-to-output of ``hit_valid`` at the sharpest
clock edge and the smallest load reads 87.0, 56.9 and 40.0 ps in the three
views.

Results
-------

=================  ======================  ======================
figure at SS       ``pcm_slice``           ``pcm_missbuf``
=================  ======================  ======================
die (um)           135.216 x 100.440       146.016 x 138.240
placed cells       16,586                  17,650
``clk`` WNS (ps)   +58.0                   +51.1
TNS (ps)           0.0                     0.0
hold WNS (ps)      -6.7                    -8.6
scan shift (ps)    +3709.5                 +3668.7
=================  ======================  ======================

The floorplan and scan check passes at all three levels on these runs.

Not checked
-----------

The die was not shrunk to the smaller slices. The miss buffer's SRAM row
(134.7 um) leaves no room for a narrower die, so the outline stays until
it is fixed at RTL freeze. The TT and FF views were not read by a top run,
which times at SS only.
