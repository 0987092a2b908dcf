====================================================================
Run r18: SIGNOFF PASS from one clean make signoff
====================================================================

Run r18 is one ``make signoff`` on 8 threads, pinned to 8 of the
machine's 15 cores, from a clean checkout of dbbb642, with no change to
its checkout. It ran on 28 December from 02:10 to 06:52. A first
start of r18 on r17's machine had been cut off at the start of its ECO
when that machine stopped, with no figures; r18 ran again from the start
on its replacement, a machine of the same kind. The CI command ran beside
it on 7 other cores for its first 17 minutes.

The sign-off command gives SIGNOFF PASS: 30 checks passed, none failed,
and frozen, rebuilt, levels and faults have nothing to judge
(``r18/signoff_run.txt``). Every check of the project's own passes on its
final database: utilization, insertion delay, skew among unscheduled
flops, the routed skew schedule, hold buffers, chain balance and the
scan flush, each also failing on its bad inputs. ``make views`` built the
hand-off set and each view check passed; the four-state check passed on
the synthesised and final netlists and failed on its bad input. The
``signoff run signoff/gdc.toml --release`` after it is described under
Release run. r18 is the run of release 1.0.

What r18 ran
============

dbbb642 is r17's flow (1b2a438) with the fallback of 4ab2c10 in the
ECO's repair round: when the global router stops with GRT-0183 inside the
antenna repair after the round's global route, the round routes every net
again and repairs with diodes only. The sign-off command's guide,
``signoff help closing`` (1.6d), names the same error on a clock net
during repair as a trap; it reports that it went away once the tree's
non-default rules were taken off the net. The project keeps the double
width and spacing of its trunks and uses the fallback instead.

Repeats
=======

r18 repeats r16 and r17 wherever they share inputs. Their databases are
gone with the earlier machine, so r18 is compared with their committed
reports:

- the tree stage: the latency table and the tree stage's slack summary
  are r16's line for line (``r18/cts_latency.txt``,
  ``r18/cts_slack_func.txt``), and so is the scan report of placement
  (``r18/scan_chains.txt``);
- global route: the congestion report is r16's
  (``r18/grt_congestion.txt``), with no overflow;
- the ECO's trim round: its ``eco:`` and ``clock_trim:`` lines and its
  summary are r17's;
- the ECO's repair round: its ``eco:`` lines, its antenna repair
  (``r18/eco_repair_antenna_lines.txt``) and its report are those of
  r17's trial 3 of 4ab2c10 on r17's trimmed database.

Each of these compared line for line, and the tree stage's picture
(``r18/cts_clock.png``) byte for byte: at 8 threads the flow repeated
across two machines of the same kind.

The ECO
=======

Figures of each round on the ECO's extraction (``r18/eco_summary.txt``;
ss setup, ff hold):

=================  =========  ========  ==========  ===========
Database           Setup      Hold      Slew pins   Cap pins
=================  =========  ========  ==========  ===========
flow's route       +0.230     +0.066    2           1
after trim round   +0.070     +0.132    8           0
after repair       +0.049     +0.119    0           0
=================  =========  ========  ==========  ===========

The trim round took the delay cells out of 13 branches that arrived 0.080
to 0.217 ns late and trimmed 40 of 130 branches, upsized 18 drivers of
loads over 0.5625 ns, buffered 9 SRAM pins and kept the guides of 78,938
of 80,483 nets, as in r17. The repair round upsized 6 drivers (33 left
with no larger size in their family) and buffered 3 SRAM pins. Its
antenna repair after the global route found 459 violations, put in 384
jumpers on 344 nets and 291 diodes, and the router's reroute stopped with
GRT-0183 on ``clock_core_head_gates_1_net``, as in r17. The fallback
routed every net again; the diode repair went from 404 violations to 4 in
five iterations. 80,261 of 80,844 nets kept their guides, 583 took the new
global route. The detailed route ended with no violation, and the antenna
repair after it went from 227 violations to none. The report round found
no miss, so the mend round did not run (``r18/eco_log_excerpt.txt``).

Sign-off
========

``signoff run signoff/gdc.toml`` inside ``make signoff``
(``r18/signoff_run.txt``, ``build/signoff/gdc/report.json``):

- Setup in both modes at ss, tt and ff: +0.049 ns worst, in func at ss,
  on the broadcast of u_code's reference bit to
  ``g_lane[2].u_corr/short_sum_q[276]``. Hold: +0.147 ns worst, at ff in
  both modes (``u_regs/status_copy_q[125]`` to the scan input of
  ``u_regs/window_addr_q[0]``).
- Electrical, 19 of 19 items: no pin over the slew, capacitance or fanout
  limit at any corner in either mode; the worst slew is 0.314 ns at ss on
  ``u_hist3/u_macro/addr0[0]``.
- Clocks, 13 of 13 items: clock-pin slew 136.7 ps at tt; port-register
  skew at most 0.170 ns in func (clk_core at ss) and 0.336 ns in shift
  (tclk at ss).
- Antennas, routing rules, DRC and LVS clean; IR drop 0.388% (6.978 mV);
  power 172.3 mW, of it 83.7 mW in the SRAMs (10 mW each by the
  specification's assumption, an estimate).
- 83,396 placed cells, 962,556 um2 of cell area, 4.05 m of wire, die
  4,862,764 um2.

The figures line, each check's verdict and item count, and every note
are those of the sign-off run on r17's trial 3 of 4ab2c10
(``r17/trial_fallback_signoff_run.txt``); only the checks' order and
times differ.

Own checks
==========

On the final database with sign-off's extraction of each corner
(``r18/checks/``):

=======================  ==========================================  ======
Check                    r18                                         State
=======================  ==========================================  ======
Utilization              48.00%                                      pass
Insertion delay          shift ss tclk 3.441 ns; func ss clk_core    pass
                         3.336 ns, hclk 3.293 ns; at most 1.889 ns
                         at tt and ff
Skew, unscheduled flops  0.392 ns ss, 0.263 ns tt, 0.189 ns ff       pass
Skew schedule            22 entries within 0.200 ns of their         pass
                         corner's column at ss, tt and ff
Hold buffers             0.37% of standard-cell area                 pass
Chain balance            8 chains of 1,146 to 1,147 flops            pass
Scan flush               passes; fails on broken chain 3             pass
=======================  ==========================================  ======

The mean arrival of the unscheduled clk_core flops at ss is 3.184 ns,
hclk's 3.209 ns and tclk's in shift 3.285 ns. Leaving out the lines that
give the order and times of their timing runs, the five check reports
are those of trial 3 (``r17/trial_fallback_checks/``) line for line. The
23 bad inputs of the own checks each made their check fail
(``checks-fault``).

Release run
===========

``signoff run signoff/gdc.toml --release`` ran in r18's checkout from
06:33 to 07:10, once the verdict was in, on 7 other cores, while ``make
signoff`` went on with the views and the own checks
(``r18/signoff_release_run.txt``): SIGNOFF PASS, 30 checks passed, with
the same figures, and its report marks the run as a release.

Still open
==========

- The broadcast of u_code's reference bit to lane 2's correlator stays
  the worst setup path at ss, with +0.049 ns here; r11 missed it by
  0.022 ns, r16's trial 5 by 0.025 ns and r17's trial 2 by 0.023 ns. The
  ECO's mend round would serve a miss, but the margin is small.
- Why the global router finds no path for the trunk net
  (GRT-0183) is not known; the fallback of 4ab2c10 routes round it, and a
  repair round now costs one more global route.
- Why ``repair_design`` leaves loads between its 25% margin and the limit
  is not known; the upsizing step stands in for it.
