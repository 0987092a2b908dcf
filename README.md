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

![Layout of run r08](runs/r08/layout_small.png)

The block is not signed off. Run r08 (`runs/r08.rst`) takes the frozen RTL
at full size from a new placement to GDS, with chains that start beside
their scan_in pins, the scripted clock trees with split branch drivers,
and the ECO stage on the routed database. Its whole `signoff run`, in both
modes at ss, tt and ff, gives SIGNOFF FAIL with 23 checks passed
(`runs/r08/signoff_run.txt`). Setup and hold pass in both modes at every
corner, and so do clocks, antennas, LVS, IR drop and power. Still failing:
27 slew and 2 capacitance pins that the ECO left, 1,340 met3
minimum-area shapes and 10 met1 errors in routing and DRC after the ECO's
route, and the record of figures. Of the project's own checks, the
insertion delay of hclk in func at ss (3.536 ns against 3.5 ns) and two
skew-schedule entries miss. Each open item is in `signoff/pending` with
its figure and cause. Release 1.0 has not been made (see Release).

## RTL freeze

The RTL is frozen at commit da18b1a ("Clear the core reset copy from
hresetn in scan mode"). That change came from the scan flush test, which
found chain 7 of run r04 unable to shift. A later RTL change must name the
report, review or failing test behind it.

## Targets and results

Function and layout figures are from run r08 (`runs/r08.rst`), built at
commit ba0fa11 by `make signoff` in a checkout of its own, stage by stage
(placement at 898f947, tree and route at f3169a3; no later commit changed
an earlier stage's inputs): its whole sign-off run, and the project's own
checks on its routed database with sign-off's extraction of each corner
(`make checks`, reports in `runs/r08/checks/`).

| Target | Requirement | Measured (r08) | Where | State |
|---|---|---|---|---|
| Throughput | 4 complex samples per clk_core cycle | 4.0 (`FIGURE samples_per_cycle`, workload run) | signoff bench | met |
| Bench | every run passes on RTL | 17 of 17 items | signoff bench | met |
| Coverage | 90% lines and branches | 98.2% lines, 97.6% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 control | 100% of 30, 100% of 20 control | signoff mutants | met |
| Setup | 0 ns, both modes, ss, tt, ff | +0.015 ns worst | signoff slack | met |
| Hold | 0 ns, both modes, ss, tt, ff | +0.127 ns worst | signoff slack | met |
| Electrical | 0.75 ns slew, Liberty capacitance | 27 pins over 0.75 ns at ss (1.06 ns worst, at five clkbuf_1 of the ECO's repair), 2 SRAM dout pins at 31.93 and 29.45 fF | signoff electrical | missed |
| Clocks | clock-pin slew 150 ps at tt, port-register skew 0.5 ns func, 1.2 ns shift | slew 139.97 ps; port-register skew 0.19 ns func at ss | signoff clocks | met |
| Utilization at the floorplan | 48% (synthesised cells plus macros over core) | 48.00% | `make check-utilization` | met |
| Die area | at most 4,863,000 um2 | 4,862,764 um2 | signoff goals | met |
| Placed instances | about 39,000 (estimate) | 83,678 routed (N_TAPS = 4) | flow report | see Sizing |
| Scan chains | 8, within 10%, lockup latch, no chain ending on a synchroniser's first stage, heads near scan_in, tails near scan_out | 8 chains of 1,146 to 1,147 flops; one lockup latch; heads 338 to 351 um from scan_in, tails 180 to 235 um from the north window; flush passes on the final netlist and fails on a broken chain | `make scan-flush`, `make check-scan_balance` | met |
| Clock muxes | side by side at the core centre | at the core centre | r08 | met |
| Insertion delay | at most 3.5 ns, both modes, every corner | clk_core 3.439 ns func and tclk 3.457 ns shift at ss; hclk 3.536 ns func at ss; under 1.93 ns at tt and ff | `make check-clock_tree` | missed (hclk at ss) |
| Skew among unscheduled flops | at most 0.6 ns | 0.481 ns ss, 0.305 ns tt, 0.208 ns ff | `make check-clock_tree` | met |
| Skew schedule | offsets within 2.0 ns, routed within 200 ps | 19 of 21 entries within 0.2 ns; two at -0.204 and -0.215 ns at ss | `make check-skew_schedule` | missed |
| Hold buffers | under 8% of cell area | 0.32% | `make check-hold_buffers` | met |
| Global route | no overflow | 0 | r08 | met |
| Detailed route | clean | 0 in the router; sign-off's routing check finds 1,340 met3 minimum-area shapes and 4 met1 spacing errors | signoff routing | missed |
| Antennas | none | none | signoff antenna | met |
| DRC and LVS | clean | LVS clean; DRC 1,340 of m3.6 and 10 of m1.1/m1.2 | signoff drc, lvs | missed (DRC) |
| Static IR drop | 3% per rail, 10 mW per SRAM | 0.387% (6.97 mV), fed at the 146 met5 strap ends of each rail (typical SRAM views: estimate) | signoff ir | met |
| Power | (reported) | 172.1 mW, SRAMs at 10 mW each (estimate) | signoff power | \- |
| Four-state reset | no control output unknown after reset | passes on the synthesised and final netlists; fails on its bad input | `make four-state` | met |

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
- Verilator 5 and Icarus Verilog,
- Python 3 with numpy and pytest,
- the sky130A kit in `$PDK_ROOT`, with its SRAM macros.

| Command | What it does |
|---|---|
| `make test` | The test command. The flow runs through global placement while the model tests, the vector check, the own checks on their bad inputs, the four-state check of the synthesised netlist and `signoff run --only lock,design,bench,coverage,mutants` run beside it; then `signoff run --early` on the placed database, and the floorplan and scan check with its faults and a scan flush on a stitched copy of it |
| `make place` | Synthesis, floorplan, placement with scan chains, reports and pictures into `build/gdc/` |
| `make cts` | Clock trees, timing repair, reports, the latency table, the clock-tree picture and the written skew schedule |
| `make grt` | Global route with repair and antenna repair |
| `make route` | Detailed route and filler cells |
| `make eco` | Two rounds on the routed database, each on parasitics extracted with the kit's rules in sessions of their own: the schedule's groups and the register tree trimmed again, SRAM outputs buffered, electrical, setup and hold repair, and a new route; then a report on the result's parasitics (`build/gdc/reports/eco/summary.txt`) |
| `make final` | Final database, netlist, parasitics, GDS, reports and pictures |
| `make signoff` | Everything above, then a whole `signoff run`, the scan flush and its fault, the own checks and their faults, the hand-off views and their faults, and the four-state check and its fault |
| `make checks` | The own checks on the routed design, with sign-off's extraction of each corner when it exists (else the flow's SPEF), failing on any net with a load left without parasitics: utilization by the specification's definition, insertion delay and skew in both modes at three corners, the skew schedule against the routed arrivals, hold-buffer area, chain balance |
| `make views` | The hand-off set in `build/gdc/handoff/`: GDS, LEF abstract, Liberty models, netlist, SPEF, integration SDCs and the routed skew schedule |
| `make four-state` | Icarus Verilog run of the synthesised and final netlists; no control output may be unknown after reset |
| `make scan-flush` | Shifts a pattern through all eight chains of the final netlist and reports their lengths |
| `make floorplan-check` | The project's check of utilization, macro rows, channels, pin sides, layers, scan flops, chains, chain ends and lockup latches |
| `sh tests/run_bench.sh [test ...]` | The bench's twelve runs with Verilator, outside signoff |

`.ci/run` installs Icarus Verilog when it is missing and the Python
packages into a virtual environment, and calls `make test`. From a fresh
clone of commit d794e58 with an empty HOME, on 8 of the machine's 15 cores
(`taskset`), it passed in 636 s (10 min 36 s; `make test` itself 627 s).
Later commits changed only the README.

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

- Specification (`doc/gdc.rst`), with its floorplan, power grid, clock and
  scan chapters; interface rules; integration notes; review table.
- Bit-exact model with 20 tests; six vector cases.
- Full RTL at N_TAPS = 4, frozen at da18b1a; bench of twelve runs, all
  passing under signoff; coverage and mutants above their bars. The last
  surviving control mutant (`!engine_reads_pending` inverted in the
  engine's LMS start) is caught by the collide run's hold sweep.
- Floorplan: SRAM edges on the gcell grid, u_taps and u_kstate facing the
  core (chosen by a global route of both, `runs/floorplan_study.rst`), local
  ties for constant SRAM inputs. Global route with no overflow and LVS clean
  (r06 to r08).
- Setup and hold in both modes at every corner, with the chains starting
  beside scan_in and the ECO's repair (r08).
- Clock trees built by script: skew under 0.6 ns at every corner, clock-pin
  slew and port-register skew within sign-off's limits, insertion delay of
  clk_core and tclk under 3.5 ns (r08).
- Scan: eight chains within one flop of each other, one lockup latch, heads
  beside scan_in and tails near the north window. Flush and four-state
  checks pass on the final netlist and fail on their bad inputs.
- Antennas, IR drop and hold-buffer area (r08).
- Hand-off views: `make views` built the GDS, LEF abstract, Liberty models
  (func at ss, tt, ff; shift at ss, ff), netlist, SPEF, integration SDCs
  and routed skew schedule from r08's final database, and each view check
  passed and failed on its bad view.
- The own clock checks read sign-off's extraction of each corner and fail
  on a SPEF that leaves nets with loads unannotated; r07's figures, first
  taken from a SPEF written before 268 clock nets were renamed, were
  measured again (`runs/r07.rst`, Correction).
- CI: `make test` with the four-state check passes from a fresh clone with
  an empty HOME (timed above).

Open, and why:

- Slew and capacitance (r08: 27 and 2 pins): the ECO's repair_design sized
  its new buffers on nets without parasitics (clkbuf_1), and repairs before
  its route only; the SRAM dout nets grew again in that route.
- Routing and DRC (r08: 1,340 met3 minimum-area shapes, 10 met1 errors):
  they appear after the ECO's route, which its own router reported clean;
  the cause is not yet found.
- Insertion delay of hclk in func at ss (3.536 ns, r08): the register tree
  is trimmed to match the core tree in shift, which leaves it 0.16 ns later
  from hclk in func.
- Two skew-schedule entries 0.004 and 0.015 ns beyond their 0.2 ns
  tolerance at ss (r08).
- The record of sign-off figures (`runs/signoff.csv`) holds r05's figures.
- The placed count is about twice the first estimate (see Sizing).
- `make lvs` of the kit flow does not work as installed; LVS is left to
  `signoff`.

## Release

Release 1.0 has not been made. It needs one `make signoff` of a clean
checkout of the release commit with every check passing, and the
`signoff run --release` after it.
