=======================================================
Run r08: chains from scan_in, split branch drivers, ECO
=======================================================

Run r08 is the first full run since r06 with a new placement. It takes
the frozen RTL through every stage in a checkout of its own, on 8
threads, stage by stage: ``make place`` at commit 898f947 (the chain
heads beside scan_in of 15f3ffc), ``make cts`` and ``make route`` at
f3169a3 (the split branch drivers and gate copies), and ``make signoff``
at the commit named under Sign-off, whose ECO stage keeps the platform's
unused cells out of repair. Each later commit changed no input of an
earlier stage, as the stage hashes show: a stage reruns when the hash of
its inputs changes.

Placement
=========

Synthesis and floorplan are as in r06. The scan stitch now starts each
chain beside its scan_in pin (``scan_chains.txt``): chain heads 338 to
351 um from their pins, tails 180 to 235 um from the north window, 1,146
to 1,147 flops per chain.

Clock trees
===========

Run r07's routed tree, read again with sign-off's parasitics (its record,
Correction), met skew and its schedule but missed the insertion limit at
ss, and sign-off found 0.90 ns of slew at the leaf buffers of one branch
and 200 ps of clock-pin slew at tt on one leaf net. Its placement-estimate
slews, set beside sign-off's, gave the cause: a branch driver left at the
trunk ring or the gate drives its 16 leaf buffers over 1,000 to 1,300 um,
and three gated branches routed at 1.15 to 1.36 times their estimate. The
clock-pin miss was a builder leaf buffer 400 um from 10 of its flops.

The tree script now splits each branch driver whose leaf buffers see more
than 0.5 ns at ss in two (35 drivers) and moves each builder leaf buffer
whose clock pins see more than 0.18 ns to their centre (4 buffers). A
first tree stage put the copies of gated drivers on their gate's net:
the gate then drove seven buffers, its slew rose from 0.24 to 0.38 ns,
and the engine's four gated branches came out 0.2 ns late, the latest of
the tree. That tree was taken back before routing, and each gate now
feeds its split copies through a copy of its own (5 gates). Latency
table at ss, func, placement parasitics (``cts_latency.txt``):

=============================================  ==========  ==========
Segment (means, ns)                            Ungated     Gated
=============================================  ==========  ==========
Port, port buffer and wire to the mux          0.646       0.646
Mux (mux2_4)                                   0.539       0.539
Head buffer                                    0.431       0.406
Root buffer                                    0.379       \-
Clock gate (sdlclkp_4)                         \-          0.535
Trunk driver and its wire                      0.417       \-
Leaf buffers, wires and the builder's level    0.782       1.109
Arrival at the clock pins                      3.222       3.235
=============================================  ==========  ==========

Over the 8,832 clk_core registers: mean 3.228 ns, latest 3.387 ns (r07:
3.311 and 3.523 ns); in shift over the 9,185 tclk registers mean 3.270 ns
and latest 3.432 ns (r07: 3.354 and 3.568 ns). r07's latest pin was
0.017 ns (func) and 0.057 ns (shift) later routed than at this stage,
which puts r08's near 3.40 and 3.49 ns against the 3.5 ns limit. Setup
after the tree's repair: +0.032 ns at ss (a clock gate's enable), hold
+0.102 ns at ff.

Global and detailed route
=========================

Global route had no overflow (met1 39%, met2 31%, met3 21%, met4 9%
used). Repair found 2,554 slew and 12 capacitance violations and inserted
533 buffers; antenna repair inserted 1,981 diodes in three rounds. Detailed
route reached no violation after 26 iterations, with one antenna net left
after its repairs::

  [INFO DRT-0199]   Number of violations = 45601.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 1 net violations.

ECO
===

The ECO stage extracts both corners with the kit's rules, repairs, and
routes every signal net again. On r08's routed database, before repair::

  eco: before slow  setup   -0.394 ns  hold    0.486 ns  tns    -4.708 ns
  eco: before fast  setup    4.856 ns  hold    0.082 ns  tns     0.000 ns
  eco: before slew violations 2, capacitance violations 3

The first ECO stopped in detailed routing, in its guide processing::

  drt::io::GuideProcessor::genGuides(drt::frNet*, std::vector<drt::frRect, ...>)
  Assertion '__n < this->size()' failed.

Diagnosis, each on the ECO's database before routing: the crash came
back in a fresh session; tearing up and routing r08's routed database
without the repair passed, with or without an extraction first; taking
out the 269 inserted buffers did not help; undoing the 10 resized cells
did. Four of them had been sized up to sky130_fd_sc_hd__probec_p_8, a
probe cell with shapes on every layer, which the platform keeps out of
every flow step but which the ECO's own session did not. The ECO now
reads the platform's list of unused cells and stops if it is missing.

The second ECO, with the probe cells kept out, repaired 5 instances, 20
nets with 5 buffers, 6 setup endpoints by sizing up, and 264 hold
endpoints (hold margin 0.15 ns), and detailed routing reached no violation.
Its antenna repair after routing then found 447 nets, since the ECO had
no antenna repair on its global route, and its second round moved every
cell and stopped::

  [INFO GRT-0012] Found 447 antenna violations.
  ...
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The ECO now repairs antennas on its global route before detailed routing,
as the flow's global route stage does, and after routing one iteration a
round (the router warns, GRT-0121, that more do not apply there).

The third ECO ran through. Its summary, on the kit's extraction
(``eco_summary.txt``, ``eco_after_electrical.txt``)::

  before slow  setup   -0.394 ns  hold    0.486 ns  tns    -4.708 ns
  before fast  setup    4.856 ns  hold    0.082 ns  tns     0.000 ns
  before slew violations 2, capacitance violations 3
  after  slow  setup    0.015 ns  hold    0.461 ns  tns     0.000 ns
  after  fast  setup    4.860 ns  hold    0.127 ns  tns     0.000 ns
  after  slew violations 27, capacitance violations 2

Setup and hold were repaired, detailed routing reached no violation and
no antenna net was left. But slew got worse: repair_design put in five
clkbuf_1 (``wire*`` and ``load_slew*``), sized on nets that had no
parasitics yet (EST-0027, no wire-load model), and each now drives its
net at 1.04 to 1.06 ns at ss. The two SRAM dout pins were repaired on the
old routes, and the new route made their nets longer again; nothing
repairs after the ECO's route.

Final database (the flow's report with platform extraction,
``final_slack_func.txt``): 83,678 cells, setup at ss clk_core +0.321 ns,
hold at ff +0.102 ns; shift setup +16.32 ns, hold +0.102 ns.

Sign-off
========

``make signoff NUM_CORES=8 VIEWS_RUN=r08`` at commit ba0fa11, in the run's
checkout. Its ``signoff run`` took 30 minutes (``signoff_run.txt``):
SIGNOFF FAIL, 23 checks passed.

- Pass: setup and hold in both modes at ss, tt and ff (setup +0.015 ns,
  hold +0.127 ns), clocks (clock-pin slew 139.97 ps at tt against 150 ps;
  port-register skew 0.19 ns func at ss), antennas, LVS, IR drop (0.387%,
  6.97 mV), power (172.1 mW, SRAMs at 10 mW each, an estimate), bench,
  coverage (98.2% lines, 97.6% branches), mutants, equivalence, crossings,
  gate-level simulation, goals.
- Failed only on their stale pending rows: slack, clocks and antenna, whose
  r07 misses r08 closed. ``signoff/pending`` now lists r08's misses only.
- Electrical: 27 slew pins at ss (1.06 ns worst) and 2 SRAM dout pins at
  31.93 and 29.45 fF, both from the ECO (above).
- Routing and DRC: 1,340 met3 minimum-area shapes and a few met1 width and
  spacing errors, which the ECO's detailed route did not report and r07's
  route did not have. Their cause is not found yet: the ECO routes in a
  session of its own with ``detailed_route`` defaults, where the flow's
  route stage passes the platform's settings.
- Record: the figures moved from r05's recorded ones.

Own checks
==========

On the final database with sign-off's extraction of each corner
(``checks/``):

=====================  ==========================================  ======
Check                  r08                                         State
=====================  ==========================================  ======
Utilization            48.00%                                      pass
Insertion delay        clk_core 3.439 ns func, tclk 3.457 ns       miss
                       shift at ss; hclk 3.536 ns func at ss;
                       tt and ff under 1.93 ns
Skew, unscheduled      0.481 ns ss, 0.305 ns tt, 0.208 ns ff       pass
Skew schedule          2 entries off at ss (-0.204, -0.215 ns)     miss
Hold buffers           0.32% of standard-cell area                 pass
Scan balance           1,146 to 1,147 flops                        pass
=====================  ==========================================  ======

The scan flush passed on the final netlist and failed on a broken chain;
the four-state check passed on both netlists and failed on its bad
input; ``make views`` built every hand-off view from r08's final database
and each view check failed on its bad view. The checks' faults passed.

The hclk miss is the register tree in func: its branches are trimmed to
the core tree's arrival from tclk, so that the trees match in shift
(tclk's mean 3.247 ns covers both), and from hclk in func they arrive
0.16 ns later than clk_core's.

What was not run or not checked
===============================

- No second ECO round: slew and capacitance after the ECO's route are
  left, as above.
- The routing and DRC shapes were not traced to their cause.
- ``signoff run --record``, since the run has misses.
