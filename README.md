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

![Layout of run r09](runs/r09/layout_small.png)

The block is not signed off. Run r09 (`runs/r09.rst`) takes the frozen RTL
at full size from r08's placement to GDS, with the register tree trimmed
ahead of the core tree, and the ECO stage in rounds on parasitics
extracted in sessions of their own. Its whole `signoff run`, in both
modes at ss, tt and ff, gives SIGNOFF FAIL with 26 checks passed
(`runs/r09/signoff_run.txt`). Setup and hold, clocks, antennas, routing
rules, DRC, LVS, IR drop and power pass, and so does every one of the
project's own checks. Still failing: 2 electrical pins of u_hist1 (csb1 at
0.785 ns of slew, dout1[25] at 27.64 fF), and the record of figures,
which waits for them. Each open item is in `signoff/pending` with its
figure and cause. Release 1.0 has not been made (see Release).

## RTL freeze

The RTL is frozen at commit da18b1a ("Clear the core reset copy from
hresetn in scan mode"). That change came from the scan flush test, which
found chain 7 of run r04 unable to shift. A later RTL change must name the
report, review or failing test behind it.

## Targets and results

Function and layout figures are from run r09 (`runs/r09.rst`), built
stage by stage in a checkout of its own: placement as r08's, tree and
routes at commit 5512292, the ECO's rounds at 2847607 to dfd78ab (its
second round rerun from the first round's database after each fix, outside
the stage chain), and the final stage, whole sign-off run and the project's own checks at
87bda83, with sign-off's extraction of each corner (`make checks`,
reports in `runs/r09/checks/`).

| Target | Requirement | Measured (r09) | Where | State |
|---|---|---|---|---|
| Throughput | 4 complex samples per clk_core cycle | 4.0 (`FIGURE samples_per_cycle`, workload run) | signoff bench | met |
| Bench | every run passes on RTL | 17 of 17 items | signoff bench | met |
| Coverage | 90% lines and branches | 98.2% lines, 97.6% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 control | 100% of 30, 100% of 20 control | signoff mutants | met |
| Setup | 0 ns, both modes, ss, tt, ff | +0.010 ns worst (func, ss) | signoff slack | met |
| Hold | 0 ns, both modes, ss, tt, ff | +0.140 ns worst at ff (the ECO's report round) | signoff slack | met |
| Electrical | 0.75 ns slew, Liberty capacitance | 1 pin over 0.75 ns at ss (u_hist1/u_macro/csb1, 0.785 ns, 33 antenna diodes on its net) and 1 SRAM dout pin at 27.64 fF (limit 27.56 fF) | signoff electrical | missed |
| Clocks | clock-pin slew 150 ps at tt, port-register skew 0.5 ns func, 1.2 ns shift | all 13 items pass | signoff clocks | met |
| Utilization at the floorplan | 48% (synthesised cells plus macros over core) | 48.00% | `make check-utilization` | met |
| Die area | at most 4,863,000 um2 | 4,862,764 um2 | signoff goals | met |
| Placed instances | about 39,000 (estimate) | 83,928 routed (N_TAPS = 4) | flow report | see Sizing |
| Scan chains | 8, within 10%, lockup latch, no chain ending on a synchroniser's first stage, heads near scan_in, tails near scan_out | 8 chains of 1,146 to 1,147 flops; one lockup latch; heads 338 to 351 um from scan_in, tails 180 to 235 um from the north window; flush passes on r09's final netlist and fails on a broken chain | `make scan-flush`, `make check-scan_balance` | met |
| Clock muxes | side by side at the core centre | at the core centre | r09 | met |
| Insertion delay | at most 3.5 ns, both modes, every corner | tclk 3.412 ns shift, clk_core 3.355 ns and hclk 3.351 ns func at ss; under 1.9 ns at tt and ff | `make check-clock_tree` | met |
| Skew among unscheduled flops | at most 0.6 ns | 0.395 ns ss, 0.249 ns tt, 0.175 ns ff | `make check-clock_tree` | met |
| Skew schedule | offsets within 2.0 ns, routed within 200 ps | all 21 entries within 0.128 ns at ss, tt and ff | `make check-skew_schedule` | met |
| Hold buffers | under 8% of cell area | 0.31% | `make check-hold_buffers` | met |
| Global route | no overflow | 0 | r09 | met |
| Detailed route | clean | every routing rule passes in sign-off's check | signoff routing | met |
| Antennas | none | none | signoff antenna | met |
| DRC and LVS | clean | both clean | signoff drc, lvs | met |
| Static IR drop | 3% per rail, 10 mW per SRAM | passes in r09; figure of r08: 0.387% (6.97 mV), fed at the 146 met5 strap ends of each rail (typical SRAM views: estimate) | signoff ir | met |
| Power | (reported) | passes in r09; figure of r08: 172.1 mW, SRAMs at 10 mW each (estimate) | signoff power | \- |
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
| `make eco` | Two rounds on the routed database, each on parasitics extracted with the kit's rules in sessions of their own: the schedule's groups and the register tree trimmed again, electrical repair, a buffer beside each SRAM pin at 70% of its slew or capacitance limit or more (a buffered input's net loses the antenna diodes that served the SRAM pin), setup and hold repair, and a new route; then a report on the result's parasitics (`build/gdc/reports/eco/summary.txt`) |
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
clone of commit bdb6ad8 with an empty HOME, on 8 of the machine's 15 cores
(`taskset`), it passed in 828 s (13 min 48 s; `make test` itself 818 s),
while a sign-off run's view builds used other cores (d794e58: 636 s).
Later commits changed only documents and run records.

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
  (r06 to r09).
- Setup and hold in both modes at every corner (r08, r09).
- Clock trees built by script: insertion delay under 3.5 ns for every
  clock in both modes at every corner, skew under 0.6 ns, the skew
  schedule within 0.2 ns at ss, tt and ff after routing, clock-pin slew
  and port-register skew within sign-off's limits (r09).
- Routing rules and DRC clean after the ECO (r09): the ECO no longer
  writes a database after an extraction in its own session, which had
  dropped the router's min-area patches in r08.
- Scan: eight chains within one flop of each other, one lockup latch, heads
  beside scan_in and tails near the north window. The flush passes on r09's
  final netlist and fails on its bad input.
- Antennas, IR drop, LVS and hold-buffer area (r09).
- Hand-off views: `make views` built the GDS, LEF abstract, Liberty models
  (func at ss, tt, ff; shift at ss, ff), netlist, SPEF, integration SDCs
  and routed skew schedule from r08's final database, and each view check
  passed and failed on its bad view. r09's views were being built when
  these records landed.
- The own clock checks read sign-off's extraction of each corner and fail
  on a SPEF that leaves nets with loads unannotated; r07's figures, first
  taken from a SPEF written before 268 clock nets were renamed, were
  measured again (`runs/r07.rst`, Correction).
- CI: `make test` with the four-state check passes from a fresh clone with
  an empty HOME (timed above).

Open, and why:

- Electrical (r09: 2 pins of u_hist1). csb1's net carries 33 antenna
  diodes, since each ECO round's antenna repair adds diodes to a net that
  it routes again and the earlier ones stay; dout1[25] is 0.08 fF over
  its limit, under it in the ECO's own extraction. Next: take a round's
  diodes out before it routes, and buffer SRAM pins within a margin of
  their limit; neither has been run.
- The record of sign-off figures (`runs/signoff.csv`) holds r05's figures;
  it is renewed once the electrical misses close.
- r09 ran stage by stage, its ECO's second round rerun from the first
  round's database outside the stage chain; no clean `make signoff` has
  been run with the ECO as it now stands.
- The placed count is about twice the first estimate (see Sizing).
- `make lvs` of the kit flow does not work as installed; LVS is left to
  `signoff`.

## Release

Release 1.0 has not been made. It needs one `make signoff` of a clean
checkout of the release commit with every check passing, and the
`signoff run --release` after it.
