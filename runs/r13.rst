=================================================
Run r13: trim of late unscheduled branches by ECO
=================================================

Run r13 is one ``make signoff`` on 8 threads in a clean checkout of
94272e2, started at once and run to its end with no stop. It is the first
full run of the ECO's trim of late unscheduled branches (7e0fd48), and
94272e2 has an empty ``signoff/pending``. Every stage input up to the
detailed route is r12's, and the stages repeated r12's results exactly
there (the tree stage's latency table is the same file).

The sign-off command passes: SIGNOFF PASS, 30 checks passed, the record of
r12's figures among them (``signoff_run.txt``). Two of the project's own
checks miss, both on the same 32 flops: the insertion delay in shift at
ss is 3.503 ns (limit 3.5 ns), and the skew schedule's ``table_read_data``
group reaches +0.202 ns at ss (tolerance 0.2 ns). The block is therefore
not released.

What changed from r12
=====================

Only the ECO's trim round. An unscheduled core branch that arrives more
than 0.15 ns after the core tree's mean on the routed parasitics loses the
delay cells in front of its driver and is trimmed again, and u_code's
reference bit is trimmed with the schedule's groups.

The ECO
=======

Figures of each round (``eco_summary.txt``, the ECO's own extraction; ss
setup, ff hold):

=================  =========  ========  ==========  ===========  ===============
Database           Setup      Hold      Slew pins   Cap pins     Cells changed
=================  =========  ========  ==========  ===========  ===============
flow's route       +0.230     +0.066    2           1            \-
after trim round   +0.061     +0.126    7           0            543
after repair       +0.089     +0.136    0           0            169
=================  =========  ========  ==========  ===========  ===============

The trim round found r12's late branch again and took its delay cell out:

::

   eco: core_registers_36 arrives +0.217 ns from the reference; 1 delay cells taken out in front of it
   clock_trim: table_read_data_45           core offset +0.00: -0.111 -> +0.080 ns
   clock_trim: code_reference_46            core offset -0.50: -0.158 -> -0.006 ns
   clock_trim: core_registers_36            core offset +0.00: -0.044 -> -0.044 ns

The trim moved u_code's reference bit 0.15 ns later, toward its -0.50 ns
offset, so its path to lane 2's correlator fell from r12's +0.375 ns to
+0.089 ns, now the worst setup path. Both routes of the ECO ended with no
violation and no antenna net.

Sign-off
========

``signoff run signoff/gdc.toml`` inside ``make signoff`` (``signoff_run.txt``):
SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and faults have
nothing to judge. The record compares r13's figures with r12's and passes.

- Setup in both modes at ss, tt and ff: +0.089 ns worst (func at ss,
  ``u_code/reference`` to ``g_lane[2].u_corr/short_sum_q[276]``).
- Hold: +0.136 ns worst (func and shift at ff).
- Electrical 19 of 19, clocks 13 of 13 (clock-pin slew 138.0 ps at tt,
  port-register skew at most 0.157 ns in func and 0.360 ns in shift).
- Antennas, routing rules, DRC and LVS clean; IR drop 0.388% (6.98 mV),
  typical SRAM views (estimate); power 172.4 mW with the SRAMs at 10 mW
  each.
- 83,796 placed cells, 962,846 um2 of cell area, 4.04 m of wire.

Own checks
==========

On the final database with sign-off's extraction of each corner
(``checks/``):

=======================  ==========================================  ======
Check                    r13                                         State
=======================  ==========================================  ======
Utilization              48.00%                                      pass
Insertion delay          shift ss tclk 3.503 ns; func ss clk_core    miss
                         3.423 ns, hclk 3.377 ns; at most 1.95 ns
                         at tt and ff
Skew, unscheduled flops  0.429 ns ss, 0.272 ns tt, 0.194 ns ff       pass
Skew schedule            table_read_data +0.202 ns at ss, +0.135 ns  miss
                         at tt; the other 21 entries within
                         0.130 ns at ss, tt and ff
Hold buffers             0.25% of standard-cell area                 pass
Chain balance            8 chains of 1,146 to 1,147 flops            pass
Scan flush               passes; fails on broken chain 3             pass
=======================  ==========================================  ======

r12's miss is gone: the 39 flops of ``clock_core_trunk_36`` are now 0.04 ns
before the mean, and the skew among unscheduled flops fell from 0.502 to
0.429 ns at ss. The latest unscheduled flop in shift at ss is at
3.479 ns. Every fault input made its check fail.

Diagnosis
=========

Both misses are on u_engine's u_kstate read-data register
(``kstate_dout_q``, 32 flops), the latest of them ``kstate_dout_q[31]``:
3.423 ns in func and 3.503 ns in shift at ss, +0.202 ns from the mean of
the unscheduled flops. Its branch, ``table_read_data_45``, read -0.111 ns
on the ECO's routed parasitics, just outside the trim's 0.1 ns. The trim
added a delay cell, which adds at least 0.19 ns at ss, so the branch came
out at +0.080 ns. After the repair round the branch's 38 pins were
+0.132 ns from the same reference on sign-off's extraction, and the 32
read-data flops, at its far end, +0.175 ns on average. An arrival dump of
the final database on the ECO's own extraction gave the same arrivals as
sign-off's to the picosecond, so the two extractions do not differ here.

Fix, committed after r13 as 5d29a62: a delay cell that the ECO's trim
adds may leave its branch at most 0.05 ns late; otherwise it is taken out
again and the branch stays early. Early arrivals stay within the
schedule's 0.2 ns and cost no insertion delay. The tree stage keeps its
trim as it was, so a run at 5d29a62 repeats r13 up to the ECO. A trial of
the ECO at 5d29a62 on r13's routed database was started on 7 threads. Its
trim step took r12's late branch out as before, and kept
``table_read_data_45`` early:

::

   clock_trim: table_read_data_45           core offset +0.00: -0.111 -> -0.143 ns (off)

The branch reads 0.032 ns earlier than before the trim on the ECO's
parasitics. Why was not looked into; one likely cause is that the net
given back to the driver, once the delay cell is taken out again, keeps
only part of its extracted parasitics in that session. The branch stays
outside the trim's 0.1 ns goal and within the schedule's 0.2 ns. The trial's repair round and report
had not ended when this record was written, so it shows no routed figure
yet.

Release
=======

``signoff run signoff/gdc.toml --release --out build/signoff/gdc-release``
on r13's final database at 94272e2 ran once ``make signoff``'s sign-off
had passed, on 7 jobs beside the project's own steps
(``signoff_release.txt``, 2,406 s): SIGNOFF PASS, 30 checks passed, the
record among them. Release 1.0 is not made, because two of the project's
own checks miss.

Still open
==========

- Insertion delay in shift at ss, 3.503 ns, and the ``table_read_data``
  entry of the skew schedule, +0.202 ns at ss (above); 5d29a62 is the fix,
  to be shown by a clean ``make signoff`` at or after it.
