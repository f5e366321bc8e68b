Correggio-PCM specification
===========================

Correggio-PCM is the page-cache manager of a CXL memory-expansion SSD
controller. It keeps 4 KB NAND pages in a DRAM cache and turns each 64-byte host
read or write into a DRAM line command, or into a page fetch from the flash
back-end when the page is not cached. A line that misses brings its whole page
into DRAM first, as the SSD cache does in *FlatFlash: Exploiting the
Byte-Accessibility of SSDs within a Unified Memory-Storage Hierarchy* (section
3.1). Small writes to a page that is still being fetched are merged before they
reach DRAM, much as *ZnG: Architecting GPU Multi-Processors with New Flash for
Scalable Data Analysis* merges small writes in its flash registers (section IV,
write optimization).

The block is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C). It
serves one request a cycle, which is 64 GB/s, for requests spread over the four
slices; a stream to one slice, such as the lines of one page, gets about half of
that. It is signed off as three levels:
the top ``pcm_top``, the tag slice ``pcm_slice`` (placed four times) and the
miss buffer ``pcm_missbuf``. You find the external ports and registers in
``interface.rst``, the ports of the levels and the channels between them in
``microarchitecture.rst``, and the duties of the neighbouring blocks in
``integration.rst``.

The RTL is frozen, and the die outline (580.64 x 290.32 um, derived under Die)
is fixed with it. The last change before freeze made the victim choice and the
entry choice of a miss directly behind another request in its set follow the
rules under Tag store and Miss-status entries, which three testbench cases had
failed. A change to ``rtl/`` after freeze needs a reason from a report, a
review or a failing test, named in its commit.

Addresses and capacity
----------------------

A host line address has 39 bits. Bits 38:6 are the page number and bits 5:0 the
line in the page. Page bits 1:0 select the slice, bits 10:2 the set and bits
32:11 are the tag.

===================  ============================================================
quantity             value
===================  ============================================================
slices               4
sets in a slice      512, in a bank of even and a bank of odd sets
ways in a set        8
frames               4 x 512 x 8 = 16,384
capacity             16,384 x 4 KB = 64 MiB
DRAM line address    ``{slice, set, way, line}``, 20 bits (2²⁰ lines of 64 bytes)
way entry            2-bit state and 22-bit tag, 24 bits
tag row              8 x 24 = 192 bits, three 256x64 SRAMs in each bank
PLRU state           7 bits a set, eight sets in a 64-bit row, 64 rows
miss-status entries  ``MSHR_ENTRIES`` in each slice, 18 (16 to 48 accepted)
miss buffer slots    256, at most 64 held by one slice
write buffer slots   12
flash command queue  64 entries
===================  ============================================================

A page can be cached only in its own slice and set, and two ways of one set
never hold the same page.

Levels and units
----------------

===========  ==============================  ======  ========================================
level        module and instances            cells   memories
===========  ==============================  ======  ========================================
top          ``pcm_top``                     38,000  1 x ``fakeregfile_64x64`` (flash command
                                                     queue), sensor black box ``u_sensor``
tag slice    ``pcm_slice``, ``u_slice0`` to  15,600  6 x ``fakeram_256x64`` (tags), 1 x
             ``u_slice3``                            ``fakeregfile_64x64`` (PLRU)
miss buffer  ``pcm_missbuf``, ``u_missbuf``  15,900  4 x ``fakeram_256x128`` (data), 1 x
                                                     ``fakeram_256x64`` (byte enables), 1 x
                                                     ``fakeram7_256x34`` (descriptors)
===========  ==============================  ======  ========================================

The cell counts are the planned sizes, corrected from the requirement's
estimates (21,000, 18,000 and 14,000) to the first synthesis at 18 entries.
The ``cells`` setting in each level's limits file (42,000 slice, 36,000 miss
buffer, 28,000 top) is twice the requirement's estimate for the level, and
the sign-off command's size check holds the synthesized cells to 1.5 times
it, so it serves as a ceiling and not as a planned size. The only
sizing parameter is ``MSHR_ENTRIES`` in ``rtl/pcm_pkg.sv``, and the top
instantiates the partitions without overrides. It is set to the value in 16 to
48 that brings the synthesized total nearest the requirement's 116,000 cells.
The top synthesizes to 37,997 cells, twice its estimate, so the entries make up
for it. A synthesis of both partitions at every size from 16 to 24 entries, and
at 32, 40 and 48, puts the total nearest 116,000 at 18 entries, which the
package holds. The row at 18 is the synthesis of the package as it stands:

=======  ======  ===========  ======  =======
entries  slice   miss buffer  top     total
=======  ======  ===========  ======  =======
16       14,702  15,317       37,997  112,122
17       15,300  15,664       37,997  114,861
18       15,608  15,960       37,997  116,389
19       16,345  16,177       37,997  119,554
32       20,377  18,932       37,997  138,437
=======  ======  ===========  ======  =======

The top's count hardly depends on the entries and is the latest one, at 32. Of
the 35 SRAM macros, 28 are in the slices, six in the miss buffer and one in the
top.

Cells added by the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The planned sizes count synthesized cells, while the cell target counts every
cell of the final layouts, taps and fill excepted. The layout adds port
buffers, the scan enable trees, clock trees, hold cells and the buffers and
rebuilt logic of slew and setup repair. ``make cell-classes`` sorts the cells
of each level by the names that the flow gives the instances it adds, and
counts any cell of no known class as such. The table gives its figures for
the layouts of run route-9, whose scan chains were cut in strips by location,
and of run route-10, whose chains take one clock root's flops after another
(see Hold buffers). The partitions of both come from the same synthesis; the
top of route-10 comes from the RTL with the AHB slave's and the flash
queue's repairs (design review, rows L2 and L3). The synthesized row counts
the kit's cells of the synthesized netlist, without macros, and the kept row
those of them still in the final layout.

=========================  =======  ========  =======  ========  =======  ========
class                      slice              miss buffer        top
-------------------------  -----------------  -----------------  -----------------
\                          route-9  route-10  route-9  route-10  route-9  route-10
=========================  =======  ========  =======  ========  =======  ========
synthesized                15,675   15,675    15,954   15,954    38,055   37,969
placed                     16,679   16,733    17,652   17,883    56,495   56,628
synthesized, kept          15,413   15,316    15,692   15,844    37,897   37,857
port buffers               81       82        638      638       665      663
scan enable tree           341      341       683      683       1,365    1,365
clock tree                 86       86        296      308       894      919
clock balance              0        0         0        0         19       20
hold cells                 921      850       5,695    3,323     23,847   4,684
repeaters                  2        3         5        13        1,542    1,492
setup repair               881      1,017     1,110    1,038     12,531   12,824
tie cells                  8        8         1        1         69       69
**final**                  17,733   17,703    24,120   21,848    78,829   59,893
=========================  =======  ========  =======  ========  =======  ========

The whole design holds 4 x 17,703 + 21,848 + 59,893 = 152,553 cells in
route-10, against 173,881 in route-9 and the 116,000 planned. The top's
setup repair at placement is now the largest addition, followed by the hold
cells at the registers behind the input ports.

The RTL is SystemVerilog, one module in each file named after it, pipelined for
1.0 GHz at SS (about 12 to 15 gate levels a cycle). It uses synchronous resets
only, outside the reset synchronizers, and holds no system task, no
``translate_off`` and no tool ``ifdef``, although it may hold assertions. It
must pass ``verilator --lint-only -Wall``, with every waived warning explained,
and parse in Yosys ``read_slang``. SRAMs, clock gates, the clock mux and
synchronizers are reached only through these wrappers:

==============================================================  ================================================================
wrapper                                                         ports and behaviour
==============================================================  ================================================================
``pcm_sram_256x64``, ``pcm_sram_256x128``, ``pcm_sram_256x34``  ``clk``, ``scan_en``, ``access``, ``write``, ``address[7:0]``,
                                                                ``write_data``, ``read_data``. Read data appears after the edge
                                                                of a read access and holds until the next access. The clock gate
                                                                opens only when ``access`` is high.
``pcm_regfile_64x64``                                           ``clk``, ``scan_en``, ``read_enable``, ``read_address[5:0]``,
                                                                ``read_data[63:0]``, ``write_enable``, ``write_address[5:0]``,
                                                                ``write_data[63:0]``, ``write_mask[63:0]``. Read data appears
                                                                after the edge and holds until the next read. A read and a write
                                                                of one address in one cycle return the old data, so callers
                                                                forward. Each port clock is gated by its own enable.
``pcm_clock_gate``                                              ``clk``, ``enable``, ``scan_en``, ``gated_clk``, around
                                                                ``ICGx1_ASAP7_75t_R``
``pcm_clock_mux``                                               ``clk_functional``, ``clk_test``, ``select_test``, ``clk_out``,
                                                                from kit cells
``pcm_sync``                                                    ``clk``, ``d``, ``q`` of ``WIDTH`` bits, two flops without reset
``pcm_reset_sync``                                              ``clk``, ``async_reset_n``, ``released``, ``reset_n``, see
                                                                `Reset synchronizers`_
==============================================================  ================================================================

The simulation models in ``models/`` stand in for the kit's SRAM models, because
the kit's fakeram model ORs a write into the old word and its fakeregfile model
has other ports. They are ``fakeram_256x64.v``, ``fakeram_256x128.v``,
``fakeram7_256x34.v`` and ``fakeregfile_64x64.v`` (write mask bit 1 writes that
bit), and ``pcm_thermal_sensor.sv`` for the sensor. Kit cells in the RTL
simulate with the platform's cell models. None of these is synthesized.

Top
~~~

``pcm_ingress`` registers the west request, picks the slice from page bits 1:0,
takes a write buffer slot for a write, and sends the request to the slice when
it holds a credit of that slice's input queue. It also reserves an entry of the
write completion queue for every write and for every request it refuses (see
`Disabled operation`_). A request that lacks any of these waits in the ingress
register. ``pcm_write_buffer`` keeps the 512 data bits and 64 byte enables of
each write from acceptance until its DRAM command is accepted on the east edge
or its line is sent to the miss buffer. Each of its 12 slots has its own clock
gate, and its one read port serves DRAM issue first and the copy into the miss
buffer second.

``pcm_dram_arbiter`` queues each slice's hit commands in a FIFO of
``HIT_FIFO_DEPTH`` entries and the miss buffer's replays in one of
``REPLAY_FIFO_DEPTH``, grants the five in round-robin order starting after the
last one granted, reads the write buffer for a hit write, and drives the east
command port. It counts each slice's hit commands accepted on the east edge for
the flash fences, sends a write completion for each hit write accepted there,
and reports ``done_valid`` to the slice when a replay command with ``rep_last``
is accepted. The append path takes the four slices' lines and triggers in the
same round-robin order, reads the write buffer for a write line, and forwards
them to the miss buffer, with a write completion for each write line it sends.

``pcm_read_return`` takes DRAM read data into a buffer of four lines, which it
covers with tokens, so ``dram_rd_ready`` falls only while the host holds
completions back. Read data goes to the completion port ahead of the write
completion queue (``WCPL_DEPTH``, 16 entries). ``pcm_flash_queue`` holds each
slice's flash commands in a FIFO of ``FCMD_FIFO_DEPTH`` entries until their
fence is reached, moves them in round-robin order into the 64-entry queue in the
two-port register file, and routes completions back to the slice named in them.
It sends at most one command every two cycles: the command register loads the
head only while it is empty and stays empty for the cycle after each transfer,
so ``flash_cmd_ready`` stays out of the register file's read path and of the
register's load, also after back-pressure. Each fetch or eviction moves 64 lines
through the back-end's own DRAM port, at most one a cycle, so the back-end
cannot sustain more than one command in 64 cycles, and the rate costs nothing.

``pcm_ahb_registers`` is the AHB-Lite slave on ``hclk`` and holds the crossing.
``pcm_sensor_interface`` runs the sensor on ``clk_sensor`` and raises
``ot_alarm``, and ``pcm_clock_divider`` makes ``clk_sensor``. The read data path
has one ``pcm_bus_stage`` between the east and west edges. No other bus stage is
needed on the paths that the latency bounds cover.

Tag slice
~~~~~~~~~

A request passes the input queue (``SLICE_REQ_DEPTH`` entries) and three stages.
Stage 1 reads the set's row from its bank and the PLRU row. Stage 2 compares the
eight tags and matches the page against every miss-status entry. Stage 3
decides, and makes every tag and PLRU write.

=====================================  ==============================================================
stage 3 finds                          action
=====================================  ==============================================================
a valid way with the tag               hit, which sends a DRAM command and updates the PLRU state,
                                       and sets the dirty bit for a write to a clean way
an entry that takes lines              append the line to the entry's list in the miss buffer, and
                                       set the entry's dirty bit for a write
neither                                miss, which allocates an entry, picks a victim, writes the new
                                       tag as filling, queues the victim's eviction if it is dirty
                                       and then the fetch, and appends the line to the new entry's
                                       list
an entry for a page awaiting eviction  a miss whose new entry takes over the match and waits, and
                                       whose fetch is queued when the eviction completes
=====================================  ==============================================================

Stage 3 sends a request back in each of these cases:

- it matches an entry that is replaying,
- it is a hit and the hit channel has no credit,
- it needs the append channel (an append or a miss) and that channel has no
  credit, the slice has no miss buffer slot credit, or a replay trigger is
  waiting for the channel,
- it is a miss and no way of the set is free of filling, or fewer entries are
  free than it needs (two for a dirty victim, one otherwise).

A send-back returns the request to the head of the input queue, and every
younger request behind it is flushed and read again in order, so two requests to
one page never change order. The input queue keeps an entry until it retires in
stage 3 and rewinds its read pointer on a send-back. An installation is never
flushed (see `Installation`_). A replay trigger takes the append channel ahead
of lines, because lines are frequent and a trigger behind them could wait
without bound.

Tag store
~~~~~~~~~

Set s is row s[8:1] of bank s[0]. A row holds the eight ways of its set, way i
in bits 24i+23 to 24i, with the tag in the low 22 bits and the state in the top
two. The three SRAMs of a bank hold row bits 63:0, 127:64 and 191:128.

=======  ====  =========================================================
state    code  meaning
=======  ====  =========================================================
invalid  00    holds no page
clean    01    valid, not written since it was installed
filling  10    allocated for a fetch, its lines still in the miss buffer
dirty    11    valid and written
=======  ====  =========================================================

The SRAMs have no write mask, so every tag write writes back the whole row that
stage 1 read. Tag writes come from miss allocation, dirty-bit updates,
installation and the invalidation walk after reset, and take the bank's single
port ahead of lookups. Stage 3 decides a row write, and a write register applies
it to the bank in the next cycle, in which nothing enters stage 1 for that bank.
An installation enters stage 1 ahead of the input queue. The row that stage 3
decides is forwarded to the requests in stages 1 and 2 that read the same set,
and the row in the write register to the one in stage 1. Entry allocations and
frees are applied to the match results held in stages 2 and 3.

The PLRU state of set s is bits 7k+6 to 7k of row s[8:3] of the PLRU file, with
k = s[2:0]. Bits 63:56 of a row hold no set. Bit 0 is the root of the tree, bit
1 covers ways 0 to 3 and bit 2 ways 4 to 7, and bits 3 to 6 cover the pairs of
ways 0-1, 2-3, 4-5 and 6-7. A bit of 1 points the victim at the upper subtree. A
hit or an allocation turns every bit on the way's path away from it. The victim
is the lowest invalid way if there is one, and otherwise the way that the tree
points at, where a subtree with no way free of filling is skipped. The PLRU file
is read in stage 1 and written, with the bit mask of its set, through a write
register in the cycle after stage 3. Its read returns the old bits when the same
row is written in the cycle of the read, so the write before that is forwarded
as well. The bits that stage 3 writes for a set are forwarded to the victim
choice of the request behind it in stage 2.

After reset the slice writes zero rows into both banks in parallel, which takes
256 cycles and clears the 64 PLRU rows in its first 64, and then raises
``init_done``.

Miss-status entries
~~~~~~~~~~~~~~~~~~~

An entry holds a 31-bit page ``{tag, set}``, a way and a dirty bit. At most one
entry matches a page.

===========  ====  ===================================================  ========================
state        code  meaning                                              a request to its page
===========  ====  ===================================================  ========================
free         0     not in use                                           does not match
waiting      1     fetch held back until the eviction of the same page  is appended
                   completes
fetching     2     fetch queued or sent to the flash back-end           is appended
replaying    3     fetch complete and replay trigger queued or sent     is sent back
evicting     4     eviction of the victim's page queued or sent         takes a new entry, which
                                                                        takes over the match
handed over  5     eviction whose page a waiting entry has taken over   does not match
===========  ====  ===================================================  ========================

A miss takes the lowest free entry for its fetch, and a dirty victim's eviction
takes the highest. Stage 2 picks both from the entry table as it stands one
cycle before the request's stage 3, and leaves out the entries that the request
ahead may take: its fetch entry when it may allocate, and its eviction entry
only when its victim is dirty. An entry freed in that cycle serves the next
request. The slice queues its flash commands in one ring. When one
cycle queues several, the eviction goes ahead of the fetch, and the fetch of a
waiting entry, queued when the eviction it waits for completes, goes last. An
eviction completion frees the entry it names and moves a waiting entry that
follows that eviction to fetching. A fetch completion moves its entry to
replaying, and is ignored if the entry is not fetching. An eviction completion
is not checked against the entry's state, so the back-end must never send one
for an entry that has no eviction outstanding.

When a fetch completes, the entry stops taking lines and queues a replay
trigger, which leaves on the same ordered append channel as its lines, so the
trigger reaches the miss buffer after the last line. The miss buffer replays the
list, and the top reports the end (``done_valid``) once the east port has
accepted the last command.

Installation
~~~~~~~~~~~~

On ``done_valid`` the slice injects an installation into stage 1, and it passes
stages 1 to 3 like a request. In stage 3 it writes the way valid, and dirty if
the entry's dirty bit is set, and frees the entry in the same cycle. It leaves
the PLRU bits unchanged. The way
stays filling until then, so it is never chosen as a victim while its lines are
still in the miss buffer.

A send-back never flushes an installation. An installation in stage 1 or 2
continues to stage 3, and only requests from the input queue are flushed and
read again. If a send-back flushed the installation too, a request that is sent
back on every pass (one that matches the replaying entry) could keep the
installation from ever reaching stage 3, and the entry would never be freed.

Miss buffer
~~~~~~~~~~~

The miss buffer keeps one list of line slots for each miss-status entry of each
slice (4 x ``MSHR_ENTRIES`` lists, 72) in a common pool of 256 slots. A slot
holds the line's data in four 256x128 SRAMs, its byte enables in a 256x64 SRAM
and a 34-bit descriptor in the 256x34 SRAM. The list table, in flops, holds each
list's head and tail slot and whether its tail is a write, with the tail's line
and host tag.

===============  =============================
descriptor bits  field
===============  =============================
33               last slot of a triggered list
32:31            zero
30:23            next slot
22:17            line
16               1 for a write
15:0             host tag
===============  =============================

A write merges into the list's tail slot when the tail is a write to the same
line and the list has not been triggered. The merge reads the tail's data and
byte enables in one cycle, and in the next writes back the old bytes that the
new write does not enable, the new bytes, and the OR of the byte enables. Any
other line takes a new slot from the pool, and the old tail's descriptor is
completed with the new slot as its successor. A slot keeps one host tag, so
every write is completed to the host when it is sent to the miss buffer, and a
merged write replays with the host tag of the first write in its slot.

A trigger closes its list, marks its tail as the last slot, and joins a queue of
eight triggered lists, from which the lists are replayed in the order of their
triggers. The replay walks a list from its head, one slot a cycle, and sends
each slot as a DRAM command with ``{frame, line}`` as its address. The last
command carries ``rep_last``. Each slot is freed, and its credit returned, as
its command leaves. The append stage and the replay share the SRAM ports and
alternate when both want them, except that the second cycle of a merge always
has the data port. A trigger waits at the head of the input queue while the
trigger queue is full, which can only delay lines, since replays need no lines
to finish.

Each slice holds ``MB_SLOTS_PER_SLICE`` (64) slot credits. Stage 3 takes one
before it sends a line (not a trigger) on the append channel and sends the
request back if none is left. The miss buffer returns the credit when a replay
frees the slot, or at once when the line merges into the tail slot. Every line
on the append channel therefore has a slot waiting for it, and a replay trigger
is never held behind a line that waits for a slot. Without the credits, reads to
four pages of one slice could take all 256 slots, the lines of a fifth page
would then block the channel, and the four triggers behind them would never
arrive.

Ordering rules
--------------

====  ==============================================================  ==============================================
rule  statement                                                       reason
====  ==============================================================  ==============================================
O1    a flash command that names frame F leaves only after every      the flash back-end reads and writes F through
      earlier DRAM command to F has been accepted on the east edge    its own DRAM port
O2    the DRAM controller keeps one line's commands in the order it   replays and later hits use different arbiter
      accepted them, from this block and from the flash back-end      inputs, and the flash back-end reaches DRAM
      alike                                                           through its own port
O3    the flash back-end executes the commands on one frame in queue  a fetch into F must not overwrite F before the
      order, also across a core reset                                 eviction has read it
O4    the flash back-end executes the commands on one NAND page in    a refetch must read what the eviction wrote,
      queue order, whatever their frames, also across a core reset    even when a core reset lies between them
O5    a request to a page awaiting eviction waits in a new entry,     the page is not refetched until written
      whose fetch is queued when the eviction completes
O6    no request overtakes an earlier request to the same page        a send-back flushes and rereads every younger
                                                                      request in order
O7    responses carry a reset epoch bit, and those from before the    a response from before a reset must not
      last core reset are accepted, dropped and counted               complete a new request
====  ==============================================================  ==============================================

Rule O1 is kept by a fence. The slice counts the hit commands it sends and
stamps each flash command with the count modulo 64 (``fcmd_fence``). The top
counts each slice's hit commands accepted on the east edge, and a flash command
enters the common queue only once that count has reached its fence. A hit to F
that was decided before a flash command naming F is therefore in the DRAM
controller before the back-end can touch F. No hit to F can follow the command,
because F stays filling until its replay is done. The fence is checked at the
head of the slice's own input FIFO, before the common queue. The count is kept
modulo 64, so only a command that watches it every cycle can tell when it has
been reached, and a slice that waits for its hits never holds up the flash
commands of another slice.

Rules O2 to O4 are duties of the DRAM controller and the flash back-end, stated
in ``integration.rst``. The testbench's models obey them.

Reset epoch
~~~~~~~~~~~

A one-bit epoch is bit 16 of every DRAM tag and bit 8 of every flash command and
completion. It toggles on every core reset and is cleared by a power-on reset,
in which ``rst_n`` and ``hresetn`` are asserted together. DRAM read data and
flash completions of the other epoch are accepted, dropped and counted in
STALE_COUNT. One bit cannot tell a response from two resets ago from a current
one, so the DRAM controller and the flash back-end must also cancel the
responses of every command outstanding when ``rst_n`` is asserted. The epoch
catches a neighbour that breaks that rule across one reset, and the count shows
it. The valid outputs fall three ``clk`` edges after ``rst_n`` falls, so after a
reset pulse of one or two cycles the block can still issue DRAM and flash
commands after ``rst_n`` has risen again, which D5 and F6 let the neighbours
answer. Those answers carry the old epoch and are dropped and counted in
STALE_COUNT too.

Disabled operation
~~~~~~~~~~~~~~~~~~

While CONTROL.ENABLE is 0, the ingress accepts each request and completes it
with ``cxl_cpl_status`` at 1 and no cache access. A read completion then carries
zero data, and a write changes nothing. The ingress samples the core's copy of
ENABLE every cycle, and the value that counts is the one sampled in the cycle
before the request leaves the ingress register, which is the cycle of acceptance
unless the request had to wait there. Requests that left the ingress before
ENABLE fell complete normally.

Latency and throughput
----------------------

A hit leaves the east edge within 10 cycles of its acceptance on the west, and
read data returns within 5. Latency counts rising edges of ``clk``. The edge at
which the west port accepts the request is edge 0, and a hit latency of N means
that ``dram_cmd_valid`` is high from edge N on. Each row below is the register
that holds the hit after that edge:

====  ======================================================
edge  register
====  ======================================================
0     west port register in the ingress
1     router output to the slice, with the write buffer slot
2     slice input
3     slice stage 1, the row and PLRU bits read
4     slice stage 2
5     slice stage 3
6     slice output
7     hit FIFO in the arbiter
8     arbiter grant and write buffer read
9     east port, ``dram_cmd_valid`` high
====  ======================================================

The hit latency is therefore 9, which leaves one edge of the bound free. A bus
stage on the hit path would use it up. An installation delays a hit behind it
by one edge at most, either by taking stage 1 or by closing the hit's bank for
its row write, because it waits only for a row write to its own bank. Such a
hit, with no other request in its way, still leaves at edge 10. Read data
accepted on the east edge at edge 0 passes the east port register (edge 0), one
bus stage (edge 1) and the completion port register (edge 2), so
``cxl_cpl_valid`` is high from edge 2 on when the completion port is free.

The completion port carries one completion a cycle. In the sustained workload
(one request a cycle, two reads to one write) that is exactly its capacity, so
write completions wait only while reads arrive in bursts. A queue of eight
entries would lose about 0.6% of cycles to a full queue (``design_review.rst``,
row m2), and 16 entries remove that loss.

A write holds its write buffer slot from edge 1 until the cycle after its
command is accepted, at edge 10 or later, so writes at one a cycle hold ten
slots. The ingress computes its ready a cycle ahead without the slots freed in
that cycle, which takes the other two, so while writes arrive at one a cycle each
cycle of east-port back-pressure holds ``cxl_req_ready`` low for one cycle.

Clocks, resets and modes
------------------------

==============  ===========================================  ======  ==================================
clock           source                                       func    scan_shift
==============  ===========================================  ======  ==================================
``clk``         port ``clk``                                 1.0 ns  10 ns
``hclk``        port ``hclk``, asynchronous to ``clk``       4.0 ns  10 ns
``clk_sensor``  ``clk`` divided by 20 in                     20 ns   replaced by ``clk`` through
                ``pcm_clock_divider``, 50% duty, defined on          ``pcm_clock_mux`` on ``scan_mode``
                a buffer after the divider register
==============  ===========================================  ======  ==================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock, with 5% OCV
early and late, and 10% on the SRAM macros, whose views are typical only. The
modes are ``func`` and ``scan_shift``, each with its own SDC in
``constraints/``. Transfers between ``clk_sensor`` and ``clk`` are timed as
related clocks. The only asynchronous crossing is the AHB one, which uses
request and acknowledge synchronizers for control and holds its data stable
while the request is pending.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Every register outside the reset synchronizers has a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. ``pcm_reset_sync`` is two flops with
an asynchronous reset, asserted by its input low and released on the clock,
followed by two unscanned flops with no reset. Only the last flop's output
(``reset_n``) drives synchronous resets and gates the ready outputs, so both the
assertion and the release of a reset reach every register on a clock edge. The
second flop's output (``released``) rises after the second edge that follows the
release; the AHB slave alone reads it (see `AHB reset`_).
``reset_n`` falls after the second rising edge that follows the assertion of the
input, and rises after the fourth that follows its release. An asynchronous
assertion that reached synchronous-reset logic directly would arrive unevenly
within one cycle, and could leave a flash command half taken.

The top has three synchronizers. ``rst_n`` is synchronized on ``clk`` for the
core and on ``clk_sensor`` for the sensor interface, and ``hresetn`` on ``hclk``
for the AHB registers. The top sends its core reset to each partition through
two register stages, and the partition registers it once more and uses only that
register, so every partition enters and leaves reset three cycles after the top.
The top counts a partition as ready only after it has seen the partition's
``init_done`` low and then high, so a short reset pulse cannot let the top trust
an ``init_done`` from before the reset. Because the resets are synchronous, the
clocks must run while a reset is asserted.

Crossing
~~~~~~~~

The AHB registers and the core exchange values in a four-phase request and
acknowledge handshake that runs without pause. The ``hclk`` side raises the
request with CONTROL, OT_THRESHOLD and a pending clear of STALE_COUNT held
stable. The core side takes them when the synchronized request rises, answers
with STALE_COUNT, the sensor reading, STATUS.OT_ALARM and SENSOR_VALID, and
acknowledges. Each synchronizer is two flops (``pcm_sync``), so one round takes
at most 10 cycles of ``hclk``. A write to CONTROL or OT_THRESHOLD reaches the
core within 12 cycles of ``hclk``, counted from the ``hclk`` edge that ends the
write's data phase to the ``clk`` edge at which the core's copy changes, and a
read of a core value returns a copy at most 16 cycles of ``hclk`` old. The core
serves no request after a core reset until the handshake has delivered CONTROL
once, so ``hclk`` must run and ``hresetn`` must be released for the core to
leave reset. STATUS.CORE_RESET is a synchronized copy of the core's busy state.

Core reset
~~~~~~~~~~

A core reset (``rst_n`` alone) empties the cache. After release the slices
invalidate every tag and clear the PLRU state, walking both banks in parallel
for 256 cycles, and the miss buffer builds its free list in a few cycles.
``cxl_req_ready``, ``dram_rd_ready`` and ``flash_cpl_ready`` fall with the
synchronized reset and rise together about 265 cycles after ``rst_n`` is
released, once every partition is ready and CONTROL has arrived.

===================================  ==============================================================
in flight at the core reset          outcome
===================================  ==============================================================
request accepted on the west port    never completed, including one accepted in the two cycles
                                     between the assertion of ``rst_n`` and its arrival at the
                                     ingress
completion offered on the west port  withdrawn, ``cxl_cpl_valid`` falls
DRAM command offered, not accepted   withdrawn, ``dram_cmd_valid`` falls
DRAM command accepted                executed by the controller, which cancels its read data
flash command offered or queued      withdrawn and discarded
flash command accepted               executed by the back-end in order, which cancels its
                                     completion
dirty page in the cache              lost, unless its eviction was accepted by the back-end before
                                     the reset
response from before the reset       if it is still delivered, accepted after the walk, dropped and
                                     counted in STALE_COUNT
AHB transfer                         unaffected, and reads of core values return the reset view
                                     (``interface.rst``)
===================================  ==============================================================

The epoch toggles in the first cycle of the synchronized core reset, and is
cleared instead in every cycle in which the AHB reset, synchronized into
``clk``, is asserted too. The core's copies of CONTROL and OT_THRESHOLD return
to the reset values and are loaded again through the crossing after release.

``clk_sensor`` stops while the core is in reset, because its divider is reset
with the core, so the sensor domain's own reset takes effect only on its edges
after the core's release. The sensor interface therefore ignores the sensor
domain for 160 cycles of ``clk`` (eight of ``clk_sensor``) after the release.
SENSOR then reads 0 and ``ot_alarm`` is low until the first reading after that.

The first cycle after a core reset is the first in which ``cxl_req_ready`` is
high. A request offered earlier waits with ``cxl_req_valid`` high and is
accepted at the next edge.

AHB reset
~~~~~~~~~

An AHB reset (``hresetn`` alone) returns CONTROL and OT_THRESHOLD to their reset
values, clears the ``hclk`` copies of the core values, and restarts the
crossing. The core keeps serving traffic with the CONTROL and OT_THRESHOLD it
holds until the crossing delivers the reset values after release. STALE_COUNT in
the core and the epoch are not changed. An AHB transfer in progress at the
assertion is abandoned along with the master's.

The address-phase capture registers of the AHB slave are outside any reset. A
transfer that the master starts while the synchronized ``hresetn`` is still
asserted (in the first four cycles after release, with ``hready`` high from
another slave or from the block's own ``hreadyout``) is captured, ``hreadyout``
is held low in its data phase, and the transfer is performed in the first cycle
after the reset ends. Until the release of ``hresetn`` has reached ``released``,
the slave drops an address phase that it did not load at the edge before while
``hready`` is low, so a power-up value of these registers neither holds
``hreadyout`` low nor is performed. With no captured transfer, ``hreadyout`` is
high during reset from the third ``hclk`` edge of the reset, also where
``hready`` is the block's own ``hreadyout``. An AHB transfer is never silently
lost.

Modes
~~~~~

In ``scan_shift``, ``scan_mode`` is high, every clock runs at 10 ns,
``clk_sensor`` is replaced by ``clk``, and ``scan_en`` opens every clock gate at
its test enable. ``ot_alarm`` is held low while ``scan_mode`` is high.

Floorplan
---------

The die is a 2:1 rectangle, wide from west to east, and was fixed at RTL freeze
from the measured partition areas (see Die below). Utilization means standard cells and macros
over the core, measured after scan insertion and before the clock tree, and the
partitions start at 53%.

Partition size
~~~~~~~~~~~~~~

The estimate takes 0.2 um² a cell in the partitions and the kit's macro
outlines: 16.7 x 42 um for a ``fakeram_256x64``, 16.7 x 84 um for a
``fakeram_256x128``, 8.9 x 42 um for a ``fakeram7_256x34`` and 8.4 x 28 um for a
``fakeregfile_64x64``.

===========  ========================  =================================  ==========  ============
partition    cells                     macros                             at 53%      outline
===========  ========================  =================================  ==========  ============
slice        21,000 x 0.2 = 4,200 um²  6 x 702 + 234 = 4,447 um²          16,300 um²  150 x 110 um
miss buffer  18,000 x 0.2 = 3,600 um²  4 x 1,404 + 702 + 375 = 6,695 um²  19,400 um²  150 x 135 um
===========  ========================  =================================  ==========  ============

The miss buffer needs 150 x 130 um at 53% and is drawn 135 um tall for its hold
buffers. The floorplans, sized from the netlists synthesized at 18 entries after
scan replacement, came out at 135.2 x 100.4 um for the slice (2,408 um² of
cells) and 146.0 x 138.2 um for the miss buffer (3,534 um² of cells), both at
52.9%. Every signal pin of these macros is on one 42 um edge, so the six tag
SRAMs stand as three mirrored pairs around pin channels along the slice's outer
edge, with the PLRU file beside them. In one row they would span 252 um.

Spine
~~~~~

The partitions own M1 to M6 and the top's M7 runs north-south, so every
east-west wire of the top is on M2, M4 or M6. West of the sensor, about 1,800
wires run east-west in the spine:

==============================================================  =====
bus                                                             wires
==============================================================  =====
request data and byte enables, west to the write buffer         576
request address, tag and control to the four slices             60
read data, tag and control, east to the west completion port    530
write completion tags                                           20
hit commands from the slices to the arbiter (4 x 40)            160
lines and triggers from the slices to the append path (4 x 50)  200
flash commands from the slices (4 x 60)                         240
completions, done reports and credits back to the slices        60
**total**                                                       1,846
==============================================================  =====

M4 has a 48 nm pitch and M6 a 64 nm pitch, which gives 20.8 + 15.6 = 36.5 tracks
a micrometre of height. With 75% of the tracks usable beside the grid and the
cells' own wiring, a spine H um tall carries 27.4 x H wires, so 1,800 wires need
66 um and the spine is 70 um tall. M2 is left to the cells. At 50 um the spine
would carry only 1,367.

Nothing below M6 crosses the sensor's 30 um body. In the sensor's column the
spine carries 40 x 27.4 + 30 x 15.6 x 0.75 = 1,450 wires, fewer than 1,800, so
the buses turn south-east into the write buffer's region before the sensor ring,
and only the miss buffer's wires continue east in the spine. Global routing of
the spine is the first thing to judge in a top-level run.

Die
~~~

The outline is fixed at RTL freeze from the partitions as measured at 53%
utilization: 135.2 x 100.4 um for the slice and 146.0 x 138.2 um for the miss
buffer. The miss buffer's width binds. It stands in the north-east corner,
between the sensor's ring and the 20 um east strip, and the sensor's centre lies
a third of the die width W from the east edge, so the miss buffer has
W/3 - 15 - 10 - 20 - 2.16 = W/3 - 47.2 um. A width of 146.0 um needs W of at
least 579.5 um, and the 2:1 rectangle at least 289.8 um of height. Two
partition rows, each with a 2.16 um margin, and the 70 um spine then need rows
of 107.6 um, which the partitions' 1.08 um placement grid rounds to 108 um (the
slice's 100.4 um and 7.6 um spare). The die is therefore

- 2 x (108 + 2.16) + 70 = 290.32 um tall and 580.64 um wide (0.1686 mm²).

The sensor's centre then lies at x = 387.1 um, and its ring ends at 412.1 um.
The miss buffer fills the north-east corner east of that ring and west of the
east strip, which leaves it 146.4 um. The north row holds the 25 um west strip,
``u_slice0`` and ``u_slice1`` (135.2 um each) with a 4.3 um channel between
them, and then about 110 um up to the miss buffer. That stretch holds the AHB
registers and the sensor interface north of the sensor, because a plain channel
there would be wider than 12 um. The miss buffer's extra 30 um of height
reaches into the spine east of the sensor, where the buses have already turned
south. Area alone would ask for less: the five partitions take 74,500 um², the
top's 8,640 um² of cells at 53% another 16,300 um² and the sensor's keep-out
2,500 um², 93,300 um² in all. The spine's wires and the miss buffer's place
east of the sensor set the outline instead.

=======================================  ==================================================================
region                                   place
=======================================  ==================================================================
west strip, 25 um wide                   CXL port registers, ingress and completion output
``u_slice0``, ``u_slice1``               north row, mirrored (MX) so that their pins face the spine
spine, 70 um tall at mid-height          top logic, bus stages, request fan-out, the clock trunk
``u_slice2``, ``u_slice3``               south row (R0), pins on their north edge
sensor                                   centred one third of the die width (193 um) from the east edge, at
                                         mid-height, inside the spine
between ``u_slice1`` and ``u_missbuf``   AHB registers and sensor interface, with the AHB ports on the
                                         north edge
``u_missbuf``                            north-east, pins on its south edge facing the write buffer
south-east, and the east strip of 20 um  write buffer, DRAM arbiter, read return, flash queue
=======================================  ==================================================================

``clk`` and ``rst_n`` enter at the middle of the west edge, ``hclk`` and
``hresetn`` on the north edge beside the AHB ports, and ``ot_alarm`` on the
north edge. The CXL ports are on the west edge, and the DRAM and flash ports on
the east edge. Plain channels between partitions are 12 um at most. The sensor
body (30 x 30 um) has no routing below M6 and a 10 um ring free of cells, so its
keep-out for cells is 50 x 50 um.

Hold buffers
~~~~~~~~~~~~

Every input of the fakeram and fakeregfile views needs 50 ps of hold at every
corner. A ``BUFx2`` adds 13 to 20 ps at the FF corner, so about five buffers an
input would be needed, while one hold-delay cell ``HB4xp67`` adds 35 to 50 ps.
Hold repair may therefore use the hold-delay cells ``HB1xp67`` to ``HB4xp67``
(RVT), and no other step may: the flow lifts its bar on the ``xp`` sizes for
each hold repair alone (``flow/hold.tcl``), so setup repair, port buffers and
the clock tree never use them. At SS an ``HB4xp67`` takes about 114 ps, so
hold repair still strings ``BUFx2`` and ``BUFx4`` where a path into an SRAM
has little setup slack.

The first estimate counted only the switching SRAM inputs, 1.5 cells each:

===========  =======================  =================  =====================
level        switching SRAM inputs    with five buffers  with hold-delay cells
===========  =======================  =================  =====================
slice        6 x 74 + 142 = 586       2,930              880
miss buffer  4 x 138 + 74 + 44 = 670  3,350              1,010
top          142                      710                210
===========  =======================  =================  =====================

The routed levels hold more hold cells, because two other kinds of endpoint
take most of them. The flow leaves ``scan_en`` free so that every scan link
from one flop to the next is timed for hold, and the registers behind the
input ports need hold cells because the port budget allows a minimum delay of
0 outside.

A scan link between two flops under different clock gates carries the skew
between the gates' trees, 30 to 45 ps at FF at the top, which the flop's
clock-to-output does not cover with the 10 ps margin. On route-9, whose
chains were cut in strips by location, 11,756 of the top's scan links joined
flops under two clock roots and held 18,344 hold cells, while its 6,914 links
under one root held 305. The chains are therefore stitched from one order of
each domain's flops that takes every clock root's flops in turn, each along
a Hilbert curve, so that a chain changes root only where one root's flops
end. The top's ``clk`` flops lie under 30 roots and the miss buffer's under
85, while a slice's flops share one. The table gives the final hold cells by
the pins that their chains end on, as ``make cell-classes`` traces them,
before (route-9) and after (route-10) this order:

===========  =============  =============  ==============  =============  =============
level        SRAM inputs    scan inputs    register data   other pins     total
                                           inputs
===========  =============  =============  ==============  =============  =============
slice        257 / 216      69 / 74        160 / 163       435 / 397      921 / 850
miss buffer  932 / 1,253    3,505 / 196    1,190 / 1,602   68 / 272       5,695 / 3,323
top          86 / 98        18,668 / 468   3,527 / 2,183   1,566 / 1,935  23,847 / 4,684
===========  =============  =============  ==============  =============  =============

The estimate for the SRAM inputs holds within 25% (1,253 cells in the miss
buffer against 1,010). Other pins are mainly gates whose outputs lead to
SRAM inputs or registers, and at the top also output ports. On the same
placement the hold-delay cells took the miss buffer from 6,288 hold cells to
5,695 and the slice from 1,170 to 921 (runs route-4 and hold-4).

Clock tree
~~~~~~~~~~

Each partition builds its own ``clk`` tree, and the top's tree reaches the
partitions' clock pins and its own registers. The tree builder takes a
partition's pin as a sink whose delay comes from the partition's timing view
and balances it by the view's latest register (``max_clock_tree_path``, 207 ps
in the slice at SS). Most of a partition's registers are clocked near the
mean, 119 ps after the slice's pin and 185 ps after the miss buffer's, so
that balance alone left the slices' registers about 100 ps ahead of the top's.
The port budgets of every level count from that level's own mean arrival, so
any offset moves time from one level to the other.

The abstract stage therefore writes each partition's mean insertion delay at
SS, and the top's tree stage delays each partition's clock pin with clock
buffers (``BUFx4``, about 15 ps each) until the pin's arrival plus that mean
meets the mean arrival at the top's registers. The mean arrivals of the
levels must lie within 50 ps of each other (5% of the period) at both
corners, which the flat timing script checks.

Skew and insertion budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The budget holds for every clock at the flops of every level, timed flat
from the block's clock ports in the functional mode. Insertion is the
arrival at a flop's clock pin, and skew is the spread of those arrivals
over the flops of one level or partition copy.

On a setup path at SS the 5% on-chip variation on the clock network costs
5% of the launch and of the capture clock path below their common point.
Between registers whose clock paths part near the root that is about 10%
of the insertion, so an insertion of 500 ps costs 50 ps, 5% of the period,
on top of the 30 ps of uncertainty. Skew within a level is held to the same
50 ps, because the port budgets of every level count from the level's mean
arrival and a register that is early or late by the skew moves its port
path off the budget by as much. At FF the same shares of the hold budget
(8 ps of uncertainty, and the short paths between neighbouring registers)
scale with the corner's delay ratio of about 0.6.

==========  ================  ================  =================  =================
clock       insertion at SS   insertion at FF   skew at SS         skew at FF
==========  ================  ================  =================  =================
clk         500 ps            300 ps            50 ps each level   30 ps each level
hclk        500 ps            300 ps            50 ps              30 ps
clk_sensor  500 ps            300 ps            50 ps              30 ps
==========  ================  ================  =================  =================

SRAM clock pins are left out of the skew, since each hangs behind its own
clock gate at a leaf of the tree and its paths are timed with that lag at
sign-off, and so is the clock divider's register, whose early clock is part
of ``clk_sensor``'s insertion. The flat timing script writes the figures for
each clock, level and corner, and the target script (``make check-targets``)
judges them against this table.

Power
-----

ASAP7 runs at 0.7 V on ``VDD`` and ``VSS``. The partitions route and strap on M1
to M6 and bring their supply pins out on M6. The top routes signals on M1 to M7,
straps on M7 over the partitions, and carries the bumps on M8 and M9. Bumps stand
on a 35 um grid with ``VDD`` and ``VSS`` alternating from site to site. A pair of
1.6 um M9 straps runs north to south through every column of sites and a pair
of 1.6 um M8 straps east to west through every row (cut between the sensor's
two bump sites), ``VDD`` on the west or south
side of its line and ``VSS`` on the other, so that each bump's own M9 strap
crosses its rail's M8 strap under the bump's pad. Each bump lands on a pad 16
um long over its M9 strap (``doc/integration.rst``, Core supply).

IR drop
~~~~~~~

A partition's grid hangs from the top's, so their drops add. The 3% limit (21
mV) is split into 2.5% (17.5 mV) in the top and 0.5% (3.5 mV) in each partition,
whose current reaches its M6 supply pins over a short distance. The top's
analysis is fed at points every 2 um along each core bump's M9 strap under its
pad (``signoff/pcm_top.pads.toml``, written by ``scripts/bump_pads.py`` from the
bump sites), because M9 is thin (0.4 ohm a square): with one point a bump, the
spreading of each bump's current around that point adds a drop that a pad does
not have.

An early estimate scaled a 2.2% drop on a 50 um bump grid by the square of the
same-rail spacing to about 1.1% on the 35 um grid. The sign-off runs showed it
too low, since the current runs through thin M9 and M8 straps rather than a
plane:

===================================  ==========  ==========  ======================
layout and feed                      ``VDD``     ``VSS``     run
===================================  ==========  ==========  ======================
M8 between the rows, a point a bump  3.18%       3.68%       signoff-8 (route-6)
M8 between the rows, pads            2.43%       2.92%       signoff-9 (route-6)
M8 through the rows, pads            1.39%       1.33%       signoff-11 (route-8)
===================================  ==========  ==========  ======================

With the M8 pairs halfway between the rows, every bump's current ran 9.5 um
along its M9 strap before it reached M8: at the 4.3 mA of the strongest strap
current, about 2.4 ohm of M9 gives about 10 mV of the 20.4 mV at the slices'
supply pins, where the drop was worst (a calculation, not a run). With the M8
pairs through the rows and the edge rows 8 um inside the outline, the worst
drop moved to the clock buffers at the west edge, at 9.7 mV.

Sensor supply
~~~~~~~~~~~~~

The sensor has its own ``VDD_SNS`` and ``VSS_SNS`` on two bump sites next to it,
with straps of their own that never join the core grid. Its rail may drop 2% (14
mV) at 1.5 mA, so the path from each of its bumps to the sensor pin must stay
below 9.3 ohm.

SRAM power
~~~~~~~~~~

The SRAM views charge 1.345 pJ on each clock edge, rising and falling, whatever
the enable, and leak 0.13 mW. Ungated, a single-port macro draws 2 x 1.345 pJ x
1 GHz + 0.13 mW = 2.8 mW and a two-port file 5.5 mW, against the limit of 3 mW
an SRAM. Every SRAM clock pin is therefore behind a ``pcm_clock_gate`` that
opens only on an access, and a macro then draws about 0.13 + 2.69 x a mW for
each clock pin, where a is the share of cycles with an access.

In the sustained workload each slice sees a quarter of the requests and each tag
bank an eighth, so a tag SRAM draws about 0.47 mW, and the PLRU file, read and
written once for each request, about 1.5 mW. The miss buffer and the flash queue
are nearly idle. These figures rest on the typical-only SRAM views and are
estimates. Note that a stream held on one slice would read and write that
slice's PLRU file every cycle (5.5 mW), so the 3 mW limit holds for the stated
workload and not for every traffic pattern.

Test
----

Scan flops replace every register but the reset synchronizers. Chains stay
inside one clock domain and one level, hold at most 800 flops, and are balanced
within 10% among the chains of one clock domain in each level. Every ``clk``
chain of the block, in the slices, the miss buffer and the top alike, is also
within 10% of every other, because the longest chain sets the shift time of the
whole block. No chain ends on a synchronizer's first stage. ASAP7's scan flop
has only an inverted output, so chains invert. Every clock gate's test enable is
``scan_en``.

===================  ======  ==========================
level and domain     chains  parameter
===================  ======  ==========================
each slice           6       ``SLICE_SCAN_CHAINS``
miss buffer          14      ``MISSBUF_SCAN_CHAINS``
top, ``clk``         34      ``TOP_CLK_SCAN_CHAINS``
top, ``hclk``        1       ``TOP_HCLK_SCAN_CHAINS``
top, ``clk_sensor``  1       ``TOP_SENSOR_SCAN_CHAINS``
**total**            74      ``SCAN_CHAINS``
===================  ======  ==========================

The top brings every chain of every level to its own ``scan_in`` and
``scan_out`` bit: slices 0 to 3 first (chains 0 to 23), then the miss buffer
(24 to 37), then the top's ``clk`` chains (38 to 71), its ``hclk`` chain (72)
and its ``clk_sensor`` chain (73).

A level needs at least its flop count divided by 800 chains in each clock
domain. The scan stage of the layouts at 18 entries counts these flops:

=======================  ======  =============  =====================  =============
level and domain         flops   chains needed  chains in the package  flops a chain
=======================  ======  =============  =====================  =============
slice                    3,355   5              6                      559 to 560
miss buffer              7,379   10             14                     527 to 528
top, ``clk``             18,603  24             34                     547 to 548
top, ``hclk``            80      1              1                      80
top, ``clk_sensor``      23      1              1                      23
=======================  ======  =============  =====================  =============

The partitions' counts fix the range of the top's ``clk`` chains. Against the
miss buffer's 527 flops a chain, no ``clk`` chain may hold more than 585, and
against the slices' 560 none may hold fewer than 504. The top's 34 chains keep
its own below the slices', so the slices set the shift time at 560 cycles
(5.6 us at the 100 MHz shift clock). The 34 chains stay within that range for
17,136 to 19,890 ``clk`` flops at the top. The top's scan shift check fails when
any two ``clk`` chains of the block differ by more than 10%.

The top holds far more flops than the write buffer's 6,912 that its estimate
rested on. Besides the write buffer, the replay FIFO (four lines of data and
byte enables), the four-line read buffer with its port and bus stage registers,
and the 512-bit registers of the ingress, the east port and the append path each
hold 600 to 4,000 more.

Verification
------------

The self-checking top-level testbench in ``tb/`` is written from this
specification and ``interface.rst``. Its reference model checks every completion
against a flat host memory, in which a read returns the latest data written to
each byte, checks that every request completes exactly once with its tag, and
checks the ordering rules at the east ports. Its DRAM controller and flash
back-end models keep the contracts of ``integration.rst``, and can be made to
break the cancel rule for the epoch case.

The testbench prints three figures, which the limits bound:

================================  ============================================================  ======
figure                            how it is measured                                            limit
================================  ============================================================  ======
``FIGURE hit_latency_cycles N``   uncontended hit, edges from the accepting edge on the west    10 max
                                  (edge 0) to the edge after which ``dram_cmd_valid`` is high,
                                  9 by design
``FIGURE read_latency_cycles N``  edges from the edge that accepts DRAM read data to the edge   5 max
                                  after which ``cxl_cpl_valid`` is high, 2 by design
``FIGURE throughput_gbps X``      warm cache, hits spread over the four slices, two reads to    64 min
                                  one write, DRAM and host always ready, bytes accepted a
                                  nanosecond over a steady window
================================  ============================================================  ======

The sustained workload also gives the activity for the power analysis. Every
reset is tested alone in mid-traffic, with an access in the first cycle after it
ends.

Faults of the own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the project's own checks is shown to fail on a planted fault by a
``[[fault]]`` entry of the sign-off configuration. The sign-off copies the
project and its build, runs the check on the clean copy, where it must pass,
then plants the fault and runs it again, where it must fail with the message
below. The patch and the planting script are in ``tests/cases/faults/``, and a
planted file is replaced in the copy, never written through a link into the
build.

==============================  ===========  ==============================================  ==============================================
check                           entry of     planted fault                                   failure it must print
==============================  ===========  ==============================================  ==============================================
scan shift                      slice        one flop of chain 0 with its scan enable tied   ``chains do not shift``
                                             low in the final netlist
scan shift, across the levels   top,         two chains crossed at the scan inputs of        ``chains cannot be traced``
                                release      ``u_slice0`` in the top's final netlist
floorplan                       miss buffer  the descriptor SRAM 10 um off the north edge    ``u_descriptor.u_ram is not on the north edge
                                             in the placed DEF                               of the core``
floorplan                       top          the sensor 6 um west of its planned centre in   ``macros: sensor centre at``
                                             the placed DEF
four-state simulation           top          the alarm register left out of the core reset   ``control outputs: ot_alarm unknown``
targets                         top          every logic cell of the slice's final DEF       ``FAIL slvt:``
                                             taken to SLVT
flat timing                     top          the miss buffer's clock input wire 20 times as  ``clk insertion differs by``
                                             resistive in its SPEF
==============================  ===========  ==============================================  ==============================================

Two entries judge less than the whole check. The target check then judges
only the SRAM count and the SLVT share (``--target``), because the cell count
and the summed drop fail on the clean design and the drop needs the levels'
sign-off runs. Flat timing then reads the flow's final netlists and its one
extraction for both corners (``FLAT_SOURCE=final``), because the top's
sign-off output is written by the same run that plants the fault. The entry
marked release runs only with ``signoff run --release``, because its clean run
shifts every chain of the top for about 11 minutes.

The committed sensor views are compared at the top's sign-off with those that
``make views-sensor`` writes from ``views/sensor/make_views.py`` into
``build/sensor/`` (``[[rebuilt]]``), so a view that differs from its generator
fails there.

Model checking
~~~~~~~~~~~~~~

The message protocol and the slice pipeline are model-checked in Murphi, at the
smallest size at which requests collide. ``make model`` runs both with rumur,
and ``make model-faults`` runs a broken variant for each rule below and passes
only if each one gives a counterexample. The models, their sizes, what they
leave out and the counterexamples are described in ``model/README.rst``.

==============  ==============================================================
model           what it covers
==============  ==============================================================
message model   one slice with one set of two ways, three pages, three
                entries, two miss buffer slots, one or two lines a page and
                five requests. Slice entries, miss buffer lists with merges
                and triggers, the east port, the flash fence and a back-end
                that reorders commands except on one frame or one NAND page.
                It checks one entry and one way a page, no refetch during an
                eviction, every read against a ghost copy, every request
                completed once, the slot credit sum, unexpected messages and
                deadlock.
pipeline model  the input queue and stages 1 to 3 cycle by cycle, with one set
                of two ways, three pages, three entries and six requests. It
                checks that no way, fill or dirty bit is lost, that no filling
                way is hit and no page gets two entries, that installations
                finish within ``ENTRIES`` + 3 cycles, and that requests to one
                page leave stage 3 in order.
==============  ==============================================================

=======================================  =========  =====  ========
run                                      states     time   verdict
=======================================  =========  =====  ========
message model, one line, five requests   1,696,137  41 s   no error
message model, two lines, four requests  2,828,789  74 s   no error
pipeline model, six requests             1,642,321  122 s  no error
=======================================  =========  =====  ========

Neither model holds the reset epoch, a core reset or the walk, byte enables,
more than one slice or set, the eight-way tree, or the credit loops between
levels, which the testbench covers. The models rest on these rules, of which the
RTL keeps the first ten as the sections above state:

1. A request whose page is matched by a replaying entry, also one whose replay
   is done but whose installation has not reached stage 3, is sent back.
2. A miss with a dirty victim needs two free entries, and its eviction is
   queued ahead of its fetch. The slice's ring of flash commands holds one
   place for each entry, so it never refuses a command.
3. A request that matches an evicting entry takes a victim way at once, a
   waiting entry that takes over the match and takes lines, and an eviction
   entry when that victim is dirty.
4. The flash fence holds fetches as well as evictions.
5. An eviction completion starts the fetch of a waiting entry that stage 3
   allocates behind it in the same cycle.
6. A fetch completion in the cycle of a stage-3 append to its entry stops the
   entry after that line, and the trigger follows the line.
7. Stage 3 forwards its row and PLRU bits to stages 1 and 2, including the
   stage-1 read in the cycle of the write.
8. The entry match of each request in stages 2 and 3 is updated at every edge
   with that cycle's allocations, take-overs and frees.
9. An installation enters stage 1 ahead of the input queue.
10. A trigger takes no slot credit but needs a place on the append channel.
11. A line after its list's trigger, a trigger for an empty list, a completion
    for an entry in another state, and a line with no free slot are protocol
    errors. The models stop on them. The RTL has no assertions for them yet,
    ignores the first three silently except that an unexpected eviction
    completion frees its entry, and cannot see the fourth because the slot
    credits prevent it.

Each counterexample of a broken variant is written as a directed testbench case,
and the cases already played from ``tests/cases/`` are listed in
``tests/cases/cases.list``.

Other cases in that list check rules that the models leave out. The case
``installation_beside_row_write`` ends a replay at each cycle around a row write
to the other bank, with a hit four cycles behind that write, and checks that the
hit leaves the east edge within 10 edges. The case ``lines_beside_replay``
appends writes to one list, one every second cycle, while a list of 64 writes
replays, and checks that their completions stay within four cycles of each
other. The registers run reads SENSOR on every cycle of ``hclk`` while the
readings change, and checks that each read holds both codes of one reading.

Measured results
~~~~~~~~~~~~~~~~

Each figure names the run that made it. Synthesis figures come from the
synthesis of each level with ideal clocks and fan-out wire loads, before any
repair, the partitions at 18 entries and the top at 32, on which it hardly
depends. Layout figures are those of the partitions' own runs at 18 entries. The
testbench figures come from the RTL simulated in Verilator.

=====================================  =====================  ====================================  ==================================
figure                                 target                 measured                              run
=====================================  =====================  ====================================  ==================================
hit latency                            10 cycles at most      9 cycles                              ``test=latency``
read latency                           5 cycles at most       2 cycles                              ``test=latency``
throughput                             64 GB/s at least       64.00 GB/s                            ``test=workload``
cells, slice, synthesized              21,000                 15,682                                ``make synth-pcm_slice``
cells, miss buffer, synthesized        18,000                 15,960                                ``make synth-pcm_missbuf``
cells, top, synthesized                14,000                 37,976                                ``make synth-pcm_top``
cells, total, synthesized              116,000                116,664                               the three above
``MSHR_ENTRIES``                       nearest 116,000 cells  18                                    synthesis sweep of both partitions
setup slack at SS, slice               0 ps                   +10.6 ps before repair                ``make synth-pcm_slice``
setup slack at SS, miss buffer         0 ps                   -7.8 ps before repair                 ``make synth-pcm_missbuf``
setup slack at SS, top                 0 ps                   +15.7 ps before repair                ``make synth-pcm_top``
SLVT share of cells                    35% at most            2.9%, 1.1% and 0.4%                   synthesis of slice, miss buffer
                                                                                                    and top
utilization at the start of placement  53%                    52.9% slice, 52.9% miss buffer        ``make floorplan-LEVEL``
cells, placed                          \-                     16,670 slice, 17,650 miss buffer      ``make place-LEVEL``
setup slack at SS, placed              0 ps                   +53.0 ps slice, +51.1 ps miss buffer  ``make place-LEVEL``
cells, routed with hold repair         \-                     17,724 slice, 24,118 miss buffer      ``make final-LEVEL`` (hold-4)
setup slack at SS, routed              0 ps                   +91.6 ps slice, +67.3 ps miss         signoff-15 (route-10)
                                                              buffer, +74.3 ps top
die                                    2:1                    580.64 x 290.32 um, fixed at freeze   ``flow/settings.tcl``
static IR, top                         2.5%                   1.49% VDD, 1.53% VSS                  signoff-15, route-10
static IR, each partition              0.5%                   0.38% slice, 0.34% miss buffer        signoff-15, route-10
static IR, core rails summed           3%                     1.88% through a slice                 ``make check-targets``, signoff-15
static IR, sensor rail                 2%                     0.31%                                 signoff-15
SRAM power, highest                    3 mW                   1.333 mW (PLRU file), estimate        ``make check-targets``
=====================================  =====================  ====================================  ==================================
