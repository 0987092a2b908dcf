=====================================================
Run r09: the ECO in rounds, and the routed clock trim
=====================================================

Run r09 takes r08's placement through a new tree stage, the flow's routes
and the new ECO stage to sign-off, in a checkout of its own, stage by
stage: ``make route`` at commit 5512292 (the register tree's lead) on 8
threads; ``make signoff`` at 2847607 on 6 threads, whose ECO stopped in
its second round twice, each fix committed before the round ran again
outside the stage chain (see ECO); and ``make signoff`` at 87bda83 on 12
threads for the final stage, sign-off and the own checks, after a net-naming fix applied
to the ECO's result (see Sign-off). A stage reruns when the hash of its
inputs changes; no commit after 5512292 changed an input of placement,
the tree stage or the routes, and the ECO's stamp was written again
for each commit that changed the ECO script, so that its result was
kept.

A clean run of ``make signoff`` (r10) was started at 2847607 beside it.
Its checkout moved to 120de66 before its ECO began, and it was stopped in
the ECO's second round, which ran the script that had stopped r09's
(DPL-0033), so that r09 could finish on the free cores. It left no
record.

Placement
=========

Synthesis, floorplan and placement are r08's: the placed database has the
same hash (``9db9a109`` in the flow's stage log).

Clock trees
===========

The tree stage now trims each register-tree branch 0.06 ns ahead of the
core tree's arrival from tclk, within the 0.1 ns match in shift, since
r08's routed hclk port path to its mux was 0.074 ns slower than tclk's
(0.707 against 0.633 ns at the mux input, sign-off's SPEF at ss). At the
tree stage (``cts_latency.txt``, placement parasitics, ss), the register
tree's unscheduled flops arrive at 3.21 ns in shift against the core
tree's 3.27 ns; in func the clk_core registers' mean is 3.228 ns and
latest 3.387 ns, the hclk registers' 3.154 and 3.217 ns.

Routing
=======

Global route had no overflow (``grt_congestion.txt``), and the flow's
detailed route ended with no violation and no antenna net.

ECO
===

Diagnosis of r08's ECO
----------------------

r08's sign-off found 1,340 met3 shapes under the minimum area after the
ECO's route, which its router had reported clean. The shapes are stacked
vias from met2 to met4 whose met3 pads, 0.585 by 0.33 um, need a patch:
r08's routed database (``5_3_fillcell.odb``) wrote 4,741 patch rectangles
(``RECT`` in its DEF), and the ECO's output none. The same database,
extracted with ``extract_parasitics`` in one session and written again,
lost every patch and most wire branches (``NEW`` records from 1,217,494 to
127,910): the extractor reorders every wire. r08's ECO extracted in its
own session before it wrote the database. Its 27 slew misses sat at five
clkbuf_1 that repair_design had put on new nets, which had no parasitics
with the SPEF alone (EST-0027).

The ECO as built
----------------

``make eco`` now runs rounds, each on parasitics extracted from its input
in sessions of their own (the kit's rules, max at ss, min at ff), and no
session that writes a database extracts:

1. trim round: the skew schedule's 22 groups and pins and the register
   tree's 4 branches trimmed again to the mean of the core tree's other
   branches, the SRAM outputs over a limit buffered, then repair_design,
   setup and hold repair, and a new route;
2. repair round: the same repairs on the first round's routed parasitics,
   and a new route;
3. report round: timing and electrical figures of the result.

The placement estimate is made before the SPEF is read, so that nets that
the repair makes get an estimated wire; on r08's routed database
repair_design then found the same 21 slew and 4 capacitance misses as on
the SPEF alone.

Trials on r08's routed database, before r09
--------------------------------------------

- Rerouting only the touched nets: the global router routes only the nets
  without wires, on a grid that holds none of the routed ones (an
  incremental global route in a new session the same), and reported 10
  gcells of overflow for 390 nets (GRT-0116). With that allowed, the
  detailed router stopped at DRT-1231 (a pin without access point) on
  four reset pins of untouched nets; with their wires also taken off, it
  stalled at 560 shorts and spacing errors for 60 iterations, 112 of
  them on the port, head and root nets of the clock trees, whose
  double-width wires it had read back. The rounds therefore tear up every signal wire
  and route again, as r08's ECO did.
- Trimming every branch again to the routed mean added hundreds of cells,
  and the trim saw wrong delays, since each resized cell's nets were
  estimated from placement in place of their SPEF. The trim now keeps
  the SPEF of resized cells and trims only the schedule's groups and the
  register tree.
- repair_design stopped on EST-0104 (inconsistent parasitics state) after
  the trim added delay cells, so both estimate and SPEF are read again
  after it.

r09's rounds
------------

The trim round ran at 2847607 on 6 threads. The repair round stopped
twice, each time after its route, and each fix was committed before it ran
again from the trim round's database, through a make file outside the
repository that calls the Makefile's own round definitions; the checkout
was then moved to the fixed commit and ``make signoff`` went on from the
ECO's result:

- at 2847607, repair_design stopped on EST-0104: the fillers came out after
  the parasitics were read (fixed in 120de66);
- at 120de66 on 12 threads, the route ended with no violation, then the
  check after the fill stopped on the conb_1 padding (DPL-0033): an
  antenna diode placed after detailed routing stood beside a conb_1, and
  one antenna net was left after two rounds of repair (fixed in dfd78ab:
  the check after the fill runs without the padding, and three antenna
  rounds);
- at dfd78ab on 12 threads, the round ran to the end.

Figures of each round (``eco_summary.txt``, the ECO's own extraction; ss
setup, ff hold):

=================  =========  ========  ==========  ===========  ===============
Database           Setup      Hold      Slew pins   Cap pins     Cells changed
=================  =========  ========  ==========  ===========  ===============
flow's route       -0.343     +0.070    38          2            \-
after trim round   -0.159     +0.131    1           0            212
after repair       +0.010     +0.140    1           0            67
=================  =========  ========  ==========  ===========  ===============

The trim round trimmed 26 of the 129 branches (2 delay cells; the other
branches were within 0.03 ns or could not be made earlier), buffered two
u_hist1 dout1 pins and inserted 191 hold buffers; the repair round 59 more.
The flow's route had put taps_clk1's trunk wire, 1.8 mm from the mux to
the pin's leaf buffer, on met1 and met2 with 33 antenna diodes: its leaf
buffer and diodes saw 0.99 ns of slew, and the branch was 0.24 ns late,
past what the trim can take out. The trim round's route put that wire on
met3 and met4 (927 and 911 um). The ECO's result kept the router's
patches: 4,853 patch rectangles after the trim round's route.

The slew miss left after the repair round is u_hist1/u_macro/csb1 (0.79
ns, limit 0.75 ns). Its net runs 200 um from an or2_4 and carries 33
antenna diodes: 11 from the flow's route, the rest added by the two
rounds' antenna repairs, since each round routes the net again and the
earlier diodes stay.

Sign-off
========

The first ``make signoff`` after the ECO (at dfd78ab) was stopped once
its IR-drop check had ended in an error: yosys refused sign-off's netlist,
in which ``clock_core_trunk_47_delay_0`` named both a delay cell that the
ECO's trim had added and that cell's output net. The tree stage renames
such nets after its own trim (``flow/lib/unique_net_names.tcl``); the ECO
did not. The fix (87bda83) makes the ECO's trim round do the same. For
r09, the same script renamed the two nets in the ECO's result in a session
that wrote nothing else and did not extract, and ``make signoff`` at
87bda83 went on from there.

Sign-off figures (``signoff_run.txt``, whole run at 87bda83):

- Passed: setup and hold in both modes at ss, tt and ff (``slack``, 48 of
  48); clocks (13 of 13); antennas; LVS; IR drop; power; placement; grid;
  macros; parasitics; corners; gate-level simulation; equivalence;
  crossings; bench, coverage and mutants.
- Routing: every rule passed. The one failed item is the pending row that
  r08's 1,340 min-area shapes had left, which now matches nothing.
- Electrical, at ss in both modes: u_hist1/u_macro/csb1 at 0.785 ns of
  slew (limit 0.75 ns), the net with 33 antenna diodes above, and
  u_hist1/u_macro/dout1[25] at 27.64 fF (limit 27.56 fF), which the ECO's
  own extraction had put just under its limit, so neither round buffered
  it.

The ECO's report round gives +0.010 ns of setup at ss and +0.140 ns of
hold at ff (``eco_summary.txt``); the flow's final report +0.239 ns
setup and +0.135 ns hold for clk_core (``final_slack_func.txt``). 83,928
cells are placed (taps, fill and decap excluded).

The record check compares setup slack, cell area and wire length with
r05's recorded figures, which are renewed only once the misses above
close. Routing and DRC fail only on the pending rows that r08 had left,
which this run's ``signoff/pending`` no longer holds.

Own checks
==========

On the final database with sign-off's extraction of each corner
(``checks/``): utilization 48.00%; insertion delay at most 3.412 ns
(tclk, shift, ss), with clk_core 3.355 ns and hclk 3.351 ns in func at ss
(r08: 3.439 and 3.536 ns); skew among unscheduled flops 0.395 ns at ss,
0.249 ns at tt and 0.175 ns at ff; every one of the 21 schedule entries
within 0.2 ns of its column at ss, tt and ff, the worst taps_clk1 at
-0.128 ns at ss (r08: two entries 0.204 and 0.215 ns off); hold buffers
0.31% of standard-cell area; eight chains of 1,146 to 1,147 flops. All
pass.

Still open
==========

- Electrical, 2 pins: the antenna diodes that each ECO round adds to a
  net that it routes again stay in the netlist. Taking out a round's
  diodes before it routes, so that its antenna repair starts afresh, and
  buffering SRAM pins within a margin of their limit are the next steps;
  neither has been run.
- The record of figures, renewed once these close.
- r09 ran stage by stage, with its ECO's second round rerun, outside the
  stage chain, from the trim round's database; the clean run of ``make signoff`` that the
  closure needs has not been made with the ECO as it now stands.
