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
colliding requests, is in the interface description (gdc interface).
Sizes, clocks and the floorplan follow the architecture plan. Targets are the
requirements' (Jabugo-GDC: block implementation specification, Targets).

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
              assertion), followed by one reset copy flop per unit, so the
              release reaches the units at the third core clock edge after
              hresetn rises. In scan mode the units take hresetn directly,
              and the copies are cleared by hresetn, because the
              synchroniser's flops shift scan data. The applied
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

After hresetn rises the core domain leaves reset at the third or fourth
clk_core edge. STATUS.CORE_READY then rises after two or three more hclk
edges, through a second 2-flop synchroniser. Register accesses are accepted
in the first hclk cycle after release. Window accesses answer ERROR until
CORE_READY is 1. The ADC input is ignored while the core is in reset.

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
  with the whole bank written before it.
* CTRL.IRQ_EN acts at once in the hclk domain.
* EPOCH_LEN is clamped to E_MIN = 64 frames when it crosses, and reads back
  clamped. 0 reads back as 64.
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
the code generator, frame counter and short sums as at the first enable. The
slot pointer, tables, valid flags and counters continue, and the first epoch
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
cycle t, dout registered at t+1, sum registered at t+2, write at t+4.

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
        t[l] = r0[l - c0] if l >= c0 else 0
        y[l] = (sum over k < N_TAPS with l-k >= 0 of h[k]*r[l-k]) >>> 14
        e[l] = t[l] - y[l]
        g[k] = sum over l = k..15 of e[l]*r[l-k]
        h[k] = sat16(h[k] + (g[k] >>> MU))
        write taps[lane][u] = h; tvalid[lane][u] = 1

The de-rotation by b makes the taps see the lane's response and not its line
phase, so the lane keeps its gain at any line phase.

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
an acknowledge with the read data. After 512 hclk cycles without acknowledge
the access ends with ERROR (see Second-review cases).

Latencies
=========

=====================================  ======================================
Path                                   Latency
=====================================  ======================================
adc_iq at edge n to trk_iq             driven at edge n + 8 (L_EQ)
chip state for sample n to pilot_out   driven at edge n + 1
dump of the last short sum (p = 62)    last history write-back at nB + 2
epoch event                            sample nB + 6
epoch event to IRQ.EPOCH and snapshot  within 6 hclk cycles
pass start to results applied          the next boundary after completion
configuration write to core            within 12 hclk plus 8 clk_core cycles
                                       (two handshakes), then applied at the
                                       next boundary, or at once if disabled
=====================================  ======================================

Second-review cases
===================

These rules answer the second review of the plan.

1. Valid flags. The valid flags per lane and bin are cleared by reset. The
   first use of a bin (flag clear) seeds the Kalman step from the lane's last
   state (b_last, s_last) and restarts the lane's Kalman count at 0. The LMS
   step on a bin without tap data starts from the lane's working taps. The
   tables themselves are never cleared.
2. Table ports. u_taps and u_kstate use port 0 only. An AHB window access
   to u_taps or u_kstate waits while the engine holds the lane it addresses,
   from the lane's first table read to its last table write. The wait is
   bounded by the pass length. The longest window wait on a lane hold in
   the engine unit bench is 368 clk_core cycles (4.9 us at 75 MHz),
   inside the 512 hclk (10.24 us) window
   timeout, so a table access during a pass waits and completes while
   clk_core runs.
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

Clock skew schedule
===================

The clock tree is built to a 3.0 ns insertion target at ss. Offsets below are
planned arrivals relative to the mean arrival of the unscheduled flops, at
each corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95). The ff and tt columns
follow from one tree, because buffer delay at tt and ff is about 0.5 and
0.35 of that at ss. Negative is early. No offset exceeds 2.0 ns. A project
script checks each routed arrival within 200 ps of its own corner's column.

=======================================================  ======  ======  ======
Pin or register group                                    ss      tt      ff
=======================================================  ======  ======  ======
u_hist0.u_macro clk0 (port 0, write)                     0.00    0.00    0.00
u_hist0.u_macro clk1 (port 1, read)                      -0.80   -0.40   -0.28
u_hist1.u_macro clk0                                     0.00    0.00    0.00
u_hist1.u_macro clk1                                     -0.80   -0.40   -0.28
u_hist2.u_macro clk0                                     0.00    0.00    0.00
u_hist2.u_macro clk1                                     -0.80   -0.40   -0.28
u_hist3.u_macro clk0                                     0.00    0.00    0.00
u_hist3.u_macro clk1                                     -0.80   -0.40   -0.28
u_taps.u_macro clk0 (port 0, read and write)             -0.80   -0.40   -0.28
u_taps.u_macro clk1 (never selected)                     0.00    0.00    0.00
u_kstate.u_macro clk0 (port 0, read and write)           -0.80   -0.40   -0.28
u_kstate.u_macro clk1 (never selected)                   0.00    0.00    0.00
History read-data registers (dout capture, 4 lanes)      +0.40   +0.20   +0.14
History sum registers (read-add-write, 4 lanes)          +0.40   +0.20   +0.14
Table read-data registers (u_taps, u_kstate dout)        +0.40   +0.20   +0.14
Tap working registers (4 lanes)                          -0.50   -0.25   -0.18
=======================================================  ======  ======  ======

Reasons:

* SRAM read clocks early and read-data registers late give the half-period
  dout path 1.2 ns more at ss. The address, data and mask registers drive the
  macro pins directly, so an early macro clock costs them little.
* Late offsets stop at +0.40 ns so that no arrival passes the 3.5 ns
  insertion limit with a 3.0 ns tree.
* The sum registers move with the read-data registers, so the 32-bit
  prefix add between them keeps a full period.
* The tap working registers fan out across the FIR. An early clock gives the
  first FIR stage 0.5 ns more. Their load from the staged bank is a short
  register move.
* The phase accumulators are one-register loops and gain nothing from an
  offset, so they are unscheduled.

The time borrowed returns as hold at ff, fixed against the hold-buffer budget.

Floorplan figures
=================

Utilization is the standard-cell area of the synthesised netlist plus the
macro area, over the core area: 48% at the floorplan (the flow's
CORE_UTILIZATION). Macros are 1.61 mm2. The architecture plan estimated
about 0.4 mm2 of cells, a core of about 2,230 x 1,860 um and a 1.2:1 die. It
gives the macro rows, channels and pin sides.

Recomputed from the synthesised netlist at N_TAPS = 4 (0.676 mm2 of cells,
run r03), the core is 2,395.68 x 1,991.04 um (4.770 mm2) and the die
2,415.92 x 2,012.80 um (4.863 mm2). The core is wider than 2,200 um, so
u_taps stays in the south row.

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
