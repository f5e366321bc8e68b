Design review
=============

Before any design work the plan was reviewed against the requirements in three
independent passes (ordinary operation, limits with errors and mode changes, and
the budgets), and each finding below was shown with a failing case. The plan was
then fixed, and no requirement was eased. Rows R1 to R12 and the minor rows are
the findings of that review. Rows D1 to D6 are cases found after it and settled
as design decisions before the RTL was written. Rows L1 to L3 were found by
reviews of the implemented design after RTL freeze. The last column names the test
or run that covers each row. A testbench run is named by its plusarg
(``test=directed``), with the case inside it in parentheses.

The protocol model and the pipeline model run with ``make model``, and a model
fault named in the last column is the broken variant of ``make model-faults``
that removes the row's fix and gives a counterexample. The counterexamples are
listed in ``model/README.rst``.

Findings
--------

===  ============================================  ========  ============================================  ====================================
id   failing case                                  severity  fix                                           covered by
===  ============================================  ========  ============================================  ====================================
R1   Two writes to one line of a pending page      serious   The replay trigger travels on the ordered     protocol model faults 6 and 8,
     merge into one slot, the slice counts two               append channel, so no count is kept. A list   ``test=directed`` (merges before and
     appends and the replay reports one, so the              takes no merge after its trigger, and every   across a fetch completion),
     entry is never freed. A write that merges               write is completed when it is copied into     ``test=cases``
     after the replay has read the tail never                the miss buffer.                              (``merge_across_fetch``)
     reaches DRAM.
R2   A request to page P allocates an entry in     serious   Allocations and frees are applied to the      pipeline model fault 3,
     stage 3 while a second request to P is in               match results held in stages 2 and 3.         ``test=directed`` (back-to-back
     stage 2 with no match, so P is cached twice.                                                          misses to one page)
     A request that matched an entry in the cycle
     it was freed appends to a dead list.
R3   A write miss installs its page clean, so a    serious   Each entry has a dirty bit that every         protocol model fault 4,
     later eviction skips the flash write and the            appended write sets, and installation writes  ``test=directed`` (write misses
     data is lost.                                           the way dirty when it is set.                 installed dirty, evicted and read
                                                                                                           back)
R4   Under a steady stream to one page, appends    serious   An entry takes no lines once its fetch        protocol model fault 8,
     keep arriving during the replay, and the                completes, and a request that matches a       ``test=directed`` (writes streaming
     page never returns to the hit path.                     replaying entry is sent back.                 into a page across its fetch
                                                                                                           completion)
R5   A page installed valid at fetch completion    serious   The way stays filling until the entry is      protocol model fault 5,
     is chosen as a victim by a miss in its set              freed after the replay.                       ``test=directed`` (full set of
     before its replayed writes land, and the                                                              filling ways), ``test=stress``
     next fetch overwrites them.
R6   A fill written outside the pipeline and a     serious   Installation passes through stages 1 to 3,    pipeline model faults 1 and 2,
     dirty-bit write from stage 3 each write back            and stage 3 forwards the row it writes to     ``test=directed`` (installation
     a stale copy of the other's way, because the            stages 1 and 2.                               beside write hits to its set)
     tag SRAMs have no write mask. A way or a
     dirty bit is lost.
R7   With ``rst_n`` alone in mid-traffic, old      serious   A reset epoch bit in every DRAM and flash     ``test=reset_core`` (``rst_n`` in
     DRAM read data and flash completions wait               tag, and old responses are dropped and        mid-traffic and during the walk, an
     behind low readies and are taken as new                 counted. Readies fall with the synchronized   access in the first cycle after it),
     after the walk. A request can also be                   reset. The east neighbours cancel their       ``test=epoch``
     accepted in the edge that begins the reset.             responses at ``rst_n``.
R8   A dirty victim requested again has two        serious   At most one entry matches a page, and the     protocol model faults 7 and 9,
     entries matching its page, so lines are                 waiting entry takes the match over.           ``test=directed`` (dirty page
     appended to the eviction entry, which never                                                           requested again while its eviction
     replays.                                                                                              is outstanding), ``test=cases``
                                                                                                           (``reread_evicted_dirty``)
R9   The SRAM views charge 1.345 pJ on every       serious   A clock gate on every SRAM clock pin, opened  per-SRAM power script on the
     clock edge whatever the enable, so an                   only on an access.                            sign-off power report of the
     ungated macro draws 2.8 mW and a two-port                                                             workload
     file 5.5 mW against the 3 mW limit.
R10  About 1,780 east-west wires meet 1,367        serious   A 70 um spine (die about 580 x 290 um), with  global-route congestion map of the
     usable M4 and M6 tracks in a 50 um spine,               the buses turning south-east before the       first top-level run
     and far fewer at the sensor, where only M6              sensor ring.
     crosses.
R11  The write buffer, port registers, bus stages  serious   Expect about 18,000 cells at the top, allow   cell counts of the first synthesis
     and read mux already give 14,500 cells at               the hold-delay cells, and report synthesized  and placement
     the top, and the fakeram inputs need about              and placed counts apart.
     five hold buffers each.
R12  Bumps alternating on a 50 um grid stand 71    serious   A 35 um bump grid, and 2.5% in the top with   sign-off IR check at each level, and
     um apart for each rail, and the top's drop              0.5% in each partition.                       the sum across levels
     is about 2.2% against its share.
m1   The hit path had no cycle count, and any      minor     Cycle table in the specification, and         ``test=latency`` (``FIGURE
     three extra registers broke the 10-cycle                partition ports registered inside only.       hit_latency_cycles``)
     bound.
m2   Eight queued write completions lost 0.6% of   minor     A 16-entry write completion queue.            ``test=workload`` (``FIGURE
     cycles on the workload.                                                                               throughput_gbps``)
m3   Acceptance at the east edge did not order     minor     Integration rule for the DRAM controller.     ``integration.rst``, and the
     commands across the DRAM controller's two                                                             testbench's DRAM model
     ports.
m4   A miss whose eight ways were all filling had  minor     The miss is sent back, and the eviction is    protocol and pipeline models,
     no victim, and the eviction order was                   queued ahead of the fetch.                    ``test=directed`` (a ninth page to a
     unstated.                                                                                             set of filling ways)
m5   ``ot_alarm`` toggled with scan data in        minor     Held low while ``scan_mode`` is high.         ``test=registers`` (``scan_mode``
     ``scan_shift``.                                                                                       holds ``ot_alarm`` low), scan shift
                                                                                                           simulation
m6   The ``clk_sensor`` logic could leave reset    minor     A reset synchronizer of its own.              four-state simulation
     before its first edge.
m7   Six tag SRAMs with their pins on one edge     minor     Three mirrored pairs around pin channels.     floorplan check
     spanned 252 um.
m8   A 48 um gap north of the sensor exceeded the  minor     The AHB registers and the sensor interface    floorplan check
     12 um channel limit.                                    are placed there.
m9   One balance rule across clock domains forced  minor     Chains are balanced within each clock         scan chain report
     about 60 chains at the top.                             domain.
D1   The asynchronous assertion of ``rst_n``       serious   ``pcm_reset_sync`` retimes the assertion      ``test=reset_core``, four-state
     reaches synchronous-reset logic unevenly                through two unscanned flops, and only its     simulation
     within a cycle, and a flash command half                output drives resets and ready gates. The
     taken by the queue is corrupted.                        partitions get the reset through equal
                                                             register stages.
D2   Reads to four pages of one slice take all     serious   64 slot credits in each slice. A line needs   protocol model fault 1 (deadlock),
     256 miss buffer slots, a fifth page's lines             one and a trigger none, and the miss buffer   ``test=ordering`` (reads to four
     block the append channel, and the four                  returns a credit on replay or at once on a    pages of one slice, then a fifth)
     replay triggers behind them never arrive.               merge.
D3   A send-back flushes an installation in stage  serious   A send-back never flushes an installation.    pipeline model fault 4,
     1 or 2, and a request that is sent back on              It continues to stage 3, and only input       ``test=ordering`` (send-backs while
     every pass keeps the installation from ever             queue requests are flushed and reread.        an installation passes the pipeline)
     reaching stage 3, so the entry is never
     freed.
D4   After two core resets the epoch bit is back   serious   The DRAM controller and the flash back-end    ``integration.rst``, ``test=epoch``
     at its old value, so a response from before             cancel the responses of every command         (old responses delivered after
     the first reset is taken as current.                    outstanding at ``rst_n``. The epoch bit       ``rst_n``, dropped and counted)
                                                             still catches a neighbour that breaks this
                                                             across one reset.
D5   An AHB write in the first cycle after         serious   The address-phase capture registers are       ``test=reset_ahb`` (a write in the
     ``hresetn`` rises, with ``hready`` high from            outside the synchronized reset. A captured    first cycle after release)
     another slave, meets a slave still in its               transfer holds ``hreadyout`` low and is
     synchronized reset and is silently lost.                performed after the reset ends.
D6   A dirty page is evicted, ``rst_n`` is         serious   The back-end executes the commands that name  ``integration.rst``,
     asserted, and the page is requested again.              one NAND page in queue order, whatever their  ``test=reset_core`` (a dirty page
     The new fetch overtakes the eviction in the             frames, also across ``rst_n``.                evicted, ``rst_n``, the page written
     back-end and reads stale NAND data.                                                                   again)
L1   The top's 24 ``clk`` chains held 775 and 776  minor     The top has 34 ``clk`` chains (547 and 548    ``make check-pcm_top-scan-shift``,
     flops against the partitions' 527 to 560, so            flops), and every ``clk`` chain of the        which fails when the ``clk`` chains
     every scan load took 776 shift cycles where             block lies within 10% of every other.         of the levels differ by more than
     the slices need 560.                                                                                  10%
L2   With ``hready`` taken from the block's own    serious   Until the release has passed the AHB reset    ``make check-pcm_top-ahb-power-up``
     ``hreadyout``, a power-up pending address               synchronizer's second flop, the slave drops   (pending CONTROL and OT_THRESHOLD
     phase held ``hreadyout`` low through the                an address phase that it did not load at the  writes at power-up), ``test=reset_ahb``
     reset and was performed after it as a                   edge before while ``hready`` is low.          (write in the first cycle after
     write that no master started.                                                                         ``hresetn``)
L3   After back-pressure on ``flash_cmd_ready``,   minor     The command register loads only while empty   every run, whose flash model fails two
     two flash commands left on consecutive                  and stays empty for the cycle after each      commands taken on consecutive edges;
     edges.                                                  transfer.                                     ``test=cases``
                                                                                                           (``flash_commands_after_back_pressure``)
===  ============================================  ========  ============================================  ====================================

Open weaknesses
---------------

The top synthesizes to about 38,000 cells with 18,718 flops, twice the 18,000
cells that R11 expected, so the total reaches the requirement's 116,000 only
with 18 miss-status entries a slice, near the low end of the accepted 16 to
48. The protocol errors that the models stop on (a line after its
list's trigger, a trigger for an empty list, a completion for an entry in
another state) have no RTL assertion, and an unexpected eviction completion
frees the entry it names. A core reset loses every dirty page whose eviction the
back-end had not yet accepted, and the block has no flush command. The epoch
check covers a neighbour that breaks the cancel rule across one reset only. A
stream of requests held on one slice would draw about 5.5 mW in that slice's
PLRU file, above the 3 mW limit, which holds for the stated workload.
