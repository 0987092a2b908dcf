===========================================================
Floorplan study: SRAM edges, table orientation and placement
===========================================================

Run r05 overflowed global routing in 75 gcells, all in the gcell row that
the south SRAMs' top edges cut into, and detailed routing stopped with
1,262 violations in the sine and cosine tables and the correlators. This
study finds the cause of the overflow, chooses the orientation of u_taps
and u_kstate, and sets placement for the next full run. Every figure
comes from a global route of a placed database by
``flow/lib/grt_study.tcl`` (four threads, the flow's layer adjustments of
0.45, 0.15, 0.1 and 0 on met1 to met4, no repair), read by
``flow/lib/grt_study.py``. The study route may overflow so that the
overflow can be counted; the flow's own route may not.

Cause of the overflow
=====================

The router's gcells are 6.9 um square (15 met2 tracks) from the die
origin. r05 put the south row's top edge at 456.2 um, 0.8 um into the
gcell row from 455.4 to 462.3 um. The router derates the vertical capacity
of that whole row across the macros to 0 or 1 track, and every pin on the
top edge (met4) must leave through it. r05's report names only that row::

  violation type: Vertical congestion
        srcs: net:hist_p0_din\[104\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (903.9000, 455.4000) - (910.8000, 462.3000) on Layer -

On r05's own placed database, the study route gave 46 overflowed gcells.
With the south row moved down by 0.8 um, so that its top edge lies on the
gcell boundary at 455.4 um, and nothing else changed, it gave none::

  r05 as placed     met1 1, met2 37, met3 0, met4 8    Total 46
  row 0.8 um lower  met1 0, met2 0,  met3 0, met4 0    Total 0

The rule of a top edge 0.8 um above a multiple of 6.9 um came from another
block with another grid origin. ``flow/gdc/floorplan.tcl`` now puts each
macro's core-facing edge on the gcell grid, moving the row away from the
core edge so that the 25 um edge channel can only grow.
``flow/lib/check_floorplan.tcl`` fails a macro whose core-facing edge is
off the grid; on r05's database it fails all six.

The pictures show the use of each gcell edge by global-route wires on met2
(top panel) and met4, from dark blue through yellow to red at the nominal
track count, with overflowed gcells in magenta:
``r05_south_edge.png`` (u_hist3's east half and u_taps, r05),
``r05_row_lowered_south_edge.png`` (the same, row lowered) and
``r05_die.png``. The whole-die map also shows r05's placement: a dense
central mass, with the west and the south-east nearly empty.

Orientation of u_taps and u_kstate
==================================

Both tables use port 0 only, whose pins are on the macro's bottom face.
Two placements were routed: A with that face toward the die edge (u_taps
R0, u_kstate MX, as in r05) and B with it toward the core (u_taps MX,
u_kstate R0). Both have the gcell snap, a density of 0.40,
routability-driven placement, padded tables and local ties (see below).
Edge use is the worst gcell edge within three gcells of the row's core
face, or in the die-edge channel under the macros, against the nominal
track count after adjustment, for met1, met2, met3 and met4. Net length is
the global-route length of a macro's signal nets, its clock left out.

=================================  ==================  ==================
Figure                             A (faces the edge)  B (faces the core)
=================================  ==================  ==================
Overflow, met1 to met4             0, 0, 0, 0          0, 0, 0, 0
Total wire length (um)             5,482,919           5,426,353
South face, edge use               9/11 10/12 8/9 5/7  9/11 12/12 8/9 3/7
North face, edge use               8/11 12/12 9/9 6/7  8/11 12/12 9/9 6/7
South die-edge channel, edge use   8/11 3/12 8/9 3/7   7/11 2/12 8/9 2/7
North die-edge channel, edge use   7/11 3/12 9/9 4/7   6/11 1/12 7/9 3/7
u_taps nets, total (longest) um    32,368 (1,104)      14,159 (621)
u_kstate nets, total (longest) um  14,987 (462)        10,246 (310)
Worst setup at placement, ss       +0.03 ns            +0.03 ns
=================================  ==================  ==================

With the snap in place, the 37 extra pins on the south row's core face
cost nothing: no gcell edge in the three rows above u_taps reached 90% of
its tracks in either placement. B halves the wire on u_taps' nets, cuts
u_kstate's by a third and shortens the whole design by 56 mm, so the
floorplan now places u_taps MX and u_kstate R0. The setup figure is the
worst functional endpoint (the Kalman engine's bias registers). The scan
inputs of flops, whose chain wires are stitched after repair, read
-1.08 ns (A) and -1.03 ns (B). In placement B the die-edge channels
behind the history banks carry their 36 live bottom-face nets with at
least one met3 track to spare under every macro, so the 25 um channel
stands. The maps are ``tables_edge_die.png``,
``tables_core_die.png`` and the south-edge close-ups
``tables_edge_south_edge.png`` and ``tables_core_south_edge.png``.

Ties
====

Synthesis ties the constant SRAM inputs through one tie cell and a buffer
for each pin, placed wherever the placer chose. ``flow/lib/sram_ties.tcl``,
run before detailed placement, gives each group of constant pins a tie
cell of its own just outside its macro edge and deletes the buffers. It
ties u_taps' and u_kstate's unused port-1 addresses on the three edges
where they sit and the constant input of the or-gate ahead of csb1, which moves beside
that pin, and also each history bank's wmask0 (bottom face) and web0
(left face), which are constant too.

Placement
=========

Placement is routability-driven now, and the table and correlator cells
(19,900 of them, found by name) get one site of padding on each side at
legalisation. Global placement inflated cells by 14% where its estimate
was congested. Placement B was repeated at the kit's density of 0.50 and
compared with 0.40 and with r05's own placement. Hot edges are gcell edges
in the middle band at 90% or more of their nominal tracks.

=================================  ==============  ============  ============
Figure                             r05, row lower  B at 0.40     B at 0.50
=================================  ==============  ============  ============
Overflow                           0               0             0
Total wire length (um)             4,954,876       5,426,353     5,136,470
Hot edges, met2 and met3           1,039 and 169   751 and 33    903 and 50
Worst functional setup, placed     +0.55 ns (r05)  +0.03 ns      +0.32 ns
Placed cells                       75,493          76,303        75,681
Placement time, four threads       \-              32 min        26 min
=================================  ==============  ============  ============

Both settings cool the tables: met3's hot edges fall to a third or less of
r05's, and met2's by 13 to 28%. The density of 0.40 spreads the cells
further, but costs 6% more wire and 0.3 ns of setup on the Kalman
engine's paths, so the flow keeps 0.50. Timing-driven placement stays off.
``chosen_die.png`` is the map of this placement. Its 32 min at 0.40 ran
beside another placement; the 26 min at 0.50 ran mostly alone.

Global route, antennas and detailed route
=========================================

The wrapper that added -allow_congestion to every global route is gone,
and so is the flag, so that an overflow now stops the stage. Antenna
repair is on: the flow's own repair at global route is replaced by
``repair_antennas -iterations 5 -ratio_margin 30`` in the post-route hook,
and after detailed route the flow repairs at most twice. Every SRAM input
pin carries ``ANTENNAGATEAREA 0.06`` in the run-time LEF copy that
``scripts/sram_views.py`` writes. Detailed route runs to the router's own
iteration count.

A route of placement B with 0.35 on met2 and 0.2 on met4 also ended
without overflow (5,443,147 um). The flow keeps 0.15 and 0, since its
route comes after the clock trees and the repair buffers.

What was not checked
====================

- The flow's global-route stage, with its repairs and antenna repair, ran
  on neither placement, since both stop at placement. Zero overflow is
  shown for the placed databases only.
- Detailed route did not run, so the effect of the density, padding and
  routability settings on the tables' violations is not measured.
- Edge use counts one track for each net crossing a gcell edge and
  ignores the power straps' blockages, so it compares placements and is
  not the router's own capacity.
- The floorplan check passes every macro, channel, pin and gcell rule on
  placement B, and fails on six scan-chain tails (``captures data launched
  on the register tree``), which belong to the scan stitching.
