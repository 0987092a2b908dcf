============================================
Clock tree insertion delay at the tree stage
============================================

The gdc clock trees start at a ``clkbuf_16`` beside each clock port. The
port wire runs to the two clock muxes at the core centre, and each mux drives
the scripted trunk: head buffers beside the mux, root buffers and clock gates,
then one driver for each cluster of clock pins. The kit builder
(``clock_tree_synthesis -clk_nets``) adds the leaf level under every branch
driver, and ``clock_trim`` slows the early branches to a common reference.
The figures below are late rise arrivals at ss (1.60 V, 100 C) with the 5%
late derate and placement parasitics, taken at the tree stage on run r06's
placed database, in the order in which the changes were tried (runs T0 to
T12). Timing repair was not run.

Where the delay went
--------------------

On run r06's tree every clk_core clock pin was 3.7 to 4.7 ns from the port,
against 3.5 ns allowed. The slowest flop sat on the engine clock gate. Its
full clock path (``report_checks -format full_clock_expanded -fields {slew
cap fanout}``, run T0) reads::

     1    0.259    0.403    0.523    0.616 ^ clock_port_clk_core_0/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.008    0.095    0.487    1.103 ^ u_clkrst/u_core_clock_mux/X (sky130_fd_sc_hd__mux2_4)
    16    0.130    0.219    0.377    1.480 ^ clock_core_head/X (sky130_fd_sc_hd__clkbuf_16)
    16    0.108    0.499    0.731    2.211 ^ u_engine/u_engine_clock_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    16    0.458    1.182    1.249    3.460 ^ clock_core_leaf_16/X (sky130_fd_sc_hd__clkbuf_8)
    18    0.080    0.164    0.775    4.235 ^ clkbuf_4_5_0_clock_core_leaf_16/X (sky130_fd_sc_hd__clkbuf_16)

Four causes stand out:

* The gate drives 16 leaf buffers, 0.11 to 0.14 pF, and an ``sdlclkp_4``
  takes 0.73 to 0.92 ns for that load. The engine gate's 16 branches hold a
  third of the clk_core pins, so they set the trim reference.
* The trim slows early branches by swapping their long-wire drivers down to
  ``clkbuf_8``. On 0.46 pF that gives 1.2 ns of slew, and the builder's
  buffers behind it need 0.78 ns instead of 0.45 to 0.6 ns.
* The trim's own arrivals are stale. A resized or inserted cell drops the
  estimated wire of the nets on it until the next ``estimate_parasitics``,
  so its root net loses 0.08 pF and every branch on that root looks 0.1 ns
  early. On a fresh estimate 119 of the 129 branches were more than 0.1 ns
  off the reference, and the register mean sat 0.25 ns above it.
* The SRAM pins land late for the same reason. Each macro branch was trimmed
  at its ``clkdlybuf4s50_2`` beside the pin, so every resize of that cell
  dropped the 0.47 pF of the 2.2 mm wire that feeds it. In the second pass
  the trim found the branch 0.65 ns early and added two delay cells::

     1    0.474    0.712    0.710   15.786 ^ clock_core_trunk_58/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.003    0.062    0.475   16.261 ^ clock_core_leaf_69_delay_0_delay_0/X (sky130_fd_sc_hd__clkbuf_2)
     1    0.004    0.055    0.444   16.705 ^ clock_core_leaf_69_delay_0/X (sky130_fd_sc_hd__clkdlybuf4s25_2)
     1    0.010    0.117    0.864   17.569 ^ clock_core_leaf_69/X (sky130_fd_sc_hd__clkdlybuf4s50_2)

Note that timing the macro pin at its driver's output, as
``clock_leaf_pins`` does, is not the fault. Both agree within 1 ps.

Changes
-------

The trim estimates the wires of every net on a cell again after each resize
or insertion (``est::estimate_parasitic_net``), starts each pass with a full
estimate and runs one more pass after the delay cells are legalised. A
delay cell that leaves its branch further off than before is taken out
again. Long-wire drivers stay ``clkbuf_16``, so that a branch is slowed by
delay cells on the light input side only.

A macro branch is trimmed at its driver near the mux, and the cell at the
pin is a ``clkbuf_4`` that gives the macro a sharp edge.

Every clock gate drives at most ``gate_fanout`` leaf buffers. A gate with
more clusters gets copies of itself that share its GATE and SCE nets, and
each gate stands in the middle of its leaf buffers.

The gates hang on head buffers of their own beside the roots' head (two in
the core tree), and the core tree has two root buffers for each quadrant,
each in the middle of its trunk drivers. A root then drives 8 or 9 trunk
drivers instead of 17.

The builder's root buffer is taken out again (``clock_collapse_roots``), so
the builder adds one level. With ``clkbuf_16`` drivers the slew at the
builder's buffers stays under 0.75 ns (0.718 ns at worst, run T10).

A cluster with a single clock pin gets a ``clkbuf_4`` beside the pin, since
the builder skips a net with one sink and the pin saw 0.35 ns of slew at ss.

Results
-------

Flop figures are mean, earliest and latest; the SRAM column gives the latest
SRAM clock pin. All are in ns from the port. In func the clock is clk_core,
and in shift it is tclk.

====  ==========================================  ====================  =====  ====================  =====
Run   Change                                      func flops            SRAM   shift flops           SRAM
====  ==========================================  ====================  =====  ====================  =====
T0    run r06's tree                              3.909 3.698 4.237     4.690  3.948 3.699 4.282     4.735
T1    full estimate before each trim pass         3.870 3.658 4.178     4.421  3.910 3.703 4.223     4.466
T2    estimate each trimmed net again             3.756 3.598 4.030     3.870  3.796 3.602 4.075     3.915
T3    gates on the mux, macros trimmed at centre  3.840 3.689 4.048     3.971  3.883 3.733 4.093     4.015
T4    gates back on the head, builder clkbuf_8    3.636 3.499 3.981     3.852  3.680 3.545 4.026     3.897
T5    clock gate copies, four leaf buffers each   3.374 3.215 3.565     3.496  3.419 3.261 3.610     3.541
T6    gate head, eight roots                      3.237 3.091 3.444     3.375  3.284 3.136 3.489     3.420
T7    builder back to clkbuf_16, trim undo        3.289 3.062 3.466     3.346  3.336 3.107 3.511     3.392
T8    present tree with T7's changes              3.586 3.389 3.851     3.734  3.631 3.434 3.896     3.779
T9    present tree as it stands                   4.296 4.032 4.712     4.961  4.336 4.077 4.758     5.006
T10   T8 with one builder level                   3.314 3.111 3.531     3.351  3.357 3.156 3.576     3.396
T11   T10 with three leaf buffers for each gate   3.355 3.146 3.586     3.351  3.400 3.191 3.631     3.396
T12   T10 with two gate heads                     3.311 3.103 3.523     3.403  3.354 3.148 3.568     3.448
====  ==========================================  ====================  =====  ====================  =====

Putting the gates straight on the mux (T3) made the mux take 0.78 ns instead
of 0.46 ns, so that was undone. The ``clkbuf_8`` builder buffers of T4 to T6
left 276 flop clock pins over 0.15 ns of slew at tt, against 10 with
``clkbuf_16``, so T7 went back to ``clkbuf_16``.

During these runs the trunk script in the repository changed. Trunk drivers
now stand on a ring 80 um around the mux, and the builder's root buffer was
kept to hold the slew at its H-tree buffers. T9 is that tree as it stands,
and T8 and T10 carry the changes onto it. The kept builder root costs
0.27 ns on every pin (T8 against T10). T7 and T10 differ by 0.03 ns on the
mean, with the ring and the ``clkbuf_16`` long-wire drivers between them.

Three leaf buffers for each gate (T11) loaded the gate head more than it
relieved the gates, so T12 keeps four and splits the gate head instead.
T12 is the version in the diff, and a repeat with its final comments gave
the same figures. Its trees in shift match: the core tree's
clock pins arrive at 3.355 ns on average and the register tree's at
3.310 ns. The unscheduled flops of clk_core spread over 0.42 ns, and the
register tree's hclk flops arrive at 3.200 to 3.308 ns in func. The full
clock path of the latest clk_core flop in T10 reads::

     1    0.259    0.403    0.523    0.616 ^ clock_port_clk_core_0/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.017    0.128    0.528    1.144 ^ u_clkrst/u_core_clock_mux/X (sky130_fd_sc_hd__mux2_4)
    19    0.200    0.314    0.470    1.614 ^ clock_core_head_gates/X (sky130_fd_sc_hd__clkbuf_16)
     4    0.045    0.234    0.557    2.171 ^ clock_core_gate_2/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    16    0.432    0.655    0.743    2.914 ^ clock_core_leaf_16/X (sky130_fd_sc_hd__clkbuf_16)
    18    0.080    0.153    0.616    3.529 ^ clkbuf_4_5_0_clock_core_leaf_16/X (sky130_fd_sc_hd__clkbuf_16)

The T12 latency table (``4_clock_latency.txt``) gives, for clk_core in func::

  port, port buffer and wire to the mux          0.646
  mux                                            0.539
  head buffer                                    0.432
  root buffer (the first)                        0.385
  unscheduled branches on the root buffers, 5278 clock pins, means:
    head and root buffers                        0.819
    trunk driver and its wire                    0.508
    leaf buffers, wires and leaf tree            0.794
    arrival at the clock pins                    3.306
  unscheduled branches on the mux output, 4211 clock pins, means:
    head buffer                                  0.398
    clock gate                                   0.510
    leaf buffers, wires and leaf tree            1.224
    arrival at the clock pins                    3.317

Open items
----------

* The latest flop of T12 is 0.02 ns over the 3.5 ns limit in func and
  0.07 ns over in shift, where the tclk port wire is 0.045 ns longer. It
  sits on a lane 0 tap gate branch of five clock pins that the trim
  overshot from -0.75 to +0.18 ns. Delay cells come in steps of 0.2 ns or
  more, and with ``clkbuf_16`` as the only driver size the trim has no finer
  step. Two more lane 0 tap gate branches end 0.18 and 0.21 ns late, and
  the engine gate's farthest branch stayed 0.21 ns above the reference in
  T10 without any delay cell. The mean, 3.31 ns, is also above the 2.7 to
  3.2 ns aimed at.
* Nine flops of ``clknet_2_1__leaf_clock_core_trunk_36`` have 0.151 ns of
  clock slew at tt, 1 ps over the limit, in T10 and T12. Every other flop
  is under 0.15 ns.
* The long-wire slew (0.718 ns at worst in T10 and T12) is on placement
  parasitics. The extraction rules give about 8% more capacitance, so the
  routed trunk must be checked against 0.75 ns.
* After the last legalisation 16 of 129 branches are more than 0.1 ns off
  the reference in T12, because the delay cells move.
* Nothing after the tree stage was run: no timing repair, global route or
  sign-off. Global routing around the mux, which the ring was made for, was
  not checked with the extra gate copies and roots. The gate copies were
  not run through an equivalence check.

Each run was the flow's tree stage (``do-cts`` of the kit flow, four
threads) with ``PRE_CTS_TCL`` and ``POST_CTS_TCL`` pointing to modified
copies of the tree scripts, and a post script that stopped after the trim,
the latency table and a clock pin summary. Those scratch scripts are not in
the repository. T12's scripts are the tree of commit d30fa9b.
