====================================================================
Run r19: the LMS repair through a new layout
====================================================================

Run r19 is the layout of the RTL whose LMS step fits the taps along the
correlator's lag axis (19b8e93). It is one ``make signoff`` on 8 threads,
pinned to 8 of the machine's 15 cores, in a clean checkout. It started
from 19b8e93 on 28 December at 18:05. After synthesis and the floorplan
the checkout moved to 2d9750b, which adds the bench run ``lms_delay`` and
changes no input of the flow, and ``make signoff`` started again; the
stage hashes kept synthesis and the floorplan, and every later stage ran
at 2d9750b. The flow ended at 21:11 and the sign-off run inside ``make
signoff`` at about 21:55.

That sign-off run failed on two items, and the layout on none
(``r19/signoff_run_2d9750b.txt``; the rest of ``make signoff`` is in
``r19/make_signoff_summary.txt``):

- design: ``bench/runs: 13 runs (at most 12)``. The sign-off command takes
  at most twelve bench runs, and ``lms_delay`` was a thirteenth. At
  4f7e829 it shares the last run with ``scan``.
- record: the wire length, 4.146 m, is 2.6% over the 4.043 m of the
  figures recorded by r12. A new layout moves it.

The layout's sign-off is therefore judged at 02ce07e (4f7e829 and the
skew schedule that r19's tree stage wrote), in the same build, by a
recording run and then a release run (see Sign-off).

What changed
============

- RTL: gdc_lms stores its responses in reverse lag order, so that its
  loops form the sums over r[l+k] (19b8e93). Synthesis gives 67,117 cells,
  against 67,112 before.
- Sign-off configuration: the configuration transfer bank is a qualified
  crossing (8a17c95). The crossings check judged it as such:
  ``qualified/u_regs.cfg_transfer_q: 40 crossings``, each captured by
  ``u_regs.u_core.received_q`` behind the request synchroniser.
- No input of the flow changed. The core is 0.46 um narrower than r18's,
  since the synthesised area sets it (utilization 48.01%).

The ECO
=======

Figures of each round on the ECO's extraction (``r19/eco_summary.txt``;
ss setup, ff hold):

=================  =========  ========  ==========  ===========
Database           Setup      Hold      Slew pins   Cap pins
=================  =========  ========  ==========  ===========
flow's route       +0.133     +0.095    17          1
after trim round   -0.251     +0.136    0           0
after repair       +0.046     +0.146    0           0
=================  =========  ========  ==========  ===========

The trim round took the tree stage's delay cell out of five branches that
arrived 0.080 to 0.126 ns late, trimmed 33 of 128 branches to 2.090 ns
after the mux, upsized 27 drivers and buffered 11 SRAM pins. Taking its
delay cell out left ``u_engine/g_stage[2].u_stage_clock_gate_23`` 0.475 ns
early, and no delay cell could bring it back within 0.05 ns of its
offset, so it stayed early (``r19/eco_log_excerpt.txt``). The repair round
resized two cells on the broadcast of u_code's reference bit, which took
setup from -0.251 to +0.138 ns, inserted 18 hold buffers, and routed 604
nets anew. Its antenna repair went from 503 violations to none in four
iterations, with no GRT-0183 this time, so the fallback of 4ab2c10 did
not run. The report round found no miss, and the mend round did not run.

Sign-off
========

On the final database (``r19/signoff_run_2d9750b.txt``; the items that
passed are the same at 02ce07e):

- Setup in both modes at ss, tt and ff: +0.046 ns worst, in func at ss,
  on the broadcast of u_code's reference bit to
  ``g_lane[2].u_corr/short_sum_q[75]``. Hold: +0.146 ns worst, at ff in
  func (``g_lane[2].u_hist/p0_addr[0]`` to the scan input of
  ``g_lane[2].u_hist/eng_rd_data[28]``).
- Electrical, 19 of 19 items: no pin over the slew, capacitance or fanout
  limit; the worst slew is 0.368 ns at ss on ``u_kstate/u_macro/addr0[0]``.
- Clocks, 13 of 13 items: clock-pin slew 121.0 ps at tt; port-register
  skew at most 0.110 ns in func (clk_core at ss) and 0.390 ns in shift
  (tclk at ss).
- Antennas, routing rules, DRC and LVS clean; IR drop 0.388% (6.98 mV);
  power 172.4 mW, of it 83.7 mW in the SRAMs (10 mW each by the
  specification's assumption, an estimate).
- Bench: at 02ce07e twelve runs holding thirteen tests, each passing,
  among them ``lms_delay``; the gate-level runs, coverage (98.2% lines,
  97.6% branches) and mutants (30 of 30, 20 of 20 control) pass.
- Crossings: ``qualified/u_regs.cfg_transfer_q``, 40 crossings.
- 83,645 placed cells, 966,896 um2 of cell area, 4.15 m of wire, die
  4,861,838 um2.

At 02ce07e, in r19's build, ``signoff run signoff/gdc.toml --record``
(21:56 to 22:31, 7 cores) gave SIGNOFF PASS, 29 checks passed, with the
same figures, and wrote ``runs/signoff.csv``
(``r19/signoff_record_run_02ce07e.txt``). ``signoff run signoff/gdc.toml
--release`` at 3a796ea, whose only change is that file, ran from 23:26 to
23:56 on 14 cores and gave SIGNOFF PASS, 30 checks passed, the record
among them, with the same figures; its report marks the run as a release
(``r19/signoff_release_run_3a796ea.txt``). r19 is still no release of the
project, because of the own checks below.

Own checks
==========

On the final database with sign-off's extraction of each corner
(``r19/checks/``):

=======================  ==========================================  ======
Check                    r19                                         State
=======================  ==========================================  ======
Utilization              48.01%                                      pass
Insertion delay          shift ss tclk 3.505 ns, over 3.5 ns; func   FAIL
                         ss clk_core 3.464 ns, hclk 3.327 ns; at
                         most 1.919 ns at tt and ff
Skew, unscheduled flops  0.653 ns ss, over 0.6 ns; 0.374 ns tt,      FAIL
                         0.246 ns ff
Skew schedule            22 entries within 0.200 ns of their         pass
                         corner's column at ss, tt and ff
Hold buffers             0.33% of standard-cell area                 pass
Chain balance            8 chains of 1,146 to 1,147 flops            pass
Scan flush               passes; fails on broken chain 3             pass
=======================  ==========================================  ======

The clock-tree check fails on three items: the skew among the
unscheduled clk_core flops at ss is 0.653 ns (func) and tclk's (shift),
and tclk's latest sink at ss is at 3.505 ns. The early end is
``u_engine/g_stage[2]``'s tap registers at 2.811 ns, behind the clock gate
that the trim round left 0.475 ns early. The late end is a group of
Kalman and engine registers at up to 3.464 ns in func. In r18 the spread
was 2.945 to 3.336 ns. The mean arrival of the unscheduled clk_core flops
at ss is 3.225 ns, hclk's 3.242 ns and tclk's in shift 3.263 ns. The 23
bad inputs of the own checks each made their check fail
(``checks-fault``).

``make views`` built the hand-off set from r19's final database and each
view check passed, and failed on its bad view. The four-state check passed
on the synthesised and final netlists and failed on its bad input. The
scan flush passed on the final netlist and failed on broken chain 3
(``r19/make_signoff_summary.txt``).

Still open
==========

- The clock-tree check's three misses above. The sign-off command's
  clock checks pass, but the project's limits of 3.5 ns of insertion and
  0.6 ns of skew are not met. The trim round's delay cells are too coarse
  for a branch that losing its delay cell leaves 0.475 ns early, and it
  keeps such a branch early by design. A repair would trim that branch
  with a smaller delay (a buffer) and bring the late engine branch in,
  in an ECO round on this database, and then needs a whole sign-off
  again. The late leaf, ``clock_core_leaf_15`` behind
  ``clock_core_gate_2``, drives a three-level leaf tree about 450 um away
  from the gate, 1.35 ns deep from the gate to its flops at ss, every
  buffer in it already a clkbuf_16; no repair of it was found that fits
  one small ECO. Neither repair was tried.
- The broadcast of u_code's reference bit to lane 2's correlator stays
  the worst setup path at ss, with +0.046 ns here.
- Why ``repair_design`` leaves loads between its 25% margin and the limit
  is not known; the upsizing step stands in for it.
- A bench run of ``scan`` followed by ``lms_delay`` does not start the
  second test and ends at the watchdog's time without BENCH PASS, so it
  fails; the watchdog printed no error there. The sign-off runs put
  ``lms_delay`` first.
