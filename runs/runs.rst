====
Runs
====

Each run that decided something has a record beside this table.
WNS and hold are at ss (setup) and ff (hold) in func, in ns, with ideal
clocks and wire estimates unless the stage says otherwise. (x) marks a
run stopped before its last stage; its figures are from placement. r05's
figures are from the flow's extraction of the final database; its WNS is
the scan_out[0] port budget, and every functional path has +0.12 ns. r06's
figures are sign-off's, in both modes at every corner; its WNS and TNS are
on the scan_in port budgets (20 endpoints), its final database was built
without the ECO stage, and its stages ran from the commits named in its
record, the last being 76e43d9. r07 is r06's placement with the tree of
commit d30fa9b; its figures are sign-off's too, on the same scan_in
budgets (28 endpoints). r08 ran from a new placement through the ECO
stage; its figures are sign-off's, and its DRC count is sign-off's deck
(1,340 met3 minimum-area shapes and 10 met1 errors after the ECO's route).
r09 is r08's placement with the register tree's lead and the ECO in rounds;
its setup slack and cell area are sign-off's, its hold the ECO's report
round at ff, and its DRC count sign-off's deck (none). r11 is a run of
``make signoff`` whose ECO was restarted three times on fixes (see its
record); its setup, hold and cell area are sign-off's, its DRC count
sign-off's deck (none). r12 is a clean ``make signoff`` at 3d3244e whose
sign-off and own checks ran at 1bf58fe (same stage inputs; see its
record); its figures are sign-off's, which gave SIGNOFF PASS. r13 is one
clean ``make signoff`` at 94272e2; its figures are sign-off's, which gave
SIGNOFF PASS, while two of the project's own checks missed by 2 and 3 ps.
r14 is one clean ``make signoff`` at 9c6defb; its figures are sign-off's,
which gave SIGNOFF FAIL on electrical (one clock net at 0.788 ns of slew
at ss), and one own check missed by 4 ps.
r15 is one ``make signoff`` started from a clean checkout of e014b87,
whose checkout moved to 9accccb before its ECO read ``eco.tcl`` and to
caae89c before its sign-off run (see its record); its tree and routed
databases are r14's, its figures are sign-off's, which gave SIGNOFF PASS,
and one own check missed by 24 ps.
r16 is one clean ``make signoff`` at 794421f; its figures are sign-off's,
which gave SIGNOFF FAIL on electrical (one scan enable pin at 0.872 ns of
slew at ss), while every own check passed.
r17 is one clean ``make signoff`` at 1b2a438 that stopped in its ECO's
repair round on an error of the global router (GRT-0183), before any
final database; its figures are the ECO's report after the trim round, on
the ECO's own extraction, and it has no cell count or area.
r18 is one clean ``make signoff`` at dbbb642; its figures are sign-off's,
which gave SIGNOFF PASS, and every own check passed. It is the run of
release 1.0.
r19 is one ``make signoff`` of the mended LMS RTL, started at 19b8e93 and
moved to 2d9750b after the floorplan (same stage inputs), and judged at
02ce07e (see its record); its figures are sign-off's, which gave
SIGNOFF PASS at 02ce07e, and the clock-tree check missed its insertion and skew
limits.
r20 is r19's routed database through the ECO stage again, with the mended
clock-tree trim, and then the final stage and ``make signoff`` at b6c7983
(see its record for the steps); its figures are sign-off's, which gave
SIGNOFF PASS, and every own check passed. It is the run of release 1.1.
r21 is one clean ``make signoff`` at fc49a12, whose flow and sign-off
inputs equal release 1.1's; its figures are sign-off's, which gave
SIGNOFF PASS, and every own check passed, while the hand-off views
crashed in its environment and ``make signoff`` exited with status 2
(see its record).

Area is the standard-cell area at the stage reached, without macros, tap,
fill or decap cells: r02 and r03 from the floorplan check of the placed
database, r04 from the flow's design area after the tree less the tap
cells, r05, r06, r09, r11 to r16 and r18 to r21 from sign-off's cell_area_um2. r01
has only its synthesised area, marked (s).

=====  ===========  =========  ========  =========  ==========  ========  =====  ============  ===========  ===========
Run    Commit       Stage      N_TAPS    WNS        TNS         Hold      Ovfl   DRC           Cells        Area (um2)
=====  ===========  =========  ========  =========  ==========  ========  =====  ============  ===========  ===========
r01    8146827      placed     6         +0.273     0.000       +0.138    \-     \-            144,331      789,079 (s)
r02    3023667      placed     4         -0.135     -0.231      -0.045    \-     \-             75,443      844,695
r03    3805f4e      placed     4         +0.307     0.000       -0.043    \-     \-             75,185      844,781
r04    929ee8f      tree (x)   4         +0.156     0.000       -0.034    \-     \-             75,569      922,152
r05    da18b1a      GDS        4         -0.683     -0.683      +0.020    75     1,262          79,497      918,435
r06    76e43d9      GDS        4         -1.183     -4.031      +0.062    0      0              83,396      964,850
r07    3d225ae      GDS        4         -0.983     -7.407      +0.089    0      0              82,980      956,708
r08    ba0fa11      GDS        4         +0.015     0.000       +0.127    0      1,350          83,678      960,910
r09    87bda83      GDS        4         +0.010     0.000       +0.140    0      0              83,928      961,490
r11    e3df884      GDS        4         -0.022     -0.022      +0.138    0      0              83,927      961,850
r12    3d3244e      GDS        4         +0.242     0.000       +0.128    0      0              83,785      962,927
r13    94272e2      GDS        4         +0.089     0.000       +0.136    0      0              83,796      962,846
r14    9c6defb      GDS        4         +0.163     0.000       +0.135    0      0              83,796      962,811
r15    caae89c      GDS        4         +0.139     0.000       +0.130    0      0              83,779      962,835
r16    794421f      GDS        4         +0.110     0.000       +0.145    0      0              83,831      963,690
r17    1b2a438      ECO (x)    4         +0.070     0.000       +0.132    0      \-             \-           \-
r18    dbbb642      GDS        4         +0.049     0.000       +0.147    0      0              83,396      962,556
r19    2d9750b      GDS        4         +0.046     0.000       +0.146    0      0              83,645      966,896
r20    b6c7983      GDS        4         +0.180     0.000       +0.148    0      0              83,600      966,738
r21    fc49a12      GDS        4         +0.043     0.000       +0.143    0      0              82,743      964,404
=====  ===========  =========  ========  =========  ==========  ========  =====  ============  ===========  ===========
