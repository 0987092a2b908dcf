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

![Layout of run r21](runs/r21/layout_small.png)

Run r21 (`runs/r21.rst`) is the layout of the current RTL: one `make
signoff` from a clean checkout of fc49a12, whose flow and sign-off inputs
equal release 1.1's, with every stage, the ECO's rounds among them, run
inside it. The sign-off command gives SIGNOFF PASS on it, 30 checks with
the record, in both modes at ss, tt and ff, and every one of the
project's own checks passes, the clock-tree check among them. The run's
hand-off views crashed on its environment (a python3 without KLayout's
module), so `make signoff` exited with status 2; see Open. The figures
below are r21's.

## RTL freeze

The RTL was frozen at commit da18b1a ("Clear the core reset copy from
hresetn in scan mode"), after the scan flush test found chain 7 of run r04
unable to shift. It has changed once since, at 19b8e93, in the LMS unit's
response store: the model test `test_lms_aligns_lanes_with_lane_zero` and
the bench run `lms_delay` fail without that change. A later RTL change
must name the report, review or failing test behind it.

## Targets and results

Function and layout figures are from run r21 (`runs/r21.rst`), with
sign-off's extraction of each corner for the project's own checks (reports
in `runs/r21/checks/`). The sign-off items are those of its run at fc49a12
(`runs/r21/signoff_run_fc49a12.txt`).

| Target | Requirement | Measured (r21) | Where | State |
|---|---|---|---|---|
| Throughput | 4 complex samples per clk_core cycle | 4.0 (`FIGURE samples_per_cycle`, workload run) | signoff bench | met |
| Bench | every run passes on RTL | every run passes (twelve runs, thirteen tests) | signoff bench | met |
| Coverage | 90% lines and branches | 98.2% lines, 97.6% branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 control | 100% of 30, 100% of 20 control | signoff mutants | met |
| Setup | 0 ns, both modes, ss, tt, ff | +0.043 ns worst (func, ss, u_code's reference bit to lane 2's correlator sum) | signoff slack | met |
| Hold | 0 ns, both modes, ss, tt, ff | +0.143 ns worst (ff) | signoff slack | met |
| Electrical | 0.75 ns slew, Liberty capacitance | no pin over at any corner in either mode; worst slew 0.369 ns at ss | signoff electrical | met |
| Clocks | clock-pin slew 150 ps at tt, port-register skew 0.5 ns func, 1.2 ns shift | all 13 items pass; clock-pin slew 122.8 ps at tt, port-register skew 0.093 ns func, 0.320 ns shift | signoff clocks | met |
| Utilization at the floorplan | 48% (synthesised cells plus macros over core) | 48.01% | `make check-utilization` | met |
| Die area | at most 4,863,000 um2 | 4,861,838 um2 | signoff goals | met |
| Placed instances | about 39,000 (estimate) | 82,743 routed (N_TAPS = 4) | signoff placement | see Sizing |
| Scan chains | 8, within 10%, lockup latch, no chain ending on a synchroniser's first stage, heads near scan_in, tails near scan_out | 8 chains of 1,146 to 1,147 flops; one lockup latch; flush passes on r21's final netlist and fails on a broken chain | `make scan-flush`, `make check-scan_balance` | met |
| Clock muxes | side by side at the core centre | at the core centre | r21 | met |
| Insertion delay | at most 3.5 ns, both modes, every corner | tclk 3.466 ns in shift at ss; clk_core 3.390 ns and hclk 3.355 ns in func at ss; at most 1.924 ns at tt and ff | `make check-clock_tree` | met |
| Skew among unscheduled flops | at most 0.6 ns | 0.373 ns ss, 0.258 ns tt, 0.189 ns ff (shift; func 0.348, 0.258, 0.189) | `make check-clock_tree` | met |
| Skew schedule | offsets within 2.0 ns, routed within 200 ps | all 22 entries within 0.200 ns of their corner's column at ss, tt and ff | `make check-skew_schedule` | met |
| Hold buffers | under 8% of cell area | 0.26% | `make check-hold_buffers` | met |
| Global route | no overflow | 0 | r21 | met |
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
every N_TAPS. In run r21 it gives 67,117 cells (676,215 um2).

The core follows from 48% utilization by the plan's definition:
(676,215 um2 of cells + 1,613,405 um2 of macros) / 0.48 = 4.77 mm2.
In r21:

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
- Python 3 with numpy and pytest as `python3`, and a Python with
  KLayout's module as `$PYTHON_EXE` (the kit's tools install one) for the
  hand-off GDS check,
- the sky130A kit in `$PDK_ROOT`, with its SRAM macros.

| Command | What it does |
|---|---|
| `make test` | The test command. The flow runs through global placement while the model tests, the vector check, the own checks on their bad inputs, the four-state check of the synthesised netlist and `signoff run --only lock,design,bench,coverage,mutants` run beside it; then `signoff run --early` on the placed database, and the floorplan and scan check with its faults and a scan flush on a stitched copy of it |
| `make place` | Synthesis, floorplan, placement with scan chains, reports and pictures into `build/gdc/` |
| `make cts` | Clock trees, timing repair, reports, the latency table, the clock-tree picture and the written skew schedule |
| `make grt` | Global route with repair and antenna repair |
| `make route` | Detailed route and filler cells |
| `make eco` | Two rounds on the routed database, each on parasitics extracted with the kit's rules in sessions of their own: the schedule's groups and the register tree trimmed again (an unscheduled branch more than 0.08 ns late loses the tree stage's delay cells in front of it, or has its driver split in two when it has none, and is trimmed too; a delay cell that the trim adds may leave its branch at most 0.05 ns late; a branch that ends farther from its target than it came is put back as it came), electrical repair, then the driver of each load still over 75% of the slew limit one drive strength up, a buffer beside each SRAM pin at 70% of its slew or capacitance limit or more (a buffered input's net loses the antenna diodes that served the SRAM pin), setup and hold repair, and a new route in which every net that the round left unchanged keeps its input guides; then a report on the result's parasitics (`build/gdc/reports/eco/summary.txt`), and up to two more repair rounds (mend, mend2), each with its report, while the report finds a miss. If the global router stops inside the antenna repair after a round's global route (GRT-0183), the round routes every net again and repairs with diodes only |
| `make eco-resume-mend` | After a stop in a mend round: that round (MEND=mend PREVIOUS=repair, or MEND=mend2 PREVIOUS=mend) and its report from the previous round's database, filed as the ECO stage files them; `make signoff` then goes on from the final stage |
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
clone of commit c7fc4ff with an empty HOME, on 4 of the machine's 15
cores (`taskset`), it passed in 1,148 s (19 min; `make test` itself
1,142 s, most of it the sign-off command's function check), with the other
cores idle. From a fresh clone of 0198969 (release 1.1)
on 4 cores it took 1,431 s.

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
  r21).
- Sign-off of r21's layout, built by one `make signoff` from a clean
  checkout of fc49a12: every check of the sign-off command passes
  (`runs/r21/signoff_run_fc49a12.txt`): setup and hold in both modes at
  every corner, electrical, clocks, antennas, routing rules, DRC, LVS, IR
  drop, power, equivalence, gate-level simulation, crossings, bench,
  coverage, mutants, goals and the record of `runs/signoff.csv`.
- Clock tree: insertion delay and skew within their limits in both modes
  at ss, tt and ff (r21). The ECO's trim puts back any branch that it
  leaves farther from its target than it found it, and splits the driver
  of a late branch that has no delay cell to lose.
- Crossings: the configuration transfer bank is judged as a qualified
  crossing, captured only behind the request synchroniser.
- Electrical: no pin is over a limit in r21. Every net that an ECO round
  leaves unchanged keeps its input guides; the driver of each load still
  over 75% of the slew limit after `repair_design` goes one drive
  strength up; and up to two mend rounds run while the report round finds
  a miss (r21 needed one).
- The global router's stop in the ECO's antenna repair (GRT-0183, heap
  underflow during 3D maze routing) is caught: the round then routes every
  net again and repairs with diodes only. r19 to r21 did not meet the
  error. Every round renames its input's antenna diodes, since the
  antenna repair names new diodes from the count of diodes in the design.
- Scan: eight chains within one flop of each other, one lockup latch, heads
  beside scan_in and tails near the north window. The flush passes on r21's
  final netlist and fails on its bad input.
- Skew schedule: all 22 entries within 0.2 ns at ss, tt and ff (r14 to
  r21). Hold-buffer area 0.26% (r21).
- Hand-off views: `make views` built the GDS, LEF abstract, Liberty models
  (func at ss, tt, ff; shift at ss, ff, each corner in a session of its
  own), netlist, SPEF, integration SDCs and routed skew schedule from
  r21's final database at 1a90180, and each view check passed and failed
  on its bad view (`runs/r21/views_run_1a90180.txt`). Inside r21's own
  `make signoff` they crashed (see Open).
- The own clock checks read sign-off's extraction of each corner and fail
  on a SPEF that leaves nets with loads unannotated.
- CI: `make test` with the four-state check passes from a fresh clone with
  an empty HOME (timed above).

Open, and why:

- No `make signoff` has yet exited with status 0 from a clean checkout.
  r21 built every stage in one run and gave SIGNOFF PASS with every own
  check passing, but its hand-off views crashed: the GDS check ran under
  `python3` from PATH, which in that run was a virtual environment
  without KLayout's module. From 1a90180 that check runs under
  `$PYTHON_EXE`, and `make views views-fault` passed on r21's build with
  the same PATH; a whole clean `make signoff` at 1a90180 or later (about
  4 h 45 min on 8 threads) has not been run.
- The worst setup path at ss is the broadcast of u_code's reference bit to
  lane 2's correlator sum, at +0.043 ns in r21 (+0.180 ns in r20). Each
  ECO round's route moves it by up to 0.2 ns: in r21 the repair round left
  it at -0.008 ns and the mend round at +0.043 ns. Why the route moves it
  so far was not found; the mend rounds repair it.
- A delay cell that the tree trim tries in front of a split branch driver
  and takes out again leaves the driver's copy on the clock gate itself
  instead of the gate's copy (`clock_trim.tcl`, `clock_remove_delay`). In
  r21 `clock_core_leaf_15_split` so hangs on `clock_core_gate_2`, which
  drives five leaf buffers; its other branches come a little later, and
  the core tree's latest flops are 34 ps inside the insertion limit
  (3.466 ns from tclk in shift at ss). Not mended, since the tree stage
  shares that code and a change means a new tree.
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

Release 1.1 is commit 0198969. It holds the LMS repair. Its flow and
sign-off inputs equal fc49a12's, which differs from it only in
`README.md`, `doc/` and `runs/`, so run r21 (`runs/r21.rst`) is its
rebuild: one `make signoff` from a clean checkout of fc49a12 built every
stage and gave SIGNOFF PASS, 30 checks, with every check of the project's
own passing. `signoff run signoff/gdc.toml --release` at 0198969 then
passed on r21's build (`runs/r21/signoff_release_run_0198969.txt`). To
rebuild it, check out 0198969 and run `make signoff` with a `python3` on
PATH that has numpy and KLayout's module (at that commit the hand-off GDS
check runs under `python3`); the hand-off set is then in
`build/gdc/handoff/`. No single run has done so with such a `python3`:
r21's `make signoff` had one without that module and exited with status 2
on the hand-off views alone, and the views were then built and checked on
its build at 1a90180, which runs that check under `$PYTHON_EXE`.
Release 1.1's first layout, run r20 (`runs/r20.rst`), was built in steps
from r19's routed database; the release run of 0198969 passed on it too
(`runs/r20/signoff_release_run_0198969.txt`).

Release 1.0 is commit dbbb642 (run r18, `runs/r18.rst`). Its LMS step
doubles a lane's delay against lane 0 instead of removing it; release 1.1
replaces it.

No script or patch of an ECO or metal change was written for one layout:
the ECO's rounds are generic stages of the flow. r21 needed the trim,
repair and mend rounds; the second mend round (mend2) runs only when the
first leaves a miss, and did not run in r21. `make eco-resume-mend` and
`make eco-resume-round` resume a stopped round by hand; `make signoff`
never runs them.
