Integration notes
=================

Correggio-PCM goes to chip integration as one hardened top, ``pcm_top``, which
holds four copies of ``pcm_slice``, one ``pcm_missbuf`` and the thermal and
voltage sensor ``u_sensor``. It relies on its east neighbours for part of its
ordering, so the DRAM controller and the flash back-end must keep the contracts
below. The testbench's models of both keep them, and a design that breaks them
can lose host data without any error at the ports.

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
==  ============================================================  ===============================================

Acceptance is the clock edge of the valid and ready transfer. A write command
has no answer. ``dram_cmd_tag`` is opaque to the controller, and its bit 16 is
the block's reset epoch. The block never asks for a line on its port in the same
cycle as the back-end does on the other, as long as the back-end keeps its own
rules, so the order between two commands accepted in one cycle is free.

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
once, one for each miss-status entry. Bits 62:56 of a command are zero, and bits
62:9 of a completion are ignored.

CXL transaction layer
---------------------

The host side needs only the valid and ready rules of ``interface.rst``. It
should keep host tags unique among its outstanding requests, because the block
carries them without looking at them. When ``rst_n`` is asserted, the
transaction layer must give up every request that is outstanding, because the
block completes none of them.

Resets and clocks
-----------------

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

A reset pulse of one cycle or more resets its whole domain, because the
synchronizer stretches it to at least two cycles, and the clocks and the reset
pins may come up in any order. Each reset may be asserted and released at any
time after power-on. A reset of one domain alone does this:

=================  ==================================================================
reset              effect
=================  ==================================================================
``rst_n`` alone    The core drops every request, command and response in flight (see
                   the specification, core reset), empties the cache without writing
                   dirty pages back, toggles the epoch, and initializes for about 265
                   cycles. The AHB registers keep their values and go on answering.
``hresetn`` alone  CONTROL and OT_THRESHOLD return to their reset values, which the
                   core takes over through the crossing. The core goes on serving
                   traffic, and the epoch and the core's STALE_COUNT are unchanged.
both, overlapping  Power-on reset. Everything is reset and the epoch is cleared.
=================  ==================================================================

Note that a core reset loses dirty data. Only a page whose eviction the back-end
had accepted before the reset reaches NAND.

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
                  Liberty files
================  ============================================================

The sensor is centred a third of the die width from the east edge at mid-height,
the thermal hot spot, with a 10 um ring free of cells around it. Its supply
comes from a dedicated bump pair on two sites of the bump grid next to it,
``VDD_SNS`` on the site west of the sensor and ``VSS_SNS`` on the site east of
it, each with an M8 strap and vias down to the sensor's M7 pins. It runs at 0.7
V and draws 1.5 mA, and its straps are never joined to the core grid, so LVS
sees them as nets of their own. The package must bring the pair to the analog
supply. The rail may drop 2% (14 mV), which leaves 9.3 ohm for each of the two
paths from bump to pin.

Core supply
-----------

The core's bumps stand on a 35 um grid over the whole block, ``VDD`` and ``VSS``
alternating from site to site in both directions, at the sites listed in
``signoff/pcm_top.bumps.toml``. The power stage writes that list from its grid
and stops when the committed copy differs. Every core bump lands on a pad at
least 16 um long over its own rail's 1.6 um M9 strap, which runs north to south
through the bump's column 1.6 um west (``VDD``) or east (``VSS``) of the site,
and the pad must contact the strap along those 16 um. The rail's M8 strap
crosses under the middle of the pad. The drop analysis feeds each bump at
points every 2 um along the strap under its pad (``signoff/pcm_top.pads.toml``,
which ``scripts/bump_pads.py`` writes from the site list). M9 is thin: on the
grid of route-6, fed at one spot a bump, the analysis read 3.18% (``VDD``) and
3.68% (``VSS``) instead of 2.43% and 2.92% along the pads (signoff-8 and
signoff-9), so a pad that contacts its strap at one spot only gives a much
larger drop than the top's budget assumes.

The first and last rows of sites stand 5.16 um inside the south and north edges
of the outline, so a 16 um pad there reaches 2.84 um past it. The analysis counts
only the part of those pads inside the outline. The chip's bump map must either
allow that overhang or move those rows inward, and the drop without them has not
been analysed.

Port timing
-----------

The budgets count from the mean clock arrival at the port registers. Every port
has a register next to its pin, and port registers on one clock must lie within
5% of the period or 30 ps of their mean arrival.

============================  ========  =================  ==================  =====================  =====
ports                         clock     delay outside, in  delay outside, out  driver                 load
============================  ========  =================  ==================  =====================  =====
``cxl_*``                     ``clk``   400 ps             400 ps              ``BUFx4_ASAP7_75t_R``  4 fF
``dram_*``                    ``clk``   450 ps             450 ps              ``BUFx4_ASAP7_75t_R``  6 fF
``flash_*``                   ``clk``   550 ps             550 ps              ``BUFx4_ASAP7_75t_R``  10 fF
AHB ``h*``                    ``hclk``  2.0 ns             2.0 ns              ``BUFx4_ASAP7_75t_R``  10 fF
``ot_alarm``                  ``clk``   \-                 500 ps              ``BUFx4_ASAP7_75t_R``  10 fF
every port in ``scan_shift``  10 ns     3.0 ns             3.0 ns              ``BUFx4_ASAP7_75t_R``  10 fF
============================  ========  =================  ==================  =====================  =====

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Each partition is given
40% of the period (400 ps) between its pins and its registers, and the top the
other 60%, so the partition constraints put 600 ps outside every partition pin.
Every partition port is registered inside the partition, and the budgets are
revised from the first flat timing.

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
  on a layout with its clock tree, as the flow does.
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
