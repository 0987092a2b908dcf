=========================================
gdc: line-bias and group-delay calibrator
=========================================

Design
======

The gdc block sits between the four RF paths of the heading receiver and its
tracking channels. The receiver injects a pseudo-noise pilot at each antenna
input. The block measures that pilot on all four paths and removes the
paths' relative group delay and carrier phase, so the tracking channels see
four aligned paths.

Each path (lane 0 to 3) carries one complex sample per clk_core cycle, 4-bit
I and 4-bit Q. You get the corrected samples back after a fixed 8 cycles,
as 8-bit I and Q. Inside, every lane has:

* a 16-sample delay line,
* an equalizer: an N_TAPS real fractional-delay FIR on I and Q,
* a rotator: a 24-bit phase accumulator (NCO) and a sine and cosine table,
* a correlator: 16 lags times I and Q against the delayed pilot code,
  accumulated per epoch into a history bank of 16 epochs.

Two engines are shared by the four lanes. After every epoch a two-state
Kalman filter (bias, drift) measures each lane's peak phase and predicts the
lane's phase for the NCO. An LMS engine then fits the taps of lanes 1 to 3 so
that their response matches lane 0's. Taps and Kalman state are stored per
lane and per temperature bin (32 bins). Firmware selects the bin. A 1,023-chip
code generator drives the pilot output and the correlator's reference.

Firmware controls the block through a 32-bit AHB-Lite slave on hclk, with an
epoch interrupt.

This document is the specification. The exact arithmetic is also given by the
reference model, ``model/gdc_model.py``, which is bit-exact at sample level.
Everything seen at the ports and registers, including the outcome of
colliding requests, is in the interface description (gdc interface). What
the chip needs in order to place, clock, feed and test the block is in the
integration notes (gdc integration notes). The targets below follow
Jabugo-GDC: block implementation specification, section Targets, and the
size, floorplan, power grid and clock trees are designed here to meet them.

Parameter
---------

============  ========  =======  ===========================================
Name          Default   Range    Meaning
============  ========  =======  ===========================================
N_TAPS        4         4 to 7   Taps per lane. c0 = N_TAPS div 2 is the
                                 centre tap (2 for 4 taps).
============  ========  =======  ===========================================

The block measures about 67,000 synthesised cells at N_TAPS = 4 (66,283 to
73,131 from 4 to 7 taps, about 2,300 a tap) and 75,000 to 80,000 placed
instances after scan, repair and the clock trees. The fixed part
(correlators, history control, engines, register port and 9,010 flops) is
about 57,000 cells. This is the planned size. N_TAPS = 4 is the value nearest
the first estimate of 39,000 placed instances, and nothing is padded or cut
to approach it.

Targets
-------

=================================  ============================================
Target                             Value
=================================  ============================================
Throughput                         4 complex samples per clk_core cycle, no
                                   stall
Setup                              ss_100C_1v60 with 5% OCV, 0.4 ns uncertainty
                                   on clk_core and tclk, 0.6 ns on hclk
Hold                               ss_100C_1v60 and ff_n40C_1v95, 0.05 ns
                                   uncertainty
Utilization at the floorplan       48%
Die area                           at most 4,863,000 um2
Routing layers                     signals on met1 to met4, grid on met4 and
                                   met5
Insertion delay                    at most 3.5 ns, both modes, every corner
Skew among unscheduled flops       at most 0.6 ns
Skew schedule                      no offset beyond 2.0 ns, every routed
                                   arrival within 200 ps of its column
Hold buffers                       under 8% of the standard-cell area
Static IR drop                     3% per rail, with 10 mW per SRAM
Scan chains                        eight, lengths within 10% of each other
=================================  ============================================

Clocks and modes
================

========  ====================  ==========  ==================================
Clock     Port                  Period      Use
========  ====================  ==========  ==================================
clk_core  clk_core (west)       13.333 ns   Datapath, correlator, engines,
                                            all six SRAMs (75 MHz)
hclk      hclk (north)          20.0 ns     AHB-Lite slave, register file
                                            (50 MHz), asynchronous to clk_core
tclk      tclk (north)          40.0 ns     Scan shift only (25 MHz)
========  ====================  ==========  ==================================

hclk must not be faster than clk_core. The latencies given in hclk cycles
hold in that range.

Two kit muxes (sky130_fd_sc_hd__mux2_4) select the clocks. The core clock is
``scan_mode ? tclk : clk_core`` (instance ``u_core_clock_mux``). The register
clock is ``scan_mode ? tclk : hclk`` (instance ``u_reg_clock_mux``). There
are no generated clocks.

=====  =========  =======  ==================================================
Mode   scan_mode  scan_en  Behaviour
=====  =========  =======  ==================================================
func   0          0        Normal operation. The only mode with function.
shift  1          1        Both trees run on tclk. Every clock gate is open
                           (SCE = scan_en). Every SRAM is deselected
                           (csb0 = csb1 = 1). The core reset synchroniser is
                           bypassed.
=====  =========  =======  ==================================================

No other combination is signed off. Every clock gate is a
sky130_fd_sc_hd__sdlclkp_4 inside ``gdc_clock_gate``. Gated banks are the tap
working registers, the engine datapaths, the register file and the status
snapshot.

Ports
=====

Port drivers are sky130_fd_sc_hd__buf_2. Loads are 10 fF on the west and
north edges and 20 fF on the east edge. Delays are against the named clock in
func. In shift every port except the clocks is timed against tclk with 9 ns
input and output delay.

==============  ===  =====  ========  ==========  ============================================
Port            Dir  Width  Clock     Delay       Function
==============  ===  =====  ========  ==========  ============================================
clk_core        in   1      \-        \-          Core clock, west
hclk            in   1      \-        \-          Fabric clock, north
tclk            in   1      \-        \-          Tester clock, north
hresetn         in   1      hclk      9.0 ns in   Active-low reset, asynchronous assertion
scan_mode       in   1      static    \-          1 selects tclk on both trees
scan_en         in   1      tclk      9.0 ns in   Shift enable, 0 in func
scan_in         in   8      tclk      9.0 ns in   Chain inputs (stitched after synthesis)
scan_out        out  8      tclk      9.0 ns out  Chain outputs (0 in RTL)
adc_iq          in   32     clk_core  5.3 ns in   Lane k: I = [8k+7:8k+4], Q = [8k+3:8k],
                                                  two's complement
adc_valid       in   1      clk_core  5.3 ns in   Sample valid
pilot_out       out  1      clk_core  4.7 ns out  Pilot chip bit (1 = chip -1)
trk_iq          out  64     clk_core  6.7 ns out  Lane k: I = [16k+15:16k+8], Q = [16k+7:16k]
trk_valid       out  1      clk_core  6.7 ns out  trk_iq valid
ahb_hsel        in   1      hclk      9.0 ns in   AHB-Lite slave select
ahb_haddr       in   16     hclk      9.0 ns in   Byte address
ahb_htrans      in   2      hclk      9.0 ns in   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite      in   1      hclk      9.0 ns in
ahb_hsize       in   3      hclk      9.0 ns in   0, 1, 2 (byte, half, word)
ahb_hburst      in   3      hclk      9.0 ns in   Accepted, not used
ahb_hprot       in   4      hclk      9.0 ns in   Accepted, not used
ahb_hwdata      in   32     hclk      9.0 ns in
ahb_hready      in   1      hclk      9.0 ns in
ahb_hreadyout   out  1      hclk      9.0 ns out  Low while a window access waits
ahb_hresp       out  1      hclk      9.0 ns out  1 = ERROR (two cycles)
ahb_hrdata      out  32     hclk      9.0 ns out
irq_epoch       out  1      hclk      9.0 ns out  Level, IRQ.EPOCH and CTRL.IRQ_EN, registered
==============  ===  =====  ========  ==========  ============================================

Every input is registered before use, except the clocks, hresetn,
scan_mode and the AHB address-phase signals (sampled at the hclk edge where
ahb_hready is high). Every output comes straight from a register, except
scan_out.

Reset
=====

hresetn is the only reset. Its assertion is asynchronous in both domains, so
every flop clears at once, with or without running clocks.

============  ================================================================
Domain        What hresetn does
============  ================================================================
hclk          Reset directly by hresetn, assertion and release. There is no
              synchroniser. hresetn is the bus reset, synchronous to hclk at
              the fabric, and its release is timed by recovery and removal
              against hclk. The AHB slave is never out of reset while the bus
              master is in reset. All registers return to their reset values,
              the configuration handshake and any window request are
              cleared, IRQ.EPOCH is cleared.
core          Reset by a 2-flop synchroniser on the core clock (asynchronous
              assertion), followed by one reset copy flop per unit. In
              scan mode the units take hresetn directly, and the copies
              are cleared by hresetn, because the synchroniser's flops
              shift scan data. The applied
              configuration returns to its reset values (ENABLE = 0), delay
              lines to zero, the valid history to all-invalid, the code
              generator, epoch counter, slot pointer, counters and status
              snapshot to zero. Valid flags, Kalman counts and last states
              clear. Working taps return to the unit impulse at c0
              (h[c0] = 16384), the NCO to acc = 0 and drift 0. Staged results
              are dropped and the engine is idle.
SRAMs         Not reset. History, tap and Kalman tables keep their contents.
              Because every valid flag clears, the engine ignores the old
              tables until a bin is written again. A macro access in flight
              when hresetn asserts may leave that one word undefined.
============  ================================================================

The core leaves reset at the third or fourth clk_core edge after hresetn
rises, and captures its first sample at the next edge. STATUS.CORE_READY
rises at the second or third hclk edge after that, through a second 2-flop
synchroniser. Register accesses are accepted in the first hclk cycle after
release. Window accesses answer ERROR until CORE_READY is 1. The ADC input
is ignored while the core is in reset.

If clk_core is stopped, the core domain stays in reset after hresetn rises
(the synchroniser cannot release it). This is the only way one domain is in
reset alone. The register file works normally in that state: configuration
writes reach the master copy, the handshake waits with STATUS.CFG_BUSY = 1,
and it completes once clk_core runs.

Minimum reset length: hold hresetn low for at least 4 hclk cycles (80 ns)
and at least 4 clk_core cycles (53.3 ns), so 80 ns at the nominal clocks.
Assertion clears every flop asynchronously, every synchroniser stage and
handshake toggle included, so no clock edge is needed to clear the block.
The length is twice the depth of the deepest chain that a release must pass
(the 2-flop core reset and core-ready synchronisers, and the 2-flop stages of
the configuration, window and status handshakes), which keeps the release of
one reset clear of the edges that complete the previous one. The testbench
uses exactly this length.

Configuration and registers
===========================

Byte addresses, 32-bit words. Registers accept HSIZE 0, 1 and 2 with byte
lanes from HADDR[1:0] and HSIZE. Memory windows accept word accesses only.
Unused bits read 0 and ignore writes. Writes to read-only registers are
ignored with OKAY. Any unlisted address answers ERROR.

===========  ===========  ======  ===========  ====================================
Address      Name         Access  Reset        Fields
===========  ===========  ======  ===========  ====================================
0x0000       ID           RO      0x47444301
0x0004       CTRL         RW      0            [0] ENABLE, [1] KAL_EN, [2] LMS_EN,
                                               [3] ENG_HOLD, [4] IRQ_EN
0x0008       EPOCH_LEN    RW      1172         [15:0] epoch length in frames;
                                               reads back max(value, 64)
0x000C       CODE         RW      0            [3:0] CHIP_DIV, [13:8] CODE_DELAY
0x0010       TEMP_BIN     RW      0            [4:0] temperature bin
0x0014       MU           RW      15           [4:0] LMS step shift
0x0018       STATUS       RO      0            [0] CORE_READY, [1] CFG_BUSY,
                                               [2] ENG_BUSY, [3] WIN_TIMEOUT_PENDING
0x001C       IRQ          W1C     0            [0] EPOCH
0x0020       EPOCH_COUNT  RO      0            [15:0] epochs ended (wraps)
0x0024       EVENT_COUNT  RO      0            [7:0] OVERRUN_COUNT, [15:8] DIRTY_COUNT,
                                               both saturate at 255
0x0028       PASS_COUNT   RO      0            [15:0] engine passes completed (wraps)
0x0030+4k    PEAK k       RO      0            [3:0] peak lag, [31:8] peak phase z
0x1000       HIST0        RO      \-           512 words, u_hist0 address (a-0x1000)/4
0x1800       HIST1        RO      \-           u_hist1
0x2000       HIST2        RO      \-           u_hist2
0x2800       HIST3        RO      \-           u_hist3
0x3000       TAPS         RW      \-           512 words, u_taps
0x3800       KSTATE       RW      \-           256 words, u_kstate
===========  ===========  ======  ===========  ====================================

When a field takes effect:

* CTRL[3:0], EPOCH_LEN, CODE, TEMP_BIN and MU are written at zero wait into
  a master copy, which reads back at once. The master copy crosses to the core
  as one bank and is applied at the next epoch boundary, or at once while
  the applied ENABLE is 0. A write of ENABLE = 1 therefore starts the block
  with the whole bank written before it. If more than one bank reaches the
  core before a boundary, only the last is applied there.
* CTRL.IRQ_EN acts at once in the hclk domain.
* EPOCH_LEN is clamped to E_MIN = 64 frames when it is written, and reads
  back clamped. 0 reads back as 64. The master copy holds the clamped value,
  and a byte write merges with it.
* STATUS.CORE_READY and CFG_BUSY (a handshake in flight or pending) are live.
  WIN_TIMEOUT_PENDING is live (a timed-out window request not yet
  acknowledged).
* STATUS.ENG_BUSY, EPOCH_COUNT, EVENT_COUNT, PASS_COUNT and PEAK k are a
  snapshot taken by the core at each epoch event, and copied to hclk within
  6 hclk cycles of it. IRQ.EPOCH is set when the copy is made.

The snapshot taken at an epoch event holds:

* EPOCH_COUNT, DIRTY_COUNT and OVERRUN_COUNT including this event,
* PASS_COUNT and PEAK k from the passes completed before this event (a pass
  started by this event shows at the next event),
* ENG_BUSY = 1 when the engine is running a pass at the snapshot, including
  a pass that this event starts.

Disabling (ENABLE = 0 applied at a boundary) stops the epoch counter and
the code generator. The event of the closing epoch still follows, counts in
EPOCH_COUNT and starts no pass. pilot_out drives 0. The equalizer and rotator
keep running with their last taps and NCO state. A later ENABLE = 1 restarts
the code generator, frame counter, short sums and dirty counter as at the
first enable. The slot pointer, tables, valid flags and the other counters
continue, and the first epoch
fills the slot that the pointer holds.

Memories
========

All six SRAMs are on the core clock. Each sits behind a wrapper
(``gdc_sram_512x32`` or ``gdc_sram_256x32``) whose only logic is
``csb = csb_request | scan_mode`` on each port.

========  ===================================  ==========================  ==========
Instance  Macro                                Address (bits)              Window
========  ===================================  ==========================  ==========
u_hist0   sky130_sram_2kbyte_1rw1r_32x512_8    {slot[3:0], lag[3:0], iq}   0x1000
u_hist1   same                                 same                        0x1800
u_hist2   same                                 same                        0x2000
u_hist3   same                                 same                        0x2800
u_taps    sky130_sram_2kbyte_1rw1r_32x512_8    {lane[1:0], bin[4:0],       0x3000
                                               word[1:0]}
u_kstate  sky130_sram_1kbyte_1rw1r_32x256_8    {lane[1:0], bin[4:0],       0x3800
                                               state}
========  ===================================  ==========================  ==========

The window address of word a is window base + 4a.

History word {slot, lag, iq} is the 32-bit signed correlation of lag ``lag``,
component ``iq`` (0 = I, 1 = Q), for the epoch held in ``slot``. Port 1
reads and port 0 writes. Even cycles carry the read of a read-add-write,
odd cycles are free read slots for the engine and the window.

Tap word ``w`` of (lane, bin) holds h[2w] in [15:0] and h[2w+1] in [31:16],
16-bit two's complement. The engine writes all four words of a bin and writes
0 for taps k >= N_TAPS. It reads only taps k < N_TAPS.

Kalman word state 0 of (lane, bin) holds the bias b in [23:0] (unsigned phase,
[31:24] written 0). State 1 holds the drift s in [23:0] as 24-bit two's
complement, sign-extended into [31:24] when the engine writes it. The engine
reads only [23:0] of each word.

u_taps and u_kstate use port 0 only (engine reads and writes, and every
window access). Port 1 is never selected, so no read meets a write to the
same word.

Timing convention
=================

Sample index n is the clk_core edge at which adc_iq and adc_valid are
captured into the input register. All core behaviour is defined per sample
index. n0 is the first sample index with ENABLE applied. Frame position
p[n] = (n - n0) mod 64. A frame is 64 samples. An epoch of F frames runs from
its first sample S to S + 64F - 1. The next epoch starts at the boundary
nB = S + 64F.

A configuration applied at a boundary is in force for sample nB and later.
The configuration applied at enable is in force from n0.

Capture and delay line
----------------------

The captured sample is adc_valid ? adc_iq : 0, so invalid samples enter the
delay line as zeros. x_k[n] is the captured sample n - k, k = 0 to 15. The FIR
uses k = 0 to N_TAPS-1, the correlator k = 0 to 15.

Dirty counter: while enabled, an invalid sample loads the counter with 80.
Every valid sample counts it down to 0. An epoch is dirty if, for any of its
samples, the counter after that sample's update is not 0. 80 covers the 64
samples by which a history window reaches back into the previous epoch plus
the 16 delay-line stages.

Code generator
--------------

A 10-stage Fibonacci LFSR, polynomial x^10 + x^3 + 1, state s[1..10]. In
RTL terms ``lfsr[9:0]`` with ``lfsr[i-1] = s[i]``.

* At enable: every stage 1.
* Chip bit b = s[10] (``lfsr[9]``). Chip value c = +1 for b = 0, -1 for b = 1.
* Advance: new = s[3] XOR s[10]; s[i] <- s[i-1]; s[1] <- new
  (``lfsr <= {lfsr[8:0], lfsr[2] ^ lfsr[9]}``).
* Chip divider: a counter cleared at enable. After each sample, if the
  counter is at least CHIP_DIV, it clears and the LFSR advances, otherwise it
  increments. So one chip lasts CHIP_DIV + 1 samples. The period is 1,023
  chips.
* pilot_out for sample n is b[n], driven at edge n + 1. It is 0 while
  disabled. The first chip after enable is 1, so pilot_out first rises at
  edge n0 + 1.
* Reference: ref[n] = c[n - CODE_DELAY], from a 64-stage shift register of
  chip bits that holds 0 (chip +1) before enable.

Correlator and history
----------------------

Per lane, lag l = 0 to 15 and component iq: P[n][l][iq] = x_l[n].iq * ref[n]
(P = 0 for n < n0). Short sum j = 2l + iq accumulates P over its own 64-sample
window and is dumped and cleared at frame position p = 2j. The sum dumped at
sample n covers samples n-64 to n-1. It is 11 bits signed and cannot
overflow.

The dump at frame f of epoch e goes into word j of slot e mod 16. The frame 0
dump stores, later dumps add (32-bit wrapping). History word j of an epoch
with first sample S and F frames is therefore the sum of P[n][l][iq] over
n = S + 2j - 64 to S + 64F + 2j - 65. Read-add-write: read address at even
cycle t, dout registered at t+1, sum registered at t+2, write at t+4. The
dump at sample n is read at edge n + 2 and written at edge n + 6.

Note that the first frame of an epoch after a CODE_DELAY change contains up
to 64 products taken with the old delay.

Epochs
------

EPOCH_LEN counts frames. The applied value F is at least 64. The epoch ends at
the end of the frame in which its count of completed frames reaches or passes
F. At the boundary nB:

* the slot pointer advances (mod 16),
* the new slot records the applied TEMP_BIN,
* a received configuration bank is applied,
* staged engine results are applied (see Results).

Epoch event: at sample nB + 6, after the closing slot's last write-back. The
event increments EPOCH_COUNT and decides, in this order:

1. the closed epoch is dirty: DIRTY_COUNT increments, no pass;
2. ENABLE is 0: no pass;
3. the engine is busy or CTRL.ENG_HOLD is 1: OVERRUN_COUNT increments, no
   pass;
4. otherwise the engine starts a pass on the closed slot.

Equalizer and rotator
---------------------

Taps h[k] are 16-bit signed Q1.14 (16384 = 1.0). For each lane and each of I
and Q:

* sI = sum over k of h[k] * xI_k[n] (exact, 23 bits);
  fI = (sI + 128) >>> 8 (15-bit signed, ``>>>`` is arithmetic).
* Sine table T[i] = round(2047 * sin(2 pi (i + 0.5) / 1024)), i = 0 to 255.
* For a 24-bit phase a, q = a[23:22] and i = a[21:14]:

  ===  ==========  ==========
  q    sin         cos
  ===  ==========  ==========
  0    T[i]        T[255-i]
  1    T[255-i]    -T[i]
  2    -T[i]       -T[255-i]
  3    -T[255-i]   T[i]
  ===  ==========  ==========

* Rotation by minus the phase acc[n]: rI = fI cos + fQ sin,
  rQ = fQ cos - fI sin (exact).
* trk I = sat8((rI + 4096) >>> 13), Q likewise. sat8 clamps to -128 to 127.
* NCO: acc[n+1] = (acc[n] + d) mod 2^24. At a boundary with a staged NCO
  result, acc[nB] = reload instead.

The output for sample n is driven at edge n + L_EQ, L_EQ = 8.
trk_valid for sample n is 1 when samples n, n-1, ..., n-N_TAPS+1 were all
valid. After reset the valid history is all-invalid. With unit taps and
acc = 0 a full-scale input sample x appears as 16x, saturated.

Engines
-------

One pass handles one closed, clean slot: lanes 0, 1, 2, 3 in order, for each
lane the Kalman step and then the LMS step. At its start the pass latches:
the slot, the update bin u (the bin recorded with the slot), the current bin
c (applied TEMP_BIN), the epoch length T of the closed epoch, MU, KAL_EN and
LMS_EN. Every read, write and refresh of the pass uses these copies.

Per lane and bin there are two valid flags, kvalid (Kalman state) and tvalid
(taps). Reset clears them. The engine sets kvalid[lane][u] when it writes the
Kalman state and tvalid[lane][u] when it writes the taps. A window write to
any word of (lane, bin) in u_kstate sets kvalid, in u_taps sets tvalid. The
flags are separate because a bin's Kalman state can be written while its taps
are not (LMS_EN = 0, or lane 0), and the LMS must never read tap words that
were never written. Per
lane there is also a Kalman count n (0 to 15) and a last state
(b_last, s_last), all reset to 0.

Kalman step (phases are 24-bit, 2^24 = one cycle; drift s is phase per
frame, signed 24-bit)::

    read the 32 history words W[j] of the slot: I_l = W[2l], Q_l = W[2l+1]
    l* = lowest l maximising m_l = |I_l| + |Q_l|;  pk = m_l*
    z  = CORDIC(I_l*, Q_l*)
    if kvalid[lane][u]: (b, s) = kstate[lane][u]
    else:               (b, s) = (b_last, s_last); n = 0
    bp = (b + s*T) mod 2^24
    y  = sext24((z - bp) mod 2^24)
    b  = (bp + ((A[n]*y) >>> 15)) mod 2^24
    q  = (B[n]*y) >>> 15
    s  = clamp to signed 24 bits of (s + q / T)    # division truncates toward 0
    n  = min(n + 1, 15)
    write kstate[lane][u] = (b, s); kvalid[lane][u] = 1; (b_last, s_last) = (b, s)
    PEAK[lane] = {z, l*}

A[n] = round(32768 * 2(2n+1) / ((n+1)(n+2))), B[0] = 0,
B[n] = round(32768 * 6 / ((n+1)(n+2))) for n >= 1. These are the gains of a
growing-memory least-squares fit of a line, frozen at n = 15.

If KAL_EN is 0 there is no Kalman write and no change of n or the last state.
b and s are then the stored state of bin u if kvalid, otherwise
(b_last, s_last). The peak search and CORDIC still run, and PEAK updates.

CORDIC, vectoring mode, 16 iterations::

    x = I >>> 2; y = Q >>> 2; ph = 0
    if x < 0: x = -x; y = -y; ph = 0x800000
    for i in 0..15:
        if y >= 0: (x, y, ph) = (x + (y >>> i), y - (x >>> i), ph + ATAN[i])
        else:      (x, y, ph) = (x - (y >>> i), y + (x >>> i), ph - ATAN[i])
    z = ph mod 2^24
    ATAN[i] = round(atan(2^-i) / (2 pi) * 2^24)

x and y fit 33-bit signed registers.

LMS step (after the lane's Kalman step)::

    if lane == 0: sh = max(0, bitlen(pk) - 11)   # lane 0's pk, kept for lanes 1 to 3
    (cs, sn) = table(b)            # equalizer table, b after the Kalman step
    r[l] = sat12(((I_l*cs + Q_l*sn) >>> 11) >>> sh),  l = 0..15   (-2048..2047)
    if lane == 0: r0 = r           # reference response for lanes 1 to 3
    h = taps[lane][u] if tvalid[lane][u] else the lane's working taps
    if lane != 0 and LMS_EN:
        t[l] = r0[l + c0] if l + c0 <= 15 else 0
        y[l] = (sum over k < N_TAPS with l+k <= 15 of h[k]*r[l+k]) >>> 14
        e[l] = t[l] - y[l]
        g[k] = sum over l = 0..15-k of e[l]*r[l+k]
        h[k] = sat16(h[k] + (g[k] >>> MU))
        write taps[lane][u] = h; tvalid[lane][u] = 1

The de-rotation by b makes the taps see the lane's response and not its line
phase, so the lane keeps its gain at any line phase.

The correlator's lag l delays the samples against the reference: a lane
that lags lane 0 by d samples peaks d lags earlier, and after the lane's
FIR its correlation at lag l is the sum over k of h[k]*r[l+k]. The step
fits that sum to lane 0's response delayed by the centre tap c0, so a
lane's taps converge to an impulse at k = c0 - d, and its output is
aligned with lane 0's at lag 0. A lane's FIR reaches delays d from
c0 - N_TAPS + 1 to c0 samples.

The normalising shift sh is computed once per pass, from the peak magnitude
pk of lane 0 (the reference lane), and every lane uses it. pk = abs(I) + abs(Q)
varies by up to a factor of 1.41 with the line phase, so a shift taken from
each lane's own pk could differ by one between lanes of equal amplitude, and
the LMS would then fit a gain off by a factor of 2. With the common shift,
r of each lane keeps its amplitude relative to lane 0. r still saturates to
12 bits. Lane 0's peak response lies between 724 and 2,047, so a lane more
than about twice as strong as lane 0 saturates at its peak lags (always
above 2.8 times, and from just over 1 times when lane 0's peak is near the
top of its range).

Refresh (after the lane's steps, with the latched current bin c)::

    if c == u: staged taps = h; (b', s') = (b, s)
    else:      staged taps = taps[lane][c] if tvalid[lane][c] else h
               (b', s') = kstate[lane][c] if kvalid[lane][c] else (b, s)
    reload = (b' + s'*T + ((s'*T) >>> 1)) mod 2^24
    d      = s' >>> 6

Taps are always staged. The NCO values are staged only if KAL_EN. The
reload is the predicted phase at the start of the epoch in which it is
applied: the measurement is centred half an epoch into the closed epoch,
and the result applies one and a half epochs later.

Results
-------

A pass starts at the event nB + 6 and must complete before the next boundary.
Its staged results are applied at the first boundary after it completes:
sample nB and later use the new taps, and acc[nB] = reload. A pass that did
not run stages nothing, and the next boundary changes neither taps nor NCO.

E_MIN
-----

E_MIN = 64 frames (4,096 samples). A pass must fit between the event at
nB + 6 and the next boundary, with AHB window reads at full rate. A pass is
about 32 history reads per lane in free slots (one in four cycles when a
window competes), a 16-step CORDIC, about 10 Kalman multiplies, 32
de-rotation, 96 filter and 96 gradient multiplies on the shared pipelined
multiplier, and up to 12 table accesses per lane on port 0, alternating with
window accesses. The engine's unit testbench measures 2,383 cycles for
the longest pass, with every history read acknowledged 4 cycles after its
request, against 4,090 available, and it fails any pass over 3,578 cycles. The RTL's testbench asserts that no overrun occurs at E_MIN with
window reads at full rate. In service the length is 1,172 frames (1 ms).

Register port
-------------

The slave answers register accesses at zero wait. Window accesses wait
(ahb_hreadyout low) until the core answers.

Configuration crossing: writes go to the master copy. The transfer bank is
loaded from the master copy only while no handshake is in flight. A write
during a handshake sets PENDING, which starts the next handshake when the
current one completes, so the last value written always crosses. Request and
acknowledge are toggles through ``gdc_sync2`` each way, and the bank holds
still while the request is in flight.

Status crossing: at each epoch event the core snapshots its status and
toggles an event flag. The hclk side synchronises the toggle and copies the
stable snapshot.

Window access: the hclk side holds {sel, addr, write, wdata} and toggles a
request. The core serves it (history: a free odd read slot on port 1; taps
and Kalman state: port 0 when the engine does not hold the lane) and toggles
an acknowledge with the read data. The access waits at most 512 hclk
cycles (ahb_hreadyout low, ahb_hresp low). If no acknowledge has reached the
slave by the 512th wait cycle, the two-cycle ERROR response follows. An
acknowledge that the slave sees in the 512th wait cycle ends the access
with OKAY (see Second-review cases).

Latencies
=========

=====================================  ======================================
Path                                   Latency
=====================================  ======================================
adc_iq at edge n to trk_iq             driven at edge n + 8 (L_EQ)
chip state for sample n to pilot_out   driven at edge n + 1
dump of the last short sum (p = 62)    last history write-back at nB + 4
epoch event                            sample nB + 6
epoch event to IRQ.EPOCH and snapshot  within 6 hclk cycles
pass start to results applied          the next boundary after completion
configuration write to core            within 12 hclk plus 8 clk_core cycles
                                       (two handshakes), then applied at the
                                       next boundary, or at once if disabled
=====================================  ======================================

Second-review cases
===================

These rules answer the second reading of the design review (Design review,
Second reading).

1. Valid flags. The valid flags per lane and bin are cleared by reset. The
   first use of a bin (flag clear) seeds the Kalman step from the lane's last
   state (b_last, s_last) and restarts the lane's Kalman count at 0. The LMS
   step on a bin without tap data starts from the lane's working taps. The
   tables themselves are never cleared.
2. Table ports. u_taps and u_kstate use port 0 only. An AHB window access
   to u_taps or u_kstate waits while the engine holds the lane and the update
   bin that it addresses, from the lane's first table read to its last table
   write. Accesses to other bins are served between the engine's own. The
   wait is bounded by the pass length. The longest window wait on a lane
   hold in the engine unit bench is 368 clk_core cycles (4.9 us at 75 MHz),
   inside the 512 hclk (10.24 us) window timeout, so a table access during
   a pass waits and completes while clk_core runs.
3. Resets. The hclk domain is reset directly by hresetn. Only the core
   domain has a synchroniser.
4. Timeouts. A window request that times out stays outstanding, with its
   address and data held. Every later window access answers ERROR at once
   until its acknowledge returns, and that late reply is discarded. A
   timed-out write may still take effect. STATUS.WIN_TIMEOUT_PENDING shows the
   state. Register accesses are not affected.
5. Two latched bins. A pass latches the update bin u (recorded with its slot)
   and the current bin c (applied TEMP_BIN at the pass start). Updates go to
   bin u. Refresh of taps and NCO comes from bin c when it is valid.
6. Invalid samples. Invalid samples enter as zeros. An epoch within the dirty
   counter's reach of an invalid sample is dirty: its slot is written, the
   engines skip it and DIRTY_COUNT increments. trk_valid needs N_TAPS valid
   samples.

Floorplan
=========

Outline
-------

Utilization at the floorplan is the standard-cell area of the synthesised
netlist plus the SRAM area, over the core area, and it is set to 48% (the
flow's CORE_UTILIZATION). The outline was sized from the synthesised netlist
of run r03 at N_TAPS = 4 and is now fixed:

==================================================  ==========================
Item                                                Value
==================================================  ==========================
Standard cells of the synthesised netlist           676,255 um2
Six SRAMs: five 32x512 (683.10 x 416.54 um) and     1,613,405 um2
one 32x256 (479.78 x 397.50 um)
Core area at 48%: (676,255 + 1,613,405) / 0.48      4,770,125 um2
Core, 1.2:1 wide, in whole sites (0.46 um) and      2,395.68 x 1,991.04 um
rows (2.72 um)                                      (4.770 mm2)
Die, with 10.12 um (22 sites) and 10.88 um          2,415.92 x 2,012.80 um
(4 rows) of margin on each side                     (4,862,764 um2)
==================================================  ==========================

SRAM pins
---------

Every SRAM has pins on all four edges (from the macro LEFs):

===========  ==========================================  ==========================================
LEF edge     32x512                                      32x256
===========  ==========================================  ==========================================
Bottom       din0, dout0, wmask0, addr0[1:0],            din0, dout0, wmask0, addr0[0],
(met4)       addr1[8:7]                                  addr1[7:4], clk0
Left (met3)  addr0[8:2], clk0, csb0, web0                addr0[7:1], csb0, web0
Top (met4)   dout1, addr1[1:0], clk1                     dout1, addr1[0], clk1
Right        addr1[6:2], csb1                            addr1[3:1], csb1
(met3)
===========  ==========================================  ==========================================

A history bank writes on port 0 and reads on port 1, and leaves dout0
unused. It has 40 live nets on its bottom face (din0, wmask0, addr0[1:0],
addr1[8:7]) and 35 on its top face. u_taps and u_kstate use port 0 only.
About 70 of their live nets are on the bottom face, and on the top face only
clk1, which is clocked but never selected. Their unused port-1 inputs are
tied at their own edge.

Macro rows
----------

The six SRAMs stand in two rows along the north and south core edges, and
the logic fills the middle band between them.

========  =====  ===========  ================================================
Instance  Row    Orientation  Reason
========  =====  ===========  ================================================
u_hist0   north  MX           Mirrored about X, so that port 1 faces the core
u_hist1   north  MX           As u_hist0
u_kstate  north  R0           Port 0 only, on the bottom face: faces the core
u_hist2   south  R0           Unflipped: port 1 already faces the core
u_hist3   south  R0           As u_hist2
u_taps    south  MX           Port 0 only: mirrored, so it faces the core
========  =====  ===========  ================================================

Lanes 0 and 1 have their banks in the north row and lanes 2 and 3 in the
south row, so each correlator sits beside its own bank. The 40 bottom-face
nets of every history bank leave through the die-edge channel behind it.

u_taps and u_kstate carry their table paths on the bottom face. Turning that
face toward the core (u_kstate R0, u_taps MX) shortens those paths. For
u_taps it also adds about 37 pins to the south row's core face (from 105 to
142), the edge at which run r05's global route overflowed. Both
orientations were routed globally on one placement (Floorplan study: SRAM
edges, table orientation and placement, section Orientation of u_taps and
u_kstate). Neither overflowed once the rows' edges sat
on the gcell grid, and turning the tables halved the wire on u_taps' nets
(32,368 um to 14,159 um) and cut u_kstate's by a third, so both face the
core.

Only flips about X are used. A macro turned by 90 degrees would have its met4
supply ring running beside the met5 straps, and the ring would lose its vias
to the grid.

Channels
--------

Each SRAM keeps a routing channel on every side, because it has pins on
every side. The channel to the core edge is 25 um, and the rows in it still
get tap cells. Each row is then moved away from the core edge by less than
6.9 um, so that its pin edge falls on the global router's 6.9 um gcell grid.
Between neighbours in a row the channel is 40 um, for up to ten met3 side
pins on each face.

The die-edge channel behind each history bank carries its 40 bottom-face
nets. The die-edge channels and the channels between macros are sized by the
global route: each must show no overflow, in the channel or at its mouth,
before detailed routing. Soft placement blockages cover every channel and
every gap between a macro and the core edge, because logic packed into the
channels overflowed global routing at their mouths. Buffers can still be
placed there.

Row widths
----------

The south row needs 25 + 3 x 683.10 + 2 x 40 + 25 = 2,179.30 um of the
2,395.68 um core, which leaves about 241 um between u_taps and the east core
edge. If the core were narrower than 2,200 um, u_taps would move, unturned,
into the east end of the middle band.

The north row holds 25 + 2 x 683.10 + 40 + 479.78 + 25 = 1,935.98 um of
macros and channels. The pin window between u_hist1 and u_kstate is the rest,
459.70 um (460.00 um once snapped to sites). The floorplan script warns if
it is under 250 um.

The middle band is 1,991.04 - 2 x (416.54 + 25) = 1,107.96 um high, less
the two rows' moves onto the gcell grid. West to east it holds the capture
unit and delay lines at the west pins, the four correlators beside their
banks, the equalizers and rotators across the middle, and the output
registers at the east pins in lane order. gdc_regs lies under the north pin
window, the Kalman engine beside u_kstate and the LMS engine beside u_taps.
No region is fenced: the pins and the SRAMs draw each unit to its place.

Pins
----

place_pins places every signal pin inside the window of its edge, on met3 on
the west and east edges and on met2 on the north edge, at least two tracks
apart. The south edge has no pins. Coordinates are from the die's lower left
corner, in run r03's floorplan.

=====  ===============================================  ========================
Edge   Ports                                            Window
=====  ===============================================  ========================
West   adc_iq[31:0], adc_valid, pilot_out, clk_core     The middle band less
                                                        40 um at each end
East   trk_iq[63:0], trk_valid, in bit order, so in     As the west edge
       lane order
North  ahb_*, hclk, hresetn, irq_epoch, tclk, scan_en,  Between u_hist1 and
       scan_mode, scan_in[7:0], scan_out[7:0]           u_kstate, x = 1,441.18
                                                        to 1,901.18 um
=====  ===============================================  ========================

Power grid
==========

The grid has met1 rails along the cell rows (0.48 um wide), met4 vertical
straps 1.6 um wide at a 27.14 um pitch, and met5 horizontal straps 1.6 um
wide at a 27.2 um pitch, joined by vias from met1 to met4 and from met4 to
met5. Each SRAM has its own vccd1 and vssd1 ring on met4. The core's met5
straps cross the ring, and a macro grid puts met4 to met5 vias at every
crossing.

The met5 straps run out to the west and east die edges. They are the
block's VDD and VSS pins, and the chip grid joins them at their ends only.

Static IR drop is held to 3% per rail. It is computed with each SRAM taken
at 10 mW and the cells at the power of the testbench's workload run, fed
from the strap ends only. This 3% is the block's share of the chip's
budget. It is measured from the strap ends, and the chip grid's own drop up
to those ends adds to it. Run r05 measured 0.38% on VDD and 0.37% on VSS,
fed at the 146 strap ends of each rail. The figure is an estimate, because
the SRAM views are typical only.

Clock trees
===========

Structure
---------

Each clock port has a clock buffer (sky130_fd_sc_hd__clkbuf_16) beside its
pin, which drives the wire to its mux, so that the mux input sees a sharp
edge. The two muxes (u_core_clock_mux and u_reg_clock_mux, both
sky130_fd_sc_hd__mux2_4) stand side by side at the core centre. Each tree
then starts in the middle of its sinks, and tclk reaches both muxes alike in
shift.

Below each mux the clock script builds the upper levels of the tree:

=================  ===========================================================
Level              Cells
=================  ===========================================================
Head               One clkbuf_16 beside the mux for the root buffers, and two
                   more (one in the register tree) for the clock gates, so
                   that the mux drives three inputs only
Root               Two clkbuf_16 for each quadrant of the core in the core
                   tree, one in the register tree, each in the middle of its
                   trunk drivers; in the core tree one more beside the head
                   for the early register group of the skew schedule
Clock gate         Each bank's gate (sdlclkp_4 inside gdc_clock_gate) and
                   copies of it with the same enable and test enable, each
                   driving at most four leaf buffers and standing among them
Trunk              One clkbuf_16 on a ring 80 um around the mux for each
                   cluster of ungated registers, driving its own wire out to
                   the cluster
Leaf               One level of buffers built by the kit's tree builder below
                   each trunk and gate-cluster net
=================  ===========================================================

A cluster holds at most 200 clock pins within 400 um, found by halving the
longer side of the sinks' bounding box. Each SRAM clock pin (clk0 and clk1,
12 pins) has a trunk driver of its own on the ring near the mux and a
clkbuf_16 beside the pin, so that the skew schedule can move it without
moving any flop. The trunk driver hangs on a root buffer, or, where its
wire to the pin is longer than 1.5 mm (u_taps' and u_kstate's clk1,
u_hist0's and u_hist2's clk0, 1.8 to 2.0 mm), on the head buffer, one
level higher, so that the branch still reaches its offset. The leaf at
the pin is a clkbuf_16 rather than a smaller buffer for its gate area
(0.852 um2): the antenna ratio of a 2 mm wire is taken over the gate that
it drives, and in run r11 a clkbuf_4 there (0.213 um2) drew 40 antenna
diodes, which the router joined to the trunk on met1 and met2; that leaf
saw 0.83 ns of slew at ss and its pin arrived 0.33 ns late. Repeaters
along these wires were tried on r11's placement instead: one every 600 um
left seven of the twelve branches 0.28 to 0.86 ns late after the trim, and
one at the middle left the long ones 0.36 ns late.

The register group that the skew schedule sets early (u_code's reference
bit, one flop) has a root buffer of its own beside the head, and its
driver stands at the flop and drives its clock pin directly, with no
builder level below it. The branch is then about 0.5 ns earlier than the
unscheduled ones, and the trim puts it on its offset with delay cells.
The port wires, head and root nets run on met3 and met4 with double width
and double spacing. The long trunk wires keep the default rule, since 150
of them leaving the mux at the double rule overflowed global routing
there. The builder's root buffer at the top of each leaf net is taken
out, since the trunk driver already stands there.

Two electrical repairs follow on placement parasitics, before the trim:

- A branch driver whose leaf buffers see more than 0.5 ns of slew at ss
  gets a copy beside it, on the same input net, which takes the half of
  its leaf buffers on one side of their median. The branch keeps its
  depth, and each driver has a shorter and lighter net. A clock gate
  feeds the copies of its leaf buffers through a copy of its own, so that
  its load stays at four. The limit is 0.75 ns; routed slews came out up
  to 1.36 times the placement estimate on these long nets in run r07.
- A builder leaf buffer whose clock pins see more than 0.18 ns of slew at
  ss moves to the centre of its clock pins. The builder places a leaf
  buffer at its tree's branch point, which for a few scattered registers
  can lie 400 um from some of them; the clock-pin limit is 150 ps at tt,
  about 0.24 ns at ss.

After the builder, the clock script trims each branch to the skew plan on
placement parasitics. It puts delay cells in front of an early branch at
its driver, takes out a delay cell that leaves the branch further off,
and estimates the wires of every changed net again before it times the
branch. Each register-tree branch is trimmed to the core tree's arrival
from tclk less 0.06 ns. The two trees then match within 0.1 ns in shift,
and hclk, whose port path to its mux is the slower one on the routed
database, gains as much in func.

The ECO stage trims again on the routed database, with parasitics
extracted at ss with the kit's rules: the skew schedule's groups and the
register-tree branches, to the mean arrival after the mux of the core
tree's other branches. Those other branches keep their cells, since each
changed cell means another route, unless one arrives more than 0.08 ns
after that mean. Such a branch loses the delay cells that the tree stage
put in front of its driver; one without delay cells has its driver split
in two, as above, which halves the load on the driver's long wire. Both
are then trimmed with the others. On run r12's routed database one
unscheduled branch with a tree-stage delay cell arrived 0.22 ns late, and
its 39 flops were the only ones over the 3.5 ns insertion limit (3.543 ns
in shift at ss).

A delay cell adds at least 0.19 ns at ss, so the ECO's trim keeps a
branch early when an added delay cell would leave it more than 0.05 ns
late. Early arrivals stay within the schedule's 0.2 ns and cost no
insertion delay. On run r13's routed database the trim added one to the
u_kstate read-data branch, 0.111 ns early, and its 32 flops ended 0.202 ns
after the unscheduled flops' mean at ss and 3.503 ns from tclk in shift.

No branch leaves the ECO's trim farther from its target than it came.
The trim measures each branch that it trims before and after, on the
parasitics of the changed nets, and puts back as it came any branch that
ends more than 0.01 ns farther off: its delay cells with their masters,
the masters of its other cells, and its driver unsplit. A restored delay
cell is then sized towards the target, and the best size tried stands,
the restored one included. Taking a late branch's delay cell out can
otherwise leave it far early, when no delay cell that the trim may add
brings it back within the late limit.

The trim times the trunks on the route before its round, and each ECO
round then routes the netlist again. A new global route does not hold
clock nets to met3 and met4, and moves signal nets between layers as
freely: on run r14's trimmed database it gave the trees' port, head, root
and trunk nets 9,510 um of met2 guide, and r14's repair round so moved
944 um of u_kstate's clk1 trunk onto met1 and met2, which gave its leaf
0.788 ns of slew and clk_core 0.11 ns more latency at ss. Run r16's repair
round put a scan enable net with a sink 970 um from its driver on met1 and
met2 (0.872 ns of slew at ss, against 0.523 ns in the flow's route). So
every net whose pins a round leaves as they were is routed again within
the guides that it had in the round's input, and keeps the antenna
diodes that served them; only the nets that the round touches take the
new global route. The integration notes give the arrivals of
the current layout.

Latency budget
--------------

The budget is taken at ss from the kit's ss Liberty, with the 5% late
derate. The figures of run r08's tree are from its latency table at the
tree stage (placement parasitics, func mode, clk_core, ungated branches
unless marked):

=============================================  ============  ==============
Segment                                        Budget        Run r08
=============================================  ============  ==============
Port, port buffer and wire to the mux          about 0.8     0.65
Clock mux (mux2_4)                             about 0.42    0.54
Head and root buffers                          \-            0.84
Trunk driver and its wire                      about 0.7     0.42
Clock gate (sdlclkp_4), gated branches         0.42 to 0.52  0.54
Leaf level                                     about 0.5     0.78
Mean arrival of the unscheduled flops          2.7           3.23
=============================================  ============  ==============

The tree is designed for a mean arrival of the unscheduled flops of 2.7 ns
at ss, with a spread of at most 0.45 ns within each tree. The latest
unscheduled flop then arrives near 2.7 + 0.45 / 2 = 2.93 ns, and a late
offset of up to 0.4 ns from the skew schedule still ends under the 3.5 ns
insertion limit. On run r07's routed database, with sign-off's extraction
at ss, the mean was 3.21 ns, the latest pin 3.54 ns and the spread 0.55
ns: the placement estimate put each branch within 0.04 ns (one standard
deviation) of its routed arrival after the mux, and the port wire and mux
about 0.13 ns late. The unscheduled branches are therefore trimmed on
placement parasitics only. On run r08's routed
database, with sign-off's extraction at ss, the clk_core flops' mean was
3.23 ns, their spread 0.48 ns and the latest clock pin 3.44 ns; the hclk
tree's latest pin was 3.54 ns, since the register tree is trimmed to the
core tree's arrival from tclk. On run r09's, with the register tree's lead
and the ECO's routed trim, the clk_core flops' spread was 0.40 ns, the
latest clk_core pin 3.36 ns, the latest hclk pin 3.35 ns and the latest
tclk pin in shift 3.41 ns.

In shift both trees run on tclk, so the skew limit covers both trees as one
clock. Their mean arrivals from tclk must therefore match within 0.1 ns at
ss. With each tree's arrivals spread about its mean, the spread over both
then stays within 0.45 + 0.1 = 0.55 ns, inside the 0.6 ns limit.

``make check-clock_tree`` measures the insertion delay and the skew on the
routed database in both modes at ss, tt and ff.

Clock skew schedule
===================

The clock tree is built to a schedule of clock arrival offsets, given at ss
(ss_100C_1v60, func mode) relative to the mean arrival of the unscheduled
flops of clk_core. The ss offsets are designed before the tree from the
placed slacks of the paths that each entry serves, and are listed with
their reasons in ``constraints/skew_plan.csv``. The tt and ff columns come
from the tree script's timing of each built branch and are listed in
``constraints/skew_schedule.csv``. A project script checks each routed
arrival within 200 ps of its own corner's column.

An early offset gives setup to the paths that leave an entry and takes it
from the paths that enter it. At ff it takes the same amount of hold from
the leaving paths and gives it to the entering ones. A late offset does the
reverse. No offset may exceed 2.0 ns. A late offset must also keep every
arrival under the 3.5 ns insertion limit, and with the unscheduled mean at
2.7 ns and a spread of 0.45 ns this caps it at about +0.55 ns.

Every entry but one is scheduled at 0.00 ns; code_reference, the
registered reference chip of u_code, is scheduled at -0.50 ns. The table
gives the worst slack in ns of the functional paths into and out of each
entry with no offset, setup at ss and hold at ff, from r05's placed
database with ideal clocks and placement parasitics (0.4 ns setup and
0.05 ns hold uncertainty, 5% derate, 10% on the SRAMs); the code_reference
row is from r11's placed database, timed the same way. Lanes are merged to
their worst figure. The eq entries are the tap working registers of each
lane, the read_add_write entries the read-data and sum registers of each
history bank, and table_read_data the registers that capture dout of
u_taps and u_kstate.

======================================  ======  ===============  ===============
Entry                                   ss      Setup in / out   Hold in / out
======================================  ======  ===============  ===============
hist0..3_clk0 (write port)              0.00    10.48 / none     0.36 / none
hist0..3_clk1 (read port)               0.00    9.51 / 5.24      0.38 / 7.00
taps_clk0 (read and write port)         0.00    10.01 / 2.58     0.56 / 7.51
kstate_clk0 (read and write port)       0.00    10.35 / 4.19     0.36 / 7.23
taps_clk1, kstate_clk1 (unselected)     0.00    none             none
eq0..3_taps                             0.00    10.77 / 5.15     0.24 / 0.89
hist0..3_read_add_write                 0.00    5.24 / 7.98      0.42 / 0.37
table_read_data                         0.00    2.58 / 9.21      7.23 / 0.39
code_reference                          -0.50   7.21 / 0.79      0.43 / 1.37
======================================  ======  ===============  ===============

The out figure of an SRAM clock pin is its half-period dout path, which
leaves the macro after the falling edge and is registered at the next
rising edge. Scan-chain hold into and out of the entries is 0.20 to 0.41 ns
at ff.

Reasons:

* No path that an offset would help is short of setup. The half-period dout
  paths have 2.58 ns (u_taps) to 5.31 ns (history banks) at ss, the tap
  working registers 5.15 ns into the FIR, and the read-add-write registers
  5.24 ns on entry. The worst functional setup path of the placed design is
  in the Kalman engine (+0.55 ns), outside every entry.
* An offset would only trade hold at ff. Modelled as clock latency on the
  placed database, the earlier schedule (SRAM read clocks -0.80 ns, read-data,
  sum and table read-data registers +0.40 ns, tap working registers -0.50 ns)
  takes the hold of the sum from the dump down to 0.02 ns, and the
  scan-chain hold into the read-add-write and table registers and out of the
  tap registers to between -0.13 and -0.54 ns. It also cuts the scan_in[2]
  path into the lane 2 taps from 1.11 to 0.61 ns of setup.
* An early SRAM clock costs the address, data and mask paths little (0.8 ns
  of at least 9.51 ns), but its branch would have to be shorter than the
  tree's mean, and nothing needs it.
* The phase accumulators are one-register loops and gain nothing from an
  offset, so they are not in the schedule.
* The reference chip of u_code is broadcast to the short sums of all four
  correlators, about 11 ns of buffers and wire across the core at ss. Its
  0.79 ns of placed setup fell to -0.022 ns at run r11's sign-off, the only
  functional setup miss there, and the ECO's repair did not recover it.
  The early clock gives those paths 0.50 ns. It takes 0.50 ns from the
  chip-window path into the register, which has 7.21 ns. At ff the branch
  is built 0.21 ns early, which the scan path out of it takes from its
  0.28 ns of hold, and the flow's hold repair makes up any shortfall; its
  functional paths out have 1.37 ns of hold.

The entries at 0.00 ns stay in the schedule, so that the routed check
measures them. They are built like unscheduled flops and need no branch of
their own.

Note that the SRAMs have a typical view only, whose clock-to-dout delay is
0.40 ns before the 10% derate. The dout margins above are only as good as
that view, so the read clocks are the first entries to recheck if an ss view
of the macros becomes available. Before you give an entry an offset, model
it with ``set_clock_latency`` on the entry's clock pins on the placed
database and read the slack on both sides at ss and ff.

Scan
====

Every flop is a scan flop. After the floorplan each flop is swapped for its
scan twin (sky130_fd_sc_hd__sdf* or sedf*), and after global placement the
flops are stitched by location into eight chains, from scan_in[k] to
scan_out[k], whose lengths are within 10% of each other.

Rules for the chains:

* A chain stays within one clock tree, except chain 0. Chain 0 starts after
  scan_in[0] on register-tree flops, passes one lockup latch
  (sky130_fd_sc_hd__dlxtn) where it leaves the register tree, and continues
  on core-tree flops. The latch is clocked by the last register-tree flop's
  clock and holds the shift data for half a cycle. Chains 1 to 7 are on the
  core tree only.
* Each chain ends near its scan_out pin in the north window. The last flop is
  an unscheduled core-tree flop within about 300 um of the window (a Kalman
  engine flop, for example). scan_out is then launched by clk_core in func
  and meets the north budget.
* No chain ends on a crossing register or a synchroniser stage, the first
  stage included.

In shift every clock gate is open, because SCE is tied to scan_en, and every
SRAM is deselected (csb0 = csb1 = 1), so shifting neither writes a macro nor
times one. The SRAM contents survive shift.

To shift the chains:

1. Assert hresetn and hold clk_core, hclk and tclk low.
2. Set scan_mode = 1. Both trees now take tclk, and the core units take
   hresetn directly. The clock muxes are plain kit muxes, so change
   scan_mode only while the clocks on both of their inputs are low.
3. Release hresetn after the minimum reset length (see Reset), and keep it
   high while you shift.
4. Set scan_en = 1 and run tclk at 25 MHz, for as many cycles as the longest
   chain has flops. The ports' shift budgets are in Ports.
5. To return to func, assert hresetn, stop tclk low, set scan_en = 0 and
   scan_mode = 0, start clk_core and hclk, and release hresetn after the
   minimum length.

A capture cycle (scan_mode = 1, scan_en = 0) is not a signed-off mode and
is not timed.

``make scan-flush`` shifts a pattern through every chain of the final
netlist and reports the length of each chain.

Verification
============

The testbench compares the RTL with vectors that ``tests/gen_vectors.py``
writes from the reference model into ``tests/cases/<case>/``. Run
``python3 tests/gen_vectors.py --out tests/cases`` to regenerate every case
and ``python3 tests/gen_vectors.py --check`` to compare the committed files
with a fresh run (exit status 1 on a difference). Every file begins with a
comment line that names its generator. ``tests/cases/index.txt`` lists one
case a line: name, number of samples, number of ops. Lines starting with
``#`` are comments.

Each case runs with N_TAPS = 4. Sample index i counts from n0.

========  ===================================================================
File      Line format (``$readmemh``)
========  ===================================================================
stim.hex  One line per sample i: 9 hex digits, {3'b0, adc_valid,
          adc_iq[31:0]}. Samples 0 and 1 are valid zeros.
expect    One line per sample i: 17 hex digits, {2'b0, pilot_out, trk_valid,
.hex      trk_iq[63:0]}. pilot_out is the value driven at edge n0 + i + 1,
          trk_valid and trk_iq the values driven at edge n0 + i + 8.
ops.hex   One AHB operation a line, five 8-digit fields:
          ``index op addr data mask``.
========  ===================================================================

ops.hex fields:

* index: the sample index i at which the op is issued. 0xFFFFFFFF marks
  configuration before ENABLE. The last of these is the ENABLE write.
* op: 1 = write, expect OKAY; 2 = read, expect OKAY and
  (rdata & mask) == (data & mask); 3 = write, expect ERROR; 4 = read, expect
  ERROR.
* Word accesses only (HSIZE = 2). Ops with one index are issued in file
  order.

How the bench runs a case:

1. Reset with hresetn, drive valid zeros on adc_iq, wait for
   STATUS.CORE_READY = 1.
2. Issue the ops with index 0xFFFFFFFF. The last one writes ENABLE = 1.
3. Keep driving valid zeros until n0 is known. n0 is the edge before the one
   at which pilot_out first rises. Samples 0 and 1 are zeros, so the bench can
   find n0 from pilot_out and start driving stim[2] for edge n0 + 2.
4. From then on drive stim[i] for edge n0 + i and compare the outputs with
   expect[i]. Issue the ops of index i after driving sample i.
5. After the last sample drive valid zeros and keep both clocks running until
   every op has completed.

The generator keeps every mid-run op at least 200 samples from any boundary,
so the boundary at which a configuration applies is certain. Every case ends
with ENG_HOLD set for its last epoch event, so the tables are stable when the
final reads check PEAK, the counters, the tap and Kalman words of every valid
bin, and the last closed history slot. The final reads are issued 400 samples
after the last boundary, and the stimulus ends 3,500 samples after it.

=============  ========  ==================================================
Case           Samples   Covers
=============  ========  ==================================================
workload       77,228    Four lanes, different delays and phases, engines
                         on, steady state; history reads of a closed slot
phase90        60,844    Line phases 0, 90, 180 and 270 degrees (DR-1)
drift          77,228    Constant drift on every lane (DR-2)
bin_change     60,844    TEMP_BIN 0, 5 (seeded by firmware), 9 (never
                         used), 0 (DR-5, cases 1 and 5)
invalid        48,556    adc_valid low mid-epoch, near and across a
                         boundary; dirty epochs skipped (case 6)
epoch_len      50,604    EPOCH_LEN 10 and 0 clamp to 64, 80 applies at a
                         boundary, CODE_DELAY change (DR-7, DR-8); ERROR
                         responses
=============  ========  ==================================================

Every case runs with EPOCH_LEN 64, CHIP_DIV 1, CODE_DELAY 8, MU 11 and
CTRL = 0x17 unless it says otherwise, and ends with one forced overrun.
The channel gives each lane the pilot at a fractional delay (cubic Lagrange
interpolation), a line phase and drift, amplitude about 3 and Gaussian noise
of 1 LSB, quantised to 4 bits. The model tests are in
``model/test_gdc_model.py`` (``python3 -m pytest model``).
