=================
gdc interface
=================

This is what you see at the ports and registers of gdc, with enough detail
to verify the block from outside. Where two requests meet on one address or
resource, the outcome is given, or it is stated that the order is free. The
arithmetic behind every value is in the specification (gdc: line-bias and
group-delay calibrator) and in the reference model (``model/gdc_model.py``).

Sample stream
=============

Every clk_core edge n captures adc_iq and adc_valid. Sample index n counts
these edges.

=========================  ==================================================
What you see               When
=========================  ==================================================
trk_iq, trk_valid          Driven at edge n + 8 for the sample captured at
                           edge n, every cycle, with no stall. Four complex
                           samples a cycle.
trk_valid                  1 when samples n, n-1, ..., n-N_TAPS+1 were all
                           valid (n-3 at N_TAPS = 4). Low for the first
                           N_TAPS-1 samples after reset.
trk_iq for invalid input   Invalid samples enter the delay line as zeros, so
                           the outputs stay defined and follow from zeros.
pilot_out                  Chip bit for sample n, driven at edge n + 1.
                           0 while disabled. The first bit after enable is 1.
=========================  ==================================================

n0 is the first sample with ENABLE applied. You can find it from pilot_out:
it first rises at edge n0 + 1. The code generator, frame counter, epoch
counter and correlator start at n0. The equalizer and rotator run from reset,
with unit taps and NCO phase 0 until the first engine result applies.

Epoch timing, with F the applied EPOCH_LEN (at least 64):

* Epoch 0 starts at n0. Each epoch lasts 64F samples. A new length applies
  at the next boundary.
* Engine results of the pass on epoch e apply at the start of epoch e + 2:
  taps and NCO change exactly at that boundary sample.
* irq_epoch rises within 6 hclk cycles after sample nB + 6 of each boundary
  nB, if CTRL.IRQ_EN is 1.

AHB-Lite register port
======================

The slave is an AHB-Lite slave on hclk. It accepts NONSEQ and SEQ transfers.
IDLE and BUSY transfers answer OKAY at zero wait and do nothing. Bursts are
served as single transfers. ahb_hburst and ahb_hprot are ignored.

=================================  ==========================================
Access                             Response
=================================  ==========================================
Register read or write             OKAY, zero wait
Register write, HSIZE 0 or 1       OKAY, only the addressed byte lanes change
Register read, HSIZE 0 or 1        OKAY, the whole word on ahb_hrdata
Register access, HSIZE 3 or more   ERROR
Write to ID, STATUS, counters,     OKAY, ignored
PEAK
Window access, HSIZE 2             OKAY after wait states (ahb_hreadyout
                                   low), unless an ERROR case below applies
Window access, HSIZE 0 or 1        ERROR
Write to a HIST window             ERROR
Unmapped address                   ERROR
Window access with CORE_READY = 0  ERROR at once
Window access while a timed-out    ERROR at once
request is outstanding
Window access not answered within  ERROR
512 hclk cycles
=================================  ==========================================

ERROR is the two-cycle AHB response: ahb_hreadyout low with ahb_hresp high,
then both high. The register map and field timing are in the specification
(Configuration and registers).

Values a read returns:

* Configuration registers (CTRL, EPOCH_LEN, CODE, TEMP_BIN, MU) return the
  master copy at once, including writes not yet applied. A read issued right
  after a write of the same register, with no cycle between them, returns
  the written value.
* EPOCH_LEN returns max(value, 64). The master copy holds the clamped
  value, and a byte write merges with it. The merged value is clamped
  again. For example, 0x10 reads back as 0x40, and a following write of
  0x01 to byte 1 makes it 0x140.
* Every write to a configuration register starts a handshake, even one that
  changes no field. A STATUS read issued right after it already shows
  CFG_BUSY = 1.
* STATUS.CORE_READY, CFG_BUSY and WIN_TIMEOUT_PENDING are live.
* STATUS.ENG_BUSY, EPOCH_COUNT, EVENT_COUNT, PASS_COUNT and PEAK k change
  only at an epoch event, within 6 hclk cycles after it, all together.
* IRQ.EPOCH is set by each epoch event and cleared by writing 1.

Resets
======

=============================  ==============================================
Condition                      What you see
=============================  ==============================================
hresetn low                    Every register at its reset value,
                               ahb_hreadyout high, irq_epoch low, pilot_out
                               low, trk_valid low. Hold it low for at least
                               4 hclk and 4 clk_core cycles.
First hclk cycle after         Register accesses served normally.
hresetn rises                  CORE_READY = 0, so window accesses answer
                               ERROR.
Third or fourth clk_core edge  Core out of reset. The first sample is
after hresetn rises            captured at the next clk_core edge.
Second or third hclk edge      CORE_READY = 1. Window accesses are served.
after the core leaves reset
clk_core stopped during and    Core stays in reset, CORE_READY stays 0.
after reset                    Window accesses answer ERROR at once.
                               Configuration writes reach the master copy
                               and cross once clk_core runs (CFG_BUSY = 1
                               until then).
=============================  ==============================================

SRAM contents survive a reset. Every valid flag clears, so the engines treat
each lane and bin as unused until it is written again.

Where requests meet
===================

Firmware write and engine update of one tap or Kalman word
----------------------------------------------------------

The engine holds a lane from its first table read to its last table write of
that lane's steps. A window access to u_taps or u_kstate for that lane and
the pass's update bin waits until the hold ends. Accesses to other bins are
served between the engine's own accesses to port 0, without waiting for the
hold. The two requests never interleave inside one word.

* Window write served before the engine takes the lane: the engine reads
  the firmware's value and the valid flag it set, and builds its update on
  it.
* Window write arriving while the lane is held: it waits, then overwrites
  the engine's result. The valid flag stays 1. The staged results of that
  pass come from the engine's own values, so the firmware value reaches the
  working taps or NCO only through a later refresh of that bin.
* The order between the two is free. The outcome is always one of these two
  serial orders.
* Firmware writes one word at a time. A word that the engine reads outside
  the hold (the refresh from the current bin c) is read either before or
  after a window write to it, and the order is free. A pass can fall between
  two words of a multi-word update and then uses a mix of old and new
  words. To update a bin as a whole, write it while ENABLE is 0, or while
  CTRL.ENG_HOLD is applied and no pass runs (STATUS.ENG_BUSY = 0 after the
  next event).
* The longest window wait on a lane hold in the engine unit bench is 368
  clk_core cycles (4.9 us at 75 MHz),
  inside the 512 hclk (10.24 us) window timeout, so the access waits and
  completes with OKAY.

Window read of a history word in the cycle it is written
--------------------------------------------------------

Port 1 reads only in odd cycles and port 0 writes only in even cycles, so a
read never meets a write in the same cycle. A window read of a word of the
live slot returns the word after some whole number of its frame updates:
the value before or after the dump being written, depending on the cycle in
which the read is served. Both are correct, so compare live-slot reads only
against that pair. A closed slot is stable for the next 15 epochs.

A window read and an engine read of the same bank that both wait for a free
slot take turns, so each waits at most one free slot for the other. Either
may go first, and neither changes the data that the other returns.

Configuration writes during a handshake
---------------------------------------

Each write updates the master copy at zero wait and reads back at once. If a
handshake is in flight the write sets PENDING, and one more handshake starts
when the current one completes. The bank crosses whole, so the core never
sees a mix of two writes. Intermediate values written during one handshake
may never reach the core. The last value written always does.

A bank is applied at the first boundary after the core receives it (at once
while disabled). If more than one bank reaches the core before a boundary,
only the last is applied there. A write of ENABLE = 0 followed by ENABLE = 1
can therefore leave the block running with no stop. A write reaches the core
within 12 hclk plus 8 clk_core cycles (about 350 ns). A write issued closer
than that to a boundary may apply at that boundary or at the next one: the
order is free. A write issued more than 32 clk_core cycles before a boundary
applies at it. CFG_BUSY = 0 means the last write has reached the core.

Window access during core reset or with clk_core stopped
--------------------------------------------------------

* CORE_READY = 0 (core in reset, including clk_core stopped through a
  reset): ERROR at once, no effect, nothing outstanding.
* clk_core stops while CORE_READY = 1: the access waits 512 hclk cycles
  (ahb_hreadyout low, ahb_hresp low), and the two-cycle ERROR response
  follows. The request stays outstanding (next case). It completes when
  clk_core runs again, or is dropped by hresetn.
* An acknowledge that the slave sees in the 512th wait cycle ends the
  access with OKAY.
* Register accesses and the interrupt are unaffected in both cases.

A timed-out window access followed by another
---------------------------------------------

* The timed-out request stays outstanding with its address and data held.
  STATUS.WIN_TIMEOUT_PENDING = 1.
* Every later window access answers ERROR at once and has no effect, until
  the outstanding request's acknowledge returns.
* The late reply is discarded. A timed-out write may still take effect. A
  timed-out read has no effect.
* After the acknowledge, WIN_TIMEOUT_PENDING = 0 and the next window access
  is served normally.

Interrupt clear and a new epoch event
-------------------------------------

A write of 1 to IRQ.EPOCH and the setting of the flag by a new epoch event
can fall in the same hclk cycle. The set wins, so IRQ.EPOCH stays 1 and the
event is not lost. irq_epoch follows IRQ.EPOCH and CTRL.IRQ_EN one hclk
cycle later. A read of IRQ returns the flag as it stands after that cycle's
set and clear.

Status reads across an epoch event
----------------------------------

The snapshot registers (STATUS.ENG_BUSY, EPOCH_COUNT, EVENT_COUNT,
PASS_COUNT and PEAK k) are copied together, in the same hclk cycle that sets
IRQ.EPOCH. Each read returns a value from one snapshot, but two reads can
fall on either side of a copy. To read a consistent set, clear IRQ.EPOCH,
read the registers, and then read IRQ. If IRQ.EPOCH is still 0, no copy fell
between the reads.

Epoch end while the engine is busy
-----------------------------------

An epoch event that finds a pass still running, or CTRL.ENG_HOLD applied,
starts no pass and increments OVERRUN_COUNT. The closed slot is not
processed. The running pass's results apply at the first boundary after it
completes. With EPOCH_LEN at or above 64 and no hold, a pass always
completes within the epoch, so no overrun occurs. A dirty epoch counts in
DIRTY_COUNT only, even when the engine is busy or held.

Temperature bin change during a pass
------------------------------------

TEMP_BIN applies only at a boundary, so the bin never changes inside an
epoch. Each slot records the bin applied while it was filled. A pass latches
two bins at its start:

* u, the bin recorded with the closed slot: the Kalman and LMS read and
  write only bin u.
* c, the applied TEMP_BIN at the pass start: the taps and NCO state staged
  for the next epoch come from bin c if it holds valid data, otherwise from
  the results just computed for bin u.

So the first pass after a change from bin 9 to bin 10 updates bin 9 and
refreshes from bin 10. The next pass updates bin 10. A TEMP_BIN write never
splits a read-modify-write. A bin used for the first time (valid flag 0)
starts its Kalman state from the lane's last state, restarts the lane's
Kalman count, and starts its taps from the lane's working taps.

Testbench vectors
=================

The vector files and how the testbench runs them are in the specification
(Verification). The generator keeps every mid-run op at least 200 samples
from any boundary and event, reads only closed history slots, and reads the
tables only after a held event, so every compared value is certain.
