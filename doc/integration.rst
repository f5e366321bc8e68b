Integration notes
=================

Correggio-PCM goes to chip integration as one hardened top, ``pcm_top``, which
holds four copies of ``pcm_slice``, one ``pcm_missbuf`` and the thermal and
voltage sensor ``u_sensor``. It relies on its east neighbours for part of its
ordering, so the DRAM controller and the flash back-end must keep the contracts
below. The testbench's models of both keep them, and a design that breaks them
can lose host data without any error at the ports.

The top is not signed off yet. What is still open is listed under `Open
items`_ at the end.

DRAM controller
---------------

The controller has two ports into one DRAM: this block's ``dram_cmd_*`` and
``dram_rd_*``, and the flash back-end's own port. It must keep these rules:

==  ============================================================  ===============================================
id  rule                                                          reason
==  ============================================================  ===============================================
D1  execute the commands to one line in the order in which they   a replay, a later hit and the back-end's fetch
    were accepted, counting both ports together                   or eviction of the frame reach the line through
                                                                  different ports
D2  answer every read command with exactly one transfer on        the block completes read data by its tag
    ``dram_rd_*`` that carries the command's tag and the line as
    left by every write accepted before the read
D3  return read data in any order, and hold it while              ready is low during a core reset and its
    ``dram_rd_ready`` is low, for any time                        initialization (about 265 cycles) and while the
                                                                  host holds completions back
D4  execute every accepted command, also when ``rst_n`` is        an eviction accepted before a reset must carry
    asserted after its acceptance                                 the writes accepted before it
D5  never deliver the read data of a command accepted before      one epoch bit cannot tell a response from two
    ``rst_n`` rises again, and present no read data while         resets ago from a current one
    ``rst_n`` is low
D6  write only the bytes whose ``dram_cmd_be`` bit is set (bit i  a partial write and a merged write carry only
    covers ``dram_cmd_data`` bits 8i+7:8i)                        the bytes that the host enabled
==  ============================================================  ===============================================

Acceptance is the clock edge of the valid and ready transfer. A write command
has no answer, and the data and byte enables of a read carry no meaning.
``dram_cmd_addr`` is ``{frame, line}``, where the 14-bit frame is the one that
flash commands name, so the back-end must address a frame's 64 lines on its own
port in the same way. ``dram_cmd_tag`` is opaque to the controller, and its bit
16 is the block's reset epoch. The block never asks for a line on its port in
the same cycle as the back-end does on the other, as long as the back-end keeps
its own rules, so the order between two commands accepted in one cycle is free.

Flash back-end
--------------

The back-end takes one 64-bit command a transfer and answers with one 64-bit
completion. The layout of both words is in the microarchitecture page.

========  ======  ==========================================================
command   bit 63  meaning
========  ======  ==========================================================
fetch     0       read NAND page ``flash_cmd_data[41:9]`` and write its 64
                  lines into frame ``flash_cmd_data[55:42]`` through the
                  back-end's DRAM port
eviction  1       read the 64 lines of the frame through the back-end's DRAM
                  port and write them to the NAND page
========  ======  ==========================================================

The back-end must keep these rules:

==  ============================================================  ================================================
id  rule                                                          reason
==  ============================================================  ================================================
F1  answer every command with exactly one completion that         the slice frees or advances the miss-status
    returns bits 63 and 8:0 of the command                        entry named by slice and entry, and frees it on
                                                                  an eviction completion without checking its
                                                                  state
F2  complete a fetch only after all 64 of its DRAM writes have    the replay that follows the completion must read
    been accepted by the DRAM controller                          and merge the fetched data
F3  complete an eviction only after all 64 of its DRAM reads      the frame is then refilled, and a later request
    have returned, and only once a later fetch of that page will  to the page fetches it again
    return the written data
F4  execute the commands that name the same frame in the order    a fetch into a frame must not overwrite it
    they were accepted, also across ``rst_n``                     before the eviction before it has read it
F5  execute the commands that name the same NAND page in the      a refetch after a reset must read what the
    order they were accepted, whatever their frames, also across  eviction before the reset wrote
    ``rst_n``
F6  execute every accepted command, also when ``rst_n`` is        the cache forgets every entry at a reset, and
    asserted after its acceptance, and never deliver the          one epoch bit cannot tell a completion from two
    completion of a command accepted before ``rst_n`` rises       resets ago from a current one
    again
F7  hold a completion while ``flash_cpl_ready`` is low, for any   ready is low during a core reset and its
    time                                                          initialization
==  ============================================================  ================================================

"Executed in order" means that the earlier command's DRAM accesses and NAND
write are finished before the later command makes its first DRAM access or NAND
read. Commands on different frames and different pages may overlap and complete
in any order. At most 4 x ``MSHR_ENTRIES`` commands (72) are outstanding at
once, one for each miss-status entry, and commands leave at most one every two
cycles. Bits 62:56 of a command are zero, and bits 62:9 of a completion are
ignored.

CXL transaction layer
---------------------

The host side needs only the valid and ready rules of ``interface.rst``. It
should keep host tags unique among its outstanding requests, because the block
carries them without looking at them. It may hold ``cxl_cpl_ready`` low for any
time, and the block then holds ``dram_rd_ready`` low once its four-line read
buffer is full. When ``rst_n`` is asserted, the transaction layer must give up
every request that is outstanding, because the block completes none of them.

Resets
------

The block has two reset pins, ``rst_n`` for the core and ``hresetn`` for the AHB
registers, both asserted low and asynchronously. You must keep these rules:

==  ============================================================  ==============================================
id  rule                                                          reason
==  ============================================================  ==============================================
C1  keep ``clk`` running while ``rst_n`` is low, and ``hclk``     every register but the synchronizers has a
    while ``hresetn`` is low                                      synchronous reset
C2  at power-on, hold ``rst_n`` and ``hresetn`` low together for  the epoch is cleared only in cycles in which
    at least 8 cycles of ``hclk`` with both clocks running        both synchronized resets are asserted, which a
                                                                  core reset alone does not give
C3  keep ``hclk`` running and ``hresetn`` released for the core   the core serves no request until CONTROL has
    to leave a core reset                                         crossed from the AHB registers once after its
                                                                  reset
==  ============================================================  ==============================================

``hclk`` may stop at any other time, and the core then keeps the CONTROL and
OT_THRESHOLD that it holds.

Each reset pin enters its domain through a ``pcm_reset_sync``, whose output
falls after the second rising edge of its clock that follows the fall of the
pin and rises after the fourth that follows its rise. Only that output drives
the synchronous resets and the ready gates behind it, so both edges of a reset
reach every register on a clock edge.

====================  ==============  =====================  ===========================================================
synchronizer          clock           input                  drives
====================  ==============  =====================  ===========================================================
``u_core_reset``      ``clk``         ``rst_n``              the top's core logic, and each partition through two
                                                             register stages and one more inside the partition, so the
                                                             partitions enter and leave reset three cycles after the top
``u_sensor_reset``    ``clk_sensor``  ``rst_n``              the sensor domain of the sensor interface, which holds the
                                                             sensor's ``enable`` low
``u_ahb_reset``       ``hclk``        ``hresetn``            the AHB registers
``u_ahb_reset_core``  ``clk``         the AHB reset, after   the epoch, which it clears while the core's reset is
                                      ``u_ahb_reset``        asserted too (two flops, ``pcm_sync``)
====================  ==============  =====================  ===========================================================

A reset pulse of one cycle or more resets its whole domain, because the
synchronizer stretches it to at least two cycles, and the clocks and the reset
pins may come up in any order. Each reset may be asserted and released at any
time after power-on. A reset of one domain alone does this:

==============================  ==================================================================
reset                           effect
==============================  ==================================================================
``rst_n`` alone                 The core drops every request, command and response in flight (see
                                the specification, Core reset), empties the cache without writing
                                dirty pages back, toggles the epoch, and initializes for about 265
                                cycles. The AHB registers keep their values and go on answering.
sensor domain                   It has no pin of its own and is reset with every core reset.
                                ``clk_sensor`` stops while its divider is in the core's reset, so
                                the sensor domain's reset takes effect only on its edges after the
                                core's release. The sensor interface ignores the sensor domain for
                                160 cycles of ``clk`` (eight of ``clk_sensor``) after the release,
                                and SENSOR reads 0 and ``ot_alarm`` is low until the first reading
                                after that.
``hresetn`` alone               CONTROL and OT_THRESHOLD return to their reset values, which the
                                core takes over through the crossing. The core goes on serving
                                traffic, and the epoch and the core's STALE_COUNT are unchanged.
both, held together as C2 asks  Power-on reset. Everything is reset and the epoch is cleared. A
                                shorter overlap may either clear or toggle the epoch.
==============================  ==================================================================

No port accepts a transfer while the logic behind it is in reset.
``cxl_req_ready``, ``dram_rd_ready`` and ``flash_cpl_ready`` fall after the
second rising edge of ``clk`` that follows the fall of ``rst_n``, and rise
together about 265 cycles after ``rst_n`` rises, once every partition has
finished its invalidation walk and CONTROL has crossed. The valid outputs fall
one edge after the ready outputs, and a completion or command offered at the
assertion is withdrawn. A request or response accepted at the edges before the
ready outputs fall is lost with everything else in flight. The AHB slave
completes no transfer while its registers are in reset. A transfer that the
master starts before the synchronized ``hresetn`` has risen is captured, holds
``hreadyout`` low in its data phase, and is performed in the first cycle after
the reset ends. ``interface.rst`` (Reset at the ports) gives every output.

Note that a core reset loses dirty data. Only a page whose eviction the back-end
had accepted before the reset reaches NAND.

Clocks
------

``clk`` (1.0 ns) and ``hclk`` (4.0 ns, asynchronous to ``clk``) enter at their
own ports. ``clk_sensor`` (20 ns) is generated inside from ``clk`` by the clock
divider and has no port. Each level builds its own tree, and the top's tree
delays each partition's clock pin until the partition's mean register arrival
meets the top's (see the specification, Clock tree).

The table gives the insertion delay from the block's clock port to the clock
pins of its registers, in the functional mode. It was measured by the flat
timing script (``make check-pcm_top-flat-timing``) on the layouts of route-10,
with every level's parasitics from its whole sign-off run (signoff-15, run
flat-15). The figures are late arrivals with the constraints' 5% derate.

==============  ===============================  ===========================  ===========================
clock           registers                        SS                           FF
==============  ===============================  ===========================  ===========================
``clk``         flops of the top                 573.7 to 618.8 ps            362.4 to 396.9 ps
                                                 (mean 599.2)                 (mean 375.6)
``clk``         flops of ``u_missbuf``           597.6 to 617.4 ps            371.4 to 386.2 ps
                                                 (mean 608.5)                 (mean 378.9)
``clk``         flops of ``u_slice0`` to         608.1 to 618.6 ps            379.4 to 388.3 ps
                ``u_slice3``                     (copy means 611.5 to 614.9)
``clk``         SRAM clock pins                  up to 716.6 ps (estimate)    up to 435.2 ps (estimate)
``clk``         clock divider register           294.9 ps                     192.1 ps
``hclk``        flops of the AHB registers       63.7 to 64.8 ps              36.5 to 38.1 ps
``clk_sensor``  flops of the sensor interface    736.7 to 749.1 ps            445.3 to 458.6 ps
budget          every flop                       insertion 500 ps,            insertion 300 ps,
                                                 skew 50 ps a level           skew 30 ps a level
==============  ===============================  ===========================  ===========================

The port budgets count from the mean clock arrival at the registers, not from
the clock port. The constraints' ``at_mean_arrival`` takes as reference the
register clock pin whose arrival lies nearest the mean, at every corner. A
budget of 400 ps on the west edge is therefore the time outside the block
between the neighbour's register and the block's pin, against a clock edge that
reaches the block's registers about 599 ps after it enters ``clk`` at SS and 376
ps at FF. For ``hclk`` that is 64 to 65 ps at SS and about 37 ps at FF. The chip
must account for this insertion when it times paths into and out of the block.
Its ``clk`` tree should reach the block's ``clk`` pin earlier than the
neighbours' registers by that mean, because any difference between the two
arrivals is taken from one side of each port path and given to the other. The hand-off Liberty models time the
ports from the clock port, so they contain the insertion.

Inside the block, skew is judged against the specification's budget (Clock
tree, Skew and insertion budget) over the flops of each level or partition
copy. From the table: the top's flops spread 45.1 ps at SS, within the 50 ps
budget, and 34.5 ps at FF, over the 30 ps budget; the miss buffer's 19.8 and
14.8 ps; the slices' copies together 10.5 and 8.9 ps. The levels' mean
``clk`` arrivals lie within 15.9 ps of each other at SS. SRAM clock pins are
left out of the skew, because each hangs behind its own clock gate and is timed
with that lag, and so is the divider's register, whose early clock is part of
``clk_sensor``'s insertion. The SRAM figure rests on the typical-only SRAM views
and is an estimate.

The insertion misses its budget too. ``clk`` reaches the slices' flops after up
to 611.4 ps at SS and the top's after up to 384.4 ps at FF, and ``clk_sensor``
reaches its flops after 721.9 and 446.9 ps, against 500 ps and 300 ps. Only
``hclk`` meets it. The sign-off timing and the flat timing already count this
insertion with its derate, and every port budget is met with it, but both
figures are open items (``targets-clock-trees``).

Port timing
-----------

Every port has a register next to its pin, and port registers on one clock must
lie within 5% of the period or 30 ps of their mean arrival. The constraints give
each interface a delay outside the block, which is the maximum. The minimum is 0
on every port.

============================  ========  =================  ==================  =====================  =====
ports                         clock     delay outside, in  delay outside, out  driver                 load
============================  ========  =================  ==================  =====================  =====
``cxl_*``                     ``clk``   400 ps             400 ps              ``BUFx4_ASAP7_75t_R``  4 fF
``dram_*``                    ``clk``   450 ps             450 ps              ``BUFx4_ASAP7_75t_R``  6 fF
``flash_*``                   ``clk``   550 ps             550 ps              ``BUFx4_ASAP7_75t_R``  10 fF
AHB ``h*``                    ``hclk``  2.0 ns             2.0 ns              ``BUFx4_ASAP7_75t_R``  10 fF
``ot_alarm``                  ``clk``   \-                 500 ps              ``BUFx4_ASAP7_75t_R``  10 fF
``scan_*`` in ``func``        ``clk``   250 ps             250 ps              ``BUFx4_ASAP7_75t_R``  10 fF
``rst_n``, ``hresetn``        \-        see below          \-                  ``BUFx4_ASAP7_75t_R``  \-
``clk``, ``hclk``             \-        \-                 \-                  ``BUFx4_ASAP7_75t_R``  \-
every port in ``scan_shift``  10 ns     3.0 ns             3.0 ns              ``BUFx4_ASAP7_75t_R``  10 fF
============================  ========  =================  ==================  =====================  =====

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% on-chip variation
early and late on every cell and net, and 10% on the SRAMs and the sensor, whose
views are typical only. In the functional mode the scan ports get a quarter of
the period, and those of chain 72, which shifts on ``hclk``, are timed on
``hclk``. The reset pins have no budget in the functional mode. Their paths are
asynchronous and are held to one ``clk`` period (1.0 ns) from the pin to the
synchronizers inside.

Each partition is given 40% of the period (400 ps) between its pins and its
registers, and the top the other 60%, which holds its wires, bus stages and the
register at the other end. The partition constraints give every port of
``pcm_slice`` and ``pcm_missbuf`` the same budget:

==============  ===============  ==============================  =====================  =====
mode            clock            delay outside, in and out       driver                 load
==============  ===============  ==============================  =====================  =====
``func``        ``clk``, 1.0 ns  600 ps                          ``BUFx4_ASAP7_75t_R``  10 fF
``scan_shift``  ``clk``, 10 ns   6.0 ns                          ``BUFx4_ASAP7_75t_R``  10 fF
==============  ===============  ==============================  =====================  =====

The minimum delay outside is 0, and the uncertainty and variation are those of
the top. Every partition port is registered inside the partition. Flat timing
across the levels holds the shares together: on route-10, with the parasitics of
signoff-15, ``make check-pcm_top-flat-timing`` gave setup +65 ps and hold +27
ps at SS, and setup +215 ps and hold +10 ps at FF, in the functional mode
(run flat-15). These rest on the typical-only SRAM views and are estimates.

Sensor
------

``u_sensor`` is a black box of the cell ``pcm_thermal_sensor``. The project
writes its views from the analog team's figures, and the analog team's own views
replace them at chip integration with the same pins and timing.

===========  =====  =====  ===========================================================
pin          dir    width  timing
===========  =====  =====  ===========================================================
clk          in     1      ``clk_sensor``, 50 MHz, 50% duty
enable       in     1      2 ns setup and 0.5 ns hold to the rising edge of ``clk``,
                           driven by a register on the same edge, so its net carries
                           about 0.5 ns of hold delay, and high from the first edge
                           after reset
temperature  out    10     settles 3 ns after the rising edge of ``clk``
voltage      out    10     settles 3 ns after the rising edge of ``clk``
valid        out    1      settles 3 ns after the rising edge of ``clk``, high for one
                           cycle with each reading
VDD_SNS      inout  1      own supply, 0.7 V
VSS_SNS      inout  1      own ground
===========  =====  =====  ===========================================================

================  ============================================================
view              content
================  ============================================================
LEF               30 x 30 um, signal pins on M6 and supply pins on M7, and an
                  obstruction on M1 to M5 over the whole body, so that only M6
                  and above may cross it
Liberty           SS, TT and FF corners with the timing above, ``VDD_SNS`` at
                  the corner's voltage (0.63, 0.7 and 0.77 V) and 1.5 mA from
                  it
simulation model  ``models/pcm_thermal_sensor.sv``, which raises ``valid`` for
                  one cycle in every 16 while ``enable`` is high, with the
                  codes that the testbench sets in the package
                  ``sensor_stimulus_pkg``
synthesis stub    ``rtl/pcm_thermal_sensor.sv``, ports only
generator         ``views/sensor/make_views.py`` writes the LEF and the
                  Liberty files, and ``make views-sensor`` writes them to
                  ``build/sensor/``, where the top's sign-off compares them
                  with the committed views
================  ============================================================

The sensor is centred a third of the die width from the east edge at mid-height,
the thermal hot spot, with a 10 um ring free of cells around it. Its supply is
described under `Sensor supply`_.

Power
-----

The core runs at 0.7 V on ``VDD`` and ``VSS``, and the sensor on its own
``VDD_SNS`` and ``VSS_SNS``. The chip's package must bring both to the block's
bumps at the sites below.

Core supply
~~~~~~~~~~~

The core's bumps stand on a 35 um grid over the whole block, ``VDD`` and ``VSS``
alternating from site to site in both directions, so that each rail's bumps
stand 70 um apart in a column and the grid is staggered from column to column.
The 71 ``VDD`` and 71 ``VSS`` sites and the sensor's pair are listed in
``signoff/pcm_top.bumps.toml`` in die coordinates, each on its bump's own
strap. The power stage (``flow/top_power.tcl``) writes that list from its grid
and stops when the committed copy differs.

A pair of 1.6 um M9 straps runs north to south through every column of sites,
and a pair of 1.6 um M8 straps east to west through every row, with ``VDD`` on
the west or south side of its line and ``VSS`` on the other. Every core bump
lands on a pad at least 16 um long over its own rail's M9 strap, 1.6 um west
(``VDD``) or east (``VSS``) of the site, and the pad must contact the strap
along those 16 um. The rail's M8 strap crosses under the pad. The first and last
rows stand 8 um inside the south and north edges instead of on the grid, so that
every pad lies inside the outline, and their pads still cover their row's M8
pair.

The drop analysis feeds each bump at points every 2 um along the strap under
its pad (``signoff/pcm_top.pads.toml``, which ``scripts/bump_pads.py`` writes
from the site list). M9 is thin (0.4 ohm a square), and on the grid of route-6,
fed at one spot a bump, the analysis read 3.18% (``VDD``) and 3.68% (``VSS``)
instead of 2.43% and 2.92% along the pads (signoff-8 and signoff-9). A pad that
contacts its strap at one spot only therefore gives a much larger drop than the
top's share assumes.

Sensor supply
~~~~~~~~~~~~~

The sensor's pair stands on two sites of the bump grid in the sensor's row, in
place of two core bumps: ``VDD_SNS`` on the site west of the sensor and
``VSS_SNS`` on the site east of it. Each has an M8 strap of its own with vias
down to the sensor's M7 pins, and the core's M8 pair of that row is cut between
the two sites. The straps are never joined to the core grid, so LVS sees them as
nets of their own, and the power stage stops if a core shape touches them. The
package must bring the pair to the analog supply. The sensor runs at 0.7 V and
draws 1.5 mA.

IR drop
~~~~~~~

A partition's grid hangs from the top's, so their drops add. The
specification's IR drop section shares the limits out as follows. The
figures are those of signoff-15 on route-10, with the bump sites as described
above.

=================  ===============  ==============================================  ==================
level and rail     limit            measured                                        run
=================  ===============  ==============================================  ==================
top, ``VDD``       2.5% (17.5 mV)   1.49%                                           signoff-15
top, ``VSS``       2.5% (17.5 mV)   1.53%                                           signoff-15
each partition     0.5% (3.5 mV)    0.38% slice, 0.34% miss buffer                  signoff-15
core rails summed  3% (21 mV)       1.88% at most (``VDD`` through a slice)         ``make
                                                                                    check-targets`` on
                                                                                    signoff-15
sensor rails       2% (14 mV)       0.31%                                           signoff-15
=================  ===============  ==============================================  ==================

The sensor's 2% at 1.5 mA leaves 9.3 ohm for each of the two paths from bump to
pin.

Physical checks
---------------

The sign-off command's drc and lvs checks ran on the GDS of every level. Both
first hold the GDS to the layout database, with the same cells in the same
places and every wire and via. The top's GDS holds both partitions' own GDS,
each copy placed as in the top's layout.

=================  ===============================  ========================================
level              drc and lvs                      run
=================  ===============================  ========================================
``pcm_slice``      pass                             signoff-15 on route-10, whole run
``pcm_missbuf``    pass                             signoff-15 on route-10, whole run
``pcm_top``        pass, drc 3 of 3 and lvs 7 of 7  signoff-15 on route-10, whole run
                   items
=================  ===============================  ========================================

ASAP7 has no sign-off decks, so drc runs the KLayout deck of the open flow's
ASAP7 platform and fails on every rule that stock blocks do not break. Markers
of the rules that stock blocks break too are counted but do not fail. A die of
more than 36 windows of 10 um is checked on 36 windows or on a fifth of them,
whichever is more, so no level was checked over its whole area. You should
run the chip's own DRC over the block.

lvs extracts no devices on ASAP7. It holds each cell's layout to its library's,
traces the GDS's metal and vias to every pin and port, supplies included, and
reports opens, shorts, ports and n-wells without a tap. The SRAMs and the
sensor have no layout in the GDS and are checked as black boxes at their pins.
The sensor's ``VDD_SNS`` and ``VSS_SNS`` pass as nets of their own.

The kit's technology has no antenna rules, so the sign-off command reports its
antenna check as not applicable at every level, and the antenna count of the
route stage, which reads the same rules, checks nothing either. The chip's
antenna check must cover the nets that cross the block's edge.

Scan
----

The block has 74 scan chains, each from its own ``scan_in`` bit to the
``scan_out`` bit of the same index. To shift, you hold ``scan_mode`` and
``scan_en`` high and run ``clk`` and ``hclk`` at the 10 ns shift period. Every
chain inverts, so a pattern comes out inverted after an odd number of flops.

=========  ============================  ========  =============
chains     level and domain              clock     flops a chain
=========  ============================  ========  =============
0 to 23    slices 0 to 3, six each       ``clk``   559 to 560
24 to 37   miss buffer                   ``clk``   527 to 528
38 to 71   top, ``clk``                  ``clk``   547 to 548
72         top, ``hclk``                 ``hclk``  80
73         top, ``clk_sensor``           ``clk``   23
=========  ============================  ========  =============

Every ``clk`` chain lies within 10% of every other, so a load takes 560 shift
cycles (5.6 us), set by the slices. The ``clk_sensor`` chain shifts on ``clk``,
because ``scan_mode`` selects ``clk`` in place of the divided clock.

Hand-off views
--------------

``make handoff`` builds the views of every level from its final layout, taking
each stage from a clean checkout if it is not yet current, and collects them
under ``build/handoff/`` with the sensor's views beside them. Both partitions
go with the top, because the top's GDS, netlist and views instantiate them by
their cell names. ``build/handoff/MANIFEST.txt`` lists every file with its
size, its sha256 and the view it holds, under the commit that it was built
from. LEVEL below is ``pcm_top``, ``pcm_slice`` or ``pcm_missbuf``.

==============  ============================================  ====================================================
view            file in ``build/handoff/``                    use
==============  ============================================  ====================================================
GDS             ``LEVEL/LEVEL.gds``                           the chip's GDS merge (the top's holds both
                                                              partitions' own GDS)
LEF abstract    ``LEVEL/LEVEL.lef``                           placing and routing the block in the chip
Liberty         ``LEVEL/LEVEL_SS.lib``, ``_TT.lib`` and       timing the block as one cell, at each corner
                ``_FF.lib``
netlist         ``LEVEL/LEVEL.v``                             gate-level simulation and flat timing
SPEF            ``LEVEL/LEVEL.spef``                          flat timing, with the netlist
SDC             ``LEVEL/LEVEL_func.sdc`` and                  the clocks, budgets and exceptions of the functional
                ``LEVEL/LEVEL_scan_shift.sdc``                and scan shift modes
resolved SDC    ``LEVEL/LEVEL_func_resolved.sdc`` and         the same constraints in plain SDC, each port budget
                ``LEVEL/LEVEL_scan_shift_resolved.sdc``       naming its reference clock pin, for tools without
                                                              the helper procedures
sensor LEF      ``sensor/pcm_thermal_sensor.lef``             placing the sensor's black box
sensor Liberty  ``sensor/pcm_thermal_sensor_SS.lib``,         timing the sensor
                ``_TT.lib`` and ``_FF.lib``
sensor model    ``sensor/pcm_thermal_sensor.sv``              simulating the sensor
==============  ============================================  ====================================================

The corners are those of the kit's libraries:

======  =======  ===========
corner  supply   temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

The GDS, netlist and SPEF are the final stage's own files, and the SDC files
are the ones that synthesis writes for the layout, with every sourced file
written in place. The LEF and the Liberty models come from the abstract stage,
which the top runs only for the hand-off. It writes each model in a session
that loads only its own corner, because with several corners loaded the fast
model takes the slow corner's clock-to-output. It reads a copy of the
functional SDC without ``set_driving_cell``, because a driving cell on the
clock port would be counted into every arc. The models time the ports from
the clock port, so they contain the block's clock tree.

Note these limits of the views:

* The GDS holds no layout of the memories, whose kit views are abstracts
  only, or of the sensor, so the chip's GDS merge must add them.
* The kit has one set of extraction rules, so one SPEF serves every corner.
* The netlist contains the fill and tap cells, and has no supply ports.
* The SDC files source the sign-off command's ``sdc.tcl`` for
  ``at_mean_arrival``, which counts each port budget from the registers' mean
  clock arrival. You must set ``::clock_tree_built`` to 1 before reading them
  on a layout with its clock tree, as the flow does. If your tools lack that
  file, read the resolved SDC instead. It is written on the final layout at
  SS, where each budget takes the register clock pin that the helper chose
  as its ``-reference_pin``, and the build times the level with both files
  and fails unless the worst setup and hold slacks agree within 0.5 ps. A
  new layout needs new resolved files, because the reference pins are
  register clock pins of that layout.
* The timing model leaves out exceptions that name a ``-to`` point. At the
  top those are the crossings' bounds, which end at synchronizers and
  registers inside the top. On the current final layout none of them lies on
  a path from or to a port.
* The sensor's three Liberty files carry the same timing (see `Sensor`_), so
  the corner check below leaves them out.

``make handoff`` fails and names the view when a view is missing or empty. It
also fails when one of these checks fails:

* every Liberty file reads alone in OpenSTA without a warning, and holds
  exactly one cell, named as the file;
* each level's clock-to-output falls from SS to TT to FF, which a fast model
  written with the slow corner loaded would not;
* the committed sensor views equal what ``views/sensor/make_views.py`` writes.

Open items
----------

These items stand open in ``signoff/pending``, under the keys given:

========================  ==========================================================================
key                       item
========================  ==========================================================================
``targets-cells``         The final layouts of route-10 hold 152,553 cells, taps and fill excluded
                          (173,881 in route-9), against the requirement's estimate of about
                          116,000. Synthesis gives 116,664. The top's setup repair (12,800) and
                          hold cells (4,700 at the top, 3,300 in the miss buffer) add most of
                          the rest.
``mutant-survivors``      Six mutants survive the testbench (slice 109, miss buffer 7, top 18, 94,
                          97 and 103). None changes a port where the interface gives it a meaning
                          or a bound.
``targets-clock-trees``   ``clk`` reaches the flops after up to 619 ps at SS on route-10 (flat-15)
                          against the specification's 500 ps, and 397 ps at FF against 300 ps.
========================  ==========================================================================

Release 1.1 is commit ``3cbe57a``, the layouts of route-10, which ``make
final-LEVEL`` builds at this commit: every level passes ``signoff run
--release`` from a clean checkout at that commit (release-3), and ``make
handoff`` there builds the views described above. Release 1.0 (``b76b9d2``,
route-9) holds two port faults that route-10 repairs (design review, rows L2
and L3): on a segment where ``hready`` is the block's own ``hreadyout``, a
power-up state of the AHB slave can hold ``hreadyout`` low through the reset
and perform a write that no master started; and after back-pressure on
``flash_cmd_ready`` two flash commands can leave on consecutive edges.
Integrate release 1.1.
