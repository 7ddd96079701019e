Acacia-MPR interface
====================

The block has two AXI4-Stream ports in the core clock ``clk`` (1.023 GHz), an
APB slave in ``pclk`` (100 MHz, asynchronous to ``clk``) and the scan ports.
This note gives what is seen at the ports and in the registers. The fit itself,
its number formats and the result fields are defined in the plan (sections
Algorithm and Number formats).

Ports
-----

=================== ===== ====== ======================================================
Port                Dir   Clock  Use
=================== ===== ====== ======================================================
``clk``             in           core clock, 977.5 ps
``rst_n``           in    async  core reset, active low
``pclk``            in           APB clock, 10 ns
``presetn``         in    async  APB reset, active low
``s_axis_tvalid``   in    clk    shape beat valid
``s_axis_tready``   out   clk    shape beat accepted
``s_axis_tdata``    in    clk    48 bits, two taps a beat
``s_axis_tuser``    in    clk    7 bits, channel number
``s_axis_tlast``    in    clk    last beat of a shape
``m_axis_tvalid``   out   clk    result word valid
``m_axis_tready``   in    clk    result word accepted
``m_axis_tdata``    out   clk    64-bit result word
``m_axis_tlast``    out   clk    last word of a shape's results
``apb_psel``        in    pclk   APB select
``apb_penable``     in    pclk   APB enable
``apb_pwrite``      in    pclk   APB write
``apb_paddr``       in    pclk   16-bit byte address
``apb_pwdata``      in    pclk   32-bit write data
``apb_prdata``      out   pclk   32-bit read data
``apb_pready``      out   pclk   APB ready
``apb_pslverr``     out   pclk   APB error
``scan_en``         in    clk    scan shift enable, 0 in functional mode
``test_mode``       in           test mode, 0 in functional mode
``scan_in``         in    clk    16 scan chain inputs
``scan_out``        out   clk    16 scan chain outputs, not defined in functional mode
=================== ===== ====== ======================================================

Every input and output is registered at the block boundary except
``m_axis_tready``, which drives the load enables of the two-entry output stage
within the same cycle. Both resets are asserted asynchronously at the port and
enter their domains through a two-stage reset synchronizer, so a reset takes
effect two or three cycles of its clock after the port falls and ends two or
three cycles after it rises. Each reset must be held low for at least two
cycles of its own clock. A shorter pulse may be ignored.

Shape input
-----------

A shape is a packet of exactly 32 beats, the last with ``s_axis_tlast`` set. A
transfer takes place at a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Beat *b* (0 to 31) carries taps 2b and 2b+1:

============== =========================
Bits           Field
============== =========================
[11:0]         tap 2b, I (two's complement)
[23:12]        tap 2b, Q
[35:24]        tap 2b+1, I
[47:36]        tap 2b+1, Q
============== =========================

The channel is taken from ``s_axis_tuser`` of the first beat. The field is
ignored on later beats.

A packet is every beat up to and including the next beat with ``tlast`` set. A
packet that is not exactly 32 beats long, or whose channel is 96 or above, is
dropped whole and increments the drop counter (register ``DROPS``) once. A
packet longer than 32 beats is accepted beat by beat until its ``tlast`` and
then dropped. A dropped packet produces no result word.

The queue holds 16 shapes. ``s_axis_tready`` is low while the core is in reset,
while all 16 slots hold shapes that have not started their fit and no packet is
in progress, and for at most 16 cycles when the engine loads a queued shape
into its residual register file. Because ``s_axis_tready`` is registered,
while the next beat of a packet would be its 32nd and would fill the last free
slot, it is low in each cycle that follows a cycle in which it was high, until
that beat is taken. A packet that has started always finds room for its
remaining beats. In release 1.2, while ``CTRL.PAUSE`` is set, it is also
low between packets and every second cycle within one (see Pause below).
``s_axis_tready`` does not depend on ``s_axis_tvalid``. At every other time it
is high.

Shapes are fitted in the order in which they complete. The queue accepts shapes
whatever the enable bit says. The engine takes the oldest queued shape when
``CTRL.ENABLE`` is set and the result buffer has room for four words that no
other shape has reserved (see below).

Pause (release 1.2)
~~~~~~~~~~~~~~~~~~~

Release 1.2 adds ``CTRL.PAUSE``, which stops shape intake at a packet boundary
without clearing ``CTRL.ENABLE`` and without cutting a packet. Queued shapes are
still fitted and their results leave as before. With PAUSE never set, the block
behaves exactly as release 1.1.

Cycles are counted from cycle W, the ``clk`` cycle in which the core executes
the ``CTRL`` write (``u_apb_regs.exec`` high in the RTL). A beat is accepted in
cycle k when ``s_axis_tvalid`` and ``s_axis_tready`` are both high in cycle k,
that is at the edge that ends it. The write changes PAUSE from cycle W+1, so
``s_axis_tready`` in cycle W still follows the old value. A packet is in
progress at the start of a cycle when its first beat was accepted in an earlier
cycle and its last beat was not.

While PAUSE is set, ``s_axis_tready`` is high in a cycle only if a packet is in
progress at the start of that cycle and ``s_axis_tready`` was low in the cycle
before, and it is then high unless a residual load holds it low. So no packet
starts, and a packet in progress takes at most one beat every second cycle
whatever ``s_axis_tvalid`` does. The rate is halved because the registered
``s_axis_tready`` learns of a beat only a cycle after taking it, and any beat may
carry ``tlast``. The packet is queued or dropped by the rules above.

- After a write of PAUSE = 1, these rules apply from cycle W+1. So
  ``s_axis_tready`` is low in W+1 unless a packet is in progress and
  ``s_axis_tready`` was low in W. With no packet in progress it then stays low
  until PAUSE is cleared.
- After a write of PAUSE = 0, the rules of release 1.1 apply from cycle W+1.
  ``s_axis_tready`` is high in W+1 unless the queue is full, a residual load or
  the last-slot rule holds it low.

``STATUS.PAUSED`` is set in every cycle in which PAUSE is set and no packet is
in progress at the start of the cycle. A ``STATUS`` read returns the value of
the cycle in which the core executes it. After a write of PAUSE = 1, PAUSED
is thus set from cycle W+1 if no packet is then in progress, and otherwise from
the cycle after the one that accepts the packet's last beat. A packet that never
ends keeps PAUSED clear. No beat is accepted from the cycle in which a read that
returns PAUSED = 1 executes up to and including cycle W of the write that clears
PAUSE.

The core executes an access to a core register more than two ``pclk`` periods
after the edge that samples its setup phase, and more than two ``pclk`` periods
before ``apb_pready`` rises (in RTL simulation, timed at the edge that ends
cycle W, 26.1 to 27.1 ns before ``apb_pready`` rises, which is 22.9 to 23.9 ns
after the setup edge for a lone access). At the ports this gives three rules:

- Once ``apb_pready`` of a write of PAUSE = 1 has been sampled, no packet's
  first beat is accepted until the setup phase of the write that clears PAUSE.
  Until then ``s_axis_tready`` is low at every ``clk`` edge at which no packet
  is in progress.
- ``s_axis_tready`` is low at every ``clk`` edge from the completion of a read
  that returns PAUSED = 1 to the setup phase of the write that clears PAUSE.
- A beat offered between the setup phase and ``apb_pready`` of a write that
  changes PAUSE meets the old or the new rule, depending on where cycle W falls.

Every ``CTRL`` write writes both ENABLE and PAUSE, so a write meant to change one
bit must carry the current value of the other. Where PAUSE meets other requests:

================================================= ==============================================================
Case                                              Outcome
================================================= ==============================================================
PAUSE = 1 in the cycle that accepts a first beat  the beat is taken and, unless it is also the last, the packet
                                                  completes at half rate: ``s_axis_tready`` low in W+1, high in
                                                  W+2 and every second cycle after up to the last beat
PAUSE = 1 in the cycle that accepts a last beat   the packet is queued or dropped as in release 1.1,
                                                  ``s_axis_tready`` low from W+1, PAUSED set from W+1
PAUSE = 1 with the queue full                     ``s_axis_tready`` stays low when slots free, PAUSED set; after
                                                  PAUSE = 0 it stays low until a slot is free
PAUSE = 1 during a short packet                   beats at half rate up to its ``tlast``, then the packet is
                                                  dropped whole and counted once in ``DROPS``
PAUSE = 1 during an over-long packet, or one on   beats at half rate up to its ``tlast``, then dropped; PAUSED
channel 96 or above                               stays clear until that ``tlast`` is accepted
PAUSE written during a residual load              the load wins, ``s_axis_tready`` low for the load. After it,
                                                  PAUSE = 1 gives low with no packet in progress, or high in the
                                                  first cycle and every second cycle after for a packet in
                                                  progress; PAUSE = 0 gives the rules of release 1.1
ENABLE and PAUSE changed in one write             both take effect from W+1, each as if written alone
PAUSE set and cleared in consecutive writes       PAUSE is in force from W+1 of the first write to W of the
                                                  second (92 cycles for writes in a row in RTL simulation). No
                                                  packet starts in that time, a packet in progress continues at
                                                  half rate, and the rules of release 1.1 apply from W+1 of the
                                                  second write. No beat is lost or repeated.
core reset while paused                           PAUSE and ENABLE cleared, partial packet discarded.
                                                  ``s_axis_tready`` is high from the third ``clk`` edge after
                                                  ``rst_n`` rises (the fourth if the synchronizer takes three).
access in the first ``pclk`` cycle after          a core register access completes with PSLVERR and has no
``rst_n`` rises                                   effect, because the core is not yet seen running; once it is,
                                                  ``CTRL`` reads 0 and PAUSED is clear
APB reset while paused                            PAUSE and ENABLE kept, ``s_axis_tready`` stays low and PAUSED
                                                  set. A ``CTRL`` write that the reset abandons may still have
                                                  been executed.
access in the first ``pclk`` cycle after          completes normally: ``CTRL`` and ``STATUS`` read as before the
``presetn`` rises                                 reset, and a write of PAUSE = 0 takes effect from W+1
================================================= ==============================================================

Result output
-------------

Each fitted shape gives one to four result words, one for each accepted path,
or a single word with the empty flag when the first peak is below the channel's
threshold. ``m_axis_tlast`` is set on the last word of each shape. Words leave
in shape order, and within a shape in path order. The bit positions of a word
are given in the plan (Result word).

``m_axis_tvalid`` stays high until the word is taken. ``m_axis_tdata`` and
``m_axis_tlast`` are both zero in every cycle in which ``m_axis_tvalid`` is low.
A word is never presented twice and never lost, whatever the pattern of
``m_axis_tready``. With ``m_axis_tready`` held high the output stage passes one
word a cycle.

The result buffer holds 128 words behind a two-entry output stage. When the
engine starts a shape it reserves four buffer entries, and when the shape's last
word is written it releases the entries that the shape did not use. A shape
starts only when at least four entries are neither filled nor reserved, so a
stalled output fills the queue and then holds ``s_axis_tready`` low, and never
overwrites a result.

APB
---

The slave follows the AMBA APB protocol with ``apb_pready`` and
``apb_pslverr`` and no byte strobes. Addresses are byte addresses and bits 1:0
are ignored. Accesses to the staging register and to unmapped addresses, and
writes to ``STATUS`` and ``DROPS``, complete after one wait state, because the
APB inputs and outputs are registered. All other registers live in the core
clock domain and are reached through a request and acknowledge handshake, so
those accesses take seven wait states when they follow another core access
directly, six after one idle ``pclk`` cycle, and five after two or more.
``apb_prdata`` is zero except in the cycle that completes a read, and
``apb_pslverr`` is zero except in a completing cycle. ``apb_pready`` is low
while the APB domain is in reset, that is from at most three ``pclk`` edges
after ``presetn`` falls until its synchronizer releases it. ``pclk`` may be
stopped between accesses.

Register map
~~~~~~~~~~~~

=========== ================ ====== ===============================================
Address     Name             Access Contents
=========== ================ ====== ===============================================
0x0000      ``CTRL``         RW     [0] ENABLE, [1] PAUSE (release 1.2)
0x0004      ``STATUS``       RO     [0] IDLE, [1] ENABLE, [2] PAUSED (release 1.2), [8:4] queued shapes (0 to 16)
0x0008      ``DROPS``        RO     [15:0] dropped packets, saturating at 0xFFFF
0x0010      ``STAGE0``       RW     template staging bits [31:0]
0x0014      ``STAGE1``       RW     template staging bits [63:32]
0x0018      ``STAGE2``       RW     template staging bits [95:64]
0x001C      ``STAGE3``       RW     template staging bits [127:96]
0x0020      ``COMMIT``       WO     [4:0] word, [11:8] signal type; reads as 0
0x1000+4c   ``CHAN[c]``      RW     [15:0] stop threshold, [19:16] signal type, channel c (0 to 95)
=========== ================ ====== ===============================================

Bits that the table does not list read as zero and are ignored on writes. Bit 1
of ``CTRL`` was such a bit in release 1.1, so in release 1.2 a write of all ones
to ``CTRL`` also pauses the shape input. A
shape counts in ``STATUS`` as queued from its last beat until the engine starts
loading it.
``STAGE0`` to ``STAGE3`` are ``pclk`` registers. All other registers are in the
core domain.

Writing ``COMMIT`` copies the staging register into word w of signal type s of
the template store. Sample 16w+i of the type is byte i of the word (bits
8i+7 to 8i). The template store is not readable.

Completion and errors
~~~~~~~~~~~~~~~~~~~~~

An access completes with ``apb_pslverr`` set, and has no effect, when:

- the address is unmapped (a read returns zero);
- it writes ``STATUS`` or ``DROPS``;
- it writes ``COMMIT`` while the engine is not idle;
- it reaches a core register while the core is not seen running (in reset or
  within 64 cycles after it), or the core is reset before it completes;
- the request was already high when the core left reset.

``STATUS.IDLE`` is set when ``CTRL.ENABLE`` is clear and the engine has written
the last word of every shape that it started into the result buffer. The core
decides whether it is idle in the cycle in which it executes the request, so a
template write never changes a fit in progress. Clearing ``ENABLE``
takes effect at the next shape boundary: the shape in progress completes and no
new shape starts.

An access that is in flight when the core is reset completes with
``apb_pslverr`` and never hangs. A write in flight may still have taken effect
if the core executed it before the reset: a ``COMMIT`` in the template store,
and a ``CHAN`` write in the table, neither of which reset clears.

Channel table
~~~~~~~~~~~~~

``CHAN`` entries can be written at any time. The engine reads a channel's entry
once, when it starts that channel's shape. A write that the core executes in
the same cycle as the start is seen by the next shape of the channel, not by the
shape that starts.

The channel table has no reset value. An entry must be written before the
first shape of its channel is fitted. The amplitude needs no per-type setting,
because the engine divides by the energy of the template samples that each
path reads (the specification, Algorithm).

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================== =====================================================
Case                                            Outcome
=============================================== =====================================================
``COMMIT`` write during a fit                   PSLVERR, no effect; the fit is unchanged
``COMMIT`` write with ENABLE set                PSLVERR, no effect, even between shapes
``CHAN[c]`` write while channel c's shape runs  the running shape keeps the entry it read at its start
``CHAN[c]`` write in the start cycle            the starting shape uses the old entry
``CTRL`` write clearing ENABLE during a fit     the fit completes, no new shape starts, then IDLE
residual load against incoming beats            the load wins, ``s_axis_tready`` low up to 16 cycles
result buffer full, ``m_axis_tready`` low       no new fit starts, the queue fills, then ``s_axis_tready`` low
malformed packet                                dropped whole, ``DROPS`` incremented once, no result
access while the core is in reset               PSLVERR, no effect
core reset during an access                     PSLVERR; a ``COMMIT`` may have been written
APB reset during an access                      the access is abandoned, the core drops its acknowledge
=============================================== =====================================================

Resets
------

========================== ============================================================
Event                      Effect
========================== ============================================================
``rst_n`` (core) alone     ``s_axis_tready`` and ``m_axis_tvalid`` low; every queued
                           shape, partial packet, fit in progress and result is
                           discarded; ``CTRL.ENABLE``, ``CTRL.PAUSE`` (release 1.2)
                           and ``DROPS`` cleared. The channel
                           table and the template store keep their contents.
                           APB accesses to core registers complete with PSLVERR.
``presetn`` (APB) alone    the staging register is cleared and any access in flight is
                           abandoned. The core keeps running, and its enable, pause
                           (release 1.2), channel table and template store are unchanged.
========================== ============================================================

The core raises its running flag 64 ``clk`` cycles after ``rst_n`` ends, so
that ``pclk`` sees every core reset however short, and the flag then reaches
``pclk`` through a synchronizer. After that, an APB access that starts in the
first ``pclk`` cycle completes normally. The ``pclk`` side starts no
request until the core's acknowledge has been low for three ``pclk`` cycles with
the core out of reset, so such an access is delayed by wait states, not
refused. After ``presetn`` ends, the first access in the next cycle completes
normally, without error and with the right data, but it waits while the reset
synchronizer and the acknowledge guard release: two wait states to the staging
register and eight to a core register, or one more of each when the
synchronizer takes three cycles.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are
1, and ``clk`` and ``pclk`` are driven at 100 MHz from one tester clock. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]``.

In functional mode ``scan_out`` is not defined and must be ignored. On the
stitched block ``scan_out[i]`` is the last flip-flop of chain i, which holds
functional state while ``scan_en`` is 0. The RTL has no chains, so it drives
``scan_out`` low and ``scan_in`` reaches no logic.
