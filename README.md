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

![Layout of run r11](runs/r11/layout_small.png)

The block is not signed off. Run r11 (`runs/r11.rst`) is a `make signoff`
from a clean checkout, with the ECO stage buffering SRAM pins within a
margin of their limits; its ECO was restarted three times on fixes, and
its stages before the ECO were kept (see its record). Its whole `signoff
run`, in both modes at ss, tt and ff, gives SIGNOFF FAIL with 27 checks
passed (`runs/r11/signoff_run.txt`). Hold, clocks, antennas, routing
rules, DRC, LVS, IR drop and power pass, and r09's two SRAM pin misses are
gone. Still failing: setup by 0.022 ns at one endpoint, 46 pins over the
slew limit, insertion delay and one schedule entry, all but 6 of the slew
pins on one 1.9 mm clock trunk wire to u_kstate's clk1 that the ECO's
last route put half on met1 and met2; and the record of figures. Run r09
(`runs/r09.rst`) had met setup, insertion and the schedule, with 2 slew
and capacitance pins open. Each open item is in `signoff/pending` with its
figure and cause. Release 1.0 has not been made (see Release).

## RTL freeze

The RTL is frozen at commit da18b1a ("Clear the core reset copy from
hresetn in scan mode"). That change came from the scan flush test, which
found chain 7 of run r04 unable to shift. A later RTL change must name the
report, review or failing test behind it.

## Targets and results

Function and layout figures are from run r11 (`runs/r11.rst`), at commit
e3df884 for the ECO, final stage, whole sign-off run and the project's own
checks, with sign-off's extraction of each corner (`make checks`, reports
in `runs/r11/checks/`); its synthesis, placement, tree and routes ran at
5c9ec38, whose stage inputs are the same.

| Target | Requirement | Measured (r11) | Where | State |
|---|---|---|---|---|
| Throughput | 4 complex samples per clk_core cycle | 4.0 (`FIGURE samples_per_cycle`, workload run) | signoff bench | met |
| Bench | every run passes on RTL | 17 of 17 items | signoff bench | met |
| Coverage | 90% lines and branches | 98.2% lines, 97.6% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 control | 100% of 30, 100% of 20 control | signoff mutants | met |
| Setup | 0 ns, both modes, ss, tt, ff | -0.022 ns at 1 of 20,665 endpoints (func, ss; u_code's reference bit to lane 2's correlator); r09: +0.010 ns | signoff slack | missed |
| Hold | 0 ns, both modes, ss, tt, ff | +0.138 ns worst | signoff slack | met |
| Electrical | 0.75 ns slew, Liberty capacitance | 46 pins over 0.75 ns at ss: 40 on the clock trunk wire to u_kstate's clk1 leaf (0.826 ns), 6 on u_engine nets (0.80 ns); no capacitance miss | signoff electrical | missed |
| Clocks | clock-pin slew 150 ps at tt, port-register skew 0.5 ns func, 1.2 ns shift | all 13 items pass | signoff clocks | met |
| Utilization at the floorplan | 48% (synthesised cells plus macros over core) | 48.00% | `make check-utilization` | met |
| Die area | at most 4,863,000 um2 | 4,862,764 um2 | signoff goals | met |
| Placed instances | about 39,000 (estimate) | 83,927 routed (N_TAPS = 4) | flow report | see Sizing |
| Scan chains | 8, within 10%, lockup latch, no chain ending on a synchroniser's first stage, heads near scan_in, tails near scan_out | 8 chains of 1,146 to 1,147 flops; one lockup latch; heads 338 to 351 um from scan_in, tails 180 to 235 um from the north window (the floorplan check of r09's placement, which r11 shares); flush passes on r11's final netlist and fails on a broken chain | `make scan-flush`, `make check-scan_balance` | met |
| Clock muxes | side by side at the core centre | at the core centre | r11 | met |
| Insertion delay | at most 3.5 ns, both modes, every corner | at u_kstate/u_macro/clk1: tclk 3.578 ns shift, clk_core 3.524 ns func at ss; hclk 3.349 ns; under 2.0 ns at tt and ff; r09: 3.412 ns | `make check-clock_tree` | missed |
| Skew among unscheduled flops | at most 0.6 ns | 0.385 ns ss, 0.261 ns tt, 0.185 ns ff | `make check-clock_tree` | met |
| Skew schedule | offsets within 2.0 ns, routed within 200 ps | kstate_clk1 +0.332 ns at ss; the other 20 entries within 0.174 ns; r09: all within 0.128 ns | `make check-skew_schedule` | missed |
| Hold buffers | under 8% of cell area | 0.34% | `make check-hold_buffers` | met |
| Global route | no overflow | 0 | r11 | met |
| Detailed route | clean | every routing rule passes in sign-off's check | signoff routing | met |
| Antennas | none | none | signoff antenna | met |
| DRC and LVS | clean | both clean | signoff drc, lvs | met |
| Static IR drop | 3% per rail, 10 mW per SRAM | 0.387% (6.97 mV), fed at the 146 met5 strap ends of each rail (typical SRAM views: estimate) | signoff ir | met |
| Power | (reported) | 172.2 mW, SRAMs at 10 mW each (estimate) | signoff power | \- |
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
clone of commit e3df884 with an empty HOME, on 7 of the machine's 15 cores
(`taskset`), it passed in 739 s (12 min 19 s; `make test` itself 731 s),
while r11's view builds used other cores (bdb6ad8 on 8 cores: 828 s).
Later commits changed the ECO script, which `make test` does not run, and
documents and run records.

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
- Hold in both modes at every corner (r08 to r11); setup too in r08 and r09
  (r11 missed it by 0.022 ns, below).
- Clock trees built by script: insertion delay under 3.5 ns for every
  clock in both modes at every corner, skew under 0.6 ns, the skew
  schedule within 0.2 ns at ss, tt and ff after routing, clock-pin slew
  and port-register skew within sign-off's limits (r09; in r11 the
  clocks check and skew pass, insertion and one schedule entry miss,
  below).
- Routing rules and DRC clean after the ECO (r09, r11): the ECO no longer
  writes a database after an extraction in its own session, which had
  dropped the router's min-area patches in r08.
- Scan: eight chains within one flop of each other, one lockup latch, heads
  beside scan_in and tails near the north window. The flush passes on r11's
  final netlist and fails on its bad input.
- Antennas, IR drop, LVS and hold-buffer area (r09, r11).
- The SRAM pins: no SRAM pin misses a slew or capacitance limit in r11;
  the ECO buffers each pin at 70% of its limit or more.
- Hand-off views: `make views` built the GDS, LEF abstract, Liberty models
  (func at ss, tt, ff; shift at ss, ff), netlist, SPEF, integration SDCs
  and routed skew schedule from r11's final database, and each view check
  passed and failed on its bad view.
- The own clock checks read sign-off's extraction of each corner and fail
  on a SPEF that leaves nets with loads unannotated; r07's figures, first
  taken from a SPEF written before 268 clock nets were renamed, were
  measured again (`runs/r07.rst`, Correction).
- CI: `make test` with the four-state check passes from a fresh clone with
  an empty HOME (timed above).

Open, and why:

- The macro clock trunks (r11: 40 of the 46 slew pins, insertion delay
  3.578 ns and kstate_clk1 +0.332 ns, all at u_kstate's clk1). Each SRAM
  clock pin's branch ends in a wire of up to 1.9 mm with no repeater,
  from a buffer on the ring round the core centre to the leaf at the
  pin; the ECO routes every net again, and its antenna repair's reroutes
  can leave such a wire on met1 and met2, which r09's flow route and r11's
  last ECO route did. Next: a repeater every few hundred microns on each
  macro trunk, in the tree script; not yet built.
- The route after the ECO's repair moves a long net's slew by up to 40%
  and the worst setup slack by about 0.05 ns (r11: 6 u_engine slew pins at
  0.80 ns, setup -0.022 ns on u_code's reference bit broadcast to lane 2).
  84e18b7 widens the repair's margins (25% slew); a trial of one round on
  r09's database left no slew miss but -0.057 ns of setup on the same
  path. Candidates for that path: an earlier clock for the reference-bit
  register in the skew schedule, or a copy of it per lane (an RTL change
  that r11's report would stand behind); neither has been tried.
- The record of sign-off figures (`runs/signoff.csv`) holds r05's figures;
  it is renewed once the misses close.
- r11's ECO was restarted three times on fixes in the same checkout, its
  earlier stages kept; with 84e18b7 and the tree change to come, no run of
  `make signoff` has been made at the current commit.
- The placed count is about twice the first estimate (see Sizing).
- `make lvs` of the kit flow does not work as installed; LVS is left to
  `signoff`.

## Release

Release 1.0 has not been made. It needs one `make signoff` of a clean
checkout of the release commit with every check passing, and the
`signoff run --release` after it.
