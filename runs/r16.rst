=====================================================
Run r16: late clock branches trimmed, one slew miss
=====================================================

Run r16 is one ``make signoff`` on 8 threads, from a clean checkout of
794421f, run to its end with no stop and no change to its checkout. Its
tree and routed databases are r15's byte for byte (``4_cts.odb``,
``5_3_fillcell.odb``), so r16 is the run of 794421f's ECO on r15's
routed database.

The insertion-delay miss of r15 is gone: tclk reaches its latest flop in
shift at ss at 3.452 ns (r15 3.524 ns, limit 3.5 ns), and every project
check passes. The sign-off command fails on one pin: SIGNOFF FAIL,
29 checks passed, electrical failed (``signoff_run.txt``). The scan
enable pin of ``u_epoch/stat_dirty_count[2]`` reads 0.872 ns of slew at
ss in both modes (limit 0.75 ns). The block is therefore not signed off.

What changed from r15
=====================

Only the ECO (``flow/gdc/eco.tcl``):

- The clock nets below the trunks keep their input guides too when a
  round leaves their pins as they were: the mux outputs, the clock gates'
  outputs, and the gate, leaf, split and delay buffers' nets, down to the
  kit builder's leaf level (0370c68).
- An unscheduled branch more than 0.08 ns after the core tree's mean on
  the routed parasitics loses its delay cells and is trimmed again; the
  limit was 0.15 ns (0370c68).
- A cell is locked through the round's legalisation only if its name,
  master and place are unchanged (794421f; see Trials).

Cause, from r15's databases
===========================

``scripts/report_clock_branches.tcl`` times every branch of the tree
script on a database with its extraction. On r15's databases, in shift at
ss, the four branches of u_engine's clock gate stood as follows (mean
arrival in ns, and its offset from the core tree's unscheduled mean):

=================================  ===============  ===============  ===============
Branch                             Routed, before   After the trim   Final
                                   the ECO          round            
=================================  ===============  ===============  ===============
u_engine_clock_gate_3 (191 flops)  3.227 (-0.059)   3.211 (-0.084)   3.332 (+0.020)
u_engine_clock_gate_4 (192 flops)  3.410 (+0.124)   3.392 (+0.097)   3.508 (+0.196)
u_engine_clock_gate_5 (198 flops)  3.296 (+0.010)   3.282 (-0.013)   3.386 (+0.074)
u_engine_clock_gate_6 (196 flops)  3.413 (+0.127)   3.401 (+0.106)   3.516 (+0.204)
=================================  ===============  ===============  ===============

All four moved 0.10 to 0.12 ns in the repair round, which changed none of
their cells. The gate's output net, ``u_engine/engine_clk``, kept its pins
but went from 29 to 110 um of met4 (met3 unchanged at 167 um), and the
gate's output slew at ss rose from 0.347 to 0.425 ns. The repair round's
global route had given it new guides, since only the trunk nets above the
gates kept theirs. Branches 4 and 6 held r15's latest flops
(``u_engine/u_kalman/quadrature_q[1]`` at 3.524 ns). They had kept their
delay cells through the trim round at +0.124 and +0.127 ns, under the
0.15 ns limit; with tclk 0.1 ns behind clk_core at the core mux in shift,
such a branch leaves little room under 3.5 ns.

Trials
======

Each trial ran the ECO of the commit named on r15's routed database in a
worktree of its own, on 7 threads beside r16.

1. 0370c68: the trim round stopped at the check after its legalisation
   (DPL-0033, five overlaps and five padding misses). The trim takes a
   late branch's delay cell out and puts a new one in, which takes the
   same name (``clock_core_leaf_4_delay_0``) and may take the same
   master; placed on its driver, it was then locked as unchanged, on top
   of the driver. Fixed in 794421f, which r16 ran.
2. 794421f: both rounds ran, and r16's trimmed and final ECO databases
   are the trial's byte for byte. The trim round took the delay cells out
   of 13 branches (+0.080 to +0.217 ns) and added 11 delay cells; four of
   the 13 stayed early by 0.13 to 0.17 ns, since no delay cell fits within
   0.05 ns late. The repair round kept the guides of all 326 clock nets.
   The report round left one slew miss, the pin that fails sign-off.
3. b2790bc (every net that a round leaves unchanged keeps its input
   guides): 78,980 of 80,483 nets kept their guides in the trim round and
   80,232 of 80,844 in the repair round. ``net11250`` kept its met3 and
   met4 (603 and 381 um after the trim round), and its far pin read
   0.517 ns after the trim round and 0.537 ns at the end. The latest flop
   in shift at ss was at 3.440 ns. The report round read setup +0.040 ns
   at ss, hold +0.142 ns at ff, and three pins of one net at 0.752 ns of
   slew (an xor3_1 in ``g_lane[2].u_eq/g_fir[1].u_tree`` that drives two
   cells 180 um away). The net kept its cells and guides; it read
   0.749 ns after the trim round too, and 0.749 ns in r16's sign-off,
   which passed it. The repair round's ``repair_design`` left it, as it
   left ``net11250`` in r16, although both are over its 25% margin.
4. 802db0f, the mend round alone on trial 3's final database: its
   ``repair_design`` repaired 52 nets, but it was stopped during its
   detailed route, once an OpenROAD run of the same commands on trial 3's
   trimmed database had shown that ``repair_design`` leaves the xor3_1's
   loads at 0.749 ns (on the extraction, and 0.646 ns on the placement
   estimate).
5. 8d0c12b, the repair round alone on trial 3's trimmed database, on 14
   threads: after ``repair_design`` the new step upsized 16 drivers of
   loads over 0.5625 ns (the xor3_1 to xor3_2, two maj3_1, twelve buf_6
   and buf_8 repeaters) and left 34 that have no larger size in their
   family. The report round read no slew or capacitance miss, hold
   +0.141 ns at ff, and setup -0.025 ns at ss (TNS -0.026 ns) on the
   broadcast of u_code's reference bit to
   ``g_lane[2].u_corr/short_sum_q[276]``, the path that r11 missed by
   0.022 ns and that the ECO's route moves by about 0.05 ns.
6. 802db0f's mend round of 8d0c12b on trial 5's final database, on 14
   threads: 5 drivers upsized, 54 new or resized cells, 80,552 of 80,892
   nets kept their guides. The report round read setup +0.128 ns at ss,
   hold +0.151 ns at ff, and no slew or capacitance miss on the ECO's
   extraction; tclk's latest flop in shift at ss was at 3.455 ns
   (``scripts/report_clock_branches.tcl``). The trim round of trials 3 to 6 was b2790bc's; the trim
   round of 8d0c12b also runs the upsizing step, so that a run of
   8d0c12b's flow differs from this chain from its trim round on.

The ECO
=======

Figures of each round (``eco_summary.txt``, the ECO's own extraction; ss
setup, ff hold):

=================  =========  ========  ==========  ===========  ===============
Database           Setup      Hold      Slew pins   Cap pins     Cells changed
=================  =========  ========  ==========  ===========  ===============
flow's route       +0.230     +0.066    2           1            \-
after trim round   -0.020     +0.141    5           0            661
after repair       +0.110     +0.145    1           0            177
=================  =========  ========  ==========  ===========  ===============

On the ECO's extraction at ss, in shift, the latest branch mean after the
trim round was +0.126 ns from the core tree's mean (``u_stage_clock_gate_23``,
13 flops) and the latest flop 3.444 ns; after the repair round 3.452 ns.
``u_engine/engine_clk`` ended with 37 um of met4 (r15 110 um).

Sign-off
========

``signoff run signoff/gdc.toml`` inside ``make signoff``
(``signoff_run.txt``): SIGNOFF FAIL, 29 checks passed, electrical failed;
frozen, rebuilt, levels and faults have nothing to judge.

- Electrical, 17 of 19 items: at ss in func and shift, one pin over the
  0.75 ns slew limit, ``u_epoch/stat_dirty_count[2]$_DFFE_PN0P_/SCE`` at
  0.872 ns. No capacitance or fanout miss, and no slew miss at tt or ff.
- Setup in both modes at ss, tt and ff: +0.110 ns worst. Hold: +0.145 ns
  worst.
- Clocks 13 of 13: clock-pin slew 136.4 ps at tt, port-register skew at
  most 0.153 ns in func and 0.317 ns in shift.
- Antennas, routing rules, DRC and LVS clean; IR drop 0.388% (6.98 mV);
  power 172.3 mW.
- 83,831 placed cells, 963,690 um2 of cell area, 4.05 m of wire.

Diagnosis of the slew miss
--------------------------

The pin's net, ``net11250``, is a scan enable leaf that a buf_16
(``load_slew11251``) drives at (845, 1548) um. Five of its six sinks lie
within 30 um of it, the sixth, ``u_epoch/stat_dirty_count[2]``, at
(1541, 1831) um, about 970 um away. The net is the same in the flow's
route and in every ECO database. Its wire by layer, and the far pin's
rise slew at ss in func:

========================  ======  ======  ======  ======  ==========
Database                  met1    met2    met3    met4    Slew (ns)
========================  ======  ======  ======  ======  ==========
Flow's route              124     118     596     399     0.523
r15 final                 827     661     100     14      0.580
r16 after trim round      825     659     99      14      0.635
r16 final                 748     665     176     0       0.872
========================  ======  ======  ======  ======  ==========

The slews are from the ECO's extraction, except r15's and r16's final,
which are sign-off's.

The ECO tears up every wire and routes each round again from a new global
route of every net, which put this net on met1 and met2. In r15 its far
pin stayed under the limit, and in r16 the repair round's route reads
0.872 ns. On the trimmed database the pin was already at 0.635 ns, over
the 0.5625 ns that the repair round's 25% slew margin aims at, yet the
round's ``repair_design`` left the net as it was. Why it did is not yet
known.

The fix keeps the input guides of every net whose pins a round leaves
unchanged, not only those of the clock nets (b2790bc), so that only the
nets that the round touches get the new global route (trial 3). Since the
repair leaves some nets between its margin and the limit, 802db0f runs
one more repair round (mend) when the report round finds a slew,
capacitance, setup or hold miss, and 8d0c12b upsizes the driver of each
load still over 75% of the limit after ``repair_design`` (trials 4 to
6). None of these has run in a clean ``make signoff``.

Own checks
==========

On the final database with sign-off's extraction of each corner
(``checks/``):

=======================  ==========================================  ======
Check                    r16                                         State
=======================  ==========================================  ======
Utilization              48.00%                                      pass
Insertion delay          shift ss tclk 3.452 ns; func ss clk_core    pass
                         3.338 ns, hclk 3.288 ns; at most 1.91 ns
                         at tt and ff
Skew, unscheduled flops  0.371 ns ss, 0.257 ns tt, 0.185 ns ff       pass
Skew schedule            22 entries within 0.200 ns of their         pass
                         corner's column at ss, tt and ff
Hold buffers             0.36% of standard-cell area                 pass
Chain balance            8 chains of 1,146 to 1,147 flops            pass
Scan flush               passes; fails on broken chain 3             pass
=======================  ==========================================  ======

The mean arrival of the unscheduled clk_core flops at ss is 3.186 ns
(r15 3.206 ns), hclk's 3.225 ns and tclk's in shift 3.298 ns (3.314).

Still open
==========

- Electrical at ss: one scan enable pin at 0.872 ns of slew (limit
  0.75 ns), in ``signoff/pending``; cause and fix above.
- The chain of trials 3, 5 and 6 ended clean on the ECO's extraction,
  but neither sign-off nor the own checks have read its result, and no
  clean ``make signoff`` has run the ECO of 8d0c12b.
- Why ``repair_design`` leaves loads between its margin and the limit is
  not known; the upsizing step stands in for it.
