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

**Status: partitions signed off at the current commit; top not signed off.**
The RTL was frozen at commit `a342397`, and the die outline is fixed at
580.64 x 290.32 um (derived in `doc/specification.rst`, Die). One RTL change
followed, with a design review as its reason: the top now has 34 `clk` scan
chains (74 scan ports in all), so that every `clk` chain of the block holds 527
to 560 flops (`a122443`). The flow now lets hold repair alone use the kit's
hold-delay cells, as the specification asks (`fac1690`).

On the layouts of this commit (route-9), `pcm_slice` and `pcm_missbuf` read
SIGNOFF PASS (signoff-12). The top of this commit is built and checked by the
flow and the own scripts (setup +52.1 ps and hold +12.9 ps in the flow, flat
timing with the flow's extraction +46 ps at SS, every scan chain and the
four-state run pass), but its whole sign-off run, which takes about three and
a half hours here, has not been run on it.

@TOPRUN@

For chip integration, `doc/integration.rst` gives the neighbours' contracts,
the port and clock budgets, the bump sites, the physical checks and the
hand-off views (`make handoff`). Release 1.0 has not been made.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0 GHz | setup slack +123 ps slice, +90 ps miss buffer, top +32 ps (sign-off) | signoff-9 |
| hold | 0 ps or more | +12.2 ps slice, +11.3 ps miss buffer, top +8.8 ps (sign-off) | signoff-9 |
| hit latency | 10 cycles at most | 9 cycles | testbench `+test=latency` |
| read latency | 5 cycles at most | 2 cycles | testbench `+test=latency` |
| throughput | 64 GB/s | 64.00 GB/s | testbench `+test=workload` |
| cells | about 116,000 | 116,735 synthesized; 191,704 in the final layouts (scan enable trees, port buffers, clock trees, hold buffers) | `make synth-LEVEL`, `make check-targets` on signoff-9 |
| SRAM macros | 35 | 35 | `make check-targets` |
| partition utilization at placement | 53% | 52.9% slice, 52.9% miss buffer | `make check-targets` |
| outline | 2:1 | 580.64 x 290.32 um, fixed at freeze | `doc/specification.rst` |
| SLVT share | 35% at most | 1.7% of the final cells | `make check-targets` |
| static IR drop, partitions | 0.5% each | 0.34% slice, 0.28% miss buffer | signoff-9 |
| static IR drop, core rails summed, and sensor rail | 3%, 2% | fails on `VSS`: 2.92% at the top, 3.21% summed through a slice and 3.20% through the miss buffer; `VDD` 2.43% at the top; sensor rails 0.31% | `make check-targets` on signoff-9 |
| SRAM power | 3 mW each | 1.333 mW worst (the slice's PLRU file) (estimate: typical-only SRAM views) | `make check-targets` |
| scan shift | every chain, `clk` chains within 10% of each other | 74 chains at the top (every `clk` chain of the block 527 to 560 flops), 6 in the slice, 14 in the miss buffer, shift in exactly their length through the final netlists | `make check-LEVEL-scan-shift` (top on scan-1) |
| no unknown control output after reset | none | 0 over 2,571 `clk` and 641 `hclk` cycles | `make check-pcm_top-four-state` |
| flat timing across the levels | met, levels' clocks within 50 ps | setup +27 ps, hold +9 ps (FF), clock offset 12 ps (SS) and 3 ps (FF), both modes | `make check-pcm_top-flat-timing` on signoff-9 |

Run names are those of `runs/runs.csv`, whose records in `runs/` give the
causes, fixes and report lines; `runs/signoff.csv` holds the figures that the
sign-off command recorded. Figures that rest on the typical-only SRAM views
are estimates. The synthesized total sets `MSHR_ENTRIES` to 18; the placed and
final totals are above the requirement's estimate because of what placement,
the clock trees and hold repair add.

## What is closed and what is open

Closed:

- the specification, interface, integration notes and review table in `doc/`,
  with RTL freeze, the die outline and the clock balance between the levels
  in the specification
- the two Murphi models (`make model`), whose removed fixes each give a
  counterexample (`make model-faults`), each played as a testbench case
- the RTL of every unit at full size; the testbench's twelve runs pass, with
  100% of lines and branches covered at the partitions, and every listed
  testbench miss fixed before freeze
- constraints of both modes at every level, synthesis with equivalence proofs,
  floorplans, power grids, scan chains, placement, clock trees balanced
  between the levels, routing, the top's repair stage (hold, slew) and GDS of
  every level, with the partitions' GDS merged into the top's
- the whole sign-off of both partitions (SIGNOFF PASS), and a whole run of
  the top to its end (signoff-9)
- the four-state simulation, the scan shift of every chain of every level on
  the final netlists, and flat timing across the levels
- a planted fault for each own check, which the check catches under
  `signoff run --only faults` (specification, Faults of the own checks), and
  the committed sensor views compared with their generator's (`--only rebuilt`)

Open, each listed in `signoff/pending` with its figure:

- the top's sign-off: its last whole run (signoff-9, route-6) fails ir on
  `VSS` (2.92% against 2.5%, at the slices' supply pins; `pcm_top:ir:drop/VSS`),
  and so the summed core drop misses 3% (`targets-ir`); the whole run on
  route-7 is still to come
- the drop with the first and last rows of bump pads kept inside the
  outline (`bump-edge-rows`)
- the final total of 191,704 cells against the requirement's estimate of
  about 116,000 (`targets-cells`)
- six surviving mutants, none of which changes a port where the interface
  gives it a meaning or a bound (`mutant-survivors`)

## Building

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout, rumur for `make model`, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder.

| command | result |
|---|---|
| `make synth-LEVEL` | netlist and reports in `build/LEVEL/synth/` |
| `make place-LEVEL` | floorplan, scan, power grid and placement in `build/LEVEL/layout/` |
| `make final-LEVEL` | clock tree, routing, repair (top), GDS and views in `build/LEVEL/final/` |
| `make signoff` | every level to GDS, `signoff run` on each level in turn, then the own checks |
| `make model` | both Murphi models, outside CI |
| `make own-checks` | scan shift, four-state simulation, flat timing and target scripts |
| `make views-sensor` | the sensor's LEF and Liberty from their generator, in `build/sensor/`, for the top's sign-off to compare |
| `make picture` | `doc/layout.png` from the routed top |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level, and the sensor's views, in `build/handoff/` |
| `.ci/run` | the checks that every landing passes, coverage among them |

Every level is judged by `signoff run signoff/LEVEL.toml`; `make signoff`
writes each run to `build/signoff/full-LEVEL`, where the top and the own
checks read them.
