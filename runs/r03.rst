=======================================================
Run r03: placement with the split multiplier stage
=======================================================

Inputs: the RTL of commit 3805f4e at N_TAPS = 4, with the flow settings of
run r02. The only design change from r02 is the engine multiplier: each
6-bit slice of the first stage now reduces to a carry-save pair, and the
add follows a stage later. Run on 8 threads.

Results
=======

==========================  =================================================
Figure                      r02 -> r03
==========================  =================================================
Synthesised cells           67,345 -> 67,112 (676,255 um2)
Placed cells                75,443 -> 75,185 (no tap, fill or decap)
Utilization (plan's)        48.02% -> 48.00% (``floorplan_check.txt``)
Scan flops                  9,010 -> 9,173, every flop; chains not stitched
Worst setup, ss, func       clk_core -0.135 -> +0.307 ns; TNS -0.231 -> 0
                            hclk +4.645 -> +4.268 ns
Worst hold, func            clk_core -0.042 ns ss, -0.043 ns ff (ideal
                            clocks, before hold repair)
Worst setup, ss, shift      tclk +15.897 ns
Core / die                  unchanged: 2,395.68 x 1,991.04 um /
                            2,415.92 x 2,012.80 um
==========================  =================================================

Diagnosis
=========

The multiplier left the worst paths: its first stage has about 8 ns of
slack with ideal wires. The worst clk_core endpoints are now the Kalman
bias update (``bias_out``, ``bias_carry_q``, +0.31 ns), a 12-bit add
behind a product; ``worst10_func_ss.rpt`` lists them. Placed setup at ss
is 0 ns or better in both modes, which is the plan's gate before the first
clock tree (design review DR-14).

Hold is still negative by up to 0.085 ns on ideal clocks. Hold repair
runs after the clock tree, which this run does not build.

Next
====

* The clock tree: both clock muxes near the die centre, one insertion
  target, then hold repair.
* Scan chain stitching by location, eight chains.
