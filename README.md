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

**Status: release 1.1 is commit `3cbe57a`, the layouts of route-10: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout there gave SIGNOFF PASS for `pcm_slice`, `pcm_missbuf` and `pcm_top`, with every figure recorded by signoff-15 repeated (run release-3). Two of the specification's own targets stay missed: cells and clock insertion.**
The RTL was frozen at commit `a342397`, and the die outline is fixed at
580.64 x 290.32 um (derived in `doc/specification.rst`, Die). Three RTL
changes followed, each with a review or a failing test as its reason: the
top has 34 `clk` scan chains (74 scan ports in all), so that every `clk`
chain of the block holds 527 to 560 flops (`a122443`, review row L1); the AHB
slave drops an address phase that it never loaded while its reset is
asserted, so that a power-up value can neither hold `hreadyout` low through
the reset on a segment where `hready` is the block's own `hreadyout` nor be
performed after it (`d2c6e34`, row L2); and flash commands stay two cycles
apart also after back-pressure (`50a2cbc`, row L3). The flow lets hold repair
alone use the kit's hold-delay cells, as the specification asks (`fac1690`),
and stitches each scan chain one clock gate's flops after another
(`5cdd9c0`), because a scan link between two gates' trees took a hold cell.

Route-10 is the top synthesized and laid out again on the repaired RTL with
that flow; the partitions' stages were unchanged and rebuilt to the layouts
of stitch-1. A second clone with an empty cache built the same three GDS
(`runs/2026-12-22-ahb-reset-and-flash-spacing.rst`). The whole sign-off
with `--record` at `fb6256c` (signoff-15), the three levels side by side,
passed 28 checks for the slice, 28 for
the miss buffer and 31 for the top (its levels check and five planted
faults among them) in 1 h 54 min for the top, and recorded its figures in
`runs/signoff.csv`. The own checks on that run pass, targets apart: scan
shift of every chain, the four-state run and flat timing at SS and FF in
both modes (flat-15). The target script fails on the two pending targets,
cells and clock insertion, so `make signoff` fails there (make exits 2).

Release 1.1: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout at
`3cbe57a`, which built route-10 from an empty cache to the three GDS that
signoff-15 judged, gave SIGNOFF PASS at every level with every recorded figure repeated (run
release-3, `runs/2026-12-23-release-1.1.rst`), and `make handoff` there
builds the 38 hand-off views. Release 1.0 (`b76b9d2`, route-9, release-2)
holds the AHB slave's power-up fault and the flash command spacing fault
that route-10 repairs; integrate release 1.1.

Figures below come from signoff-15 at `fb6256c` and the own checks on it
(flat-15), which release-3 and flat-16 at `3cbe57a` repeated, unless a row
names another run; the testbench figures from the RTL and cases of this
commit.

For chip integration, `doc/integration.rst` gives the neighbours' contracts,
the port and clock budgets, the bump sites, the physical checks and the
hand-off views (`make handoff`), among them each mode's SDC resolved for
tools without the sign-off command's helper.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.0 GHz | setup slack +91.6 ps slice, +67.3 ps miss buffer, +74.3 ps top | signoff-15 |
| hold | 0 ps or more | +13.0 ps slice, +12.7 ps miss buffer, +5.7 ps top (at FF, input port `dram_rd_data[104]`) | signoff-15 |
| hit latency | 10 cycles at most | 9 cycles | testbench `+test=latency` |
| read latency | 5 cycles at most | 2 cycles | testbench `+test=latency` |
| throughput | 64 GB/s | 64.00 GB/s | testbench `+test=workload` |
| cells | about 116,000 | 116,664 synthesized; 152,553 in the final layouts of route-10, 173,881 in those of route-9 (the top's setup repair, hold cells, scan enable trees, port buffers, clock trees; specification, Cells added by the layout) | `make synth-LEVEL`, `make check-targets` on signoff-15, `make cell-classes` on route-9 and route-10 |
| SRAM macros | 35 | 35 | `make check-targets` |
| partition utilization at placement | 53% | 52.9% slice, 52.9% miss buffer | `make check-targets` |
| outline | 2:1 | 580.64 x 290.32 um, fixed at freeze | `doc/specification.rst` |
| SLVT share | 35% at most | 2.7% slice, 0.7% miss buffer, 2.3% top | `make check-targets` on signoff-15 |
| static IR drop, partitions | 0.5% each | 0.38% slice, 0.34% miss buffer | signoff-15 |
| static IR drop, top | 2.5% each core rail | 1.49% `VDD`, 1.53% `VSS` | signoff-15 |
| static IR drop, core rails summed, and sensor rail | 3%, 2% | 1.88% at most; sensor rails 0.31% | `make check-targets` on signoff-15 |
| SRAM power | 3 mW each | 1.333 mW worst (the slice's PLRU file) (estimate: typical-only SRAM views) | `make check-targets` on signoff-15 |
| clock insertion and skew | 500 ps and 50 ps at SS, 300 ps and 30 ps at FF | `clk` reaches a flop after up to 619 ps at SS and 397 ps at FF, and spreads 34 ps over the top's flops at FF (fails); 45 ps over them at SS | `make check-targets` on flat-15 |
| scan shift | every chain, `clk` chains within 10% of each other | 74 chains at the top, 6 in the slice, 14 in the miss buffer, every `clk` chain 527 to 560 flops, shift in exactly their length through the final netlists | `make check-LEVEL-scan-shift` on signoff-15 |
| no unknown control output after reset | none | 0 over 2,563 `clk` and 639 `hclk` cycles | `make check-pcm_top-four-state` on signoff-15 |
| flat timing across the levels | met, levels' clocks within 50 ps | setup +65 ps (SS), hold +10 ps (FF), clock offset 16 ps at SS and 9 ps at FF | flat-15 |

Run names are those of `runs/runs.csv`, whose records in `runs/` give the
causes, fixes and report lines; `runs/signoff.csv` holds the figures that the
sign-off command recorded. Figures that rest on the typical-only SRAM views
are estimates. The synthesized total sets `MSHR_ENTRIES` to 18; the placed and
final totals are above the requirement's estimate because of what placement,
the clock trees and hold repair add.

## What is closed and what is open

Closed:

- the specification, interface, integration notes and review table in `doc/`,
  with RTL freeze, the die outline, the clock balance between the levels and
  the clock trees' skew and insertion budget in the specification
- the two Murphi models (`make model`), whose removed fixes each give a
  counterexample (`make model-faults`), each played as a testbench case
- the RTL of every unit at full size; the testbench's runs pass, with 100% of
  lines at every level, and every listed testbench miss fixed before freeze
- constraints of both modes at every level, synthesis with equivalence proofs,
  floorplans, power grids with bump pads inside the outline, scan chains
  balanced across the levels, placement, clock trees balanced between the
  levels, routing, hold repair with the hold-delay cells, the top's repair
  stage and GDS of every level, with the partitions' GDS merged into the top's
- the AHB slave's state at power-up and the flash command spacing after
  back-pressure (review rows L2 and L3), each with a test that fails on the
  RTL before its repair (`make check-pcm_top-ahb-power-up`, run by CI, and
  the bench's flash port rule with the case
  `flash_commands_after_back_pressure`)
- the whole sign-off of route-10, this commit's layouts, with `--record` at
  `fb6256c`: SIGNOFF PASS at all three levels (signoff-15)
- release 1.1 at `3cbe57a` (route-10): `make signoff SIGNOFF_FLAGS=--release`
  from a clean checkout, SIGNOFF PASS at all three levels with every recorded
  figure repeated (release-3); the hand-off views built at that commit
  (release 1.0 at `b76b9d2`, route-9, release-2, holds faults L2 and L3)
- the four-state simulation, the scan shift of every chain of every level,
  flat timing across the levels, and the cells of every level by class
  (`make cell-classes`)
- a planted fault for each own check, which the check catches under
  `signoff run --only faults` (specification, Faults of the own checks), and
  the committed sensor views compared with their generator's (`--only rebuilt`)
- the hand-off views (`make handoff`), with each mode's SDC also resolved on
  the final layout, and the integration notes

Open:

- the final total of 152,553 cells in route-10 (173,881 in route-9) against
  the requirement's estimate of about 116,000 (`targets-cells`)
- the clock insertion over the specification's budget (`targets-clock-trees`;
  three attempts at a shorter top tree are in `runs/2026-12-21-top-clock-tree.rst`,
  and a fourth, copies of the large clock gates, with a trace of the latest
  branch in `runs/2026-12-22-clock-gate-copies.rst`; its script,
  `scripts/clock_gate_copies.tcl`, stands outside the flow and runs on the
  placed top of stitch-1 at `3adf347`)
- six surviving mutants, none of which changes a port where the interface
  gives it a meaning or a bound (`mutant-survivors`)

Each open item with a key stands in `signoff/pending` with its figure.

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
| `make signoff` | every level to GDS, `signoff run` on the three levels side by side (`SIGNOFF_FLAGS` adds options such as `--record` or `--release`), then the own checks |
| `make model` | both Murphi models, outside CI |
| `make own-checks` | scan shift, four-state simulation, flat timing and target scripts |
| `make views-sensor` | the sensor's LEF and Liberty from their generator, in `build/sensor/`, for the top's sign-off to compare |
| `make cell-classes` | cells of every level, synthesized, placed and final, by the step that added them |
| `make corner-slack-LEVEL` | setup and hold of a final layout, timed one corner at a time |
| `make picture` | `doc/layout.png` from the routed top |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and resolved SDC of every level, and the sensor's views, in `build/handoff/` |
| `.ci/run` | the checks that every landing passes, coverage among them |

Every level is judged by `signoff run signoff/LEVEL.toml`; `make signoff`
writes each run to `build/signoff/full-LEVEL`, where the top and the own
checks read them.
