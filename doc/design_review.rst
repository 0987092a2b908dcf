=============
Design review
=============

The plan of this block, which is now its specification (gdc: line-bias and
group-delay calibrator), was reviewed before any RTL was written. Each
finding below gives the failing case, its severity, the fix as built and the
test or run that shows it. A second reading of the plan and the requirements
added six more cases (R-1 to R-6). The plan's revision after run r05 was
read against the requirements and that run's records, and gave RV-1 to RV-5.
State is one of:

* shown: the named test or run passes on the current design,
* failing: the named test runs and fails,
* open: the stage that shows it has not been reached.

Bench results are from signoff's bench check on the committed RTL and
bench (17 of 17 items pass). Floorplan and placement results are from run r03.

Plan review
===========

=====  ========  ==============================================  ==============================================  ===================================  =======
Item   Severity  Failing case                                    Fix as built                                    Test or run                          State
=====  ========  ==============================================  ==============================================  ===================================  =======
DR-1   high      Real taps fitted to a lane-independent          The LMS de-rotates the 16 lags by the lane's    bench ``phase90``; model test        shown
                 reference converge to cos(theta) times the      Kalman bias, after the lane's Kalman step.      of the gain at 90 and 180 degrees
                 optimum: zero gain at 90 degrees.
DR-2   high      The rotator removes the drift twice and the     Each Kalman result reloads the NCO with the     bench ``drift``; model test          shown
                 residual steps at every epoch.                  predicted bias at the apply boundary; the       of the drift residual
                                                                 accumulator then steps by the drift.
DR-3   high      A free-slot read meets a write-back of the      Write-back at t+4 on even cycles; free reads    RTL assertions in ``gdc_hist``;      shown
                 same word; the macro's read data is             on odd cycles; epoch event after the last       bench ``workload`` reads the live
                 undefined.                                      write-back.                                     slot at full rate
DR-4   high      Back-to-back configuration writes tear or are   Master copy, held transfer bank, pending        bench ``ahb`` (bursts and            shown
                 lost in the clock crossing.                     flag.                                           back-to-back writes)
DR-5   high      A bin change splits an engine's read-modify-    The pass latches lane, bins and slot at its     bench ``bin_change``                 shown
                 write across two bins.                          start.
DR-6   high      A window access hangs the bus while clk_core    CORE_READY crosses to hclk; ERROR at once in    bench ``cdc``                        shown
                 is stopped or in reset.                         core reset and after 512 hclk cycles.
DR-7   medium    A configuration written mid-epoch takes effect  The core applies a received bank at the next    bench ``epoch_len``                  shown
                 mid-epoch.                                      boundary; the epoch ends when the count
                                                                 reaches or passes the length.
DR-8   medium    No minimum epoch length.                        EPOCH_LEN clamps to E_MIN = 64 frames and       bench ``epoch_len`` and              shown
                                                                 reads back clamped; an overrun is skipped and   ``overrun``
                                                                 counted.
DR-9   high      In shift one tclk spans two unbalanced trees.   Clock muxes side by side near the die centre;   clocks in shift (port-register skew  shown
                                                                 both trees to one insertion target.             passes); clock-tree check in shift,
                                                                                                                 r09: skew 0.40 ns at ss; r13 and
                                                                                                                 r14: 0.43 ns; r15: 0.48 ns; r16:
                                                                                                                 0.37 ns at ss; r18: 0.39 ns at ss;
                                                                                                                 r19: 0.65 ns at ss, over the 0.6 ns
                                                                                                                 limit;
                                                                                                                 r20: 0.38 ns at ss
DR-10  high      The macro rows did not fit the 48% core.        25 um edge and 40 um inner channels; core       r03 and ``make floorplan-check``     shown
                                                                 recomputed from the synthesised area.
DR-11  high      Ripple adders miss the period.                  Parallel-prefix adders, carry-save FIR,         placed timing at ss, r03             shown
                                                                 pipelined engines.
DR-12  medium    Insertion delay at its 3.5 ns limit.            Tree target 3.0 ns, muxes near the centre.      clock-tree check on the routed       shown
                                                                                                                 database, r09: 3.36 ns clk_core,
                                                                                                                 3.41 ns tclk, 3.35 ns hclk at ss;
                                                                                                                 r12 to r15: missed by 3 to 43 ps at
                                                                                                                 ss (see their records); r16: tclk
                                                                                                                 3.452 ns in shift, clk_core 3.338
                                                                                                                 ns and hclk 3.288 ns in func at ss;
                                                                                                                 r18: tclk 3.441 ns in shift,
                                                                                                                 clk_core 3.336 ns and hclk 3.293 ns
                                                                                                                 in func at ss;
                                                                                                                 r19: tclk 3.505 ns in shift at ss,
                                                                                                                 over the 3.5 ns limit, clk_core
                                                                                                                 3.464 ns and hclk 3.327 ns in func
                                                                                                                 at ss;
                                                                                                                 r20: tclk 3.469 ns in shift,
                                                                                                                 clk_core 3.430 ns and hclk 3.324 ns
                                                                                                                 in func at ss
DR-13  medium    One column of skew offsets cannot hold at       ss, tt and ff columns from one tree.            schedule check on the routed         shown
                 every corner.                                                                                   database, r09: every entry within
                                                                                                                 0.128 ns (limit 0.2 ns); r12: all
                                                                                                                 22 within 0.142 ns; r13:
                                                                                                                 table_read_data +0.202 ns at ss;
                                                                                                                 r14 to r16 and r18 to r20: all 22
                                                                                                                 within 0.200 ns at ss, tt and ff
DR-14  medium    The placement gate planned a missed clock.      Trial gate -0.67 ns; 0 ns before the first      placed timing report at ss, r03      shown
                                                                 tree.
RV-1   high      The tree's latency budget lay below the kit's   Budget rebuilt from the ss Liberty with the 5%  tree-stage latency table and the     shown
                 own cell delays. At ss the mux2_4 takes 0.42    derate: mean 2.7 ns, spread within 0.45 ns a    clock-tree check of r09: every
                 ns and the sdlclkp_4 0.42 to 0.52 ns, so the    tree, no arrival past 3.5 ns with its offset;   arrival under 3.42 ns at ss; r13 to
                 mean lands near 3.3 ns and no late offset fits  muxes at the core centre.                       r15: missed by 3 to 24 ps at ss;
                 under 3.5 ns.                                                                                   r16: tclk 3.452 ns in shift at ss,
                                                                                                                 the unscheduled flops' means 3.19
                                                                                                                 to 3.30 ns at ss (designed 2.7 ns),
                                                                                                                 spread 0.37 ns; r18: tclk 3.441 ns,
                                                                                                                 means 3.184 to 3.285 ns, spread
                                                                                                                 0.392 ns at ss;
                                                                                                                 r19: tclk 3.505 ns, means 3.225 to
                                                                                                                 3.263 ns, spread 0.653 ns at ss,
                                                                                                                 over the limits;
                                                                                                                 r20: tclk 3.469 ns, means 3.232 to
                                                                                                                 3.267 ns, spread 0.383 ns at ss
RV-2   high      In shift both trees are tclk. Trees 0.3 ns      Mean arrivals of the two trees from tclk        clock-tree check in shift at ss, tt  shown
                 apart, each with its own spread, give 0.71 ns   within 0.1 ns at ss; ungated taps get a delay   and ff, r09: skew 0.40 ns ss
                 of skew; ungated taps arrive 0.42 ns early.     matched to the clock gate.
RV-3   medium    A schedule read off the built tree cannot hold  ss offsets designed from placed slacks; tt and  skew-schedule check on the routed    shown
                 200 ps. Routing moved r05's offsets by up to    ff columns from each built branch; scheduled    database at ss, tt and ff, r09: all
                 0.323 ns, and a fixed ff/ss ratio (0.34 to      groups on leaves of their own; re-timing after  21 within 0.2 ns; r13:
                 0.58 in r05) misses by up to 0.48 ns at a 2.0   global and detailed route; trim to 0.1 ns by    table_read_data +0.202 ns at ss;
                 ns offset.                                      ECO.                                            r14 to r16 and r18: all 22 within
                                                                                                                 0.200 ns at ss, tt and ff
RV-4   high      Ending chains at the north window by location   Chains stay within one tree (chain 0: register  ``make floorplan-check``; scan       shown
                 alone puts tails on register-tree and crossing  flops, one lockup latch, core flops); tails on  flush of the final netlist; func
                 flops; a scan_out launched by hclk misses       unscheduled, non-crossing core flops within     budgets on scan_out in r06's
                 clk_core's north budget by 2.7 ns.              about 300 um of the window.                     sign-off      
RV-5   medium    The SRAM pin map was wrong: addr0[1:0] and      Pin map taken from the macro LEFs; u_taps and   global route of both orientations,   shown
                 addr1[8:7] of the 32x512 lie on its bottom      u_kstate oriented by a global route of both     recorded; global route of r06 (no
                 edge. Flipping u_taps raises the south row's    choices; unused port-1 inputs tied at their     overflow)
                 core-face pins from 105 to 142, on the edge     own edge; die-edge channels sized for 40 nets.
                 where r05 overflowed.
=====  ========  ==============================================  ==============================================  ===================================  =======

Second reading
==============

=====  ========  ==============================================  ==============================================  ===================================  =======
Item   Severity  Failing case                                    Fix as built                                    Test or run                          State
=====  ========  ==============================================  ==============================================  ===================================  =======
R-1    high      The first use of a bin runs on undefined        Valid flags per lane and bin, cleared by        bench ``bin_change`` (a never-used   shown
                 memory and on another bin's covariance.         reset; first use seeds from the lane's last     bin); model test of first use
                                                                 state and restarts the Kalman count.
R-2    high      A window write to a tap or Kalman word between  u_taps and u_kstate use port 0 only; a window   bench ``collide``                    shown
                 the engine's read and write-back is lost.       access waits while the engine holds the lane.
R-3    high      A write in the first hclk cycle after reset is  The hclk domain is reset directly by hresetn;   bench ``ahb`` and ``reset``          shown
                 accepted and dropped.                           only the core domain has a synchroniser.
R-4    high      The late reply to a timed-out access answers    The timed-out request stays outstanding; later  bench ``cdc``                        shown
                 the next access.                                window accesses answer ERROR until its reply
                                                                 returns, and that reply is discarded.
R-5    medium    One latched bin cannot serve both the table     The pass latches the slot's bin for updates     bench ``bin_change``; model test     shown
                 update and the working taps.                    and the current bin for the refresh.
R-6    high      Invalid samples are filtered, correlated and    Zeros enter for invalid samples; a dirty epoch  bench ``invalid``; model test        shown
                 learned from.                                   is skipped; trk_valid needs N_TAPS valid
                                                                 samples.
=====  ========  ==============================================  ==============================================  ===================================  =======
