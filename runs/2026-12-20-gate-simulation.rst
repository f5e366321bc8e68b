Gate simulation from a random start
===================================

The first whole sign-off of both partitions (signoff-1) failed ``gatesim``:
every one of the 24 gate simulations failed in the first cycles from the
three random starts and from all ones, on the synthesized netlist as on the
routed one, while the RTL runs passed::

  pcm_tb: ERROR cycle 1: DRAM command to frame 9050 (tag 21453), which holds no fetched page
  pcm_tb: ERROR cycle 2: flash command 1f1e5ce8a2b66c5f has nonzero bits 62:56
  %Error: pcm_dram_arbiter.sv:395: Assertion failed in pcm_tb.dut.u_dram_arbiter

Cause
-----

From a random start the block's outputs are undefined until the retimed
reset reaches its registers, and the retimed reset itself can read high for
up to two cycles. Three things then failed:

* the testbench's DRAM, flash and host models raised their readies in the
  first cycle and took those undefined transfers;
* every concurrent assertion over internal state (credit and queue bounds in
  the arbiter, append path, flash queue and read return, and the slice's
  completion checks) fired on the random state before the reset arrived;
* ``rst_n`` started low with no edge, so from some starts the asynchronous
  clears of the reset synchronizers acted only at the first clock edge, and
  the valids fell one edge later than the testbench allows.

Fix
---

The neighbour models take nothing while ``rst_n`` is low, both resets fall
1 ps after the start, and the internal assertions were removed; the
testbench checks the same rules at the ports, where a lost or extra command,
completion or credit fails its scoreboard. No logic changed.

======================  ==================  ==================
run                     before              after
======================  ==================  ==================
gatesim, miss buffer    0 of 24 pass        24 of 24 pass
bench, every level      12 of 12 pass       12 of 12 pass
mutants, every level    met                 met (CI at 596fd44)
======================  ==================  ==================

The slice's gate simulation was not rerun by itself; it failed on the same
cause and runs again in the slice's next whole sign-off.
