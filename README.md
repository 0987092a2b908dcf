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

![Layout of run r19](runs/r19/layout_small.png)

Run r19 (`runs/r19.rst`) is the layout of the current RTL, built by one
`make signoff` at 2d9750b and judged at 02ce07e and 3a796ea, whose changes
since touch only the bench's run list, the written skew schedule and the
record of figures. The sign-off command gives SIGNOFF PASS on it, 29
checks in the run that recorded its figures and 30 in the release run
(`signoff run signoff/gdc.toml --release`, which passed at 3a796ea), in
both modes at ss, tt and ff. Two of the project's own limits are not met
on it: the clock-tree check finds 3.505 ns of insertion delay in shift at
ss (limit 3.5 ns) and 0.653 ns of skew among the unscheduled flops at ss
(limit 0.6 ns). The block is therefore not signed off at all of its
targets, and r19 is no release. Release 1.0 (dbbb642, run r18) met every
target, but its LMS step doubles a lane's delay against lane 0 instead of
removing it. The figures below are r19's.

## RTL freeze

The RTL was frozen at commit da18b1a ("Clear the core reset copy from
hresetn in scan mode"), after the scan flush test found chain 7 of run r04
unable to shift. It has changed once since, at 19b8e93, in the LMS unit's
response store: the model test `test_lms_aligns_lanes_with_lane_zero` and
the bench run `lms_delay` fail without that change. A later RTL change
must name the report, review or failing test behind it.

## Targets and results

Function and layout figures are from run r19 (`runs/r19.rst`), with
sign-off's extraction of each corner for the project's own checks (reports
in `runs/r19/checks/`). The sign-off items are those of its run at 02ce07e.

| Target | Requirement | Measured (r19) | Where | State |
|---|---|---|---|---|
| Throughput | 4 complex samples per clk_core cycle | 4.0 (`FIGURE samples_per_cycle`, workload run) | signoff bench | met |
| Bench | every run passes on RTL | every run passes (twelve runs, thirteen tests) | signoff bench | met |
| Coverage | 90% lines and branches | 98.2% lines, 97.6% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 control | 100% of 30, 100% of 20 control | signoff mutants | met |
| Setup | 0 ns, both modes, ss, tt, ff | +0.046 ns worst (func, ss, u_code's reference bit to lane 2's correlator sum) | signoff slack | met |
| Hold | 0 ns, both modes, ss, tt, ff | +0.146 ns worst (ff) | signoff slack | met |
| Electrical | 0.75 ns slew, Liberty capacitance | no pin over at any corner in either mode; worst slew 0.368 ns at ss | signoff electrical | met |
| Clocks | clock-pin slew 150 ps at tt, port-register skew 0.5 ns func, 1.2 ns shift | all 13 items pass; clock-pin slew 121.0 ps at tt, port-register skew 0.110 ns func, 0.390 ns shift | signoff clocks | met |
| Utilization at the floorplan | 48% (synthesised cells plus macros over core) | 48.01% | `make check-utilization` | met |
| Die area | at most 4,863,000 um2 | 4,861,838 um2 | signoff goals | met |
| Placed instances | about 39,000 (estimate) | 83,645 routed (N_TAPS = 4) | signoff placement | see Sizing |
| Scan chains | 8, within 10%, lockup latch, no chain ending on a synchroniser's first stage, heads near scan_in, tails near scan_out | 8 chains of 1,146 to 1,147 flops; one lockup latch; flush passes on r19's final netlist and fails on a broken chain | `make scan-flush`, `make check-scan_balance` | met |
| Clock muxes | side by side at the core centre | at the core centre | r19 | met |
| Insertion delay | at most 3.5 ns, both modes, every corner | tclk 3.505 ns in shift at ss; clk_core 3.464 ns and hclk 3.327 ns in func at ss; at most 1.919 ns at tt and ff | `make check-clock_tree` | **not met** |
| Skew among unscheduled flops | at most 0.6 ns | 0.653 ns ss, 0.374 ns tt, 0.246 ns ff | `make check-clock_tree` | **not met** |
| Skew schedule | offsets within 2.0 ns, routed within 200 ps | all 22 entries within 0.200 ns of their corner's column at ss, tt and ff | `make check-skew_schedule` | met |
| Hold buffers | under 8% of cell area | 0.33% | `make check-hold_buffers` | met |
| Global route | no overflow | 0 | r19 | met |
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
every N_TAPS. In run r19 synthesis gives 67,117 cells (676,215 um2).

The core follows from 48% utilization by the plan's definition:
(676,215 um2 of cells + 1,613,405 um2 of macros) / 0.48 = 4.77 mm2.
In r19:

| | Width | Height | Area |
|---|---|---|---|
| Core | 2,395.22 um | 1,991.04 um | 4.769 mm2 |
| Die | 2,415.46 um | 2,012.80 um | 4.862 mm2 |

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
| `make eco` | Two rounds on the routed database, each on parasitics extracted with the kit's rules in sessions of their own: the schedule's groups and the register tree trimmed again (an unscheduled branch more than 0.08 ns late loses the tree stage's delay cells in front of it, or has its driver split in two when it has none, and is trimmed too; a delay cell that the trim adds may leave its branch at most 0.05 ns late; a branch that ends farther from its target than it came is put back as it came), electrical repair, then the driver of each load still over 75% of the slew limit one drive strength up, a buffer beside each SRAM pin at 70% of its slew or capacitance limit or more (a buffered input's net loses the antenna diodes that served the SRAM pin), setup and hold repair, and a new route in which every net that the round left unchanged keeps its input guides; then a report on the result's parasitics (`build/gdc/reports/eco/summary.txt`), and one more repair round and report when that report finds a miss. If the global router stops inside the antenna repair after a round's global route (GRT-0183), the round routes every net again and repairs with diodes only |
| `make final` | Final database, netlist, parasitics, GDS, reports and pictures |
| `make signoff` | Everything above, then a whole `signoff run`, the scan flush and its fault, the own checks and their faults, the hand-off views and their faults, and the four-state check and its fault |
| `make checks` | The own checks on the routed design, with sign-off's extraction of each corner when it exists (else the flow's SPEF), failing on any net with a load left without parasitics: utilization by the specification's definition, insertion delay and skew in both modes at three corners, the skew schedule against the routed arrivals, hold-buffer area, chain balance |
| `make views` | The hand-off set in `build/gdc/handoff/`: GDS, LEF abstract, Liberty models, netlist, SPEF, integration SDCs and the routed skew schedule |
| `make four-state` | Icarus Verilog run of the synthesised and final netlists; no control output may be unknown after reset |
| `make scan-flush` | Shifts a pattern through all eight chains of the final netlist and reports their lengths |
| `make floorplan-check` | The project's check of utilization, macro rows, channels, pin sides, layers, scan flops, chains, chain ends and lockup latches |
| `sh tests/run_bench.sh [test[,test...] ...]` | The sign-off command's twelve bench runs (thirteen tests) with Verilator, outside signoff |

`.ci/run` installs Icarus Verilog when it is missing and the Python
packages into a virtual environment, and calls `make test`. From a fresh
clone of commit 02ce07e with an empty HOME, on 7 of the machine's 15 cores
(`taskset`), it passed in 1,320 s (22 min; `make test` itself 1,312 s,
most of it the sign-off command's function check), while a sign-off run
used the other cores. At 19b8e93, on 4 cores beside run r19's flow, it
took 1,065 s.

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
- Bit-exact model with 22 tests; six vector cases. The LMS step fits the
  taps along the correlator's lag axis, so that each lane's taps converge
  to an impulse at c0 - d and its output is aligned with lane 0's; a model
  test and the bench run `lms_delay` drive lanes at whole-sample delays of
  both signs and check it, and both fail on the earlier RTL and model.
- Full RTL at N_TAPS = 4; bench of thirteen tests in the sign-off
  command's twelve runs, all passing under signoff; coverage and mutants
  above their bars.
- Floorplan: SRAM edges on the gcell grid, u_taps and u_kstate facing the
  core (chosen by a global route of both, `runs/floorplan_study.rst`), local
  ties for constant SRAM inputs. Global route with no overflow (r06 to
  r19).
- Sign-off of r19's layout: every check of the sign-off command passes at
  02ce07e (`runs/r19/signoff_record_run_02ce07e.txt`): setup and hold in
  both modes at every corner, electrical, clocks, antennas, routing rules,
  DRC, LVS, IR drop, power, equivalence, gate-level simulation, crossings,
  bench, coverage, mutants and goals; that run wrote the figures of
  `runs/signoff.csv`. At 2d9750b it failed on the bench's run count and on
  the record, as `runs/r19.rst` describes. The release run at 3a796ea
  passed too (`runs/r19/signoff_release_run_3a796ea.txt`).
- Crossings: the configuration transfer bank is judged as a qualified
  crossing, captured only behind the request synchroniser (40 crossings in
  r19's check).
- Electrical: no pin is over a limit in r19. Since b2790bc every net that
  an ECO round leaves unchanged keeps its input guides, since 8d0c12b the
  driver of each load still over 75% of the slew limit after
  `repair_design` goes one drive strength up, and since 802db0f a mend
  round runs when the report round finds a miss (it did not need to run in
  r19).
- The global router's stop in the ECO's antenna repair (GRT-0183, heap
  underflow during 3D maze routing, r17 and r18) is caught: since 4ab2c10
  the round routes every net again after that error and repairs with
  diodes only. r19 did not meet the error.
- Scan: eight chains within one flop of each other, one lockup latch, heads
  beside scan_in and tails near the north window. The flush passes on r19's
  final netlist and fails on its bad input.
- Skew schedule: all 22 entries within 0.2 ns at ss, tt and ff (r14 to
  r19). Hold-buffer area 0.33% (r19).
- Hand-off views: `make views` built the GDS, LEF abstract, Liberty models
  (func at ss, tt, ff; shift at ss, ff, each corner in a session of its
  own), netlist, SPEF, integration SDCs and routed skew schedule from
  r19's final database, and each view check passed and failed on its bad
  view.
- The own clock checks read sign-off's extraction of each corner and fail
  on a SPEF that leaves nets with loads unannotated.
- CI: `make test` with the four-state check passes from a fresh clone with
  an empty HOME (timed above).

Open, and why:

- Insertion delay and skew in r19 (see Targets). The ECO's trim round took
  the tree stage's delay cell out of the branch behind
  `clock_core_leaf_23` (one of the two leaves of lane stage 2's clock gate
  in the engine), which read 0.095 ns late, and that left its 53 tap
  registers 0.475 ns early at 2.811 ns; the trim adds a delay cell back
  only when it leaves the branch at most 0.05 ns late, and none did. The
  late end is the branch under `clock_core_leaf_15` (Kalman and engine
  registers behind `clock_core_gate_2`), at up to 3.464 ns from clk_core
  and 3.505 ns from tclk at ss; why that branch spreads so far was not
  found. A repair would keep a delay cell whose removal overshoots, or put
  a smaller delay in its place, and bring the late leaf in, and then needs
  a whole sign-off again. It was not tried.
- The worst setup path at ss is the broadcast of u_code's reference bit to
  lane 2's correlator sum, at +0.046 ns in r19 (+0.049 ns in r18); earlier
  trials missed it by up to 0.025 ns when the ECO's route moved it. The
  mend round serves such a miss, but the margin is small.
- Why the global router finds no path for the core tree's double-width
  trunk net in the ECO's antenna repair (GRT-0183) is not known; it is
  inside the router. The sign-off command's guide reports that the same
  error on a clock net went away once the tree's non-default rules were
  taken off; the project keeps the rules and routes round the error.
- The ECO's `repair_design` leaves some nets between the 0.5625 ns that
  its 25% slew margin aims at and the 0.75 ns limit; why is not known, and
  the upsizing step stands in for it.
- In the bench, a run of `scan` followed by another test does not start
  the second test; it ends without BENCH PASS, so it fails, but its
  watchdog prints no error. The shared run puts `lms_delay` first.
- The placed count is about twice the first estimate (see Sizing).
- `make lvs` of the kit flow does not work as installed; LVS is left to
  `signoff`.

## Release

Release 1.0 is commit dbbb642. Run r18 (`runs/r18.rst`) is one `make
signoff` of a clean checkout of it: SIGNOFF PASS, 30 checks, in both modes
at ss, tt and ff, with every check of the project's own passing, the
hand-off views built and checked, and the four-state check passing.
`signoff run signoff/gdc.toml --release` then passed on the same checkout
(`runs/r18/signoff_release_run.txt`). Its LMS step doubles a lane's delay
against lane 0 instead of removing it. To rebuild it, check out dbbb642
and run `make signoff`; the hand-off set is in `build/gdc/handoff/`.

No later commit is a release yet. To rebuild run r19, check out 02ce07e
and run `make signoff`; its records and documents are in later commits.
