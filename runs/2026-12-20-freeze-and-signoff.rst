RTL freeze and the whole sign-off of every level
================================================

This record covers the last RTL change before freeze, the repairs that the
top's layout needed after it, and the whole sign-off runs of the three
levels (runs eco-1, route-4, route-5 and signoff-3 to signoff-6 in
``runs/runs.csv``).

Repair stage of the top
-----------------------

The quick check of the routed top (se-1) had left a hold miss of 259 ps on
the scan link from the clock divider's register to the sensor interface,
and a slew of 0.381 ns against 0.32 ns on the far loads of ``scan_mode``.
The top's final stage now runs ``flow/eco.tcl`` on the routed database. It
gives each endpoint that misses hold on a shared net a buffer of its own,
drives the far loads of ``scan_mode`` through six repeaters placed on the
net's path down the west strip and along the spine (the partitions leave
the top only M7 north-south over them, so the net cannot cross a slice),
mends the endpoints that still miss hold, and routes the changed nets. On
the route-3 layout (eco-1) it took hold from -255.4 to +10.5 ps with no
router violation.

Last RTL change
---------------

Three testbench cases failed on the slice, two of them listed misses and
one found while fixing them::

  plru_behind_hit.case:14: fetch of page 0.42.9 into way 0 with entry 0, expected way 4 and entry 0

A miss directly behind a hit or an allocation in its set took its victim
from the PLRU bits before that update, a miss behind one with a clean
victim skipped the highest free entry, and a request behind an append to
the page allocated just ahead skipped the lowest free entry and the empty
way. Stage 2 now picks a second victim from the bits that stage 3 writes
and takes it when the sets match, reserves the eviction entry only for a
dirty victim, and predicts no allocation behind a possible allocation for
its own page. Synthesis of the slice then met 1 GHz with 3 ps to spare
(15,682 cells). The RTL is frozen after this change.

Top after the change
--------------------

With the new slice views the top's global route missed setup by 141.5 ps on
the first flop of the hclk scan chain, the acknowledge synchronizer's first
stage, because the functional SDC timed every ``scan_in`` on ``clk``::

  u_ahb_registers.u_acknowledge_sync.first_stage$_DFF_P_/SI  3997.8  4139.2  -141.5 (VIOLATED)

The hclk chain's ports are now timed on ``hclk``, which also removes the
crossing from its last flop to ``scan_out[62]``. The next run showed the
divider's scan link again, now into ``u_clock_divider.count[0]``, 466 ps
short at the tree stage. Hold repair cannot pad a net that feeds a clock's
source and spent 13,471 buffers at the tree and 16,174 on the global routes
before it gave up. The tree stage now gives each scan input on the fan-in
of a generated clock's source a buffer of its own before hold repair. The
repair stage's own hold repair is held to the endpoints that miss, after a
repair to the 10 ps margin had spent 3,482 buffers on endpoints 0.01 ps
short of it.

==========================  =============  ===============  =============
figure (flow, SS setup)      ``pcm_slice``  ``pcm_missbuf``  ``pcm_top``
==========================  =============  ===============  =============
placed setup WNS (ps)        +53.0          +51.1            +9.4
tree setup WNS (ps)          +4.7           +28.5            -49.8
routed setup WNS (ps)        +102.4         +79.3            +36.1
routed hold WNS (ps)         +13.2          +11.8            +10.0
router violations            0              0                0
placed cells                 16,670         17,650           56,094
final cells                  17,973         24,904           92,567
==========================  =============  ===============  =============

Sign-off
--------

The partitions' whole runs on the frozen RTL read::

  SIGNOFF PASS pcm_missbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS pcm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice's first run on its new layout (signoff-4) failed only record,
because its setup figure had moved from 0.088 to 0.123 ns; the next run
(signoff-5) recorded it. Two earlier runs do not count: the slice's
signoff-3 passed on the layout before the RTL change, and the miss
buffer's signoff-3 was started before that change and read the new
test cases against the old RTL halfway through.

=====================  =============  ===============
figure (sign-off)      ``pcm_slice``  ``pcm_missbuf``
=====================  =============  ===============
setup at SS (ns)       +0.123         +0.090
hold, worst corner     +0.0122        +0.0113
IR drop                0.34%          0.28%
power (mW)             11.56          4.43
SRAM power (mW)        5.41 (seven)   0.87 (six)
lines, branches        100%, 100%     100%, 100%
mutants, all, control  100%, 90%      93.3%, 85%
=====================  =============  ===============

The top's first whole run (signoff-6, on route-5) was stopped after two and a
half hours, with ir, routing, macros, clocks, sdc, constrained, exceptions and
levels still to report. By then it had failed five checks::

  FAIL  structure    4 of 6 items passed
        fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output": hrdata[26], hrdata[27], hrdata[29], hrdata[31], hresp
        fail unread_input: 111 unread inputs not listed under [[allow]] what = "unread_input": flash_cpl_data[10], ...
  FAIL  lvs          1 of 3 items passed
        fail gds/cells: 6 cells differ between the GDS and the database: pcm_slice is not drawn as in its library, ...
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst rebuffer11648/A 0.3342 ns (at most 0.32)
  FAIL  slack        39 of 42 items passed
        fail output_hold/scan_shift/SS: -0.39759 ns (at least 0), u_ahb_registers.stale_shadow[4]$_DFFE_PP_/QN to scan_out[62]
  FAIL  drc          2 of 29 items passed
        fail rule/M1.A.1: 68305 of 'Min. area of M1 : 504nm2' at (298.16, 109.31) in pcm_top, ...

Setup passed in both modes at every corner, and so did functional hold. Lock,
size, design, equiv, rtl, bench, coverage, crossings, placement, gatesim (24
of 24), grid, power, mutants, parasitics and corners passed.

The unread inputs and constant outputs are each fixed by the interface, and
are now listed under ``[[allow]]`` with their reasons; a structure-only run
(st-pcm_top) passes 7 of 7. The lvs miss was the GDS merge: it had cleared the
partitions' kit cells and copied only their shapes, so the top's partitions
held no standard cells, and the DEF reader had mirrored the flipped north
slices about their origin, 100.44 um too low. ``flow/stream.py`` now swaps
each partition's own GDS in for the DEF's copy and places each copy from its
DEF line; the merged slice and miss buffer then hold the same 197 and 166
cells and the same shapes on every layer as their own GDS. The output hold
miss is the scan shift SDC's version of the hclk chain's ports, fixed as in
the functional SDC. The drc markers cluster in the spine under the north row,
where the old stream had put the mirrored slices over the top's own cells. The slew miss sits on a repair buffer whose input the flow's own report
already lists at 0.363 ns: the top skips slew repair on the global routes, and
the repair stage mends only the net of ``scan_mode``.

Flat timing
-----------

``make check-pcm_top-flat-timing`` read the three runs' final netlists and
parasitics (each slice copy's SPEF by path) and fails::

  FAIL flat timing: func SS setup 0.025 ns, hold -0.014 ns; func SS clk insertion differs by 0.104 ns between levels, over 0.050; ...
       scan_shift SS setup 0.227 ns, hold -0.445 ns; ...

The functional hold miss is a DRAM read data port into
``u_read_return.port_data[443]``, whose register is clocked 130 ps after the
mean arrival that the port budgets count from. Flat, that mean includes the
partitions' registers, whose real insertion (0.57 ns in every slice) is 0.10
ns later than the top's registers, which the top's tree balanced against the
partitions' timing views. The scan shift miss is ``scan_out[62]``, the hclk
chain's output, which the scan shift SDC timed on ``clk``. Its ports are now
timed on ``hclk`` in that mode too; on the final layout that gives +133 ps of
hold at the port. The first run of the script had stopped on reading a
partition's SPEF by path, and it now links the top hierarchically.

Mutants
-------

Two new cases (``pool_last_bank``, ``replay_shares_ports``) catch miss buffer
mutants 98, 102 and 108 and top mutant 20. The survivors that remain were
each traced to the ports, and none changes what the specification defines
there:

* slice 109 changes ``append_trigger`` only while ``append_valid`` is low,
  and the append path loads nothing then;
* slice 108 stalls an installation one cycle behind a row write to the other
  bank, and no request can pass it;
* miss buffer 7 writes a byte-enable word that is rewritten before it is
  read, and changes only the byte enables of a replayed read, which carry no
  meaning;
* miss buffer 27 lets a replay win every conflict, which a replay's four
  credits bound, so appends still proceed;
* top 18 keeps RAM data in byte lanes that a write's enables leave off;
* top 94 and 103 raise a slice's ``init_done`` early, while the other slices
  still hold ``core_ready`` low;
* top 97 loads the temperature shadow a few ``hclk`` cycles sooner, which
  still meets the 16-cycle bound on a reading's age.

A test for slice 108 would need a timing rule for installations that the
specification does not give.

Not checked
-----------

The top's whole run was stopped before ir, routing, macros, clocks, sdc,
constrained, exceptions and levels reported, so the top's and the sensor
rail's IR drop are not measured and the target script fails on them. Its lvs
and drc read the GDS from before the stream was fixed. No whole run has yet read the top's new GDS, the ``[[allow]]`` list or
the scan shift SDC, and the top's layout still has the 0.334 ns slew. The
two new test cases were run through bench, coverage and mutants at every
level (ci-function), not through gate simulation. SRAM paths and power rest on
the typical-only memory views and are estimates.
