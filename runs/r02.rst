======================================================
Run r02: placement at N_TAPS = 4 with the speed script
======================================================

Inputs: the RTL of commit 3023667 at N_TAPS = 4, synthesised with ABC's
speed script (``ABC_AREA = 0``), the per-unit core reset copies, the
pipelined Kalman and multiplier paths and the corrected flow SDC. Global
placement is not timing-driven. Run on 8 threads.

Results
=======

==========================  =================================================
Figure                      Value
==========================  =================================================
Synthesised cells           67,345 (677,112 um2), plus 1,613,405 um2 of SRAM
Core / die                  2,395.68 x 1,991.04 um / 2,415.92 x 2,012.80 um
Utilization (plan's)        48.02% (``floorplan_check.txt``)
Placed cells                75,443 (no tap, fill or decap), 6 macros
Placed utilization          51.53% (placed cells and macros over the core)
Scan flops                  9,010 of 9,010 flops; chains not stitched
Worst setup, ss, func       clk_core -0.135 ns (TNS -0.231 ns), hclk +4.645 ns
Worst hold, func            clk_core -0.048 ns ss, -0.045 ns ff (ideal
                            clocks, before hold repair)
Worst setup, ss, shift      tclk +16.144 ns
Early check                 lock, constrained, exceptions, sdc and placement
                            (taps) pass in func and shift: SIGNOFF PARTIAL
                            with nothing failing (``early.txt``)
Run time                    about 27 minutes from synthesis to pictures
==========================  =================================================

``worst10_func_ss.rpt`` and ``worst10_shift_ss.rpt`` list the ten worst
setup endpoints of each path group at ss.

Diagnosis
=========

The core reset no longer limits: its worst recovery path has 5.35 ns of
slack. The two failing endpoints are in the engine multiplier's first
stage (``partial_low_q[39]``, ``partial_middle_q[37]``). Each bit of
``operand_a_q`` drives 18 partial-product gates, and the placement repair
drives them through a chain of four buffer_2 stages (2.5 ns of the 12.6 ns
arrival). Timing repair after the clock tree can upsize these buffers,
but the plan's gate before the first clock tree is 0 ns, so the stage is
to be split in the RTL. Synthesis merges duplicated operand registers, so
a duplicate alone does not help.

The congestion picture (``congestion.png``, wire density from placement on
20 um tiles, not global routing) is hottest over the correlators, the
equalizers in the middle band and the engine east of the centre.

Next
====

* Split the multiplier's first stage (carry-save partial products, then
  the add) so that no stage carries the operand fanout and a full add.
* Hold repair and the clock tree follow once placed setup is 0 ns or better.
