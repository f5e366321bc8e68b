Microarchitecture
=================

This page fixes the ports of the three levels, the channels between them and
the field layouts that cross the die. The specification (``specification.rst``)
gives the behaviour, and ``interface.rst`` the external ports and registers.
Sizes come from ``rtl/pcm_pkg.sv``.

Address fields
--------------

A host line address has 39 bits.

============  =========  ==========================================
field         bits       use
============  =========  ==========================================
line          5:0        line in the 4 KB page
page          38:6       page number, 33 bits
slice         7:6        page bits 1:0
set           16:8       page bits 10:2
tag           38:17      page bits 32:11, 22 bits
============  =========  ==========================================

Inside a slice a page is carried as ``{tag, set}`` (31 bits, page bits 32:2),
because the slice never knows its own index. The top adds the slice bits where
a full page or frame leaves the die.

A frame is ``{slice[1:0], set[8:0], way[2:0]}`` (14 bits), and a DRAM line
address is ``{frame, line}`` (20 bits). A slice carries ``{set, way}`` (12 bits).

The DRAM tag is ``{epoch, host_tag[15:0]}`` (17 bits). The top inserts the
epoch at the east port and compares it on ``dram_rd_tag[16]``.

Flash command and completion words
----------------------------------

===========  ==============================================================
bits         ``flash_cmd_data``
===========  ==============================================================
63           1 for an eviction (frame to NAND), 0 for a fetch (NAND to frame)
62:56        zero
55:42        frame
41:9         page number
8            epoch
7:6          slice
5:0          miss-status entry
===========  ==============================================================

``flash_cpl_data`` returns bits 63 and 8:0 of the command it completes. Bits
62:9 of a completion are ignored.

Clocking and reset between levels
---------------------------------

Every level runs on ``clk``. The top owns the reset synchronizers. Its
``pcm_reset_sync`` releases asynchronously asserted ``rst_n`` on ``clk`` and
then passes the result through two more unscanned flops without reset, so that
the assertion also reaches the logic on a clock edge. That retimed, synchronous
reset drives every synchronous reset and every ready gate of the top, and is
sent to each partition's ``reset_n`` port through the same number of register
stages. A partition registers ``reset_n`` once more at its edge and uses only
that register. No partition port is live while its ``init_done`` output is low:
the top sends nothing to a partition until it reports ``init_done``.

Every partition input is captured by a register and every output is driven by
one. Channels between levels use credits: the sender keeps a counter that starts
at the receiver's queue depth after reset, takes one for each transfer and gets
one back for each ``*_credit`` pulse. A receiver never refuses a transfer that
arrives with a credit.

Tag slice (``pcm_slice``)
-------------------------

================  ===  =====  =============================================================
port              dir  width  meaning
================  ===  =====  =============================================================
clk               in   1      core clock
reset_n           in   1      synchronous reset from the top, active low
init_done         out  1      high once the invalidation walk after reset has finished
req_valid         in   1      request from the router
req_write         in   1      1 for a write
req_page          in   31     ``{tag, set}``
req_line          in   6      line in the page
req_host_tag      in   16     host tag
req_slot          in   4      write buffer slot of a write
req_credit        out  1      one input queue entry retired (depth ``SLICE_REQ_DEPTH``)
hit_valid         out  1      DRAM command of a hit
hit_write         out  1
hit_set_way       out  12
hit_line          out  6
hit_host_tag      out  16
hit_slot          out  4
hit_credit        in   1      one entry of the top's hit FIFO freed (``HIT_FIFO_DEPTH``)
append_valid      out  1      line or replay trigger for the miss buffer
append_trigger    out  1      1 for a replay trigger, 0 for a line
append_entry      out  6      miss-status entry
append_write      out  1
append_line       out  6
append_host_tag   out  16
append_slot       out  4
append_set_way    out  12     frame of the entry (used by the trigger)
append_credit     in   1      one entry of the top's append FIFO freed (``APPEND_FIFO_DEPTH``)
slot_credit       in   2      miss buffer slots returned this cycle (0 to 2)
fcmd_valid        out  1      flash command
fcmd_write        out  1      1 for an eviction
fcmd_page         out  31     ``{tag, set}`` of the page
fcmd_set_way      out  12
fcmd_entry        out  6
fcmd_fence        out  6      hit commands sent before this one, modulo 64
fcmd_credit       in   1      one entry of the top's flash FIFO freed (``FCMD_FIFO_DEPTH``)
fcpl_valid        in   1      flash completion, current epoch only
fcpl_write        in   1      1 for an eviction completion
fcpl_entry        in   6
done_valid        in   1      the last replay command of an entry was accepted on the east edge
done_entry        in   6
scan_en           in   1
scan_in           in   6      one bit a chain (``SLICE_SCAN_CHAINS``)
scan_out          out  6      ``SLICE_SCAN_CHAINS``
================  ===  =====  =============================================================

A slice holds ``MB_SLOTS_PER_SLICE`` miss buffer slot credits. Stage 3 takes one
before it sends a line on the append channel and sends the request back if it
has none. A trigger takes no slot. The miss buffer returns the slot when it
frees it in a replay, or at once when the line merges into the tail slot.

The fence orders flash commands behind hits: the slice counts hit commands as it
sends them and stamps each flash command with the count. The top counts the
slice's hit commands accepted on the east edge, and the flash queue holds a
command at the head of that slice's input FIFO until that count has reached the
fence. The wait is made there, before the common queue, because the count is
kept modulo 64 and only a command that watches it every cycle can tell when it
has been reached.

Miss buffer (``pcm_missbuf``)
-----------------------------

================  ===  =====  =============================================================
port              dir  width  meaning
================  ===  =====  =============================================================
clk               in   1
reset_n           in   1
init_done         out  1      high once the slot free list is built after reset
app_valid         in   1      line or trigger from the top, in each slice's own order
app_slice         in   2
app_entry         in   6
app_trigger       in   1
app_write         in   1
app_line          in   6
app_host_tag      in   16
app_frame         in   14     frame of the entry (used by the trigger)
app_data          in   512    write data (writes only)
app_be            in   64     byte enables (writes only)
app_credit        out  1      one input entry taken (``MB_APPEND_DEPTH``)
slot_credit       out  8      2 bits per slice: slots returned this cycle (0 to 2)
rep_valid         out  1      replay command
rep_write         out  1
rep_addr          out  20     ``{frame, line}``
rep_host_tag      out  16
rep_data          out  512
rep_be            out  64
rep_last          out  1      last command of the list
rep_slice         out  2
rep_entry         out  6
rep_credit        in   1      one entry of the top's replay FIFO freed (``REPLAY_FIFO_DEPTH``)
scan_en           in   1
scan_in           in   14     one bit a chain (``MISSBUF_SCAN_CHAINS``)
scan_out          out  14     ``MISSBUF_SCAN_CHAINS``
================  ===  =====  =============================================================

Slots are a common pool of 256. The credits that each slice holds keep its use
to 64, so a slice that waits for slots never blocks another slice's triggers.

Top (``pcm_top``)
-----------------

The external ports are those of ``interface.rst``. The top adds ``scan_en``,
``scan_mode``, ``scan_in[SCAN_CHAINS-1:0]`` and ``scan_out[SCAN_CHAINS-1:0]``.
Chains are numbered slice 0 to 3 first (``SLICE_SCAN_CHAINS`` each), then the
miss buffer, then the top's ``clk``, ``hclk`` and ``clk_sensor`` chains.

Inside the top:

- ``pcm_ingress`` registers the west request, takes a write buffer slot for each
  write and sends the request to its slice when it holds a credit of that slice.
  ``cxl_req_ready`` is low while the core is in reset, while any partition has
  ``init_done`` low, or while the register cannot take another request.
- ``pcm_write_buffer`` holds 12 slots of 512 data bits and 64 byte enables, each
  behind its own ``pcm_clock_gate``, with one read port shared by DRAM issue and
  miss buffer copy. A slot is freed when its hit write is accepted on the east
  edge or its line is accepted by the miss buffer.
- ``pcm_dram_arbiter`` takes the four slices' hit FIFOs and the replay FIFO,
  reads the write buffer for a hit write, and drives the east command port.
  When a replay command with ``rep_last`` is accepted on the east edge it sends
  ``done_valid`` to that slice. It counts each slice's hit commands accepted on
  the east edge for the flash fences, and sends a write completion for every hit
  write it issues.
- The append path takes the four slices' append FIFOs in turn, reads the write
  buffer for a line that is a write, and forwards it to the miss buffer. It sends
  a write completion for every write line that the miss buffer takes.
- ``pcm_read_return`` drives the completion port from DRAM read data (priority)
  and the 16-entry write completion queue. It drops and counts read data from an
  old epoch.
- ``pcm_flash_queue`` arbitrates the slices' flash commands into the 64-entry
  queue in the two-port register file once each command's fence is reached, and
  routes completions back by tag, dropping and counting those of an old epoch.
- ``pcm_ahb_registers``, ``pcm_sensor_interface``, ``pcm_clock_divider`` and the
  sensor black box ``pcm_thermal_sensor`` (instance ``u_sensor``).
- ``pcm_bus_stage`` register stages on the long 512-bit paths.

Wrappers
--------

============================  =================================================
module                        contents
============================  =================================================
``pcm_sram_256x64``           ``fakeram_256x64`` behind its own clock gate
``pcm_sram_256x128``          ``fakeram_256x128`` behind its own clock gate
``pcm_sram_256x34``           ``fakeram7_256x34`` behind its own clock gate
``pcm_regfile_64x64``         ``fakeregfile_64x64``, both clocks gated
``pcm_clock_gate``            ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
``pcm_clock_mux``             kit cells that select ``clk`` in ``scan_mode``
``pcm_sync``                  two-flop synchronizer
``pcm_reset_sync``            reset synchronizer with two retiming flops
============================  =================================================

The SRAM wrappers open the clock gate only in a cycle with an access, because
the SRAM views charge 1.345 pJ on every clock edge.
