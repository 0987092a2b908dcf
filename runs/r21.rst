====================================================================
Run r21: one make signoff from a clean checkout of fc49a12
====================================================================

Run r21 is one ``make signoff`` from a clean checkout of fc49a12, whose
flow and sign-off inputs equal those of release 1.1 (0198969): the two
commits differ only in ``README.md``, ``doc/`` and ``runs/``. It ran in a
fresh clone, with ``build/`` linked to an empty folder, on 8 threads
pinned to 8 of the machine's 15 cores (``taskset -c 0-7 make signoff
NUM_CORES=8``). Every stage ran inside it, from synthesis through the
ECO's rounds to the final database; no round was resumed, run outside
make or stamped by hand, and the checkout did not move while it ran.

It started on 29 December at 14:31 and ended at 19:17 with exit status 2.
The stage databases were written at:

=======================  ======
Stage                    Ended
=======================  ======
Synthesis, floorplan     14:34
Placement                14:49
Clock trees              14:56
Global route             15:11
Detailed route, fill     15:53
ECO trim round           16:47
ECO repair round         17:41
ECO mend round           18:32
Final database, GDS      18:39
=======================  ======

The sign-off command then ran inside ``make signoff`` (18:41 to about
19:13) and gave SIGNOFF PASS, 30 checks passed, the record among them
(``r21/signoff_run_fc49a12.txt``). The scan flush and its fault, the own
checks and their 23 bad inputs, and the four-state check and its fault
passed. The hand-off views failed: the GDS check crashed with
``ModuleNotFoundError("No module named 'klayout'")``, and so did the
planting of its bad view (``r21/make_signoff_summary.txt``). The run's
PATH began with a virtual environment holding numpy and pytest only, as
the README's tool list then read, and ``flow/views.mk`` ran that check
under ``python3`` from PATH. So ``make signoff`` failed on ``views
views-fault`` and exited with status 2.

Since 1a90180 the GDS check and its bad view run under the Python that
PYTHON_EXE names, which the kit's tools install with KLayout's module.
``make views views-fault`` at 1a90180, in r21's checkout and build with
the same PATH, then built and checked the hand-off set from r21's final
database (see Hand-off views). No flow stage ran again for it.

Then, with r21's checkout at 0198969 (release 1.1; same flow and
sign-off inputs), ``signoff run signoff/gdc.toml --release`` ran on r21's
build (14 cores, 1,777 s) and gave SIGNOFF PASS, 30 checks passed, the
record among them, with r21's figures; its report marks the run as a
release (``r21/signoff_release_run_0198969.txt``).

What changed
============

Nothing in the flow: r21 is the rebuild of release 1.1's inputs. Its
layout differs from run r20's, which was built in steps (``r20.rst``):
here the trim and repair rounds rename their input's antenna diodes too,
and no second mend round was needed.

The stages before the ECO reproduced r20's input: the trim round read the
same figures on the routed database as r20's trim round did on r19's
(setup +0.133 ns at ss, hold +0.095 ns at ff, 17 slew pins and one
capacitance pin), took out the same five delay cells, split the same
driver, and its guard put back the same three branches, with the same
errors before and after for every branch (``r21/eco_log_excerpt.txt``).

The ECO
=======

Figures of each round on the ECO's extraction (``r21/eco_summary.txt``;
ss setup, ff hold):

=================  =========  ========  ==========  ===========
Database           Setup      Hold      Slew pins   Cap pins
=================  =========  ========  ==========  ===========
flow's route       +0.133     +0.095    17          1
after trim round   -0.133     +0.138    0           0
after repair       -0.008     +0.148    0           0
after mend         +0.043     +0.144    0           0
=================  =========  ========  ==========  ===========

The repair round upsized 12 drivers of loads still over 75% of the slew
limit (30 had no larger size), buffered one SRAM pin
(``u_taps/u_macro/dout0[20]``) and repaired setup and hold; after its
route the broadcast of u_code's reference bit to
``g_lane[2].u_corr/short_sum_q[75]`` read -0.008 ns. The report round
found that miss, so the mend round ran: it legalised 47 new or resized
cells, routed 339 nets anew and kept the guides of the other 80,719. Its
report found no miss, and mend2 did not run. The antenna repair of each
round ended with no violation, and no round met GRT-0183.

Sign-off
========

On the final database (``r21/signoff_run_fc49a12.txt``):

- Setup in both modes at ss, tt and ff: +0.043 ns worst, in func at ss,
  on the broadcast of u_code's reference bit to
  ``g_lane[2].u_corr/short_sum_q[75]``. Hold: +0.143 ns worst, at ff in
  func (``ahb_haddr[9]`` to ``u_regs/window_addr_q[7]``).
- Electrical, 19 of 19 items: no pin over the slew, capacitance or fanout
  limit; the worst slew is 0.369 ns at ss on ``u_kstate/u_macro/addr0[0]``.
- Clocks, 13 of 13 items: clock-pin slew 122.8 ps at tt; port-register
  skew at most 0.093 ns in func (hclk at ss) and 0.320 ns in shift (tclk
  at ss).
- Antennas, routing rules, DRC and LVS clean; IR drop 0.388% (6.98 mV);
  power 172.4 mW, of it 83.7 mW in the SRAMs (10 mW each by the
  specification's assumption, an estimate).
- Bench: twelve runs holding thirteen tests, each passing, with 4.0
  samples per cycle in the workload run; the gate-level runs, coverage
  (98.2% lines, 97.6% branches) and mutants (30 of 30, 20 of 20 control)
  pass.
- 82,743 placed cells, 964,404 um2 of cell area, 4.14 m of wire, die
  4,861,838 um2. The record of ``runs/signoff.csv`` passes: every figure
  is within its tolerance.

Own checks
==========

On the final database with sign-off's extraction of each corner
(``r21/checks/``):

=======================  ==========================================  ======
Check                    r21                                         State
=======================  ==========================================  ======
Utilization              48.01%                                      pass
Insertion delay          shift ss tclk 3.466 ns; func ss clk_core    pass
                         3.390 ns, hclk 3.355 ns; at most 1.924 ns
                         at tt and ff
Skew, unscheduled flops  ss 0.348 ns func, 0.373 ns shift; 0.258 ns  pass
                         tt, 0.189 ns ff
Skew schedule            22 entries within 0.200 ns of their         pass
                         corner's column at ss, tt and ff
Hold buffers             253 cells, 0.26% of standard-cell area      pass
Chain balance            8 chains of 1,146 to 1,147 flops            pass
Scan flush               passes; fails on broken chain 3             pass
Four-state               passes on the synthesised and final         pass
                         netlists; fails on its bad input
=======================  ==========================================  ======

The mean arrivals of the unscheduled flops at ss are 3.211 ns (clk_core)
and 3.264 ns (hclk) in func and 3.284 ns (tclk) in shift.

Hand-off views
==============

Inside ``make signoff`` the views stopped at their first file, the GDS
(``r21/make_signoff_summary.txt``). At 1a90180, in r21's checkout and
build and with the same PATH, ``make views views-fault`` (exit status 0,
636 s) built the 14 views from r21's final database: GDS, LEF abstract,
netlist, SPEF at three corners, Liberty models (func at ss, tt and ff,
shift at ss and ff, each corner in a session of its own), integration
SDCs and the routed skew schedule. Each view check passed, and each
failed on its bad view (``r21/views_run_1a90180.txt``). Its LEF has the
same pins as r20's: 35 on met3 on the west edge (y = 983.62 to
1,029.86 um, clk_core at 1,018.98 um), 65 on met3 on the east edge
(945.54 to 1,032.58 um) and 119 on met2 on the north edge (x = 1,441.87 to
1,900.03 um), with 146 met5 strap ends for each rail.

A second run
============

Beside r21, a second clean clone of fc49a12 ran the same ``make
signoff`` on 7 threads on the other 7 cores (``taskset -c 8-14 make
signoff NUM_CORES=7``, 14:31 to 19:44). Its final database is the same
file as r21's, byte for byte (equal MD5 sums of ``6_final.odb``, and of
the routed ``5_3_fillcell.odb``), and its sign-off run gave SIGNOFF PASS
with every figure of r21's report equal but the bench's simulation time.
Its own checks gave the same tables. Its views stopped on the same
missing module, and it exited with status 2 too. The flow therefore
rebuilds the same layout from the same commit at 7 and at 8 threads.

Still open
==========

- ``make signoff`` exited with status 2, on the hand-off views alone, so
  r21 is not the exit-0 run that the release rule asks for. A clean
  ``make signoff`` at 1a90180 or later has not been run.
- The broadcast of u_code's reference bit to lane 2's correlator stays
  the worst setup path at ss, now at +0.043 ns. Each round's route moved
  it by 0.1 to 0.2 ns in r20 and r21; why was not found.
- ``clock_core_leaf_15_split`` hangs on ``clock_core_gate_2`` itself, as
  in r20; the tree's latest sink is 34 ps inside the insertion limit.
- Why ``repair_design`` leaves loads between its 25% margin and the limit
  is not known; the upsizing step and the mend rounds stand in for it.
- A bench run of ``scan`` followed by another test does not start the
  second test and its watchdog prints no error; the sign-off runs put
  ``lms_delay`` first.
