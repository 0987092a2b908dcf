=================================================================
Run r17: the ECO stops in the global router's antenna repair
=================================================================

Run r17 is one ``make signoff`` on 8 threads, from a clean checkout of
1b2a438, with no change to its checkout. It ran on 27 December from 19:11
and stopped at 21:24, in the ECO's repair round, with an error of the
global router::

  [INFO GRT-0015] Inserted 291 diodes.
  [INFO GRT-0009] rerouting 183 nets.
  [ERROR GRT-0183] Net clock_core_head_gates_1_net: heap underflow during 3D maze routing.
  Error: eco.tcl, 802 GRT-0183

(``r17/eco_repair_stop.txt``). No final database was written, so
neither sign-off nor the project's own checks ran. r17 gives no figures
for the targets; the last sign-off of a clean run is r16's.

What r17 ran
============

1b2a438 has the ECO of 8d0c12b (the driver of each load still over 75%
of the slew limit after ``repair_design`` goes up one drive strength) and
802db0f (a mend round when the report round finds a miss), and keeps the
input guides of every net that a round leaves unchanged (b2790bc). r17's
tree and routed databases are r16's byte for byte (``4_cts.odb``,
``5_3_fillcell.odb``).

The ECO
=======

Figures of each round on the ECO's extraction (``r17/eco_summary.txt``;
ss setup, ff hold):

=================  =========  ========  ==========  ===========
Database           Setup      Hold      Slew pins   Cap pins
=================  =========  ========  ==========  ===========
flow's route       +0.230     +0.066    2           1
after trim round   +0.070     +0.132    8           0
=================  =========  ========  ==========  ===========

The trim round (``r17/eco_log_excerpt.txt``) took the delay cells out of
13 branches that arrived 0.080 to 0.217 ns late and trimmed 40 of 130
branches, upsized 18 drivers of loads over 0.5625 ns (18 left with no
larger size in their family), buffered 9 SRAM pins, legalised 679 new or
resized cells, and kept the guides of 78,938 of 80,483 nets.

The repair round upsized 6 drivers, buffered 3 SRAM pins and legalised
143 cells. Its global route of every net, and the antenna repair that
follows it, ran as in the flow's global route stage. The repair's first
iteration found 459 antenna violations, put in 384 jumpers on 344 nets
and 291 diodes, and rerouted 183 nets; that reroute stopped on the
double-width trunk net from the core tree's second gate head buffer,
which has 13 pins within about 150 um of the core centre (the buffer, 11
clock gates and a diode). The trim round's same repair had passed (488
violations, 365 jumpers, 383 diodes), as had both rounds of r16.

Trials
======

Each trial ran in a worktree of its own on 8 threads, pinned to 7 or 8
cores, beside the others.

1. The ECO of 1b2a438 on r16's routed database (which is r17's), in a
   worktree whose stage stamps were set by hand so that only the ECO and
   later stages ran. Its trimmed database is r17's byte for byte, and its
   repair round stopped at the same place with the same error.
2. The repair round alone on r17's trimmed database, with the
   repair after the global route on diodes only (``-diode_only``) in
   place of jumpers and diodes: no stop. 685 diodes in the first
   iteration, 80,261 of 80,844 nets kept their guides, and the report
   round read setup -0.023 ns at ss (TNS -0.023 ns) on the broadcast of
   u_code's reference bit to ``g_lane[2].u_corr/short_sum_q[232]``, hold
   +0.117 ns at ff, and no slew or capacitance miss. Its mend round was
   stopped during its detailed route, once trial 3 had ended clean on the
   ECO's extraction, to free the cores.
3. The repair round alone on r17's trimmed database, with the fallback of
   4ab2c10: the repair with jumpers runs first, and when the router stops
   with GRT-0183 the round routes every net again and repairs with diodes
   only. The repair stopped as in r17; after the new global route the
   diode repair went from 404 violations to 4 in five iterations
   (``r17/trial_fallback_antenna_lines.txt``). 80,261 of 80,844 nets kept
   their guides; the detailed route ended with no violation, and the
   antenna repair after it went from 227 violations to none. The report
   round (``r17/trial_fallback_eco_summary.txt``) read setup +0.049 ns at
   ss, hold +0.119 ns at ff, and no slew or capacitance miss, so the mend
   round does not run.

   The final stage, ``signoff run signoff/gdc.toml`` and the project's
   own checks then ran on trial 3's database, as ``make signoff`` does
   after the ECO, in the worktree of trial 1 checked out at 4ab2c10
   (stamps set by hand, so that only the final stage and what follows
   ran): SIGNOFF PASS, 30 checks passed
   (``r17/trial_fallback_signoff_run.txt``). Setup +0.049 ns worst (func,
   ss), hold +0.147 ns worst (ff), no pin over a slew, capacitance or
   fanout limit at any corner, clock-pin slew 136.7 ps at tt, port-register
   skew at most 0.170 ns in func and 0.336 ns in shift, antennas, routing
   rules, DRC and LVS clean, IR drop 0.388%, power 172.3 mW, 83,396
   placed cells, 962,556 um2 of cell area. Own checks
   (``r17/trial_fallback_checks/``): insertion delay 3.441 ns for tclk in
   shift at ss, 3.336 ns for clk_core and 3.293 ns for hclk in func at ss;
   skew among unscheduled flops 0.392 ns at ss, 0.263 ns at tt and
   0.189 ns at ff; all 22 schedule entries within 0.200 ns of their
   column; hold buffers 0.37%; chains of 1,146 to 1,147 flops;
   utilization 48.00%; the scan flush passes. ``make views`` built every
   hand-off view from that database and each view check passed and failed
   on its bad view; the four-state check passed on the synthesised and
   final netlists and failed on its bad input. Since this is a trial, its
   figures are not the README's.

Cause and fix
=============

The router raises GRT-0183 in its 3D maze search when the heap of nodes
left to visit empties before the search reaches the rest of the net, that
is, when it finds no path; here it did so while rerouting the nets that
the first iteration's jumpers and diodes had changed. The trunk net takes two
tracks on met3 and met4 by its rule. Why the search found no path on
this input and not on the trim round's is not known; it is inside the
router.

The fix (4ab2c10) catches GRT-0183 from this repair only. The error
leaves the router's own routes half changed, so the round runs the global
route of every net again and repairs with diodes only; the diodes of the
stopped iteration stay, renamed first, since the repair names new diodes
from the count of diodes in the design. Any other error still stops the
round. Trial 3 is the run of this code on r17's trimmed database, on 8
threads as ``make signoff`` runs it. A clean ``make signoff`` of 4ab2c10
is expected to repeat r17's trim round and then trial 3, since the flow
and the ECO have repeated byte for byte at a fixed thread count so far
(trial 1 and r17 here, r16 and its trial before).

Still open
==========

- No clean ``make signoff`` has run 4ab2c10.
- Why the router found no path for the trunk net is not known.
- The broadcast of u_code's reference bit to lane 2's correlator stays
  near its setup limit at ss after the ECO's route: r11 missed it by
  0.022 ns, r16's trial 5 by 0.025 ns and trial 2 here by 0.023 ns; the
  mend round serves it.
