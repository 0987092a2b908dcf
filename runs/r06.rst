==========================================================
Run r06: scripted clock trees and a routable floorplan
==========================================================

Run r06 takes the frozen RTL (commit da18b1a, N_TAPS = 4) through the
closure changes made after r05: the SRAM edges on the global router's
gcell grid, u_taps and u_kstate facing the core, local ties for the
constant SRAM inputs, routability-driven placement with padded tables,
scan chains that end near their scan_out pins, clock trees built by the
project's script, global route without -allow_congestion, antenna repair
with a ratio margin, slew and capacitance margins at global route, the
router's full iteration count and an ECO stage on the routed database.
The flow ran on 8 threads in ``build/gdc``. Each stage ran from the files
committed before it started, named below.

Synthesis, floorplan and placement
==================================

Synthesis and the floorplan ran from the working tree of commit b69407e
with the floorplan changes that landed as 4d98b36, and placement from
09530af. The six SRAMs sit with their core-facing edges on the gcell grid::

  floorplan: u_hist0/u_macro MX   at (34.96, 1559.40)
  floorplan: u_hist1/u_macro MX   at (758.08, 1559.40)
  floorplan: u_kstate/u_macro R0   at (1901.18, 1573.20)
  floorplan: u_hist2/u_macro R0   at (34.96, 38.86)
  floorplan: u_hist3/u_macro R0   at (758.08, 38.86)
  floorplan: u_taps/u_macro MX   at (1481.20, 38.86)

The first placement stopped in its check after improve_placement, on one
padded table cell::

  [WARNING DPL-0011] Padding check failed (1).
   g_lane\[0\].u_eq/u_cos_table/_823_
  [ERROR DPL-0033] detailed placement checks failed.

improve_placement does not keep instance padding. The tables are now
legalised with their padding ahead of it, and the padding is then taken
off (``flow/gdc/detail_place_pre.tcl``). Detailed placement was rerun
from the resized database.

Placed, with ideal clocks and placement parasitics: 78,114 cells,
2,557,699 um2 of cells and macros. The chains end 180 to 235 um from
their scan_out pins (``scan_chains.txt``), with 1,146 or 1,147 flops
each.

Clock trees
===========

The tree was built three times on the same placed database. Each was
judged at the tree stage and then by global route.

First tree (commit 479ded7)
---------------------------

All trunk drivers and gate leaf buffers stood at the mux, and every trunk
wire carried the double-width, double-spacing rule. The latency table put
the mean clk_core arrival at 3.91 ns at ss. Global route then overflowed
around the mux and did not converge, so it was stopped after 16 of its 30
extra iterations::

  congestion-5.rpt   476 overflowed gcells
  congestion-10.rpt  352
  congestion-15.rpt  497

The overflowed gcells lay between x = 1,000 and 1,400 um and y = 800 and
1,200 um, the block's centre, where the placement is also densest. About
a quarter of the nets named in them were clock nets, for example::

  srcs: net:clock_core_root_0 ... net:clock_core_root_1 ...
        net:clock_core_leaf_49_delay_0_delay_0 ...
  comment: capacity:13 usage:40 overflow:27
  bbox = (1186.8000, 1021.2000) - (1193.7000, 1028.1000) on Layer -

Second tree (commit 69395f1)
----------------------------

The trunk drivers and gate leaf buffers moved onto a ring 80 um from the
mux, each toward its cluster, and the double-width rule stayed on the port
wires, head and root nets only (12 nets). Global route then had no
overflow after six extra iterations::

  Total          2188057        568175           25.97%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 5482705 um

The global-route timing report, however, showed 564 clock pins over the
0.75 ns slew limit, at the inputs of the tree builder's buffers::

  clkbuf_4_3_0_clock_core_trunk_0/A       0.75    1.14   -0.39 (VIOLATED)

The tree script had taken out the builder's root buffer of each leaf net,
so each trunk driver (sized down to clkbuf_8 by the trim) drove the
builder's 16 H-tree buffers of its cluster directly. Detailed route was
stopped a few minutes in.

Third tree (commit 085c9ac)
---------------------------

The builder's root buffer now stays. The latency table at ss, func mode,
placement parasitics (``4_clock_latency.txt``):

=============================================  ==========  ==========
Segment (means, ns)                            Ungated     Gated
=============================================  ==========  ==========
Port, port buffer and wire to the mux          0.646       0.646
Mux (mux2_4)                                   0.457       0.457
Head buffer                                    0.348       0.350
Root buffer                                    0.407       \-
Clock gate (sdlclkp_4)                         \-          0.706
Trunk driver and its wire                      0.487       \-
Leaf buffers, wires and the builder's levels   1.815       2.303
Arrival at the clock pins                      4.161       4.463
=============================================  ==========  ==========

Over all 8,832 clk_core registers the mean is 4.296 ns, earliest 4.032
and latest 4.961 ns; over the 353 hclk registers 4.172 ns. In shift the
two trees' means from tclk are 4.337 ns (core) and 4.23 ns (register), so
the register tree is about 0.1 ns early. The trim added 351 delay cells,
and four branches stayed more than 0.1 ns off their offset. The SRAM
clock pins came out 0.08 to 0.66 ns later than the flops' mean at ss
(``constraints/skew_schedule.csv``).

This misses the tree's budget (mean 2.7 ns, every arrival under 3.5 ns)
by about 1.6 ns. The levels cost more than planned: the mux drives a head
buffer (its own drive into the roots and gates took 0.92 ns in the first
tree), the root and trunk levels sit above the builder's own root buffer
and its one or two levels, and the clock gates drive their leaf buffers
at the centre. The tree-stage study of a shorter tree (Clock tree insertion delay at the
tree stage) took it to 3.31 ns; its tree is the one of run r07.

Global route
============

With the third tree (commit 085c9ac), global route
had no overflow, and none after each repair's incremental route. Repair
found 2,614 slew and capacitance violations and inserted 621 buffers,
then 3 setup endpoints and 7 hold buffers. Antenna repair took the
violations from 755 to none::

  [INFO GRT-0012] Found 755 antenna violations.
  ...
  [INFO GRT-0012] Found 2 antenna violations.
  [INFO ANT-0002] Found 0 net violations.

The flow's report after global route (``5_global_route.rpt``, flow SDC,
both corners): worst slack +0.13 ns, no negative slack, 23 pins over the
0.75 ns slew limit (20 of them on one net in g_lane[2].u_corr).

Detailed route
==============

The router ran to its own iteration count on 8 threads, from 45,487
violations after its first pass to none in its 13th, in about 35 minutes
(r05 stopped after five iterations with 1,262)::

  [INFO DRT-0199]   Number of violations = 45487.
  [INFO DRT-0199]   Number of violations = 2641.     (3rd)
  [INFO DRT-0199]   Number of violations = 40.       (9th)
  [INFO DRT-0199]   Number of violations = 0.        (13th)

Antenna repair after it found 73 violations, then 4 after the first
repair and reroute, and none after the second; each reroute ended with no
violation.

ECO
===

The ECO stage (``flow/gdc/eco.tcl`` of commit 503b7e9) extracted both
corners with the kit's rules and timed the routed database with the flow's
constraints::

  eco: before slow  setup    0.087 ns  hold    0.105 ns  tns     0.000 ns
  eco: before fast  setup    4.660 ns  hold    0.005 ns  tns     0.000 ns
  eco: before slew violations 32, capacitance violations 2

It repaired 22 slew and 3 capacitance violations (10 cells resized, 3
buffers), found no setup violation, and put in 404 hold buffers against
the 0.15 ns hold margin. Its incremental detailed route then stopped on
wires that the router had written itself, on 120 nets that the repair had
not touched::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(34.96, 207.69)
    end=(34.5, 207.74), layer met3 on net u_hist2/net10274
  ...
  Error: eco.tcl, 150 DRT-1010

87 of the 134 errors were on met1, 21 on met2, 8 on met3 and 17 on met4,
many of them at SRAM pins. The ECO stage now tears up every signal wire
and routes the repaired netlist again. Run r06's final database was built
from the routed database as the router left it, without the ECO.

The new ECO stage (commit 2350ce1) was then tried on r06's routed database
in a folder of its own, on 6 threads, after r06's sign-off had started.
It made the same repair, tore up 80,805 nets, routed globally with no
overflow and in detail to no violation, and after two antenna repairs
found no antenna violation. Its own timing with the flow's constraints and
the kit's extraction (``eco_trial.txt``)::

  eco: after  slow  setup    0.318 ns  hold    0.305 ns  tns     0.000 ns
  eco: after  fast  setup    4.659 ns  hold    0.119 ns  tns     0.000 ns
  eco: after  slew violations 8, capacitance violations 1

It took about 95 minutes beside the other runs. Its database was not taken
to a final stage or a sign-off run, so the slew and capacitance pins that
remain, and the scan_in setup that the flow's constraints do not show,
are unchecked there.

Final database
==============

The final stage ran on the routed database (do-finish and do-gds of the
kit flow, then the project's reports and pictures). Sign-off's Yosys read
of the written netlist then stopped on a net that had the name of the
buffer driving it::

  ERROR: Cannot add cell `\clock_core_head' because a signal with the
  same name was already created

The clock scripts named each buffer after its output net.
``flow/lib/unique_net_names.tcl`` renamed the 502 such nets (suffix
``_net``) on ``6_final.odb``, and the netlist and DEF were written again
from it with the same physical-only cells left out as the kit flow's.
The flow now runs that script at the end of the tree stage (commit
76e43d9).

The flow's own report on the final database (``final_slack_*.txt``,
extraction with the platform's rules): 83,396 cells, setup at ss
clk_core -1.054 ns (scan_in paths), hclk +2.553 ns, shift +15.688 ns;
hold at ff -0.001 ns in both modes.

Sign-off
========

``signoff run signoff/gdc.toml`` on the final database, 8 jobs, 37
minutes (``signoff_run.txt``): SIGNOFF FAIL, 21 checks passed. DRC, LVS,
routing and antenna are clean; their only failures were the r05 pending
rows, which now fail because nothing fails under them. Each remaining
miss:

=================  ==============================================================
Check              r06
=================  ==============================================================
structure          ahb_htrans[0] unread and not listed; listed under [[allow]]
                   since, and structure then passes on this database
slack              setup func ss -1.183 ns, scan_in[6] to its chain's first flop;
                   20 endpoints, all from scan_in ports. Hold passes at every
                   corner (+0.062 ns worst)
electrical         32 pins over 0.75 ns at ss (one net in g_lane[2].u_corr,
                   0.90 ns) and 2 SRAM dout pins at 32.0 fF (limit 27.56 fF)
clocks             clock-pin slew 256 ps at tt (limit 150 ps) on 10 flops of one
                   leaf net; port-register skew passes in both modes
record             figures moved from r05's record
=================  ==============================================================

r05's output-setup miss on scan_out[0] is gone: the chain tails sit 180 to
235 um from the north window. Power is 172.09 mW with each SRAM at 10 mW,
and the static drop 0.387% (6.97 mV), both estimates since the SRAM views
are typical only.

The scan_in misses come from the stitch: each chain's sector was walked
from its far end, so its first flop lay across the die from the north
window, and scan_in[6] reached it through 13 wire buffers, 3.9 ns at ss,
after the 9 ns input budget. Chains now start beside their scan_in pins.

Own checks
==========

``make checks`` on the final database with its extracted parasitics
(``checks/``):

=====================  ==========================================  ======
Check                  r06                                         State
=====================  ==========================================  ======
Utilization            48.00%                                      pass
Insertion delay        3.95 ns ss, 2.19 ns tt, 1.48 ns ff (func)   miss
Skew, unscheduled      1.34 ns ss, 0.72 ns tt, 0.48 ns ff (func)   miss
Skew schedule          31 entries more than 0.2 ns off             miss
Hold buffers           0.18% of standard-cell area                 pass
Scan balance           1,146 to 1,147 flops                        pass
=====================  ==========================================  ======

The routed mean arrival of the unscheduled clk_core flops is 3.22 ns at
ss, 1.1 ns less than the placement estimate that the tree was trimmed on,
and the estimate's error differs from branch to branch: the tap working
registers arrive 0.45 to 0.65 ns after the mean and the read-add-write
registers up to 0.58 ns before it. The latest pin is an LMS reference
register at 3.95 ns. The scan flush passes on the final netlist and fails
on a broken chain; the four-state check passes on the synthesised and
final netlists and fails on its bad input.

What was not run or not checked
===============================

- The ECO stage, as above. The repair it would have made is known only
  from its own report.
- The tree was trimmed once, on placement estimates; it was not trimmed
  again after global or detailed route.
- The stitch and tree changes made after this run (chain heads beside
  scan_in, the shorter tree of run r07) are not in r06.

Hand-off views
==============

``make views`` built the hand-off set from r06's final database, with the
kit's rules extracting each corner (36 to 40 s a corner), and every view
check passed: the GDS with both SRAM layouts merged, the LEF (219 signal
pins on met1 to met4, 146 met5 strap ends for each supply), the netlist
(every cell and SRAM on VDD and VSS), SPEF at three corners (80,805 nets
each), Liberty models in func at ss, tt and ff and in shift at ss and ff,
one written in a session of its own, both integration SDCs, and the
routed skew schedule. ``make views-fault`` then saw each check fail on its
bad view.
