# Correggio-PCM

Correggio-PCM is the page-cache manager of a CXL memory-expansion SSD
controller. It keeps 4 KB NAND pages in a 64 MiB DRAM cache and turns each
64-byte host read or write into a DRAM line command, or into a page fetch (and
the eviction of a dirty victim) from the flash back-end. Four tag slices of 512
sets by 8 ways look up one request a cycle, a miss buffer holds the lines of
pages still being fetched and replays them in order, and the top holds the
router, write buffer, DRAM arbiter, read return, flash command queue, AHB-Lite
registers and the interface of a thermal and voltage sensor. It is built in
ASAP7 for 1.0 GHz at the SS corner as three levels: `pcm_top`, `pcm_slice`
(placed four times) and `pcm_missbuf`.

![Routed top level](doc/layout.png)

**Status: not signed off.** Every level is routed and streamed to GDS. The
partitions pass every check of their second whole sign-off (run signoff-2)
but record, which failed only on a pending row that the run itself made
stale; the top's whole sign-off has not run yet. The RTL is not frozen.
Figures come from the layouts built with the scripts of commit `87a86a3`,
and the testbench figures from the RTL at that commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0 GHz | routed setup slack +88 ps slice, +90 ps miss buffer (sign-off); +17 ps top (flow) | signoff-2, route-3 |
| hold | 0 ps or more | +12.4 ps slice, +11.3 ps miss buffer; top -259 ps on one scan link | signoff-2, se-1 |
| hit latency | 10 cycles at most | 9 cycles | testbench `+test=latency` |
| read latency | 5 cycles at most | 2 cycles | testbench `+test=latency` |
| throughput | 64 GB/s | 64.00 GB/s | testbench `+test=workload` |
| cells | about 116,000 | 116,344 synthesized; 140,289 placed (taps, scan and port buffers) | `make synth-LEVEL`, `make place-LEVEL` |
| SRAM macros | 35 | 35 | RTL |
| partition utilization at placement | 53% | 52.9% slice, 52.9% miss buffer | `make check-floorplan-LEVEL` |
| outline | 2:1 | 580.6 x 290.3 um, planned; fixed at RTL freeze | `flow/settings.tcl` |
| SLVT share | 35% at most | 2.2% slice, 0.5% miss buffer (placed) | `make check-targets` |
| static IR drop, partitions | 0.5% each | 0.40% slice, 0.28% miss buffer | signoff-1 |
| static IR drop, top and sensor rail | 2.5%, 2% | not measured yet | |
| SRAM power | 3 mW each | 5.4 mW for the slice's seven SRAMs together, estimate | signoff-1 |

Run names are those of `runs/runs.csv`, whose records in `runs/` give the
paths and reports. Figures that rest on the typical-only SRAM views are
estimates. The placed total is above the requirement's estimate because of the
tap cells, the scan enable trees and the port buffers that placement adds; the
synthesized total sets `MSHR_ENTRIES` to 18.

## What is closed and what is open

Closed:

- the specification, interface, integration notes and review table in `doc/`
- the two Murphi models (`make model`), whose removed fixes each give a
  counterexample (`make model-faults`); every counterexample plays as a
  testbench case
- the RTL of every unit at full size, with the testbench's twelve runs passing,
  coverage of 100% of lines and at least 99.8% of branches at every level (a
  coverage run at commit `fd081e7`), and mutants caught (slice 30 of 30,
  miss buffer 28 of 30, top 28 of 30)
- constraints of both modes at every level, synthesis with equivalence proofs,
  floorplans, power grids, scan chains, placement, clock trees, routing and GDS
  of every level
- the four-state simulation and the scan shift simulation of both partitions

Open, each listed in `signoff/pending` with its figure:

- the top's whole sign-off, with a hold miss on the clock divider's scan link, a
  slew miss on `scan_mode` and the levels check
- a clean whole run of each partition, now that its figures are recorded in
  `runs/signoff.csv`
- two listed testbench misses in `tests/cases/known_misses.list`: the PLRU
  victim of a miss directly behind a hit in the same set, and the eviction
  entry of a miss directly behind another miss
- the project's flat timing, the top's scan shift and the target script on the
  routed top; RTL freeze and the die outline

## Building

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout, rumur for `make model`, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder.

| command | result |
|---|---|
| `make synth-LEVEL` | netlist and reports in `build/LEVEL/synth/` |
| `make place-LEVEL` | floorplan, scan, power grid and placement in `build/LEVEL/layout/` |
| `make final-LEVEL` | clock tree, routing, GDS and views in `build/LEVEL/final/` |
| `make model` | both Murphi models, outside CI |
| `make own-checks` | scan shift, four-state simulation, flat timing and target scripts |
| `make picture` | `doc/layout.png` from the routed top |
| `.ci/run` | the checks that every landing passes |

Every level is judged by `signoff run signoff/LEVEL.toml`.
