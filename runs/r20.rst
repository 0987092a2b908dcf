====================================================================
Run r20: the clock tree of r19 mended by ECO
====================================================================

Run r20 is an ECO on run r19's routed database, followed by a whole
``make signoff``. r19 held the mended LMS RTL, and the sign-off command
passed on it, but the project's clock-tree check failed: 3.505 ns of
insertion delay in shift at ss (limit 3.5 ns) and 0.653 ns of skew among
the unscheduled flops at ss (limit 0.6 ns).

The build started as a copy of r19's build, in a checkout whose stage
hashes for synthesis, floorplan, placement, tree, global route and
detailed route equal r19's, so ``make signoff`` ran again only from the
ECO stage on. The flow used 8 threads throughout, as in r19.

- 98b7a43: ``make signoff`` started on 29 December at 01:18. The trim
  round (01:19 to 02:09) and the repair round (02:10 to 02:53) ran; the
  report round read -0.111 ns of setup at ss, so the mend round ran and
  stopped with a segmentation fault in the antenna repair's diode
  placement (02:57).
- 4b1082d: every round renames its input's antenna diodes.
  ``make eco-resume-mend`` ran the mend and report rounds from the repair
  round's database (02:58 to 03:40): setup +0.001 ns at ss and one pin at
  0.76 ns of slew.
- ``make signoff`` at 4b1082d then built the final database of that
  layout and ran the sign-off command on it (03:41 to 04:33). It gave
  SIGNOFF FAIL on electrical alone (``r20/signoff_run_mend_4b1082d.txt``):
  ``u_hist2/wire10447/A`` at 0.7612 ns of slew at ss in both modes. The
  clock-tree check passed on that database (3.468 ns in shift at ss, skew
  0.387 ns). That run was stopped during the hand-off views.
- b6c7983: a second mend round (mend2) follows the first when the report
  round still finds a miss. Beside the sign-off run above, mend2 ran on the
  mend round's database in an OpenROAD run of its own, with the settings and the
  8 threads of the make recipe (03:43 to 04:39). Its output was filed as
  ``eco-mend`` files it, and the recipe's extraction and report round ran
  on it: setup +0.180 ns, hold +0.148 ns, no slew or capacitance miss.
- ``make signoff`` at b6c7983, with the ECO stage's stamp brought up to
  date, then built the final database and ran the sign-off command, the
  own checks, the hand-off views and the four-state check (from 04:42; the
  sign-off run ended at 05:32). The sign-off run gave SIGNOFF PASS, 30
  checks, the record among them (``r20/signoff_run_b6c7983.txt``). While
  it ran the own checks and views, the checkout moved to 0198969, which
  changes only ``signoff/pending``; every check passed.
- 0198969 empties ``signoff/pending``. ``signoff run signoff/gdc.toml
  --release`` ran at 0198969 on the same build (05:32 to 06:10, 11 cores)
  and gave SIGNOFF PASS, 30 checks passed, the record among them, with the
  same figures; its report marks the run as a release
  (``r20/signoff_release_run_0198969.txt``).

What changed
============

- ECO trim (98b7a43): no branch that the round trims leaves it farther
  from its target than it came; a branch that does is put back as it
  came, and a restored delay cell is sized towards the target. A late
  unscheduled branch without delay cells has its driver split in two.
- ECO routes (4b1082d, b6c7983): every round renames its input's antenna
  diodes, and a second mend round follows the first when needed.
- No RTL, constraint or earlier stage changed.

The trim round
==============

On the routed parasitics (``r20/eco_log_excerpt.txt``), seven unscheduled
branches arrived more than 0.08 ns after the reference of 2.090 ns after
the mux. Five lost their delay cells; ``clock_core_leaf_15``'s branch
(+0.209 ns, no delay cell) had its driver split; ``clock_core_leaf_18``'s
driver was split already, and its branch stayed at +0.092 ns. The guard
then put back three branches that the trim had left farther off:

=============================================  ==========  ==========
Branch                                         Before      After trim
=============================================  ==========  ==========
u_engine/g_stage[2].u_stage_clock_gate_23      +0.095      +0.072 (put back, delay cell resized)
core_registers_44                              +0.120      +0.104 (put back, delay cell resized)
kstate_clk0                                    -0.048      -0.048 (put back)
u_engine/u_engine_clock_gate_15                +0.209      -0.064 (driver split)
u_engine/u_engine_clock_gate_12                +0.126      +0.086
u_engine/u_engine_clock_gate_14                +0.103      +0.078
g_lane[1].u_eq/u_tap_gate_44                   +0.080      +0.041
=============================================  ==========  ==========

The split copy ``clock_core_leaf_15_split`` hangs on ``clock_core_gate_2``
itself, not on the gate's copy: the trim put a delay cell in front of the
split driver, which takes the copy along, and took it out again, which
returns both to the gate's own net. The gate so drives five leaf buffers
instead of four, and the other branches on it (leaves 16 to 18) come a
little later; ``clock_core_leaf_18``'s flops are the latest of the core
tree in this run.

The ECO's rounds
================

Figures of each round on the ECO's extraction (``r20/eco_summary.txt``;
ss setup, ff hold):

=================  =========  ========  ==========  ===========
Database           Setup      Hold      Slew pins   Cap pins
=================  =========  ========  ==========  ===========
flow's route       +0.133     +0.095    17          1
after trim round   -0.146     +0.146    0           0
after repair       -0.111     +0.145    0           0
after mend         +0.001     +0.147    1           0
after mend2        +0.180     +0.148    0           0
=================  =========  ========  ==========  ===========

Each round's repair closed the broadcast of u_code's reference bit to
``g_lane[2].u_corr/short_sum_q[75]`` before its route (+0.070 ns in the
repair round, +0.110 ns in the mend round), and each route moved it
(-0.111 and +0.001 ns). The mend round also left ``u_hist2/wire10447/A``
at 0.76 ns of slew, a buf_6 fed over about 450 um by a buf_8. mend2
resized 29 cells and added 5 buffers in its electrical repair, resized one
cell on that path and added 3 hold buffers, and after its route read no
miss.

Sign-off
========

On the final database (``r20/signoff_run_b6c7983.txt``; the release run
at 0198969 gave the same figures):

- Setup in both modes at ss, tt and ff: +0.180 ns worst, in func at ss,
  on the broadcast of u_code's reference bit to
  ``g_lane[2].u_corr/short_sum_q[75]``. Hold: +0.148 ns worst, at ff
  (``u_engine/stat_peak2[10]`` to ``u_regs/u_core/status_snapshot[115]``).
- Electrical, 19 of 19 items: no pin over the slew, capacitance or fanout
  limit; the worst slew is 0.355 ns at ss on ``u_kstate/u_macro/addr0[0]``.
- Clocks, 13 of 13 items: clock-pin slew 122.0 ps at tt; port-register
  skew at most 0.086 ns in func (hclk at ss) and 0.320 ns in shift (tclk
  at ss).
- Antennas, routing rules, DRC and LVS clean; IR drop 0.388% (6.98 mV);
  power 172.4 mW, of it 83.7 mW in the SRAMs (10 mW each by the
  specification's assumption, an estimate).
- Bench: twelve runs holding thirteen tests, each passing; the gate-level
  runs, coverage (98.2% lines, 97.6% branches) and mutants (30 of 30, 20
  of 20 control) pass.
- 83,600 placed cells, 966,738 um2 of cell area, 4.14 m of wire, die
  4,861,838 um2. The record of ``runs/signoff.csv``, written from r19's
  layout, passes: every figure is within its tolerance.

Own checks
==========

On the final database with sign-off's extraction of each corner
(``r20/checks/``):

=======================  ==========================================  ======
Check                    r20                                         State
=======================  ==========================================  ======
Utilization              48.01%                                      pass
Insertion delay          shift ss tclk 3.469 ns; func ss clk_core    pass
                         3.430 ns, hclk 3.324 ns; at most 1.909 ns
                         at tt and ff
Skew, unscheduled flops  ss 0.373 ns func, 0.383 ns shift; 0.249 ns  pass
                         tt, 0.184 ns ff
Skew schedule            22 entries within 0.200 ns of their         pass
                         corner's column at ss, tt and ff
Hold buffers             0.27% of standard-cell area                 pass
Chain balance            8 chains of 1,146 to 1,147 flops            pass
Scan flush               passes; fails on broken chain 3             pass
=======================  ==========================================  ======

The latest sinks are ``u_engine/nco_drift_source_q`` flops under
``clock_core_leaf_18`` (3.469 ns from tclk in shift at ss); the earliest
unscheduled flops arrive at 3.057 ns (func) and 3.086 ns (shift) at ss.
On r19's database the same check failed on three items
(``r19/checks/clock_tree.txt``). The 23 bad inputs of the own checks each
made their check fail (``checks-fault``). ``make views`` built the
hand-off set from r20's final database, and each view check passed and
failed on its bad view; the four-state check passed on the synthesised
and final netlists and failed on its bad input; the scan flush passed and
failed on broken chain 3 (``r20/make_signoff_summary.txt``).

Still open
==========

- The broadcast of u_code's reference bit to lane 2's correlator stays
  the worst setup path at ss (+0.180 ns). Each round's route moved it by
  0.1 to 0.2 ns; why was not found.
- ``clock_core_leaf_15_split`` hangs on ``clock_core_gate_2`` itself (see
  The trim round); the late end of the tree is that gate's other
  branches, 31 ps inside the insertion limit.
- r20 was built in steps, as above: the trim and repair rounds ran before
  every round renamed its input's antenna diodes, and mend2 ran outside
  make with the recipe's settings. A clean ``make signoff`` at the
  release commit would rename the diodes in the trim and repair rounds
  too; it has not been run.
- Why ``repair_design`` leaves loads between its 25% margin and the limit
  is not known; the upsizing step and the mend rounds stand in for it.
- A bench run of ``scan`` followed by another test does not start the
  second test and its watchdog prints no error; the sign-off runs put
  ``lms_delay`` first.
