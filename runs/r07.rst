=====================================================
Run r07: the shorter clock tree on r06's placement
=====================================================

Run r07 takes run r06's placed database (commit 09530af's placement, the
same synthesis and floorplan) through the tree of the tree-stage study
(Clock tree insertion delay at the tree stage), commit d30fa9b, and on to
GDS. It ran in a checkout of its own on 6 threads, beside r06's sign-off.
Like r06, its final database was built from the routed database without
the ECO stage, and the 268 clock nets that carried their driver's name
were renamed by ``flow/lib/unique_net_names.tcl`` before sign-off.

Clock trees
===========

The tree adds copies of each clock gate with at most four leaf buffers
each, on two head buffers of their own, two root buffers for each quadrant,
long-wire drivers held at clkbuf_16, a trim that estimates the wires of
every net it changes again, and the builder's root buffer taken out. The
latency table at ss, func mode, placement parasitics
(``cts_latency.txt``):

=============================================  ==========  ==========
Segment (means, ns)                            Ungated     Gated
=============================================  ==========  ==========
Port, port buffer and wire to the mux          0.646       0.646
Mux (mux2_4)                                   0.539       0.539
Head buffer                                    0.432       0.398
Root buffer                                    0.387       \-
Clock gate (sdlclkp_4)                         \-          0.510
Trunk driver and its wire                      0.508       \-
Leaf buffers, wires and the builder's level    0.794       1.224
Arrival at the clock pins                      3.306       3.317
=============================================  ==========  ==========

Over all 8,832 clk_core registers the mean is 3.311 ns, earliest 3.103 and
latest 3.523 ns (r06's tree: 4.296, 4.032 and 4.961 ns); over the 353
hclk registers 3.254 ns, so the trees match within 0.06 ns.

Global and detailed route
=========================

Global route had no overflow. Repair found 2,580 slew and capacitance
violations and inserted 598 buffers, then 3 hold buffers, and antenna
repair took the violations from 741 to 2. Detailed route reached no
violation at its 13th iteration, and the two antenna repairs after it
left 2 nets over the ratio::

  [INFO DRT-0199]   Number of violations = 45288.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 2 net violations.

The flow's report on the final database (``final_slack_func.txt``,
platform extraction): 82,980 cells, setup at ss clk_core -0.801 ns (scan_in
paths), hold at ff +0.029 ns.

Sign-off
========

``signoff run signoff/gdc.toml`` on the final database, 7 jobs, 42
minutes (``signoff_run.txt``): SIGNOFF FAIL, 21 checks passed. DRC, LVS
and routing are clean (their only failures were r05's pending rows),
hold passes at every corner (+0.089 ns worst), and so do port-register
skew, IR drop (0.387%, 6.96 mV) and power (170.22 mW, SRAMs at 10 mW each,
an estimate). The misses:

=================  ==============================================================
Check              r07
=================  ==============================================================
structure          ahb_htrans[0], as in r06; listed under [[allow]] since
slack              setup func ss -0.983 ns, scan_in[6] to its chain's first
                   flop; 28 endpoints, all from scan_in ports
electrical         55 pins over 0.75 ns at ss, the worst the inputs of the tree
                   builder's buffers of one leaf net (0.90 ns), and 1 SRAM dout
                   pin at 29.0 fF
clocks             clock-pin slew 200 ps at tt on 9 flops
antenna            2 nets (ratios 616 and 806, at most 400) that the two repairs
                   after detailed route left
record             figures moved from r05's record
=================  ==============================================================

The builder buffers' slew is the price of the removed builder root: the
study measured 0.718 ns on placement parasitics and warned that extraction
adds about 8% of capacitance; routed, it is 0.90 ns.

Own checks
==========

``make checks`` on the final database with its extracted parasitics
(``checks/``):

=====================  ==========================================  ======
Check                  r07 (r06)                                   State
=====================  ==========================================  ======
Utilization            48.00%                                      pass
Insertion delay        2.87 ns ss, 1.55 ns tt, 1.04 ns ff, both    pass
                       modes (r06: 3.95 ns ss)
Skew, unscheduled      0.88 ns ss, 0.45 ns tt, 0.28 ns ff          miss
                       (r06: 1.34, 0.72, 0.48 ns)
Skew schedule          17 entries more than 0.2 ns off (r06: 31)   miss
Hold buffers           0.02% of standard-cell area                 pass
Scan balance           1,146 to 1,147 flops                        pass
=====================  ==========================================  ======

The routed mean arrival of the unscheduled clk_core flops is 2.23 ns at
ss, and the hclk flops' 2.23 ns, so the two trees match in shift. The
scan flush passes on the final netlist and fails on a broken chain, and
the four-state check passes on both netlists and fails on its bad input.

What was not run or not checked
===============================

- The ECO stage, which would repair the slew, capacitance and antenna
  misses: r07 was built before it routed every net again.
- A trim on routed parasitics: the skew misses at ss come from branches
  that the placement estimate put on time.
- The chain heads beside scan_in (commit 15f3ffc) came after r07's
  placement, so the scan_in misses remain.

Correction: the own clock checks read a SPEF that missed 268 clock nets
=======================================================================

The clock figures above came from the flow's SPEF, which the final stage
wrote before the 268 clock nets that carried their driver's name were
renamed. Read against the renamed database, those nets had no parasitics
and their arrivals came out early; OpenSTA only warned (STA-1650). The
arrival dump now fails when any net with a load has no parasitics
(``scripts/clock_arrivals.tcl``), and on r07's flow SPEF it failed so::

  clock_arrivals: 268 nets with loads have no parasitics in build/gdc/results/6_final.spef, for example clock_core_gate_0_net, clock_core_gate_1_net, clock_core_gate_2_net

The checks now read sign-off's extraction of each corner when it exists.
Run again on r07's final database with sign-off's SPEFs
(``checks/clock_tree_signoff_parasitics.txt`` and
``checks/skew_schedule_signoff_parasitics.txt``):

=====================  ==========================================  ======
Check                  r07, sign-off parasitics                    State
=====================  ==========================================  ======
Insertion delay        3.540 ns func and 3.625 ns shift at ss,     miss
                       at u_engine/stat_peak3[2]; tt and ff pass
Skew, unscheduled      0.550 ns ss, 0.302 ns tt, 0.181 ns ff       pass
Skew schedule          every entry within 0.2 ns of its column     pass
=====================  ==========================================  ======

So r07's tree met skew and its schedule, and missed the insertion limit
at ss by 0.04 ns in func and 0.13 ns in shift. The placement estimate
that the trim uses matched sign-off well after the mux: the branch means
differed from sign-off's by -0.002 ns on average with a deviation of
0.041 ns. The routed trim that the list above asks for is not needed for
skew.
