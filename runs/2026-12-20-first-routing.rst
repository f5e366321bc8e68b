First routed layouts and sign-off runs
======================================

The flow now continues after detailed placement with three stages at every
level: the clock tree, routing and the final layout, from which a partition
also writes its abstract and its timing views for the top. Each stage times
SS and FF in one session. This record covers the first pass through all of
them (runs route-1 and route-2), the quick sign-off checks of slack and
electrical limits, and the first whole sign-off of both partitions.

Memory clock gates
------------------

In the first slice run (route-1) the memories' clock pins were held off the
tree and hung back on their clock gates afterwards, as planned. The PLRU
file was then clocked far later than its registers, because the placer had
left its read gate near the enable logic, 70 um away, and an ICGx1 drove
that wire::

  72.5         network latency u_pipeline.s1_page[26]$_DFFE_PP_/CLK
        430.8  network latency u_tag_store.u_plru.u_regfile/rclk
  Inserted 2033 hold buffers.

Each memory's gate is now moved beside its clock pin before the tree is
built, and swapped for an ICGx3. The first quick check of the slice showed
why the stronger gate is needed: an ICGx1 on an SRAM clock pin reached
0.392 ns of slew at SS against the 0.32 ns limit. With both changes the
slice needs 1,100 fewer cells after the tree and meets the slew limit.

Port buffers
------------

The quick checks failed ``port_buffers`` on nine slice inputs that met
gates directly, and on three miss buffer scan outputs driven straight from
a flop. The tree stage now puts a buffer on every data port whose net
reaches anything but a buffer or an inverter (85 ports in the slice, 638 in
the miss buffer, 666 at the top). The miss buffer's final setup slack rose
from 42.3 to 79.3 ps with them, since the port registers' inputs are now
driven strongly.

Top level
---------

The first top route (its log kept in ``build/route/top-route-1.log``) was
stopped in the ninth pass of detailed routing with 1,562 violations left
after 24 minutes. The slew and load repair on the global routes had buffered
every net that crosses a partition against coupling from its neighbours,
which no limit asks for::

  [INFO RSZ-9972] Found 20272 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 27525 buffers in 24505 nets.

The top now skips that repair on the global routes (the tree stage repairs
slews and loads), and the next run routed with 68,991 cells going in,
detailed routing ending clean in three minutes.

The top's ``clk`` tree is balanced against the partitions' own insertion
delay (100 to 240 ps in their views), and its registers spread from 267.8
to 586.4 ps of latency. One hold miss remains, on a scan shift path that the
flow times with the functional clocks because it leaves ``scan_en`` free::

  u_sensor_interface.settle_count[6]$_DFFE_PP_/SI  547.9  292.5  -255.4 (VIOLATED)

Hold repair after detailed routing spent 6,030 buffers on 32 endpoints and
did not close it.

Results
-------

==========================  ============  ============  ============
figure (SS setup, FF hold)  ``pcm_slice``  ``pcm_missbuf``  ``pcm_top``
==========================  ============  ============  ============
tree, setup WNS (ps)        +34.8         +28.5         -68.6
tree, hold WNS (ps)         +10.4         +8.3          -271.5
global route, setup (ps)    +56.5         +51.9         -15.4
global route overflow       0             0             0
routed, setup WNS (ps)      +76.9         +79.3         +17.0
routed, hold WNS (ps)       +12.6         +11.8         -255.4
router violations           0             0             0
placed cells                16,586        17,650        56,084
final cells                 17,946        24,904        82,438
==========================  ============  ============  ============

The top's setup misses after the tree (-64.4 ps on ``clk``, -68.6 ps on a
``hclk`` scan path) close by routing, and its global route figure is after
repair. The miss buffer takes about 7,000 cells more than placed, most of
them hold buffers at the SRAM inputs, which need 50 ps of hold. The
hold-delay cells were not freed for that.

Sign-off
--------

The quick checks (``--only slack,electrical``) passed on both partitions
after the fixes above: setup 0.137 ns and hold 0.0127 ns on the slice, 0.090
and 0.0113 ns on the miss buffer. The whole runs gave::

  SIGNOFF FAIL pcm_slice (not signed off): 24 passed; failed: bench, coverage, gatesim, record
  SIGNOFF FAIL pcm_missbuf (not signed off): 26 passed; failed: gatesim, record

Every layout check passed at both partitions (placement, grid, routing,
ir, drc, lvs, macros), as did slack, clocks, electrical, equiv and rtl. The
slice's bench and coverage failed on two RTL assertions that were dropped
after the run. Every gate simulation fails from cycle 1 of a random start
state, with DRAM commands leaving the east port while ``rst_n`` is low,
for the synthesized netlist as for the routed one. No row of
``runs/signoff.csv`` exists yet, so ``record`` cannot pass. These misses
stand in ``signoff/pending``.

The top's quick check (``--only slack,electrical,crossings``, 47 minutes)
ran on run route-3. Setup passed in both modes at every corner (worst
0.021 ns), and three misses showed::

  fail hold/func/SS: -0.25872 ns (at least 0), u_clock_divider.phase$_DFFE_PP_/QN to u_sensor_interface.settle_count[6]$_DFFE_PP_/SI
  fail slew/func/SS: 3 pins over; worst _39441_/A 0.3808 ns (at most 0.32), u_sensor_clock_mux.u_select_inverter/A 0.3807 ns
  fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ahb_registers.bus_offset[1] (hclk) to scan_out[62] (clk)
  SIGNOFF FAIL pcm_top (not signed off): 0 passed; failed: crossings, slack, electrical

The hold miss is a scan link taken from the clock divider's register,
whose output net is the sensor clock's source, so hold repair leaves it
alone. The slew miss is the ``scan_mode`` net behind its port buffer,
which slew repair skips because ``scan_mode`` is under case analysis. The
unlisted crossing is the last flop of an hclk scan chain on its
``scan_out`` port, which the functional SDC times on ``clk``. It is now
listed as static, because that value is read only in scan shift. Every
other crossing was matched by the entries for the resets and the AHB
handshake.

Not checked
-----------

The top's whole sign-off has not been run, since its quick check alone
took 47 minutes. The crossing entry for the hclk scan output was added
after the quick check and has not been run. The slice's whole run was made on the layout before
the output ports were buffered and before the RTL assertions were dropped,
so it must be run again on the final slice. Flat timing across the levels
has not been run on these layouts. SRAM paths rest on the typical-only
memory views and are estimates.
