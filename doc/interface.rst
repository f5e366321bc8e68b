Interface
=========

The block has four neighbours. The CXL transaction layer abuts the west edge and
sends 64-byte line requests, and takes read data and completions back. The DRAM
controller on the east edge takes line commands and returns tagged read data,
and the flash back-end, farther east, takes 64-bit page commands and returns
64-bit completions. The AHB-Lite fabric on the north edge reaches the registers
on its own clock, and ``ot_alarm`` leaves on the north edge too. Every input is
captured by a register near its pin, and every output is a register or a small
function of registers, so no path runs from an input to an output within a
cycle.

External ports
--------------

===============  ===  ===========  =====  ==============================================
port             dir  width        clock  meaning
===============  ===  ===========  =====  ==============================================
clk              in   1            \-     core clock, 1.0 GHz
rst_n            in   1            \-     core reset, asserted low, asynchronous
hclk             in   1            \-     AHB fabric clock, 250 MHz, asynchronous to clk
hresetn          in   1            \-     AHB reset, asserted low, asynchronous
cxl_req_valid    in   1            clk    \-
cxl_req_ready    out  1            clk    \-
cxl_req_write    in   1            clk    1 for a write
cxl_req_addr     in   39           clk    line address
cxl_req_tag      in   16           clk    host tag, returned in the completion
cxl_req_data     in   512          clk    write data
cxl_req_be       in   64           clk    byte enables of a write
cxl_cpl_valid    out  1            clk    \-
cxl_cpl_ready    in   1            clk    \-
cxl_cpl_write    out  1            clk    the request's write bit, also for a refused
                                          request
cxl_cpl_tag      out  16           clk    \-
cxl_cpl_data     out  512          clk    read data, zero for a write completion
cxl_cpl_status   out  1            clk    1 when the request was refused (CONTROL.ENABLE
                                          low)
dram_cmd_valid   out  1            clk    \-
dram_cmd_ready   in   1            clk    \-
dram_cmd_write   out  1            clk    \-
dram_cmd_addr    out  20           clk    ``{frame, line}``
dram_cmd_tag     out  17           clk    ``{epoch, host tag}``
dram_cmd_data    out  512          clk    \-
dram_cmd_be      out  64           clk    \-
dram_rd_valid    in   1            clk    \-
dram_rd_ready    out  1            clk    \-
dram_rd_tag      in   17           clk    \-
dram_rd_data     in   512          clk    \-
flash_cmd_valid  out  1            clk    \-
flash_cmd_ready  in   1            clk    \-
flash_cmd_data   out  64           clk    see the microarchitecture page
flash_cpl_valid  in   1            clk    \-
flash_cpl_ready  out  1            clk    \-
flash_cpl_data   in   64           clk    \-
haddr            in   32           hclk   \-
htrans           in   2            hclk   \-
hwrite           in   1            hclk   \-
hsize            in   3            hclk   \-
hburst           in   3            hclk   \-
hprot            in   4            hclk   \-
hmastlock        in   1            hclk   \-
hwdata           in   32           hclk   \-
hsel             in   1            hclk   \-
hready           in   1            hclk   \-
hrdata           out  32           hclk   \-
hreadyout        out  1            hclk   \-
hresp            out  1            hclk   \-
ot_alarm         out  1            clk    over-temperature alarm, low while scan_mode is
                                          high
scan_en          in   1            \-     scan shift enable
scan_mode        in   1            \-     test mode
scan_in          in   74           \-     one bit a chain (``SCAN_CHAINS``), numbered as
                                          the specification's Test section gives
scan_out         out  74           \-     \-
===============  ===  ===========  =====  ==============================================

Transfers
---------

The CXL, DRAM and flash ports are valid/ready channels on ``clk``. A transfer
takes place at a rising edge of ``clk`` at which both valid and ready are high.
The sender raises valid without waiting for ready, and then keeps valid high and
the payload stable until the transfer. Only a reset of the sender may withdraw a
valid. The receiver may raise and lower ready at any time, also while valid is
low. Payload fields that a transfer does not use (the data and byte enables of a
read) carry no meaning.

A ready output of this block is high only when the register behind the port can
take a transfer at the next edge, and it never depends on the valid or payload
of the same cycle. It is computed a cycle ahead, so it may stay low for a cycle
after room appears. The block never drops a transfer that it has accepted,
except at a core reset, and never refuses one by any other means than a low
ready.

Host requests
~~~~~~~~~~~~~

A request names a line by ``cxl_req_addr`` (bits 38:6 the page, bits 5:0 the
line). For a write, ``cxl_req_be`` bit i enables ``cxl_req_data`` bits 8i+7:8i,
and only enabled bytes change. A write with no byte enabled is served like any
other write and changes no byte, although it marks its page dirty.
``cxl_req_tag`` is carried to the completion and never interpreted.

``cxl_req_ready`` is low during a core reset and its initialization, and while
the ingress register holds a request that it cannot pass on. A request waits
there while its slice has no input queue credit, while a write finds no free
write buffer slot, or while a write or a refused request finds no free entry in
the write completion queue. A waiting request holds up every later request,
whatever its slice.

Completions
~~~~~~~~~~~

Every accepted request gets exactly one completion, with its tag, except at a
core reset. ``cxl_cpl_write`` tells a write completion from a read completion. A
read completion carries the line in ``cxl_cpl_data``, and a write completion
carries zero data. ``cxl_cpl_status`` is 1 only for a request refused because
CONTROL.ENABLE was low, and a refused read carries zero data.

A write is completed when its DRAM command is accepted on the east edge (a hit)
or when its line is sent to the miss buffer (a miss). A completion says that the
write is ordered ahead of every request accepted after it, not that the data is
in DRAM. Completions leave in no fixed order. DRAM read data takes the port
ahead of the write completion queue, which holds the completions of writes and
refused requests. The ingress reserves a queue entry for each of these, so the
queue never overflows. ``cxl_cpl_ready`` may be held low for any time. The block
then fills its four-line read buffer and holds ``dram_rd_ready`` low.

DRAM commands and read data
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DRAM command names a line in the cache by ``dram_cmd_addr`` (``{slice, set,
way, line}``). A write carries the data and byte enables to write. A write that
the miss buffer merged carries the merged data and the OR of the byte enables. The
byte enables and data of a read carry no meaning. ``dram_cmd_tag`` is the host tag of the request
with the reset epoch in bit 16. Commands of one slice's hits leave in the order
the slice decided them, and the commands of one replayed list in list order.

The DRAM controller answers every read command with one transfer on
``dram_rd_*`` that carries the command's tag, and answers no write command. Read
data may come back in any order. Read data whose tag bit 16 differs from the
current epoch is accepted, dropped and counted in STALE_COUNT. Read data of the
current epoch is completed to the host with ``dram_rd_tag`` bits 15:0 as its
tag.

Flash commands and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flash_cmd_data`` holds a fetch (NAND page to frame) or an eviction (frame to
NAND page), with the frame, the 33-bit page number, the epoch, the slice and the
miss-status entry. Its layout and that of ``flash_cpl_data`` are in the
microarchitecture page. The back-end answers every command with one completion
that returns bits 63 and 8:0 of the command. Completions may come back in any
order. A completion whose epoch bit differs from the current epoch is accepted,
dropped and counted in STALE_COUNT. A fetch completion of the current epoch that
names an entry which is not fetching is ignored. An eviction completion is not
checked, and one that names an entry with no eviction outstanding frees that
entry and corrupts the slice's state.

Each slice's flash commands leave in the order the slice queued them, and a
command enters the common 64-entry queue only after every hit command that its
slice decided before it has been accepted on the east edge. Commands then leave
in queue order, at most one every two cycles.

AHB-Lite
~~~~~~~~

The registers are an AHB-Lite slave on ``hclk``. A transfer starts in an address
phase in which ``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ).
IDLE and BUSY are ignored, and every beat of a burst is a single transfer.
``hburst``, ``hprot`` and ``hmastlock`` are ignored, and ``haddr`` bits 7:2 pick
the register, so the map repeats every 256 bytes. A write with ``hsize`` other
than a word is ignored, and a read of any size returns the whole word. Outside
reset the data phase has no wait state. ``hresp`` is always OKAY. ``hrdata`` and
``hreadyout`` are decoded from registers in the data phase.

Over-temperature alarm
~~~~~~~~~~~~~~~~~~~~~~

The sensor delivers a reading every 16 cycles of ``clk_sensor`` (320 ns). The
sensor interface compares each reading's temperature code with OT_THRESHOLD as
the reading arrives, and keeps the result until the next reading. A new
threshold counts from the next reading. ``ot_alarm`` is high while that result
is 1 and CONTROL.ALARM_ENABLE is 1. It is low while ``scan_mode`` is high,
during a core reset, and after it until the first reading that follows the
settling time of the sensor domain (see the specification).

Scan
~~~~

``scan_mode`` is high in test mode and low in functional mode, where ``scan_en``
must be low too. With ``scan_en`` high every clock gate is open and each chain
shifts from ``scan_in`` to ``scan_out`` on its clock. Chains invert.

Registers
---------

Word registers at ``haddr[7:2]``. Only 32-bit accesses are defined. Unmapped
offsets read zero and ignore writes, with an OKAY response.

======  ============  ======  ==========  ===========================================================
offset  name          access  reset       fields
======  ============  ======  ==========  ===========================================================
0x00    ID            RO      0x50434D01  identification
0x04    CONTROL       RW      0x00000003  bit 0 ENABLE (requests are served), bit 1 ALARM_ENABLE
0x08    STATUS        RO      \-          bit 0 CORE_RESET (core in reset or invalidation walk
                                          running), bit 1 OT_ALARM, bit 2 SENSOR_VALID (a reading has
                                          arrived)
0x0C    OT_THRESHOLD  RW      0x00000300  bits 9:0, alarm when the temperature code is at least this
0x10    SENSOR        RO      0           bits 9:0 temperature code, bits 25:16 voltage code
0x14    STALE_COUNT   RW      0           bits 15:0, responses dropped as from an old epoch,
                                          saturating at 0xFFFF, and any write clears it
======  ============  ======  ==========  ===========================================================

CONTROL and OT_THRESHOLD are held in the ``hclk`` domain, reset by ``hresetn``
only, and copied into the core domain through the request and acknowledge
crossing. STATUS, SENSOR and STALE_COUNT are core values copied back through the
same crossing. While the core is in reset, STATUS reads CORE_RESET as 1 and
SENSOR and STALE_COUNT read 0.

Bits that the table does not name read zero and ignore writes. A read of CONTROL
or OT_THRESHOLD returns the last value written, at once. A write to them reaches
the core within 12 cycles of ``hclk``, counted from the ``hclk`` edge that ends
the write's data phase to the ``clk`` edge at which the core's copy changes. A
read of a core value returns a copy at most 16 cycles of ``hclk`` old, so both
codes of a SENSOR read come from one reading. STATUS.OT_ALARM is the result of the latest comparison, whatever
ALARM_ENABLE, and STATUS.CORE_RESET follows the core through a two-flop
synchronizer. While CORE_RESET reads 1, OT_ALARM, SENSOR_VALID, SENSOR and
STALE_COUNT read 0.

STALE_COUNT counts both DRAM read data and flash completions, up to two a cycle,
from the end of each core reset. A write to it reads back as zero at once and
clears the core's counter when the crossing delivers it, so responses dropped
before that are cleared too, and one dropped in the cycle the clear arrives is
counted. An AHB reset alone does not clear the core's counter, although reads
return 0 until the first round of the crossing after the reset. A clear that is
still crossing when ``hresetn`` is asserted may be lost, and the count from
before it then reads back after the reset.

Reset at the ports
------------------

=======================================  =================================  ===========================================================
port                                     during its domain's reset          afterwards
=======================================  =================================  ===========================================================
``cxl_req_ready``                        low                                high after the 266th rising edge of ``clk`` that follows
                                                                            the rise of ``rst_n``, once every partition has finished
                                                                            initializing, or later while CONTROL has not yet crossed
                                                                            (X9)
``dram_rd_ready``, ``flash_cpl_ready``   low                                high together with ``cxl_req_ready``
``cxl_cpl_valid``                        low, and a completion offered at   completions only for requests accepted after the reset
                                         the assertion is withdrawn
``dram_cmd_valid``, ``flash_cmd_valid``  low, and a command offered at the  commands only for requests accepted after the reset
                                         assertion is withdrawn
``ot_alarm``                             low                                follows the first reading after the sensor domain has
                                                                            settled
``hreadyout``                            high, or low while a transfer      the captured transfer is performed in the first cycle after
                                         captured during reset waits        the reset ends
``hresp``                                OKAY                               OKAY
=======================================  =================================  ===========================================================

The core reset is synchronized on ``clk``. The ready outputs fall after the
second rising edge of ``clk`` that follows the fall of ``rst_n``, and the valid
outputs one edge later. A request or response accepted at those edges is lost
with everything else in flight. The release reaches the top after the fourth
rising edge that follows the rise of ``rst_n`` and the partitions three edges
later, and the invalidation walk then takes 256 cycles. The AHB reset reaches
the AHB registers after the second rising edge of ``hclk`` that follows the fall
of ``hresetn``, and leaves them after the fourth that follows its rise.

Requests that meet
------------------

The tables give the outcome wherever two requests meet on one line, page, frame
or resource, or say that their order is free. "Accepted" means accepted on the
west port, and "earlier" means accepted earlier. A test can name the case it
covers by the id in the first column.

Same line or page
~~~~~~~~~~~~~~~~~

===  ========================================  ==========================================================
id   case                                      outcome
===  ========================================  ==========================================================
L1   read after an earlier write to the same   the read returns the written bytes, whatever the state of
     line                                      the page and whether or not the write's completion has
                                               left
L2   write after an earlier read to the same   the read returns the data from before the write
     line
L3   two writes to the same line               applied in acceptance order, so a byte enabled in both
                                               ends with the later value, also when the miss buffer
                                               merges them
L4   two reads to the same line                both return the same data unless a write was accepted
                                               between them
L5   requests to one page while its fetch is   appended to the page's list and replayed in acceptance
     pending                                   order after the fetch, so each read sees every earlier
                                               write
L6   request to a page whose replay has        held inside the block and retried until the page is
     started                                   installed, then served as a hit, after every replayed
                                               command
L7   request to a page awaiting eviction (its  waits for the eviction to complete, then the page is
     dirty copy is being written to NAND)      fetched again and the request replayed, so it sees the
                                               evicted data
L8   request to a page whose frame was just    misses, and is treated like a request to a page awaiting
     chosen as a victim                        eviction if the victim was dirty, or fetched again from
                                               NAND if it was clean
L9   write hit to a clean page beside a miss   the miss sees the dirty bit that the write set, and the
     that picks the same way as its victim     page is evicted with the write's data
L10  hit to a frame while a flash command      cannot happen, because a frame stays filling, and so
     names that frame                          misses, from its victim choice until its replay is done
L11  hit to a frame before a flash command     the hit's DRAM command is accepted on the east edge before
     that names it                             the flash command leaves (fence)
L12  completions of any two requests           order free, also for two requests to one line, and a
                                               read's completion may leave before the completion of a
                                               write accepted ahead of it
L13  two outstanding requests with the same    both are served and both completions carry the tag, in no
     host tag                                  defined order
L14  read accepted after a write's completion  returns the written bytes, although the write may still be
     has left                                  in the miss buffer or on its way to DRAM
===  ========================================  ==========================================================

Common resources
~~~~~~~~~~~~~~~~

==  ========================================  ==========================================================
id  case                                      outcome
==  ========================================  ==========================================================
S1  requests of one slice behind a request    the slice's requests wait in order, and the other slices
    that cannot finish                        go on
S2  requests of one slice when its 64 miss    lines wait until a replay frees slots, and replay triggers
    buffer slot credits are in use            still pass
S3  miss with no free miss-status entry, or   waits in the slice until an entry or a way is freed
    a set whose eight ways are all filling
S4  write with no free write buffer slot, or  waits in the ingress with ``cxl_req_ready`` low, holding
    a write or refused request with no free   up every later request
    completion queue entry
S5  four slices competing for the append      taken in round-robin order, and each slice's lines and
    path                                      triggers keep their order
S6  four slices and the miss buffer           granted in round-robin order (slices 0 to 3, then the
    competing for the east command port       replays), starting after the last input granted, and each
                                              input keeps its own order. The order between inputs is
                                              free, because no two of them can hold commands to one
                                              frame
S7  two slices competing for the flash        commands whose fence is reached enter in round-robin order
    command queue                             of the slices, and each slice's commands keep their order.
                                              The order between slices is free
S8  DRAM read data and a write completion in  the read data goes first
    the same cycle
S9  a merge into a list and that list's       a write that arrives before the trigger may merge, and a
    replay trigger                            write after it takes no merge, because the entry no longer
                                              takes lines
==  ========================================  ==========================================================

Resets and registers
~~~~~~~~~~~~~~~~~~~~

===  ========================================  =========================================================
id   case                                      outcome
===  ========================================  =========================================================
X1   request offered while the core is in      waits with ``cxl_req_ready`` low and is accepted in the
     reset or initializing                     first cycle that ready is high
X2   request accepted between the assertion    lost, with no completion
     of ``rst_n`` and its arrival at the
     ingress
X3   response from before a core reset         accepted after the reset, dropped and counted in
     (neighbour breaking the cancel rule)      STALE_COUNT
X4   AHB read during a core reset              ID and the ``hclk`` registers read normally, STATUS reads
                                               CORE_RESET as 1, and SENSOR and STALE_COUNT read 0
X5   AHB write during a core reset             takes effect in the AHB register at once and reaches the
                                               core after the reset ends
X6   AHB transfer in the first cycle after     captured, ``hreadyout`` held low, and performed once the
     ``hresetn`` rises                         AHB registers leave reset
X7   ``hresetn`` alone while the core serves   the core keeps its copies of CONTROL and OT_THRESHOLD
     traffic                                   until the crossing delivers the reset values, and traffic
                                               goes on
X8   CONTROL.ENABLE cleared while requests     a request that left the ingress before the core's copy
     are in flight                             fell completes normally, and later ones complete with
                                               status 1
X9   ``hresetn`` held asserted while the core  ``cxl_req_ready`` stays low until the AHB reset ends and
     leaves a core reset                       CONTROL has crossed
X10  write to STALE_COUNT while stale          responses dropped before the clear reaches the core are
     responses arrive                          cleared with the count, and one dropped in the cycle the
                                               clear arrives is counted
===  ========================================  =========================================================
