===========================================================
Run r15: the clock trunks keep their routes through the ECO
===========================================================

Run r15 is one ``make signoff`` on 8 threads, from a clean checkout of
e014b87, run to its end with no stop. Its checkout moved twice while it
ran, each time before the changed file was read:

- During the detailed route stage, to 9accccb, whose only change is in
  ``flow/gdc/eco.tcl`` (a tie cell that another cell abuts inside its
  padding is legalised again; see Trials). The ECO stage started three
  minutes later and ran 9accccb's ``eco.tcl``. The stage hashes under
  ``build/gdc/stamps`` are written when ``make`` starts, so the ECO's
  stamp holds the hash of e014b87's ``eco.tcl``.
- During the ECO's repair round, to caae89c, which empties
  ``signoff/pending``; only the sign-off run reads that file.

The stage inputs up to the detailed route are r14's, and r15's tree and
routed databases are r14's byte for byte (``4_cts.odb``,
``5_3_fillcell.odb``). r15 is therefore the run of caae89c's flow on
r14's routed database.

The sign-off command passes: SIGNOFF PASS, 30 checks passed
(``signoff_run.txt``). r14's electrical miss is gone: no pin is over the
0.75 ns slew limit at any corner, and u_kstate's clk1 trunk kept its
944 um of met4. Of the project's own checks, clk_core's insertion delay in
func at ss fell from 3.504 to 3.413 ns, but shift at ss now misses:
tclk reaches its latest flop at 3.524 ns (limit 3.5 ns; r14 3.473 ns).
Every other own check passes, and so do the scan flush, the hand-off
views and the four-state check, each of which failed on its bad input.
The block is therefore not signed off, and not released (see Still
open).

What changed from r14
=====================

Only the ECO (``flow/gdc/eco.tcl``):

- A clock trunk net (the trees' port, head, root and trunk nets) whose
  pins and cells a round leaves as they were is routed again within the
  guides that it had in the round's input, not within the round's new
  global route; the diodes that the round's antenna repair gave it for
  that new route come off (ed0b20d, e014b87).
- A tie cell that another cell abuts inside its padding is legalised again
  with the round's new and resized cells (9accccb).

Cause, from r14's databases
===========================

r14's record found its two misses on wires that the ECO's repair round
had moved onto met1 and met2. The global router does not hold clock nets
to the block's clock layers, met3 and met4, although the database holds
that range: a global route of r14's trimmed database, as the ECO runs it,
gave the trunk nets 9,510 um of met2 guide, with the range set again in
the session as well as without (same guides). Timed on the ECO's own
extraction at ss, the route of each database gave (func, late rise
arrivals in ns, leaf slew in ns):

=====================================  ===========  ===========  ==========
Point                                  Flow route   r14 trim     r14 final
=====================================  ===========  ===========  ==========
clk_core port buffer output            0.528        0.541        0.573
clk_core mux output                    1.088        1.156        1.215
core head buffer output                1.551        1.631        1.693
core root buffers, outputs             1.946-2.124  2.022-2.233  2.085-2.296
u_kstate clk1 leaf input slew          0.565        0.624        0.788
=====================================  ===========  ===========  ==========

The clk_core port trunk also gathered antenna diodes, 11 after the flow
and 30 after r14's ECO, since each round's repair added diodes for its own
route to those of the route before.

Trials
======

Each trial ran the ECO of the commit named on r14's routed database
(``5_3_fillcell.odb``) in a worktree of its own, on 7 threads beside r15.

1. ed0b20d: the trim round stopped after its global route on a net that
   the trim had taken out with its delay cell (``invalid command name
   "NULL"``). Fixed in e014b87.
2. e014b87: the trim round ended (139 of 154 trunk nets kept their
   guides; the head net, five root nets and nine nets behind trimmed delay
   cells took the new global route). The repair round stopped at the
   padding check after its legalisation (DPL-0033, one cell): a diode that
   the trim round's antenna repair had placed beside a conb_1. Fixed in
   9accccb; the step finds no such tie cell in the flow's routed
   database, so the trim round is unchanged.
3. 9accccb, repair round on trial 2's trimmed database: 156 of 156 trunk
   nets kept their guides. The ECO's report round: setup +0.139 ns at ss,
   hold +0.130 ns at ff, no slew or capacitance miss (r14: 3 slew pins).

On the ECO's own extraction at ss:

=====================================  ===========  ===========  ==========
Point                                  Flow route   Trial trim   Trial final
=====================================  ===========  ===========  ==========
clk_core port buffer output            0.528        0.529        0.529
clk_core mux output                    1.088        1.087        1.091
core head buffer output                1.551        1.561        1.567
core root buffers, outputs             1.946-2.124  1.952-2.161  1.961-2.174
u_kstate clk1 leaf input slew          0.565        0.570        0.564
latest register clock pin, func                                  3.413
=====================================  ===========  ===========  ==========

``scripts/report_clock_wires.tcl`` on the trial's final database: of the
154 trunk nets of the flow's route, two changed their met1 and met2 wire
by more than 50 um (the head net and one root net, both re-routed in the
trim round). u_kstate's clk1 trunk kept 944 um of met4, and clk_core's
port trunk 29 um of met1 and met2.

r15's trimmed database is the trial's byte for byte.

The ECO
=======

Figures of each round (``eco_summary.txt``, the ECO's own extraction; ss
setup, ff hold):

=================  =========  ========  ==========  ===========  ===============
Database           Setup      Hold      Slew pins   Cap pins     Cells changed
=================  =========  ========  ==========  ===========  ===============
flow's route       +0.230     +0.066    2           1            \-
after trim round   +0.033     +0.133    1           0            542
after repair       +0.139     +0.130    0           0            183
=================  =========  ========  ==========  ===========  ===============

The trim round kept the guides of 139 of 154 trunk nets and took 12
diodes off them; the repair round kept all 156 and took 9 off. The repair
round legalised one tie cell again, beside which the trim round's antenna
repair had placed a diode. r15's trimmed and final ECO databases are the
trials' byte for byte.

``clock_trunk_wires.txt`` compares the trunk nets' wire by layer in the
route before the ECO (the same in r14 and r15) with r14's and r15's final
databases: 23 nets changed their met1 and met2 wire by more than 50 um in
r14, 2 in r15 (the head net and one root net, which the trim round
re-routes).

Sign-off
========

``signoff run signoff/gdc.toml`` inside ``make signoff``
(``signoff_run.txt``): SIGNOFF PASS, 30 checks passed; frozen, rebuilt,
levels and faults have nothing to judge.

- Electrical, 19 of 19 items: no pin over 0.75 ns of slew or over its
  capacitance limit at any corner; the worst slew at ss is an SRAM address
  pin at 0.311 ns.
- Setup in both modes at ss, tt and ff: +0.139 ns worst (func at ss,
  ``u_code/reference`` to ``g_lane[2].u_corr/short_sum_q[276]``, the
  worst path of r13 and r14).
- Hold: +0.130 ns worst (func and shift at ff).
- Clocks 13 of 13: clock-pin slew 137.1 ps at tt, port-register skew at
  most 0.170 ns in func and 0.357 ns in shift.
- Antennas, routing rules, DRC and LVS clean; IR drop 0.388% (6.98 mV),
  typical SRAM views (estimate); power 172.4 mW with the SRAMs at 10 mW
  each.
- 83,779 placed cells, 962,835 um2 of cell area, 4.04 m of wire; the
  record's figures lie within its limits.

The ``signoff run --release`` that followed the verdict, on r15's
database and caae89c's configuration, gave SIGNOFF PASS, 30 checks
(``signoff_release.txt``). The release is still not made, since one own
check misses.

Own checks
==========

On the final database with sign-off's extraction of each corner
(``checks/``):

=======================  ==========================================  ======
Check                    r15                                         State
=======================  ==========================================  ======
Utilization              48.00%                                      pass
Insertion delay          shift ss tclk 3.524 ns at                   miss
                         ``u_engine/u_kalman/quadrature_q[1]``;
                         func ss clk_core 3.413 ns (same flop),
                         hclk 3.387 ns; at most 1.91 ns at tt and ff
Skew, unscheduled flops  0.476 ns ss, 0.284 ns tt, 0.200 ns ff       pass
Skew schedule            22 entries within 0.200 ns of their         pass
                         corner's column at ss, tt and ff
Hold buffers             0.25% of standard-cell area                 pass
Chain balance            8 chains of 1,146 to 1,147 flops            pass
Scan flush               passes; fails on broken chain 3             pass
=======================  ==========================================  ======

The mean arrival of the unscheduled clk_core flops at ss is 3.206 ns
(r14 3.331 ns); hclk's is 3.266 ns (3.285) and tclk's in shift 3.314 ns
(3.298).

Diagnosis of the shift miss
---------------------------

With the trunks held, the core tree after its mux is about 0.12 ns
earlier than in r14, and in func at ss clk_core's latest flop is at
3.413 ns. In shift, the same tree is driven from tclk, whose path to the
core mux is slower than clk_core's: on sign-off's ss extraction, in func,
tclk's port buffer output arrives at 0.590 ns against clk_core's
0.529 ns, and the unscheduled flops' mean is 3.314 ns in shift against
3.206 ns in func, 0.108 ns apart. r13, whose ECO happened to leave
clk_core's port trunk on met3, had the same gap (3.298 against 3.221 ns)
and missed shift at ss by 3 ps; in r14 the ECO had slowed clk_core's port
trunk by as much, which hid it. The spread of the unscheduled flops at ss
also grew, from 0.428 ns in r14 to 0.476 ns, within the 0.6 ns limit. The
latest flop in both modes is ``u_engine/u_kalman/quadrature_q[1]``,
0.207 ns after the unscheduled flops' mean in func at ss.

Fixes to try, at the tree stage on placement parasitics, then a clean
``make signoff``:

- Make tclk's port path as fast as clk_core's: its port buffer and trunk
  to the core mux, whose output arrival in shift then follows clk_core's
  in func.
- Bring the latest branches of the core tree (the u_kalman branch first)
  back toward the mean, which the 0.476 ns spread allows.

Still open
==========

- Insertion delay in shift at ss: tclk 3.524 ns (limit 3.5 ns), the
  own row in ``signoff/pending``; cause and fixes above.
- r15's checkout moved twice while it ran (see the top of this record),
  so it is not one ``make signoff`` of one clean checkout, though every
  file that it read was, when it was read, the same as caae89c's.
