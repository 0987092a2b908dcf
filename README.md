# gdc: line-bias and group-delay calibrator

gdc measures a pseudo-noise pilot on the four RF paths of a four-antenna
GNSS heading receiver and removes the paths' relative group delay and
carrier phase before the tracking channels. It takes four lanes of 4-bit
I/Q at one sample per cycle and returns four lanes of corrected 8-bit I/Q
8 cycles later. Per lane it has a 16-sample delay line, an N_TAPS real FIR
and a 24-bit NCO rotator, and a 16-lag correlator that accumulates each
epoch into a history SRAM. A shared Kalman engine (bias, drift) and a
shared LMS engine update the NCOs and the taps per temperature bin, from
tables in two more SRAMs. Firmware uses an AHB-Lite slave on hclk.

The block is flat, in sky130hd, at 75 MHz (clk_core, 13.333 ns) at
ss_100C_1v60, with six kit SRAM macros, three clocks (clk_core, hclk,
tclk) and two modes (func, shift).

![Layout of run r05](runs/r05/layout_small.png)

The block is not signed off. Run r05 takes the frozen RTL at full size to
GDS: scan chains, clock trees, global and detailed route, filler cells and
GDS. The whole `signoff run` of r05, in both modes at all three corners,
gives SIGNOFF FAIL, with every miss listed in `signoff/pending`
(`runs/r05/signoff_run.txt`; figures in `runs/signoff.csv`). These pass:
lock, design, bench, coverage, mutants, size, equiv, rtl, crossings,
placement, macros, grid, power (168.83 mW), IR drop, parasitics, corners,
sdc, constrained, exceptions and goals. These fail: structure, antenna,
routing, drc, lvs, electrical, slack, clocks and gatesim. The gatesim miss
was the bench's expectation of SRAM content at power-up; after the bench
fix, `signoff run --only design,bench,gatesim` passes bench and all 24
gatesim runs (`runs/r05/signoff_gatesim_after_bench_fix.txt`). The
structure miss was two AHB-Lite inputs that the slave ignores; they are
now listed under [[allow]]. Run r05's layout was built by the flow files of
commit 2b92fd3, and its sign-off run read the configuration of that commit.

## RTL freeze

The RTL is frozen at commit da18b1a ("Clear the core reset copy from
hresetn in scan mode"). That change came from the scan flush test, which
found chain 7 of run r04 unable to shift. A later RTL change must name the
report, review or failing test behind it.

## Targets and results

Function figures are from `signoff run --only lock,design,bench,coverage,mutants`
on commit da18b1a. Layout figures are from run r05 (`runs/r05.rst`), whose
RTL is that of commit da18b1a, and from the project's own checks on its
routed database (`make checks`, reports in `runs/r05/checks/`).

| Target | Requirement | Measured | Where | State |
|---|---|---|---|---|
| Throughput | 4 complex samples per clk_core cycle | 4.0 (`FIGURE samples_per_cycle`, workload run) | signoff bench | met |
| Bench | every run passes on RTL | 17 of 17 items | signoff bench | met |
| Coverage | 90% lines and branches | 97.3% lines, 96.0% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 control | 100% of 30, 95% of 20 control | signoff mutants | met |
| Setup, ss | 0 ns | func: clk_core +0.12 ns on every functional path, -0.68 ns on the scan_out[0] port budget; hclk +3.78 ns. shift: tclk +15.63 ns (flow's extraction, `runs/r05/final_slack_*.txt`) | r05 final | open (scan_out[0]) |
| Hold, ss and ff | 0 ns | func ff clk_core +0.020 ns, hclk +0.137 ns; shift ff +0.100 ns (flow's extraction) | r05 final | met in the flow's view |
| Utilization at the floorplan | 48% (synthesised cells plus macros over core) | 48.00% | `make check-utilization` | met |
| Placed instances | about 39,000 (estimate) | 79,497 routed (N_TAPS = 4) | r05 | see Sizing |
| Scan chains | 8, within 10%, lockup latch, no chain ending on a synchroniser's first stage | 8 chains of 1,146 to 1,147 flops (0.09%); one lockup latch; flush passes on the final netlist and fails on a broken chain | `make scan-flush`, `make check-scan_balance` | met |
| Clock muxes | side by side near the die centre | (1529.04, 1006.40) and (1534.56, 1006.40) um, under tclk's pin | r05 | met |
| Insertion delay | 3.0 ns target, at most 3.5 ns, both modes, every corner | 7.94 ns ss, 4.46 ns tt, 3.02 ns ff (func clk_core); 7.53 ns ss (shift) | `make check-clock_tree` | missed |
| Skew among unscheduled flops | at most 0.6 ns | 1.60 ns ss, 0.95 ns tt, 0.66 ns ff (func clk_core); 2.95 ns ss (shift) | `make check-clock_tree` | missed |
| Skew schedule | offsets within 2.0 ns, routed within 200 ps | written offsets -0.40 to +0.87 ns at ss; 3 pins routed up to 0.323 ns off their column | `make check-skew_schedule` | missed |
| Hold buffers | under 8% of cell area | 1.39% (1,282 buffers, 12,736 um2) | `make check-hold_buffers` | met |
| Global route | no overflow | 75 gcells at the south SRAMs' top edge | r05 | missed |
| Detailed route | clean | 1,262 violations after five iterations | r05 | missed |
| Antennas | none | 438 nets (repair off) | signoff antenna | missed |
| DRC and LVS | clean | drc: m1.2 and other markers from the unfinished route; lvs: 80 shorts | signoff drc, lvs | missed |
| Static IR drop | 3% per rail, 10 mW per SRAM | 0.38% VDD, 0.37% VSS, fed at the 146 met5 strap ends of each rail on the die edge (typical SRAM views: estimate) | signoff ir | met |

## Sizing and outline

N_TAPS (taps per lane, range 4 to 7) sets most of the variable size. Cells
after synthesis, with the flow's settings (ABC speed script), at commit
3024c00:

| N_TAPS | Synthesised cells |
|---|---|
| 4 | 66,283 |
| 5 | 68,247 |
| 6 | 70,279 |
| 7 | 73,131 |

N_TAPS = 4 is nearest the planned 39,000 placed instances and is the
default. The fixed part (correlators, history control, engines, register
port) is larger than the plan's estimate: the count stays above 39,000 at
every N_TAPS. At commit 3805f4e synthesis gives 67,112 cells
(676,255 um2) and placement 75,185 instances.

The core follows from 48% utilization by the plan's definition:
(676,255 um2 of cells + 1,613,405 um2 of macros) / 0.48 = 4.77 mm2.

| | Width | Height | Area |
|---|---|---|---|
| Core | 2,395.68 um | 1,991.04 um | 4.770 mm2 |
| Die | 2,415.92 um | 2,012.80 um | 4.863 mm2 |

The core is wider than 2,200 um, so u_taps stays in the south row.

## Building and testing

You need these tools, as installed on the project's machines:

- `signoff` (the sign-off command; version 1.6d was used),
- OpenROAD flow scripts in `$FLOW_HOME`, with OpenROAD and KLayout,
- Yosys with the slang frontend built in,
- Verilator 5,
- Python 3 with numpy and pytest,
- the sky130A kit in `$PDK_ROOT`, with its SRAM macros.

| Command | What it does |
|---|---|
| `make test` | The test command: model tests, a check that the committed vectors equal a fresh generation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check and its two faults, a scan flush of the placed netlist, and the own checks on their bad inputs |
| `make place` | Synthesis, floorplan, placement with scan chains, reports and pictures into `build/gdc/` |
| `make cts` | Clock trees, timing repair, reports, the clock-tree picture and the written skew schedule |
| `make route` | Global route with repair, detailed route and filler cells |
| `make final` | Final database, netlist, parasitics, GDS, reports and pictures |
| `make signoff` | Everything above, then a whole `signoff run`, the scan flush and its fault, and the own checks and their faults |
| `make checks` | The own checks on the routed design: utilization by the plan's definition, insertion delay and skew in both modes at three corners, the skew schedule against the routed arrivals, hold-buffer area, chain balance |
| `make scan-flush` | Shifts a pattern through all eight chains of the final netlist and reports their lengths |
| `make early` | `signoff run signoff/gdc.toml --early` on the placed database |
| `make floorplan-check` | The project's check of utilization, macro rows, channels, pin sides, layers, scan flops, chains and lockup latches |
| `sh tests/run_bench.sh [test ...]` | The bench's twelve runs with Verilator, outside signoff |

`.ci/run` installs the Python packages into a virtual environment and
calls `make test`.

`build/` holds every result. Each flow stage reruns only when the hash of
its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `doc/gdc.rst` | The specification (ports, clocks, resets, registers, memories, arithmetic, latencies, floorplan, clocking) |
| `doc/` | Interface rules where requests meet (`interface.rst`), design review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact Python model and its tests |
| `tb/`, `tests/` | Self-checking bench, vector generator and vectors, unit benches |
| `constraints/` | SDC for func, shift and the flow |
| `flow/` | Flow library (`flow/lib/`) and the block's setup, floorplan, grid and clock files (`flow/gdc/`) |
| `signoff/` | Sign-off configuration, the locked limits, pending items |
| `runs/` | Run table and records, with pictures and report excerpts |

## Closed and open

Closed:

- Specification, interface rules and review table, including the six cases
  of the second reading (R-1 to R-6).
- Bit-exact model with 20 tests; six vector cases.
- Full RTL at N_TAPS = 4, frozen at da18b1a; bench of twelve runs, all
  passing under signoff; coverage and mutants above their bars.
- One control mutant survives (`!engine_reads_pending` inverted in the
  engine's LMS start). It only starts the LMS step three cycles earlier
  with the same tap words, and shortens a lane hold, whose length the
  specification leaves free, so no port shows it.
- Scan: every flop a scan flop, eight chains stitched by location within
  one flop of each other, one lockup latch where chain 0 leaves the
  register tree, no chain ending on a synchroniser's first stage. The
  flush test passes on the post-tree netlist and fails on a broken chain.
- Both clock muxes fixed side by side at the core's mid height, under
  tclk's pin.
- The written skew schedule (`constraints/skew_schedule.csv`), built from
  r05's tree at ss, tt and ff, every offset within 2.0 ns.
- The own checks and their bad inputs; each check fails on its bad input
  (`make checks-fault`).
- Early sign-off check (lock, sdc, constrained, exceptions, taps) on the
  stitched placement passes in both modes.

Open, and why:

- The placed count is about twice the plan's estimate (see Sizing).
- Insertion delay misses the 3.0 ns target and the 3.5 ns limit: the kit's
  tree builder gives 5.75 to 8.14 ns at ss (core tree). The clock ports'
  wires to the central muxes, the builder's delay chain that matches the
  gated branches and the SRAMs, and eight buffer levels add up. A trunk
  built by the flow's own script is the next work.
- Global routing ends with 75 overflowed gcells, all at the south SRAMs'
  top edge on met2. Detailed routing is left to resolve them, against the
  plan's rule of no overflow before detailed routing.
- Antenna repair is off, because it stops on that overflow (GRT-0232);
  global routing found 461 antenna violations.
- `make lvs` of the kit flow does not work as installed; LVS is left to
  `signoff`.
