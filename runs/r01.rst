==========================================
Run r01: first placement of the full block
==========================================

Inputs: the full RTL of commit 8146827 at N_TAPS = 6, synthesised with ABC's area script
(``ABC_AREA = 1``), floorplan from 48% utilization, global placement with
timing-driven placement off, repair and legalisation. Run on 8 threads.

Results
=======

==========================  =================================================
Figure                      Value
==========================  =================================================
Synthesised cells           134,721 (789,079 um2), plus 1,613,405 um2 of SRAM
Core / die                  2,453.64 x 2,040.00 um / 2,473.88 x 2,061.76 um
Placed cells                144,331 (no tap, fill or decap), 6 macros
Repair                      4,432 buffers inserted, 5,950 cells resized
Worst setup, ss, func       clk_core +0.273 ns, hclk +3.597 ns
Worst hold, ff, func        clk_core +0.138 ns, hclk +0.177 ns
Worst setup, ss, shift      tclk +15.631 ns
Run time                    synthesis 3 min 37 s, floorplan 4 min 29 s,
                            placement 26 min 39 s
==========================  =================================================

Slack is read with the sign-off SDCs on ideal clocks with wire estimates
from placement (``slack_func.txt``, ``slack_shift.txt``).

Diagnosis
=========

The cell count is 3.5 times the plan's 39,000. ABC's area script maps to
NAND2 and inverters (49,804 nand2_1 and 21,391 inv_1). Synthesis of the same
RTL with the speed script (``ABC_AREA = 0``) gives 70,279 cells at
N_TAPS = 6; with the kit's full-adder map it gives 86,531, but the mapped
adders ripple and the correlator misses by 13.8 ns.

Cells by N_TAPS with the speed script: 4 gives 66,283, 5 gives 68,247,
6 gives 70,279, 7 gives 73,131 (about 2,300 cells a tap). N_TAPS = 4 is
nearest to 39,000.

At ss after placement the worst clk_core path is the core reset: one net
from the synchroniser to about 5,000 flops, which repair built as a chain
of 30 buffers (12.95 ns arrival against 13.23 ns required for recovery).
With the speed script the Kalman peak search misses by 2.55 ns before
placement.

Fixes for the next run
======================

* ``ABC_AREA = 0`` and N_TAPS = 4.
* One reset copy flop per unit after the core reset synchroniser, so that
  no reset net spans the die.
* Kalman and engine long paths pipelined in the RTL.
* The flow SDC's clock groups: the run's copy dropped clk_core and hclk
  paths from the flow's own repair; each group now names one clock.
