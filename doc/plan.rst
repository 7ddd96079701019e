Acacia-MPR plan
===============

Acacia-MPR is the multipath-resolving correlation refiner of the survey GNSS
receiver SoC. Every millisecond each of the SoC's 96 channels sends it one
correlation shape of 64 complex taps at 1/16-chip spacing. The block fits a
line-of-sight path and up to three echoes by matching pursuit over 256 delay
hypotheses on a 1/64-chip grid, and returns one result word per path. It is one
flat ASAP7 block, ``acacia_mpr``, closed at 1.023 GHz, with five SRAM macros.

This document is the specification. The ports, registers and the outcome of
requests that meet are in the interface note (``doc/interface.rst``).

Matching pursuit follows the greedy loop of Orthogonal Matching Pursuit as
described in *Low Energy Sketching Engines on Many-Core Platform for Big Data
Acceleration* (Section 2, Background), without its least-squares refit: we
correlate the residual with every shifted template, keep the strongest, subtract
its scaled template and search again.

Algorithm
---------

A shape holds taps r[k], k = 0 to 63, each with a 12-bit I and Q. A signal type
s (0 to 15) has a template of 512 signed 8-bit samples t[j], j = 0 to 511, on
the 1/64-chip grid with its peak at j = 256. Tap k lies 4k grid steps from tap 0,
so delay hypothesis d (0 to 255) reads sample

    j(k, d) = 4k - d + 256

which stays within 1 to 508. For each path n = 1 to 4 of a shape on channel c,
with signal type s = CHAN[c].TYPE and threshold T = CHAN[c].THRESHOLD:

1. Correlation, for d = 0 to 255, separately for I and Q::

       CI[d] = sum over k of rI[k] * t[j(k, d)]
       CQ[d] = sum over k of rQ[k] * t[j(k, d)]

2. Power ``P[d] = CI[d]^2 + CQ[d]^2``. The peak d* is the d with the largest
   P. Among equal powers the lowest d wins.
3. Stop test. If ``P[d*] >> 34`` is below T, the fit stops. When this happens
   at n = 1 the shape returns one empty word. Otherwise path n is accepted.
4. Amplitude of an accepted path, the least-squares projection of the
   residual onto the 64 template samples that the fit reads at d*::

       E[d*] = sum over k of t[j(k, d*)]^2
       AI    = rdiv16(CI[d*] * 2^10, E[d*])
       AQ    = rdiv16(CQ[d*] * 2^10, E[d*])

5. Update, for n = 1 to 3 only, for every k::

       uI[k] = rsat12((AI * t[j(k, d*)]) >> 10)
       rI[k] = sat12(rI[k] - uI[k])

   and likewise for Q with AQ.
6. After path 4 the fit ends without a further search.

Here ``(x >> m)`` followed by rsat means rounding to nearest with ties away
from zero, then saturation. ``rdiv16(x, e)`` is the exact quotient x / e
rounded to nearest with ties away from zero and saturated to 16 bits, and is 0
when e = 0. ``sat12`` saturates without rounding.

Number formats
--------------

============================ ======================= ==============================
Quantity                     Format                  Range and note
============================ ======================= ==============================
tap I, Q                     signed 12 bits          -2048 to 2047
template sample              signed 8 bits           -128 to 127
product tap x sample         signed 20 bits          exact
CI, CQ accumulators          signed 26 bits          exact, 64 products never overflow
P                            unsigned 50 bits        at most 2^49
threshold T                  unsigned 16 bits        compared with P[49:34]
template energy E[d]         unsigned 21 bits        at most 64 x 128^2 = 2^20
quotient q                   unsigned 18 bits        floor(abs(C) x 2^12 / E)
AI, AQ                       signed 16 bits          amplitude x 2^10
update uI, uQ                signed 12 bits          rounded, saturated
residual                     signed 12 bits          saturated after the subtract
============================ ======================= ==============================

Rounding. For a signed value x and a shift m of at least 1, the rounded result
is ``(x + 2^(m-1) - (x < 0 ? 1 : 0)) >>> m`` with an arithmetic shift. This is
round to nearest with ties away from zero: x = -2^(m-1) gives -1 and
x = 2^(m-1) gives 1.

Saturation to N bits clamps to -2^(N-1) and 2^(N-1) - 1. A saturation event is
any rounded or subtracted value that was clamped.

Threshold alignment. ``P < T * 2^34`` is the same test as ``P[49:34] < T``
because ``T * 2^34`` has 34 zero low bits. T = 0 never stops a fit. T = 0xFFFF
stops every fit at the first peak, since P never exceeds 2^49.

Amplitude. The amplitude format carries 10 fractional bits, so a residual that
is exactly a times the template samples read at d*, for -32 <= a < 32, gives
AI = a * 2^10 at every d*, including the window edges, where the 64 taps see
only part of the template. The hardware computes rdiv16 by restoring division, bit for bit as
follows, for C = CI[d*] or CQ[d*] and E = E[d*]:

1. If E = 0, the amplitude is 0 and does not saturate. This happens only for a
   template whose 64 samples at d* are all zero, where C is 0 as well.
2. N = abs(C), at most 2^24.
3. If N >= 64 * E, the quotient exceeds 16 bits, and the amplitude saturates to
   32767 for C >= 0 and to -32768 for C < 0.
4. Otherwise the quotient q = floor(N * 2^12 / E) is below 2^18. The remainder
   starts at R = floor(N / 64), which is below E. For i = 17 down to 0, R
   becomes 2R plus bit i of N * 2^12 (bits 17 to 12 are N[5:0], the rest are
   zero), and when R >= E, R is reduced by E and bit i of q is set.
5. m = (q + 2) >> 2 is the magnitude rounded to nearest with ties away from
   zero, at most 2^16.
6. The amplitude is m for C >= 0 and -m for C < 0, saturated to 16 bits. It
   saturates when m exceeds 32767 for C >= 0 or 32768 for C < 0.

Two quotient bits beyond the result make the rounding exact, because
floor(x + 1/2) = floor((floor(4x) + 2) / 4) for every x >= 0. The amplitude is
therefore within half a unit of the floating-point projection
C * 2^10 / E whenever it does not saturate. Bit 0 of q never changes m, since
(q + 2) >> 2 = (q[17:1] + 1) >> 1, so the hardware forms only bits 17 to 1,
and it folds the sign into the rounding add: -((h + 1) >> 1) = (~h + 1) >>> 1.
2R plus a bit stays below 2^21, so each step is a 21-bit compare and
subtract.

Each lane accumulates E[d] for its hypothesis beside CI and CQ, from the same
samples, and the peak search keeps E[d*] with the peak. E[d] depends only on
the template and d, so the energy of a hypothesis is the same in every scan of
a shape.

The peak is still chosen on P, which ignores E[d]. Near the range ends E[d]
falls steeply, so the strongest P lies inward of a path's own delay: an exact
path at d = 0 of a triangular template is found near d* = 16 (half width 64)
with the amplitude of its projection there, and the part of it that the
template at d* cannot hold remains in the residual, where a later path may
pick it up. E[d] also differs between the phases d mod 4, so a path at an
interior delay off the multiple-of-4 grid can be found at a neighbouring delay
whose phase holds more energy, with a triangular template mostly at the nearest
multiple of 4. A search on P / E[d] would remove this but is not the specified
matching pursuit, which takes the strongest correlation.

Result word
-----------

============ ==========================================================
Bits         Field
============ ==========================================================
[15:0]       AI, signed
[31:16]      AQ, signed
[39:32]      delay d*
[46:40]      channel
[48:47]      path index, 0 for the first path
[49]         empty fit
[50]         saturation
[51]         reserved, 0
[63:52]      peak power P[49:38]
============ ==========================================================

An empty word has the empty flag, path index 0, AI = AQ = 0, saturation 0, and
the delay and power of the first peak. ``m_axis_tlast`` is set on it.

The saturation flag of path n's word is set when AI or AQ saturated, or when
any uI, uQ or residual subtraction of path n's update saturated. Path 4 has no
update.

Word n of a shape is held until the stop test of path n+1 has decided whether
it is the last. It is then written to the result buffer with ``tlast`` equal to
that decision. The word of path 4 is written with ``tlast`` set.

Block structure
---------------

================= ========================= =================================================
Unit              Module                    Contents
================= ========================= =================================================
input queue       ``mpr_input_queue``       AXI4-Stream slave, 16 shape slots in two 256x64
                                            SRAMs, slot channels and framing in flops
template store    ``mpr_template_store``    two 256x128 SRAMs, scan window read and rotator,
                                            update fetch into a 512-bit update buffer
lane array        ``mpr_lane_array``,       ``LANES`` lanes, each two 12x8 multipliers, a
                  ``mpr_lane``              sample squarer, two 26-bit accumulators, a 21-bit
                                            energy accumulator and a snapshot register
peak search       ``mpr_peak_search``       two lanes a cycle, four folded squarers, running
                                            maximum with the lower-delay rule and its energy
scale, subtract   ``mpr_scale_subtract``,   two amplitude dividers, four update lanes,
                  ``mpr_residual_rf``       64-tap residual register file
sequencer         ``mpr_sequencer``         shape, scan, pass and tap control, held result
                                            word, 128x64 result buffer, two-entry output stage
registers         ``mpr_apb_regs``          APB slave, request and acknowledge crossing,
                                            channel table, staging, control, status
================= ========================= =================================================

Wrappers hold every macro and special cell: ``mpr_sram_256x64``,
``mpr_sram_256x128`` and ``mpr_sram_128x64`` for the SRAMs,
``mpr_clock_gate`` for the integrated clock gate, ``mpr_sync`` for a two-flop
synchronizer and ``mpr_reset_sync`` for each reset. The SRAM wrappers have
behavioural models of our own for simulation, because the platform's fakeram
models OR their writes and ``fakeram7_128x64`` ships none.

Input queue
~~~~~~~~~~~

The queue stores each half of ``s_axis_tdata`` in its own SRAM, so no data bit
fans out to both. Queue SRAM 0 takes the even taps (``tdata[23:0]``) and SRAM 1
the odd taps (``tdata[47:24]``). Beats 2m and 2m+1 of slot q form word m at
address {q, m}: bits [23:0] hold the earlier beat and [47:24] the later one, so
a read of word m from both SRAMs returns taps 4m to 4m+3. A word is written on
every second beat. The slots form a circular queue with the slot channels and
lengths in flops. A packet that is dropped leaves the write pointer where it
was.

Template store
~~~~~~~~~~~~~~

Template word w (16 samples, w = 0 to 31) of type s lies in template SRAM w[0]
at address {s, w[4:1]}. The two SRAMs serve one stream at a time:

- During a scan both are read every cycle, at two adjacent words, and the
  rotator selects the ``LANES`` samples that the lanes need.
- Once the peak is known, the update fetch reads the 16 or 17 words that hold
  t[j(k, d*)] for k = 0 to 63, two a cycle over at most nine cycles, and keeps
  the samples of the stride-4 phase (256 - d*) mod 4 in the 512-bit update
  buffer.
- The next scan reads the SRAMs only after the update fetch has ended, so no
  stream sees an output that the other stream's read has replaced. An RTL
  assertion checks that no scan read is issued while the fetch is active.
- Template writes from APB happen only while the engine is idle.

Scan
~~~~

One pass evaluates hypotheses d0 to d0 + LANES - 1 over the 64 taps, one tap a
cycle. The residual register file reads tap k into the broadcast register,
which feeds every lane. The tap index that selects the read is registered in
the file in eight copies, each selecting three of the 24 bits of a tap and kept
on its register cells so that synthesis does not merge them,
because a single index register drove 768 multiplexer inputs through a buffer
tree whose last stage missed the slew limit once extracted (run 6). Other
selects and enables of that size are copied in the same way: the group index
of the update read (eight copies), the rotator select (one copy a lane), the
lanes' restart and snapshot-load controls (one copy a lane) and the update
buffer's shift enable (eight copies). With these the largest fan-out of a
register in the synthesized netlist is 371 inputs, where it was over 1,500. Lane l needs sample 4k - d0 - l + 256, so the lanes take
``LANES`` consecutive samples from a 32-sample window of two adjacent template
words, which the rotator shifts by the low four bits of the base index. The
window moves four samples a tap, so the scan needs a new word every fourth tap.
A scan is ceil(256 / LANES) passes (22 at 12 lanes), back to back. The last
pass masks lanes beyond d = 255. Each lane also squares its template sample
and accumulates E[d] over the pass. The last accumulate of a pass loads the
snapshot registers, and the accumulators restart with the next pass's first
tap. The peak search reads the snapshots two lanes a cycle while the next pass
runs.

Turnaround
~~~~~~~~~~

The turnaround runs from the last tap of one scan to the first tap of the next
and must be at most 28 cycles. The amplitude division takes ten cycles after
the stop test, in parallel with the nine update fetch reads, and the update of
the residual file can only start once the amplitude is known. The next scan
waits for the update of tap group 0, so the turnaround grows by the cycles that
the division adds beyond the fetch. The cycle-by-cycle schedule and the
measured figures are in Turnaround cycles (Pipeline stages). An RTL assertion
holds the turnaround to 28 cycles and a measured figure is reported from
simulation.

Throughput
~~~~~~~~~~

At 12 lanes a four-path fit takes 16 cycles of residual load, 4 x 22 x 64 =
5,632 scan cycles, three turnarounds and the last peak search, about 5,730
cycles. At 1.023 GHz that is about 178,000 shapes a second against the 96,000
needed (96 channels every millisecond, 10,656 cycles a shape). At 8 lanes a fit
takes about 8,300 cycles (123,000 shapes a second), so every accepted
``LANES`` meets the rate. The residual load of the next shape overlaps the last
peak search of the previous one. The sustained workload of the testbench
prints the rate measured at the ports.

Size and lane count
~~~~~~~~~~~~~~~~~~~

``LANES`` was set from the first synthesis with the project's settings
(hierarchical, no adder map, ``-noabc``, LVT and SLVT). The counts are cells of
the synthesized netlist, each unit with its clock gates and SRAMs:

===================== ============ ===========
Unit                  12 lanes     8 lanes
===================== ============ ===========
lane array            25,688       17,178
peak search           14,649       15,838
scale and subtract    13,662       14,092
registers             9,276        9,276
template store        8,107        6,497
residual file         7,777        7,769
sequencer             1,643        1,599
input queue           1,231        1,231
total                 82,060       73,507
===================== ============ ===========

Both lie far above the 43,000 that the first size estimate gave, mostly in the
multipliers and squarers, which the settings map without ABC, and in the
channel table. Repair, the clock tree and hold buffers add about 15%, so no lane
count comes near 50,000 placed cells. We set ``LANES`` to 8, the nearest, which
still gives 123,632 shapes a second. The two columns come from synthesis runs
of the same RTL a few revisions apart, so the units other than the lanes differ
by a few hundred cells. After the stages were split and rebalanced from the
first placed run (Pipeline stages), the 8-lane netlist has 66,228 cells: lane
array 16,013, peak search 11,666, scale and subtract 11,169, residual file
8,259 and template store 6,988, the rest unchanged. The least-squares
amplitude brought it to 68,172: lanes 19,072 (about 390 cells a lane for the
energy), peak search 12,010, scale and subtract 9,791 (two dividers in place of
the multiplier), residual file 8,392, template store 8,586, registers 7,303
(without the gains), sequencer 1,537 and input queue 1,229.

The planned size of about 50,000 placed cells is therefore not met at any
accepted lane count, and ``LANES`` stands at 8, the smallest accepted value.
The frozen RTL (0ac48cf) synthesizes to 68,733 cells, and the routed block of
runs 12 and 13 holds 74,366 standard cells, with the clock tree, 5,571 hold
buffers and the repair buffers, beside the five SRAMs.

Sequencer and result path
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer starts a shape when ``CTRL.ENABLE`` is set, the queue holds a
shape and four result-buffer entries are neither filled nor reserved. It then
reads the channel's table entry once. It reserves four
entries at the start and releases the unused ones after the shape's last word
is written, which keeps a stalled output from overrunning the 128-word buffer
when a previous shape still has words in the amplitude pipeline.

The buffer is a FIFO in ``fakeram7_128x64``. Its head feeds a two-entry output
stage whose load enables follow ``m_axis_tready`` directly, so a word is never
presented twice.

Registers and crossing
~~~~~~~~~~~~~~~~~~~~~~

``mpr_apb_regs`` decodes the APB access in ``pclk``. The staging register is
in ``pclk``. Every other register is in ``clk`` and is reached by a four-phase
request and acknowledge:

- The ``pclk`` side holds address, write flag, write data and the staging
  register in ``pclk`` flops and then raises the request. The data is stable
  whenever the request is high.
- The core synchronizes the request and answers every request that it sees
  high by raising the acknowledge, with a done bit and the read data held while
  the acknowledge is high. It executes only a request whose rising edge it saw
  while out of reset. A request that was already high when the core left reset,
  or that finds the engine busy where idle is needed, is answered with done
  clear and no effect.
- The ``pclk`` side synchronizes the acknowledge, completes the access with
  PSLVERR when done is clear, then drops the request. It raises no new request
  until the acknowledge has been low for three ``pclk`` cycles with the core
  out of reset.
- A core flag that is clear in reset and set afterwards is synchronized into
  ``pclk``. While the flag is clear, an access completes with PSLVERR at once,
  and an access waiting for its acknowledge is completed with PSLVERR.
- A reset of the APB domain alone drops the request, and the core then drops
  its acknowledge.

Reset domains
~~~~~~~~~~~~~

================================= ========== ===========================
Register                          Domain     Value after its reset
================================= ========== ===========================
``CTRL.ENABLE``                   ``clk``    0
``DROPS``                         ``clk``    0
queue pointers, slot state        ``clk``    empty
engine state, result buffer state ``clk``    idle, empty
output stage                      ``clk``    empty
channel table                     ``clk``    no reset, kept
template store SRAMs              ``clk``    no reset, kept
staging register                  ``pclk``   0
request, APB state                ``pclk``   idle
================================= ========== ===========================

A core reset clears the enable, so after it no shape is fitted until software
sets ``CTRL.ENABLE`` again. The table is configuration and survives a
core reset, so software need not write them again. A reset of the APB domain
alone changes none of the core's registers.

Clocks and modes
----------------

``clk`` runs at 1.023 GHz (977.5 ps, 100 times the 10.23 MHz reference) and
``pclk`` at 100 MHz, asynchronous to it. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both, with 5% on-chip variation on cells and nets and 10%
on the SRAMs, whose views are typical only.

Every flip-flop has a synchronous reset or none. Each reset port enters through
``mpr_reset_sync`` in its own domain. In test mode the reset port bypasses the
synchronizer so that scan controls the reset.

Clock gates (``mpr_clock_gate``, test enable from ``scan_en``) gate the lane
array, the snapshots, the residual file in groups of four taps, the channel
table and the template staging register.

The clock tree is built after detailed placement from LVT buffers (BUFx4 to
BUFx12), with clock wires estimated on M5. Before the build, each clock gate is
cloned until no copy drives more than 40 registers, and each copy is placed
among its registers. A gate's clock then arrives close to that of the
registers that compute its enable. The SRAM clock pins are taken off for the
build, so that the SRAMs get no tree of their own, and each is then clocked
through a buffer of its own from three levels above the register leaf nearest
to it. The SRAMs then see the clock about 50 ps before their registers, which
pays their 50 ps input hold from setup slack that their paths have (145 ps or
more at SS in run 6) instead of from a hold buffer on every input bit.

In test one tester clock drives both clock ports, so any latency difference
between the two trees is hold that the paths between ``pclk`` and ``clk``
registers would buy with buffers. Delay buffers at the ``pclk`` root bring its
mean register latency up to that of ``clk`` at SS. The functional mode treats
the two clocks as asynchronous, so the delay costs nothing there.

After the tree, each chain is ordered again by clock arrival: each run of one
clock in a chain is cut into windows of 12 flops in chain order, and each
window runs from the latest clock to the earliest, so that a shift hop seldom
captures later than it launches. Synchronizer pairs stay together, each
lockup latch stays at its clock change, and the last stage of a chain stays
last, because the buffers between it and ``scan_out`` can also drive its
functional loads. Hold is repaired to a 10 ps margin at the tree and at
global route, and once more on extracted parasitics after detailed routing,
in an ECO stage of its own. That stage routes the whole block again, which
moves a few hold paths by up to 20 ps (in run 10, two register-interface
endpoints in shift at FF ended at -9.3 and -5.8 ps). A hold stage therefore
reads the ECO's extracted parasitics, puts delay buffers ahead of every
capture pin still below 5 ps of hold slack (one ``BUFx2`` for each 8 ps
short), and routes only their nets again. Most hold buffers that remain sit on scan hops
between flops on equal clocks, whose hold slack at FF is about 12 ps before
any margin.

The constraints are read again after the tree, so that port budgets count from
the mean clock arrival at the registers.

Mode ``func`` has ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` has both
at 1 and ``clk`` and ``pclk`` at 100 MHz from one tester clock. There are 16
chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, balanced within 2% and
stitched by location. A chain that changes clock passes a lockup latch
(``DLLx1``), and no chain ends on a synchronizer's first stage.

Memories
--------

=================== ==================== ============ ==================================
Role                Macro                Words x bits Use
=================== ==================== ============ ==================================
input queue 0, 1    ``fakeram_256x64``   256 x 64     16 slots of 16 words, 48 bits used
template store 0, 1 ``fakeram_256x128``  256 x 128    16 types x 16 words each
result buffer       ``fakeram7_128x64``  128 x 64     result FIFO, 32 shapes of four paths
=================== ==================== ============ ==================================

Each SRAM is single-ported with a registered read. Read data is used only in
the cycle after a read with chip enable, and no read and write of one SRAM share
a cycle.

Floorplan
---------

The outline is an L: a rectangular die of 190.296 x 190.080 um less its
top-right quarter, the notch of 95.148 x 95.040 um, which the SoC gives to the
correlator bank. The notch is blocked for placement and routing and holds no
rows. The core keeps 1.08 um (20 sites, 4 rows) from every edge, the notch's
included.

The outline was sized at the third RTL freeze (commit 0ac48cf) for 54%
utilization of the L core by the scan-inserted netlist at floorplan
(``2_6_scan``), counting every cell that it holds. Utilization is standard
cells (taps, scan flops and the scan stage's tie cells included, fill and decap
not) plus macros, over the L core. The check of the floorplan
(``scripts/check_floorplan.tcl``) gave these areas on that netlist, placed in
a trial outline 191.700 um wide:

======================================= ==============
Item                                    Area (um2)
======================================= ==============
standard cells with taps, scan flops    9,631.1 (9,048 flops)
and tie cells
macros                                  4,574.6
total                                   14,205.7
L core at 54%                           26,306.9
======================================= ==============

The height is held at 190.08 um (704 rows), so the two 84 um template SRAMs
stack on the west edge. With the die width W and height H, the L core is
(W - 2.16)(H - 2.16) - (W/2)(H/2) = 140.4 W - 405.9 um2 at this height. W must
be an even number of sites so that the notch edge lies on a site, and
W = 190.296 um (3,524 sites) is the smallest that reaches 26,306.9 um2. It
gives an L core of 26,311.7 um2 and a bounding box of 36,171.464 um2. In it
the scan-inserted netlist, with the taps of the narrower rows (9,628.6 um2 of
standard cells), fills 53.98% of the L core. The figures are fixed in
``flow/outline.tcl``.

The first freeze (f814aa5) had an outline 184.032 um wide, sized from an
estimate that left out the tie cells, at which run 6 came to 54.005%. The
second (d072876, the least-squares amplitude) was 188.028 um wide. The third
follows the retiming of the long stages (Retiming for the stage spread). Later
RTL changes need a reason from a report, a review or a failing test.

Macros and pins follow the data flow:

- The template SRAMs stand on the west edge, mirrored so that their pins face
  the lanes, one on each side of the notch height.
- The input-queue SRAMs sit below the inner corner with pins facing west, each
  beside the notch edge that carries its half of ``s_axis_tdata``.
- The result buffer sits on the bottom edge of the east arm, above the result
  port.
- APB, clocks and resets, and the result port enter on the bottom edge, the
  shape port on the two notch edges, and the test ports on the west edge.

The supply grid is one grid of the M1 rails, horizontal straps on M8 and
vertical 1.6 um straps on M9. The M9 straps, a VDD and a VSS strap in every
6 um, are the supply pins. Single-cut stacks join each rail to every M9 strap
of its net, and their landing pads are the only supply shapes on M2 to M7,
where signals and clocks route. M8 runs along the rails, and a stack can't
pass an M8 strap that lies over its rail, so the M8 straps are 0.12 um wide and
lie between two rails, clear of the landings on both. Each net has one every
22 rows (5.94 um), joined to the M9 straps of its net by via arrays. They tie
the M9 straps together but feed no rail, so the drop is set by the stacks and
the M9 pitch. The first routed block (run 5) had 1.6 um M8 straps in a grid of
their own, which shorted against the stacks of the other net. At a 12 um M9
pitch that block dropped 3.6% at rail ends beside the macros and the notch,
against the 3% budget, hence the 6 um pitch.

Pipeline stages
---------------

The stage table lists the datapath registers at each pipeline depth. The
pipeline-stage spread is the spread of ``period - worst setup slack`` over the
stages, in ``func`` at SS, and must stay within 20% of the period (195.5 ps).

A stage starts at the registers of the stage before it, or at an SRAM output,
and ends at the registers in its row. The patterns match the register
instances of the synthesized netlist, which are named after their RTL
registers (for example ``u_lane_array/g_lane[3].u_lane/product_i[7]$_DFF_P_``).
The residual load and the update subtract both end in the residual file, so
the file's figure covers both.

=================== ====================================================== =====================================================
Stage               Registers                                              Content
=================== ====================================================== =====================================================
residual load       ``u_residual_rf/g_group*.group_taps*``                 queue SRAM read, write port select, group write
operand fetch       ``u_lane_array/g_lane*.u_lane/sample_q*``,             template SRAM read, rotation of the 32-sample
                    ``u_residual_rf/g_broadcast*.broadcast_q*``            window, Booth recoding in each lane; 64:1 tap
                                                                           read into the broadcast copy of each lane
multiply            ``u_lane_array/g_lane*.u_lane/product_*``              two 12x8 products per lane, four Booth rows each
accumulate          ``u_lane_array/g_lane*.u_lane/accum_*``,               26-bit add with restart, snapshot load with
                    ``u_lane_array/g_lane*.u_lane/snapshot_*``             folding, or shift
power               ``u_peak_search/power_*``                              squares of I and Q of two lanes, the 28 rows of
                                                                           each lane reduced to four vectors
pair                ``u_peak_search/pair_*``                               sum of each lane's four vectors, sign and
                                                                           magnitude of the folded I and Q
compare             ``u_peak_search/peak_*``                               three comparisons side by side (each lane with the
                                                                           running maximum, the lanes with each other), tie
                                                                           rule, running maximum of the power; the winner's
                                                                           delay, I, Q and E loaded a cycle later from
                                                                           copies of the pair registers
divide              ``u_scale_subtract/divide_*``                          zero and overflow tests, 3E and the first
                                                                           restoring step, or one radix-4 step (three
                                                                           subtractions side by side); I and Q in two
                                                                           dividers
amplitude           ``u_scale_subtract/amplitude_*``                       rounding with the sign folded in, saturation to
                                                                           16 bits
update fetch        ``u_template_store/g_buffer*.entry*``,                 template SRAM read, selection of the stride-4
                    ``u_template_store/g_buffer*.shifted*``                phase, alignment to the first tap, buffer fill
                                                                           or shift
update multiply     ``u_scale_subtract/update_product_*``,                 Booth recoding of the four samples at the buffer
                    ``u_scale_subtract/update_residual_q*``                head, 16x8 products with the rounding constant
                                                                           reduced to a carry-save pair each; group read of
                                                                           the residual file, each tap plus one
update subtract     ``u_residual_rf/g_group*.group_taps*``                 residual less the pair as one three-operand sum,
                                                                           beside the pair's own sum for the update's
                                                                           saturation; saturation, group write
=================== ====================================================== =====================================================

Counters, valid bits and SRAM addresses are control and are not stages. Each
template SRAM address is registered after its adder
(``u_template_store/sram_addr*``), and the result buffer is addressed from its
pointer registers, so no adder drives an SRAM pin. The divider iterates in its
own registers, so the divide stage's figure is the worst of its first step and
its radix-4 cycle. The radix-4 step subtracts E, 2E and 3E from the partial
remainder side by side and keeps the largest that fits, which gives the same
two quotient bits and remainder as two restoring steps while the remainder is
below E. It holds E, 3E and the signs of C in its own registers from the first
cycle, so the peak registers drive only that cycle.

The first placed run, at 12 lanes, missed the clock by 223 ps, with the power
stage at 1,200 ps and five more stages above 975 ps. The long paths were cut as
follows:

- The residual load passed the queue SRAM output through the update subtract.
  The load now enters the write port after the subtract.
- The multiply drove each broadcast bit to four lanes through a buffer tree.
  Every lane now has its own broadcast copy, and the lanes take the template
  sample as four radix-4 Booth digits, recoded in the operand fetch stage, so a
  product sums four rows instead of eight.
- The power stage formed two halves of each power with a full adder each. It
  then stopped at the carry-save pair of a tree of 3:2 compressors, and the
  compare stage added the pair. The lanes fold their snapshots, so the sign
  bit no longer fans out to every row of the squarers.
- The amplitude multiplier took the gain as Booth digits and stopped at
  three vectors that already included the rounding constant, and the second
  amplitude stage added them. The division that gives the least-squares
  amplitude has since replaced the multiplier and the gain.
- The update multiply took its samples through a select by the offset of the
  first tap and added all rows with a full adder. The update buffer is now
  filled aligned to the first tap, so its head feeds the multiply directly,
  and the multiply stops at a carry-save pair, which the subtract stage then
  added and saturated before the subtraction.

Synthesis maps each module to the delay of its own longest path and recovers
area on every shorter one, so the stages within a module come out close to one
another. A module's figures therefore move together when its longest path
changes.

The block was then placed at 8 lanes with the project's flow and timed at SS
in ``func`` with ideal clocks and the placement wire estimate. The worst setup
slack is +36 ps with no failing endpoint, and the spread is 149 ps:

=================== ======================== ========================
Stage               First run, 12 lanes (ps) This run, 8 lanes (ps)
=================== ======================== ========================
residual load       975                      941
operand fetch       745                      798
multiply            999                      894
accumulate          847                      912
power               1,200                    885
compare             1,097                    926
amplitude 1         1,038                    876
amplitude 2         983                      846
update fetch        756                      792
update multiply     1,183                    859
update subtract     975                      941
=================== ======================== ========================

The first run's update multiply ended in the registers that the update subtract
now starts from. These figures precede the retiming below.

Retiming for the stage spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed spread of run 9 (RTL d072876) was 275.2 ps. The update fetch, whose
worst path is a select from a control register through the SRAM half select
and the alignment, had 679.4 ps, and five stages lay above the 875 ps that the
limit then allows: power 954.5, compare 949.9, divide 944.3, residual load and
update subtract 934.4 and amplitude 885.1 ps. A setup margin in the repair
and an earlier SRAM clock did not close it (``runs/r08_stage_spread.rst``), so
the logic of those stages was cut in the RTL, with the results unchanged:

- The power tree stops two levels short, at four vectors a lane, and its
  registers take no enable. A new pair stage sums each lane's vectors, so the
  compare stage makes three plain comparisons side by side. The pair stage
  also gives the divider the sign and magnitude of I and Q.
- The compare stage keeps only the power in its loop. The winner's delay, I, Q
  and E are loaded a cycle later from copies of the pair registers under the
  registered decision, so the decision drives 52 registers (the power and the
  two registered takes) and not 131. A scan's first read may then follow the
  last read of the scan before it only after one idle cycle, which the lanes'
  passes always leave.
- The divider takes one radix-4 step a cycle in place of two chained restoring
  steps, from its own copies of E, 3E and the signs.
- The update subtract forms the residual less the multiply's carry-save pair
  as one three-operand sum, beside the pair's own sum, whose top bits say
  whether the update saturates. The update multiply holds each residual plus
  one for it. A saturated update needs no adder, since r - 2047 is r + 1 -
  2048 and both that and r + 2048 only flip bit 11 in 12 bits.

The turnaround grows by the pair stage's cycle and the capture's, to 22 at 8
lanes. With no wires (``2_1_floorplan``), the
longest stage came down from 784 ps to 655 ps (multiply), and the spread from
253 to 108 ps:

=================== ======================== ========================
Stage               Before, d072876 (ps)     After (ps)
=================== ======================== ========================
residual load       784.0                    607.2
operand fetch       556.9                    556.8
multiply            650.1                    655.3
accumulate          642.5                    644.6
power               709.4                    555.3
pair                                         618.8
compare             760.3                    589.8
divide              760.8                    561.5
amplitude           716.0                    549.3
update fetch        531.0                    566.3
update multiply     550.8                    547.0
update subtract     784.0                    607.2
=================== ======================== ========================

Placed, these figures spread again, because the repair stops at zero slack
and each stage then takes the wire and fanout delays that the clock leaves
it. The first placement of the retimed RTL (the pair stage ordering the lanes
from their vectors, all 131 peak registers loaded by the decision) gave a
spread of 259.4 ps, with the compare stage at 954.1 ps and the update fetch at
694.6 ps. The flow therefore repairs setup to 120 ps of slack at placement, at
the clock tree and at global route, and the compare stage was cut once more to
the form above (three comparisons side by side, the winner's data a cycle
later).

The figures after placement, after the clock tree and routed are in the
record of run 10 (``runs/r10_frozen_retimed.rst``), which built this RTL: the
routed spread is 161.7 ps, from the update fetch (667.4 ps) to the update
multiply (829.1 ps).

Turnaround cycles
~~~~~~~~~~~~~~~~~

The peak search reads two lanes a cycle, so a pass takes G = ceil(LANES / 2)
reads, and the turnaround is 18 + G cycles. The cycles at 12 lanes count from
the last tap of a scan in the sample and broadcast registers, and each row
gives the cycles in which the registers of that step hold their result:

=========== =============================================================
Cycle       Step
=========== =============================================================
1           products of the last tap
2           last accumulate, snapshots loaded
3 to 8      power vectors of reads 0 to 5
4 to 9      pair sums of reads 0 to 5
5 to 10     running maximum of the power
11          winner's delay, I, Q and E, stop decision
12 to 20    nine update fetch addresses
12          divider operands, zero and overflow tests, quotient bit 17
13 to 20    quotient bits 16 to 1, two a cycle
21          rounding, sign and saturation, AI and AQ
22 to 37    update products and residual reads of tap groups 0 to 15
23 to 38    updated tap group g in the residual file from cycle 23 + g
22          template address of tap 0 of the next scan
24          tap 0 in the sample and broadcast registers
=========== =============================================================

The next scan reads tap 4g from the file in cycle 23 + 4g, in the first cycle
in which group 0 holds its update and 3g cycles after group g does. The update
steps follow the decision, so the margin is the same at every ``LANES``. An RTL assertion in the sequencer fails when a
turnaround exceeds 28 cycles, and another in the template store fails when a
scan read is issued during the update fetch.

We measured the turnaround and the interval between shape starts with the
turnaround harness (``make turnaround``) on the vector cases ``workload``,
``stops`` and ``edges``, with shapes queued, on the RTL of the least-squares
amplitude at each lane count:

======== =========== ============================= =======================
LANES    Turnaround  Cycles per four-path shape    Shapes a second
======== =========== ============================= =======================
8        20          8,274                         123,632
12       22          5,722                         178,764
16       24          4,194                         243,882
======== =========== ============================= =======================

With one gain per type (RTL f814aa5) the figures were 19, 21 and 23 cycles.
The retimed RTL adds the pair stage's cycle and the capture's: 22 cycles at 8
lanes in the turnaround harness, and 8,282 cycles a shape (123,510 shapes a
second) in the bench's workload. The first retimed RTL (8980c84), with the
pair stage alone, gave 21, 23 and 25 cycles at 8, 12 and 16 lanes.

Release 1.2: PAUSE on spare cells
---------------------------------

Release 1.2 adds ``CTRL.PAUSE`` and ``STATUS.PAUSED`` (interface notes, Pause)
as a change in the metal layers alone on release 1.1's final database. The
RTL change is ``eco/rtl.patch``, which ``make`` applies to a copy in
``build/pause``. ``eco/pause.tcl`` makes the same change in the netlist with
spare cells and routes only the nets that it changes. Every cell of release
1.1 keeps its master, place and orientation.

The RTL adds three terms:

- ``pause`` in ``mpr_apb_regs``, loaded with write data bit 1 by a ``CTRL``
  write and cleared by the core reset, and ``pause_next``, its next state.
- ``ready``'s next state in ``mpr_input_queue`` is cleared when ``pause_next``
  is set and either no packet is open in the next cycle (``in_packet_next``,
  brought out as ``packet_open``) or ``ready`` is high now.
- Read data: ``CTRL`` bit 1 is ``pause`` and ``STATUS`` bit 2 is ``pause`` and
  not ``packet_open``.

In the netlist, release 1.1's nets supply every operand: the complement of the
``CTRL`` write strobe that the ENABLE register reads, write data bit 1, the
core reset branch of the APB registers, ``in_packet_next`` (the queue's
``_0825_``), the tready register's old next state and the read-data registers'
old next states. The gates stand in five groups:

============ =================================================================
Group        Use
============ =================================================================
``spare_6``  the PAUSE register (SDFHx1), its next-state multiplexer (OAI22,
             INV), the reset gate (NAND2, NOR2 as an inverter), PAUSE's true
             value (NAND3 as an inverter) and a BUFx4 that drives PAUSE's next
             state to the queue
``spare_19`` a copy of the tready register (SDFHx1), the new next state of both
             (INV, AOI22, NOR2), a BUFx4 for ``in_packet_next`` and an XOR2
             with one input tied low as a hold delay
``spare_0``  ``CTRL`` read data bit 1 (NOR2, AOI22, INV)
``spare_1``  the ``STATUS`` read strobe (NOR2)
``spare_13`` ``STATUS`` read data bit 2 (NOR2, AOI22, INV)
============ =================================================================

The tready register's own output is left alone: a load on it moves the port's
clock-to-output time, which the SoC reads in the views (3.5 fF there adds
24 ps at SS). Its copy in ``spare_19`` takes the same next state, and its
output feeds the new gate. The PAUSE register joins ``clknet_leaf_116_clk_regs``
with the read-data registers beside it, and the copy joins
``clknet_leaf_7_clk_regs`` with the queue's slot registers. Neither leaf holds
a port register, so the port-register latency does not move. Each flop joins
the scan chain between two flops of its own leaf (integration notes, Release
1.2).
