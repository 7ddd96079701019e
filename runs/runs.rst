Runs
====

Each row is one run of the flow. Up to run 4, WNS, TNS and hold are at SS in
``func`` with placement parasitics and ideal clocks (the flow's own report).
From run 5, they are the sign-off tool's, on its own extraction of the routed
block with propagated clocks: WNS and TNS the worst setup of both modes at
every corner, hold the worst hold. Overflow is global routing's, DRC the
router's count at the end of detailed routing, and area that of the standard
cells and macros after the stage.

=== ======================== ===== ============ ========= ========= ========= ========== ===== ============
Run Netlist                  Lanes Stage        WNS (ps)  TNS (ns)  Hold (ps) Overflow   DRC   Area (um2)
=== ======================== ===== ============ ========= ========= ========= ========== ===== ============
1   earlier RTL, 91,441      12    placement    -223.0    -30.6     +10.4     0          n/a   15,904
2   9a421ec                  8     global place n/a       n/a       n/a       not run    n/a   14,706
3   d82c9f4                  8     placement    +36.5     0         -14.1     0          n/a   13,545
4   809d44c                  8     global place n/a       n/a       n/a       not run    n/a   13,545
5   f814aa5, flow c4c6375    8     GDS          +16.0     0         -115.4    0          1     14,445
6   f814aa5, flow 2768cc4    8     GDS          +25.0     0         -20.9     0          0     14,543
7   d072876*                 8     GDS          +17.4     0         +2.1      0          0     14,730
8   d072876, flow 6364970    8     route        n/a       n/a       n/a       0          0     n/a
9   d072876, flow c68447e    8     GDS          +23.0     0         +3.3      0          0     14,725
10  0ac48cf, flow f52b2a0    8     GDS          +100.9    0         -9.3      0          0     14,806
11  0ac48cf, flow e0bb455    8     GDS          +100.9    0         +8.3      0          0     14,807
12  0ac48cf, flow a9e838d    8     GDS          +100.9    0         +8.3      0          0     14,807
13  c865163, flow 2334926    8     GDS          +100.9    0         +8.3      0          0     14,807
14  c865163, flow 72d3f29†   8     GDS          +84.9     0         +2.5      0          0     14,454
15  c865163, flow 297633a    8     GDS          +83.3     0         +1.8      0          0     14,455
16  c865163 + eco/, 6459673  8     ECO GDS      +83.6     0         +1.7      0          0     14,455
17  c865163 + eco/, 049b6cc  8     ECO GDS      +83.6     0         +1.7      0          0     14,455
18  c865163 + eco/, 2ace9ce  8     ECO GDS      +83.6     0         +1.7      0          0     14,455
=== ======================== ===== ============ ========= ========= ========= ========== ===== ============

Run 4 is CI's own script (``.ci/run``) on a fresh clone of commit 809d44c with an
empty HOME: 33 minutes with exit 0 (tests 6, synthesis 5, floorplan stages 2,
global placement 18, early sign-off 2), the floorplan check passing at 53.03%
of a 183.38 x 190.08 um L.

\* Run 7 ran on an earlier checkout, not kept, whose RTL synthesizes to
d072876's netlist apart from source-line attributes and whose flow is
34e08fd's without the rule that keeps each scan chain's last stage last.

Run 8 stopped in its ECO stage (``r08_fourth_routed.rst``), and its
databases served the stage-spread studies (``r08_stage_spread.rst``). Run 9 is
recorded in ``r09_fifth_routed.rst``; its area is the ECO stage's design
area. Run 10, the retimed RTL with the setup margin, is recorded in
``r10_frozen_retimed.rst``; its area is sign-off's cell and macro area, its
hold the miss of two endpoints in shift mode at FF. Run 11 (``r11_signoff.rst``) is run 10's block
with the hold stage after the ECO, built to the whole sign-off run in one
invocation from a build folder whose earlier stages had equal inputs;
``signoff.csv`` holds its figures. Run 12 (``r12_uninterrupted.rst``) built
the final head from an empty build folder in one invocation of ``make signoff
RECORD=--record`` and wrote the same figures to ``signoff.csv``. Run 13
(``r13_release.rst``) is the release 1.0 run: the same from a clean clone of
2334926, whose RTL differs from 0ac48cf only in two comments and a name and
synthesizes to the same netlist; ``signoff.csv`` holds its figures.

Run 15 (``r15_interface.rst``) is release 1.1: run 14's flow with clock taps
on the shape port's registers and a slew split in the hold stage. Run 14 (``r14_recovery.rst``) is the release 1.1 candidate, the recovery of
area and power inside release 1.0's outline; the studies that decided its
flow, on a rebuild of release 1.0 here, are in ``r14_studies.rst``. † Two
commits that changed only check scripts, fault builds and the open items
(2c94a2b and e102730) were pulled into its clone during the run, before the
own checks and the sign-off run read them; no stage's inputs changed.

Runs 1, 3, 5, 6 and 7 are recorded in ``r01_first_placement.rst``,
``r03_balanced_stages.rst``, ``r05_first_routed.rst``,
``r06_second_routed.rst`` and ``r07_third_routed.rst``; the studies on run
6's block that led to run 7's flow are in ``r07_closure_studies.rst``. Runs
5, 6 and 7 each end in a whole sign-off run; ``signoff.csv`` holds run 7's
main figures, written by ``signoff run --record``. Run 7's area is the flow's
design area after the ECO stage, and its hold is sign-off's worst over both
modes and all corners (FF). Hold in run 3 is from global-route parasitics
before any hold repair. Run 2 was the flow as CI runs
it, through legalized global placement, on the committed RTL: 20.5 minutes on
6 threads (synthesis 7, floorplan stages 2, global placement 18), after which
the floorplan check passed (utilization 55.4% of a 190.51 x 190.08 um L) and
``signoff run --early`` ended SIGNOFF PARTIAL with lock, placement (taps),
constrained, exceptions and sdc passing on 30,606 timed endpoints.

The checks at the start of global placement were seen to stop the flow once on
a copy of run 1's scan database in which one input-queue SRAM had been moved to
(1, 1) um::

    Error: macro u_input_queue/u_even_tap_ram/u_ram lies outside the core

and, on run 1's own scan database, on the tie cells that the scan stage had
added after its last ``global_connect``::

    Error: 322 supply pins on no net, first u_input_queue/u_even_tap_ram/u_ram_17/VDD

Run 16 rebuilt release 1.1 (same final DEF, netlist and SPEF as run 15) and
then made release 1.2's metal-only change on it; the row gives release 1.2's
sign-off figures (``r16_pause.rst``). Run 17 is release 1.2: the same from a
clean clone of 049b6cc, with the fault builds fixed, on a faster machine; it
signed off both configurations with the same figures as run 16
(``r16_pause.rst``, Run 17). Run 18 is the same from a clean clone of 2ace9ce,
whose release 1.2 sign-off times the scan enable in its shift mode; the
layout is run 17's (``r16_pause.rst``, Run 18).
