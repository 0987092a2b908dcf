===========================================================
Run r11: SRAM pins buffered within a margin of their limits
===========================================================

Run r11 is a run of ``make signoff`` on 8 threads in a checkout of its
own, started clean at commit 5c9ec38. Its ECO stopped three times in its
first round, and each time the fix was committed, the checkout moved to
it, and ``make signoff`` went on in the same checkout (see ECO trials):
stopped at 5c9ec38 once a trial of that commit's ECO on r09's database
had failed, at 09a809c and at 794b4a7 on a segmentation fault of the
antenna repair; the ECO, final stage, sign-off and the own checks then
ran at e3df884. Synthesis, floorplan, placement, the tree stage and the
routes were kept from the first start, since no commit between changed
an input of theirs (the stage stamps hash the inputs' content).

What changed from r09
=====================

The ECO stage (``flow/gdc/eco.tcl``), after the electrical repair of each
round:

- every SRAM pin at 70% of its limit or more gets a buf_4 5 um outside the
  macro's nearest edge: an output's buffer takes all of the net's loads,
  an input's buffer drives the pin alone (limits: the SRAM Liberty's
  max_capacitance, 27.56 fF, and the constraints' 0.75 ns max
  transition);
- a buffered input's net loses its antenna diodes, which had served the
  SRAM pin's 0.06 um2 gate; the antenna repair after the route gives the
  net what the buffer's gate needs.

On the database of r09's trim round, the margin takes nine pins: u_hist1's
dout1[21], [25], [28], [29], [30], u_taps' dout0[4], u_hist1's and u_taps'
csb1 and u_kstate's wmask0[0]. u_hist1's csb1 net loses its 33 diodes, and
the pin's slew falls from 0.736 to 0.084 ns in that OpenROAD session.

ECO trials on r09's trim-round database
=======================================

Each trial ran the repair round, its extraction and the report round on
r09's ``trim.odb``, through a make file outside the repository that calls
the Makefile's own round definitions, on 6 threads.

1. At 5c9ec38, every antenna diode taken out before the round's route,
   so that each round's antenna repair starts afresh. The antenna repair
   on the new global route found 768 violations (GRT-0012), placed 1,505
   diodes in its first pass and 2,005 in five, and rerouted the nets that
   got them; two repairs after the detailed route added 230 more. The
   detailed router put ``clock_core_trunk_50_net``, taps_clk1's 1.9 mm
   trunk wire from the core centre to its leaf buffer, on met1 and met2
   (951 and 933 um; 3.5 kilohm in the extraction, against 1.0 kilohm on
   met3 and met4 in r09's repair round), although the global route's
   guides for it lay on met3 and met4 in four sessions with and without
   the diodes. The report round read 44 slew misses, up to 1.00 ns at
   that net's leaf buffer and its 33 new diodes, and -0.002 ns of setup.
   The flow's own route had put the same net on met1 and met2 (r09).
2. At 09a809c, the diodes taken off only the nets of buffered SRAM
   inputs, where the buffer goes in. The antenna repair found 376
   violations, and stopped with a segmentation fault in its diode
   placement (``RepairAntennas::setDiodeLoc``, ``dbInst::getBBox``);
   r11's first round stopped the same way.
3. At 794b4a7, the same diodes taken off after the tear-up instead: the
   same fault. The repair names a new diode ``ANTENNA_`` and a count that
   starts from the number of diodes in the design; trial 1 had left none,
   but here 2,572 remained, named up to ``ANTENNA_2605``, so that its first
   new name was taken, the instance was not made, and the placement read
   a null instance. At e3df884 the remaining diodes are renamed for the
   round once any is taken off.
4. At e3df884 the round ran to the end: the antenna repair placed 160
   diodes on the global route and 5 after the detailed route, and the
   route ended with no violation. The report round read -0.039 ns of
   setup at ss, +0.144 ns of hold at ff, and 5 slew misses, all at 0.79
   ns on two u_engine nets (the Q net of ``g_stage[3].taps_q[14]`` and
   its neighbour), which the repair had seen at 0.568 ns on the first
   round's parasitics, under its 10% margin. r09's own repair round, from
   the same database, had read +0.010 ns and one slew miss. The route
   after the repair, of every net, moves a long net's slew by up to 40%
   and the worst setup slack by 0.05 ns from one trial to the next.
5. At e3df884 with the repair's slew margin at 25% (from 10%), its
   capacitance margin at 15% and a setup margin of 0.05 ns (committed
   after r11 as 84e18b7): repair_design found 388 slew and 3 capacitance
   misses within the margins, resized 275 cells and inserted 83 buffers;
   the report round read no slew or capacitance miss, +0.134 ns of hold,
   and -0.057 ns of setup on u_code's reference bit to lane 2's
   correlator (``short_sum_q[276]``), through a chain of 24 buffers. The
   setup margin did not hold: repair_timing resized one cell for it.

Placement, tree and routes
==========================

The tree stage's latency report (``cts_latency.txt``) equals r09's, and
global route again had no overflow (``grt_congestion.txt``); the flow's
detailed route ended with no violation and no antenna net. The generated
skew schedule differs from r09's by at most 1 ps in its tt and ff
columns.

r11's ECO
=========

Figures of each round (``eco_summary.txt``, the ECO's own extraction; ss
setup, ff hold):

=================  =========  ========  ==========  ===========  ===============
Database           Setup      Hold      Slew pins   Cap pins     Cells changed
=================  =========  ========  ==========  ===========  ===============
flow's route       -0.343     +0.070    38          2            \-
after trim round   -0.230     +0.121    18          0            219
after repair       -0.022     +0.138    46          0            111
=================  =========  ========  ==========  ===========  ===============

The trim round buffered nine SRAM pins (u_hist1's csb1, whose net lost
its 11 diodes, and eight dout pins) and placed 579 diodes in its antenna
repairs; the repair round six more pins (among them u_hist1's din0[9],
u_kstate's wmask0[0] and u_taps' csb1) and 249 diodes. Both routes ended
with no violation and no antenna net.

The repair round's route left 46 slew misses in the ECO's extraction:

- 40 on ``clock_core_trunk_52_net``, the 1.9 mm wire from its trunk
  buffer on the ring round the core centre (1,304, 1,099 um) to the leaf
  buffer of a north-east SRAM clock pin (2,352, 1,991 um): the router put
  1,042 um of it on met1 and met2, and its leaf buffer and 40 diodes read
  0.83 ns. In r09 the same kind of wire, taps_clk1's
  (``clock_core_trunk_50_net``), had been on met1 and met2 after the
  flow's route and on met3 and met4 after the ECO's; here it is on met3
  and met4.
- 5 on u_engine pins of one net at 0.80 ns, and the u_engine nets of the
  tap stages again near the limit (0.77 ns after the trim round).

The setup miss of -0.022 ns at ss is the ECO's own extraction.

Diagnosis
=========

Each ECO round repairs on the parasitics of its input and then routes
every net again. The new route is not the one that the repair saw:

- the macro clock branches end in trunk wires of up to 1.9 mm with no
  repeater, from a clkbuf_16 on the ring round the core centre to the
  leaf buffer at the SRAM. On met3 and met4 such a wire reads about 0.5 ns
  of slew at the leaf; on met1 and met2 over 0.8 ns. The global route's
  guides put taps_clk1's wire on met3 and met4 in four sessions with and
  without diodes, but the nets that the antenna repair reroutes after its
  diodes go in may end on met1 and met2, and which ones do changes from
  one route to the next;
- data nets near the slew limit, with repair's 10% margin, move by up to
  40% from one route to the next (0.568 to 0.79 ns on a u_engine tap-stage
  net).

The fix for the first is in the tree, not the ECO: a repeater every few
hundred microns on each macro clock trunk, so that no clock wire is long
enough for its layer to matter. For the second, the repair before the
last route needs a margin as wide as the route's spread.

Sign-off
========

Whole ``signoff run`` at e3df884 (``signoff_run.txt``): SIGNOFF FAIL,
27 checks passed.

- Passed: hold in both modes at every corner (+0.138 ns worst, sign-off's
  hold_slack_ns), setup in shift and at tt and ff; clocks (13 of 13); antennas;
  routing; DRC; LVS; IR drop; power; placement; grid; macros;
  parasitics; corners; gate-level simulation; equivalence; crossings;
  bench, coverage and mutants; goals.
- Setup, func at ss: -0.022 ns at one of 20,665 endpoints, u_code's
  reference bit to ``g_lane[2].u_corr/short_sum_q[276]``, the path that
  trial 5 also left at -0.057 ns.
- Electrical, at ss in both modes: 46 pins over 0.75 ns, 40 of them the
  leaf buffer and diodes of ``clock_core_trunk_52_net`` (0.826 ns), the
  rest on u_engine nets.
- Record: figures moved from r05's recorded ones, as in r09.

The csb1 and dout1[25] misses of r09 are gone: no SRAM pin is among the
46.

Own checks
==========

On the final database with sign-off's extraction of each corner
(``checks/``): utilization 48.00%; hold buffers 0.34% of standard-cell
area; eight chains of 1,146 to 1,147 flops, and the scan flush passes;
skew among unscheduled flops 0.385 ns at ss, 0.261 ns at tt and 0.185 ns
at ff. Two fail, both on u_kstate's clk1, whose branch is the
1.9 mm trunk wire above: insertion delay 3.524 ns in func and 3.578 ns in
shift at ss (limit 3.5 ns), and kstate_clk1 at +0.332 ns from its ss
column (tolerance 0.2 ns); every other schedule entry is within 0.174 ns.
83,927 cells are placed (taps, fill and decap excluded).

``make views`` built the hand-off set from r11's final database, and each
view check passed and failed on its bad view; the four-state check passed
on the synthesised and final netlists and failed on its bad input.

Still open
==========

- The macro clock trunks: a repeater every few hundred microns on each,
  in the tree script, and the tree stage and everything after it run
  again.
- The repair margins of 84e18b7, tried on r09's database only.
- u_code's reference bit reaches the four lanes' correlators through a
  buffer chain that takes 11 ns at ss. An earlier clock for that register
  in the skew schedule, or a copy of it for each lane (an RTL change,
  with this run's sign-off report behind it), are the candidates; neither
  has been tried.
- The record of figures, renewed once the misses close.
