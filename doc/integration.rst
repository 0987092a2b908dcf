=====================
gdc integration notes
=====================

gdc is hardened as one flat macro of 2,415.92 x 2,012.80 um, one per chip.
It takes samples from the ADC block on its west edge, drives the tracking
channels from its east edge, and hangs on the fabric's AHB-Lite bus on its
north edge. Inside it the signals use met1 to met4 and the grid uses met4
and met5 over the whole outline, so the chip has no routing layer free
above the block. The design, the ports and the registers are in the
specification (gdc: line-bias and group-delay calibrator), and the outcome
of colliding requests is in the interface description (gdc interface).

Hand-off set
============

``make views`` builds the hand-off set from the final database into
``build/gdc/handoff/``:

=================  ===========================================================
View               Contents
=================  ===========================================================
GDS                The final layout, with the six SRAMs merged
LEF                The abstract: outline, pins and obstructions
Liberty            The timing model, in func at ss_100C_1v60, tt_025C_1v80 and
                   ff_n40C_1v95, and in shift at ss_100C_1v60 and
                   ff_n40C_1v95 where the model writer can produce them
Netlist            The power-aware Verilog netlist
SPEF               The parasitics, one file per corner
SDC                One standalone integration SDC per mode (func, shift)
Skew schedule      The planned offset of each SRAM clock pin and register
                   group, with its routed arrival
=================  ===========================================================

Check that the shift views are in the folder before you time shift with
them.

Pins
====

The pins are placed by the flow inside the windows given in the
specification (Floorplan, Pins). Their exact positions can move from one
run to the next, so take them from the LEF of the hand-off set. In run r21
(its hand-off LEF) they lay as below, with y and x from the die's lower
left corner.

=====  ======  =====================================  ===========================
Edge   Layer   Ports                                  Span in run r21
=====  ======  =====================================  ===========================
West   met3    adc_iq[31:0], adc_valid, pilot_out,    y = 983.62 to 1,029.86 um
               clk_core                               (clk_core at 1,018.98 um)
East   met3    trk_iq[63:0] from the south, then      y = 945.54 to 1,032.58 um
               trk_valid (lane 0 lowest)
North  met2    ahb_*, hclk, hresetn, irq_epoch,       x = 1,441.87 to 1,900.03 um
               tclk, scan_en, scan_mode,
               scan_in[7:0], scan_out[7:0]
South  \-      none                                   \-
=====  ======  =====================================  ===========================

Every input is driven and every output loaded as the port budgets assume: a
sky130_fd_sc_hd__buf_2 driver, 10 fF on the west and north edges and 20 fF
on the east edge.

Clocks
======

=========  =====  ==========================  ==========================
Clock      Edge   Frequency                   Mode
=========  =====  ==========================  ==========================
clk_core   west   75 MHz (13.333 ns)          func
hclk       north  50 MHz (20.0 ns),           func
                  asynchronous to clk_core
tclk       north  25 MHz (40.0 ns)            shift only
=========  =====  ==========================  ==========================

clk_core is the receiver synthesizer's clock, shared with the ADC block.
In shift, clk_core and hclk are held low and both of the block's trees run
on tclk.

hclk must not be faster than clk_core. The latencies given in hclk cycles
hold in that range.

The port budgets of the specification (Ports) count from the mean clock
arrival at the block's registers. When you build the chip's clock tree,
treat each clock pin of the block as a sink whose insertion delay is that
mean arrival, so that the block's registers are clocked together with the
chip's registers that face them.

The figure is measured on the final run by its clock-tree check, which
``make checks`` runs as ``check-clock_tree``, and it is found in
``build/gdc/reports/checks/clock_tree.txt``. The report has one row for each
mode, corner and clock. In it mean_ns is the mean arrival over the
unscheduled flops, insertion_ns the latest arrival at any sink, and skew_ns
the spread over the unscheduled flops. Use the row of the mode and corner
that you time.

In run r21 the mean arrivals at ss were 3.211 ns for clk_core and 3.264 ns
for hclk in func, and 3.284 ns for tclk in shift; at tt 1.774, 1.788 and
1.809 ns; at ff 1.172, 1.171 and 1.194 ns. The latest sink of tclk in
shift at ss is at 3.466 ns, and clk_core's in func at ss at 3.390 ns. The
spread of the unscheduled flops at ss is 0.348 ns in func and 0.373 ns in
shift.

Timing model and constraints
============================

The Liberty model has one view for each mode and corner. Each mode holds
scan_mode and scan_en by case analysis, so a view describes exactly one
mode:

=====  ===========================  =========================================
Mode   scan_mode, scan_en           Use
=====  ===========================  =========================================
func   0, 0                         Setup at ss, hold at ss and ff; tt for
                                    typical timing and power
shift  1, 1                         Shift at ss (setup) and ff (hold)
=====  ===========================  =========================================

Each integration SDC constrains the block's pins for one mode: the
clocks, the case analysis and the port budgets that its sign-off used. It
reads no file outside the hand-off set, and the chip's own constraints must
meet what it states.

hclk and clk_core are asynchronous. Every crossing between them is inside
the block, through its own synchronisers. The integration SDC holds none of
the sign-off SDC's crossing exceptions, so flat timing of the block in its
place (its netlist and the SPEF of one corner, with the integration SDC of
the mode you time) must add them. Without them the crossings are timed as
synchronous paths and show false setup and hold misses. The exceptions of
the func mode are:

==============  ============================  ===============================
From            To (data pins of registers)   Exception
==============  ============================  ===============================
clock hclk      clk_core registers matching   set_max_delay 13.333
                ``*_sync/stage1_reg*``,       -ignore_clock_latency, and
                ``*/received_q*``,            set_false_path -hold
                ``*/win_sel*``,
                ``*/win_addr*``,
                ``*/win_write*`` and
                ``*/win_wdata*``
clock clk_core  hclk registers matching       set_max_delay 13.333
                ``*_sync/stage1_reg*``,       -ignore_clock_latency, and
                ``*/status_copy_q*`` and      set_false_path -hold
                ``*/*hrdata*``
scan_lockup_*   clock clk_core                set_max_delay 13.333
latches                                       -ignore_clock_latency, and
                                              set_false_path -hold
port hresetn    RESET_B pins of               set_max_delay 20.0
                ``u_core_reset_sync``         -ignore_clock_latency, and
                                              set_false_path -hold
==============  ============================  ===============================

Delays are in ns. The sign-off SDC of the func mode (``gdc_func.sdc`` in
the repository's ``constraints`` folder) sets them in exactly this form.

Reset
=====

hresetn is the only reset, active low, and it is the fabric's bus reset. Its
assertion is asynchronous. Its release must be synchronous to hclk and meet
the block's north input budget against hclk.

Hold hresetn low for at least 4 hclk cycles and at least 4 clk_core cycles
(80 ns at the nominal clocks), as the specification (Reset) requires. No
clock edge is needed to clear the block.

After the release:

1. The register port accepts accesses from the first hclk cycle.
2. The core leaves reset at the third or fourth clk_core edge after
   hresetn rises, and captures its first sample at the next edge. It needs
   clk_core running, and stays in reset for as long as clk_core is stopped.
3. STATUS.CORE_READY rises at the second or third hclk edge after that.
   Until then every
   memory-window access answers ERROR, so firmware should poll CORE_READY
   before it reads or writes a table.

The SRAM contents survive a reset. The ADC input is ignored while the core
is in reset.

Scan
====

The block has eight chains, from scan_in[k] to scan_out[k], all on the north
edge. Chain 0 starts on the register tree and passes one lockup latch; the
other chains are on the core tree. Shift length is the number of flops in
the longest chain. The final run's chain lengths are in
``build/gdc/reports/scan_chains_measured.txt``, written by
``make scan-flush``. In run r21 the chains held 1,146 to 1,147 flops.

Drive the test ports in this order (the specification, Scan, gives each
step's reason):

1. Assert hresetn and hold clk_core, hclk and tclk low.
2. Set scan_mode = 1, which selects tclk on both trees and deselects every
   SRAM.
3. Release hresetn after the minimum reset length and keep it high.
4. Set scan_en = 1 and shift with tclk at 25 MHz.
5. To return to func, assert hresetn, stop tclk low, clear scan_en and
   scan_mode, start clk_core and hclk, and release hresetn after the minimum
   length.

In func, tie scan_mode and scan_en to 0. Only func and shift are signed
off, so a capture cycle is not timed.

Power
=====

The block's VDD and VSS pins are its met5 straps, which run across the full
width of the block at a 27.2 um pitch and end on the west and east die
edges. Join the chip grid to the strap ends on both edges. In run r21 each
rail had 73 straps, so 146 ends, and these are the feed points of the
sign-off drop check.

The block's static IR drop is held to 3% per rail, measured from those strap
ends with every end fed. That is the block's share of the chip's budget. The
chip grid's own drop up to the strap ends adds to it and must be budgeted at
the chip. The figure assumes each SRAM at 10 mW and the cells at the power of
the testbench's workload run. The final run's figure is ir_drop_pct among
the figures of the sign-off report (``build/signoff/gdc/report.json``). Run
r21 measured 0.388% (6.98 mV) on the worse rail, an estimate (see
Estimates). If the chip feeds fewer strap ends, the block's drop is larger
than its figure.

Estimates
=========

The kit ships the SRAMs with a typical view only (TT_1p8V_25C). Every figure
that passes through an SRAM is therefore an estimate:

* the timing of the SRAM pins at ss and ff, which uses the typical view
  with a 10% derate, in the Liberty model and in every slack,
* the SRAM clock-pin offsets of the skew schedule, designed from those
  slacks,
* the power, in which each SRAM counts as 10 mW,
* the static IR drop, which rests on that power.

What was run
============

The figures in this document come from run r21, and its pins from the LEF
that ``make views`` wrote from r21's final database. The sign-off command
gave SIGNOFF PASS on r21's final database, and every check of the
project's own passed on it, the clock-tree check among them.
``make signoff`` builds the block from a clean checkout to GDS. It then runs
the sign-off command on the final database in both modes at ss, tt and ff,
the project's own checks (``make checks``) and the scan flush.
``make views`` writes the hand-off set from the same final database.

These were not run:

* timing of a capture cycle, which is not a signed-off mode,
* timing with SRAM views at ss or ff, which the kit does not ship,
* current density and dynamic IR drop,
* the chip's flat timing with the block in place, and a comparison of the
  Liberty model with it, which belong to the chip.
