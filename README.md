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

![Layout of run r15](runs/r15/layout_small.png)

The block is not signed off. Run r15 (`runs/r15.rst`), one `make
signoff` run from a checkout that moved from e014b87 to caae89c while it
ran (before each changed file was read), gives SIGNOFF PASS: all 30
checks of the sign-off command pass. Of the project's own checks, one
misses: the insertion delay of tclk in shift at ss, 3.524 ns against
3.5 ns, since tclk's path to the core mux is about 0.11 ns slower than
clk_core's (func at ss is 3.413 ns). It stands as the one row of
`signoff/pending`. Release 1.0 has not been made (see Release).

## RTL freeze

The RTL is frozen at commit da18b1a ("Clear the core reset copy from
hresetn in scan mode"). That change came from the scan flush test, which
found chain 7 of run r04 unable to shift. A later RTL change must name the
report, review or failing test behind it.

## Targets and results

Function and layout figures are from run r15 (`runs/r15.rst`), one `make
signoff` whose checkout ended at caae89c, with sign-off's extraction of
each corner for the project's own checks (reports in `runs/r15/checks/`).

| Target | Requirement | Measured (r15) | Where | State |
|---|---|---|---|---|
| Throughput | 4 complex samples per clk_core cycle | 4.0 (`FIGURE samples_per_cycle`, workload run) | signoff bench | met |
| Bench | every run passes on RTL | 17 of 17 items | signoff bench | met |
| Coverage | 90% lines and branches | 98.2% lines, 97.6% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 control | 100% of 30, 100% of 20 control | signoff mutants | met |
| Setup | 0 ns, both modes, ss, tt, ff | +0.139 ns worst (func, ss, u_code's reference bit to lane 2's correlator) | signoff slack | met |
| Hold | 0 ns, both modes, ss, tt, ff | +0.130 ns worst (ff) | signoff slack | met |
| Electrical | 0.75 ns slew, Liberty capacitance | no pin over at any corner; worst slew at ss 0.311 ns (an SRAM address pin) | signoff electrical | met |
| Clocks | clock-pin slew 150 ps at tt, port-register skew 0.5 ns func, 1.2 ns shift | all 13 items pass; clock-pin slew 137.1 ps at tt, port-register skew 0.170 ns func, 0.357 ns shift | signoff clocks | met |
| Utilization at the floorplan | 48% (synthesised cells plus macros over core) | 48.00% | `make check-utilization` | met |
| Die area | at most 4,863,000 um2 | 4,862,764 um2 | signoff goals | met |
| Placed instances | about 39,000 (estimate) | 83,779 routed (N_TAPS = 4) | signoff placement | see Sizing |
| Scan chains | 8, within 10%, lockup latch, no chain ending on a synchroniser's first stage, heads near scan_in, tails near scan_out | 8 chains of 1,146 to 1,147 flops; one lockup latch; heads 338 to 351 um from scan_in, tails 180 to 235 um from the north window (the floorplan check of r09's placement, which r15 shares); flush passes on r15's final netlist and fails on a broken chain | `make scan-flush`, `make check-scan_balance` | met |
| Clock muxes | side by side at the core centre | at the core centre | r15 | met |
| Insertion delay | at most 3.5 ns, both modes, every corner | tclk 3.524 ns in shift at ss (u_kalman's quadrature_q[1]); clk_core 3.413 ns and hclk 3.387 ns in func at ss; at most 1.91 ns at tt and ff | `make check-clock_tree` | missed |
| Skew among unscheduled flops | at most 0.6 ns | 0.476 ns ss, 0.284 ns tt, 0.200 ns ff | `make check-clock_tree` | met |
| Skew schedule | offsets within 2.0 ns, routed within 200 ps | all 22 entries within 0.200 ns of their corner's column at ss, tt and ff | `make check-skew_schedule` | met |
| Hold buffers | under 8% of cell area | 0.25% | `make check-hold_buffers` | met |
| Global route | no overflow | 0 | r15 | met |
| Detailed route | clean | every routing rule passes in sign-off's check | signoff routing | met |
| Antennas | none | none | signoff antenna | met |
| DRC and LVS | clean | both clean | signoff drc, lvs | met |
| Static IR drop | 3% per rail, 10 mW per SRAM | 0.388% (6.98 mV), fed at the 146 met5 strap ends of each rail (typical SRAM views: estimate) | signoff ir | met |
| Power | (reported) | 172.4 mW, SRAMs at 10 mW each (estimate) | signoff power | \- |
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
| `make eco` | Two rounds on the routed database, each on parasitics extracted with the kit's rules in sessions of their own: the schedule's groups and the register tree trimmed again (an unscheduled branch more than 0.15 ns late loses the tree stage's delay cells in front of it, and a delay cell that the trim adds may leave its branch at most 0.05 ns late), electrical repair, a buffer beside each SRAM pin at 70% of its slew or capacitance limit or more (a buffered input's net loses the antenna diodes that served the SRAM pin), setup and hold repair, and a new route; then a report on the result's parasitics (`build/gdc/reports/eco/summary.txt`) |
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
clone of commit 301e514 with an empty HOME, on 7 of the machine's 15 cores
(`taskset`), it passed in 984 s (16 min 24 s; `make test` itself
974 s), while r15's `signoff run --release` used 7 other cores.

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
  ties for constant SRAM inputs. Global route with no overflow (r06 to
  r15).
- The sign-off command passes on r15 (SIGNOFF PASS, 30 checks,
  `runs/r15/signoff_run.txt`): setup and hold in both modes at every
  corner, electrical, clocks, antennas, routing rules, DRC, LVS, IR drop,
  power, equivalence, gate-level simulation, crossings, bench, coverage,
  mutants, goals, and the record of figures (`runs/signoff.csv`, written by
  r12's sign-off run; r15's figures lie within its 2%). It passed on r13
  too.
- Clock trees built by script: skew under 0.6 ns at ss, tt and ff after
  routing (r09, r12 to r15). Each SRAM clock pin has a clkbuf_16 leaf,
  whose gate area keeps most antenna diodes off its up to 2 mm trunk
  (r11's clkbuf_4 leaf drew 40, and the wire went half onto met1 and
  met2); trunks over 1.5 mm hang on the head buffer.
- The ECO routes a clock trunk whose pins a round leaves unchanged within
  the guides of the round's input (since e014b87): the global router does
  not hold clock nets to met3 and met4, and r14's ECO had moved 944 um of
  u_kstate's clk1 trunk onto met2 (0.788 ns of slew at ss) and made
  clk_core 0.11 ns later. In r15, 2 of 154 trunk nets changed their met1
  and met2 wire by more than 50 um (r14: 23), no pin is over the slew
  limit, and clk_core's latest flop in func at ss is at 3.413 ns (r14
  3.504 ns).
- The ECO takes the tree stage's delay cells out of an unscheduled branch
  that routes more than 0.15 ns late (r12's insertion miss, gone in r13),
  and since 5d29a62 keeps a branch early rather than let an added delay
  cell leave it more than 0.05 ns late (every skew-schedule entry within
  0.2 ns in r14 and r15).
- u_code's reference bit, broadcast to the four correlators, is clocked
  early by the skew schedule: r11's only setup miss (-0.022 ns) is
  +0.139 ns in r15, its worst path.
- Scan: eight chains within one flop of each other, one lockup latch, heads
  beside scan_in and tails near the north window. The flush passes on r15's
  final netlist and fails on its bad input.
- Hold-buffer area 0.25% (r15).
- Hand-off views: `make views` built the GDS, LEF abstract, Liberty models
  (func at ss, tt, ff; shift at ss, ff, each corner in a session of its
  own), netlist, SPEF, integration SDCs and routed skew schedule from
  r15's final database, and each view check passed and failed on its bad
  view.
- The own clock checks read sign-off's extraction of each corner and fail
  on a SPEF that leaves nets with loads unannotated.
- CI: `make test` with the four-state check passes from a fresh clone with
  an empty HOME (timed above).

Open, and why:

- Insertion delay in shift at ss: tclk reaches
  u_engine/u_kalman/quadrature_q[1] at 3.524 ns against 3.5 ns (own row in
  `signoff/pending`). tclk's path to the core mux is slower than
  clk_core's: its port buffer output is 0.06 ns later at ss, and the
  unscheduled flops' mean is 3.314 ns in shift against 3.206 ns in func.
  r13 had the same gap and missed by 3 ps; r14's ECO had slowed clk_core's
  port trunk by as much, which hid it. Fixes to try are in r15's record:
  a faster tclk port path to the mux, and the latest core-tree branches
  brought toward the mean.
- r15 is not one `make signoff` of one clean checkout: it started from
  e014b87, and its checkout moved to 9accccb during the detailed route
  (the ECO's tie-cell step, found by a trial) and to caae89c during the
  ECO (`signoff/pending` emptied). Every file that it read was caae89c's
  at the time it was read, and its tree and routed databases equal r14's
  byte for byte.
- The placed count is about twice the first estimate (see Sizing).
- `make lvs` of the kit flow does not work as installed; LVS is left to
  `signoff`.

## Release

Release 1.0 has not been made. It needs one `make signoff` of a clean
checkout of the release commit with every check passing, the project's
own included, and the `signoff run --release` after it. r15's sign-off
run passed, and the `signoff run --release` that followed it on r15's
database gave SIGNOFF PASS too (`runs/r15/signoff_release.txt`), but one
own check misses (insertion delay in shift at ss) and r15's checkout
moved while it ran (above), so no release is named.
