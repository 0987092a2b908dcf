===========================================
Skew schedule designed from r05's placement
===========================================

The ss offsets of ``constraints/skew_plan.csv`` were set from the placed
slacks of run r05. Every entry comes out at 0.00 ns: no path that an offset
serves is short of setup at ss, and each offset that the earlier plan gave
would only have taken hold at ff.

Method
======

Database ``build/gdc/results/3_place.odb``, ideal clocks, placement
parasitics, func mode. The session reads the same Liberty sets and
constraints as the flow's stage reports (``flow/lib/report_stage.tcl``,
``make place-reports``): corner slow is the ss_100C_1v60 cells with the
SRAMs' typical view, corner fast the ff_n40C_1v95 cells with the same SRAM
view, then ``constraints/gdc_func.sdc`` (0.4 ns setup and 0.05 ns hold
uncertainty, 5% derate, 10% on the SRAMs). The constraints are those of
the present checkout, whose port budgets differ from the ones r05's own
placed report read. openroad ran on 2 threads::

  read_db build/gdc/results/3_place.odb
  define_corners slow fast
  read_liberty -corner slow ...    ;# and fast
  read_sdc constraints/gdc_func.sdc
  source $PLATFORM_DIR/setRC.tcl
  estimate_parasitics -placement
  find_timing_paths -path_delay max -corner slow -to $data_pins ...
  find_timing_paths -path_delay min -corner fast -from $clock_pins ...
  set_clock_latency $offset $clock_pins

For each row of the plan, the clock pins are the macro's clock pin or the
CLK pins of the matched registers. The data pins are the macro's inputs of
that port (addr, din, wmask, csb, web) or the registers' D and SCD pins.
Paths with both ends in one entry are left out, since an offset does not
move them. Functional paths and scan-chain paths (into SCD) are kept
apart. The session script was a scratch file in the build folder and is
not in the repository.

Pattern counts on the placed database (9,173 flops): each SRAM pin 1,
eq0..3_taps 48 each, hist0..3_read_add_write 64 each (32 eng_rd_data and
32 p0_din), table_read_data 64 (32 taps_dout_q and 32 kstate_dout_q).

Slacks with no offset
=====================

Worst functional slack in ns, setup at ss and hold at ff. In is the paths
that enter the entry, out the paths that leave it. An SRAM clock pin's out
path is its half-period dout path. Since every offset is 0.00 ns, the slack
after is the same.

======================  ==============================  ======  ======  =====  =====  ======
Entry                   Paths in / out                  Setup   Setup   Hold   Hold   Offset
                                                        in      out     in     out
======================  ==============================  ======  ======  =====  =====  ======
hist0_clk0              port 0 inputs / none            10.540  none    0.372  none   0.00
hist0_clk1              addr1, csb1 / dout1             10.963  5.236   0.383  7.007  0.00
hist1_clk0              port 0 inputs / none            11.034  none    0.368  none   0.00
hist1_clk1              addr1, csb1 / dout1             10.414  5.297   0.487  7.007  0.00
hist2_clk0              port 0 inputs / none            10.484  none    0.373  none   0.00
hist2_clk1              addr1, csb1 / dout1             10.088  5.270   0.606  7.007  0.00
hist3_clk0              port 0 inputs / none            10.960  none    0.363  none   0.00
hist3_clk1              addr1, csb1 / dout1             9.511   5.312   0.684  7.003  0.00
taps_clk0               port 0 inputs / dout0           10.012  2.584   0.560  7.507  0.00
taps_clk1               none (never selected)           none    none    none   none   0.00
kstate_clk0             port 0 inputs / dout0           10.350  4.194   0.363  7.228  0.00
kstate_clk1             none (never selected)           none    none    none   none   0.00
eq0_taps                staged bank / FIR               10.771  5.145   0.292  0.981  0.00
eq1_taps                staged bank / FIR               10.839  5.155   0.268  0.904  0.00
eq2_taps                staged bank / FIR               11.057  5.554   0.240  0.961  0.00
eq3_taps                staged bank / FIR               10.822  5.482   0.303  0.891  0.00
hist0_read_add_write    dout1, dump / din0, engine      5.236   9.289   0.463  0.372  0.00
hist1_read_add_write    dout1, dump / din0, engine      5.297   9.152   0.516  0.368  0.00
hist2_read_add_write    dout1, dump / din0, engine      5.270   7.984   0.561  0.373  0.00
hist3_read_add_write    dout1, dump / din0, engine      5.312   8.418   0.416  0.370  0.00
table_read_data         dout0 / engine                  2.584   9.205   7.228  0.394  0.00
======================  ==============================  ======  ======  =====  =====  ======

Scan-chain hold at ff into and out of the register entries is 0.203 to
0.408 ns. The one short scan path is scan_in[2] into
g_lane[2].u_eq/taps_q[47] (SCD), with 1.106 ns of setup under the port's
9.0 ns budget. The worst functional setup path of the whole placed design
is u_engine/u_kalman/bias_out[23] at +0.55 ns, outside every entry.

The earlier plan's offsets
==========================

The plan's offsets were modelled together as clock latency: hist0..3_clk1,
taps_clk0 and kstate_clk0 at -0.80 ns, hist0..3_read_add_write and
table_read_data at +0.40 ns, eq0..3_taps at -0.50 ns.

======================  ====================================  ============  ============
Entry                   Path                                  No offset     Plan
======================  ====================================  ============  ============
hist0..3_clk1           dout1 setup (worst lane)              5.236         6.436
hist0..3_clk1           addr1 setup (hist3)                   9.511         8.711
taps_clk0               dout0 setup                           2.584         3.784
hist3_read_add_write    dump into sum, hold                   0.416         0.016
hist0_read_add_write    scan hold into the entry              0.209         -0.191
eq3_taps                scan hold out of the entry            0.342         -0.535
table_read_data         scan hold into the entry              0.203         -0.535
eq2_taps                scan_in[2] into taps_q[47], setup     1.106         0.606
======================  ====================================  ============  ============

The plan's offsets buy setup that no path needs and give up hold, which the
flow would then buy back with hold buffers on the scan links into and out
of the moved registers and on the dump-to-sum paths.

Cross-check on the routed database
==================================

The same measurement on ``build/gdc/results/6_final.odb`` with
``6_final.spef``, propagated clocks (r05's own tree, with its 1.60 ns skew)
gives the same picture: dout setup 5.095 to 5.936 ns on the history banks,
4.313 ns on u_kstate and 2.627 ns on u_taps, tap exit setup at least
4.223 ns, read-add-write entry setup at least 5.095 ns, and functional hold
at ff at least 0.225 ns into and out of every entry.

Not checked
===========

* The SRAMs have a typical view only. Its clock-to-dout delay is 0.40 ns
  (0.44 ns with the 10% derate), so the dout margins rest on that view.
* Shift mode was not measured. With every offset at zero the schedule
  changes no shift path.
* The tt and ff columns do not exist yet. They come from the tree script's
  timing of the built branches.
