Run 15: release 1.1, the interface mended
==========================================

Run 14 (``r14_recovery.rst``) met release 1.1's hold-cell, cell-area and
power targets but moved the shape port's view arcs by up to 26 ps, so
``check-interface`` failed and release 1.1 was not released. This record
gives the cause read from run 14's build and release 1.0's (a rebuild of
release 1.0, the reference build of ``r14_studies.rst``), the trials on run
14's routed database that decided the fix, and run 15, the whole run of the
fixed flow.

Cause
-----

Read on the final databases and SPEF of both builds with one corner loaded
(OpenSTA in OpenROAD, ``get_property arrival_max_rise`` at the registers'
clock pins, late-derated at SS; ``find_timing_paths`` from each shape input
port; the per-pin arcs from the views at each corner):

- The register that launches ``s_axis_tready``
  (``u_input_queue/s_axis_tready$_SDFF_PN0_``) sits on a leaf of the lighter
  tree that is clocked 28.8 ps earlier at SS than in release 1.0 (312.5
  against 341.3 ps, derated); its clock to output moved with it (26 ps
  earlier at SS, 17 ps at FF).
- The 57 shape capture registers lie on eleven leaves of 30 registers each.
  Their latency moved by +0.8 to -24.8 ps from release 1.0's, leaf by leaf,
  while the mean of all 204 clk port registers moved -6.9 ps (derated; -6.5
  underated). A root delay moves every register together and cannot restore
  that spread.
- The shape input's least hold and most setup at SS, the two ends that
  failed, came from ``s_axis_tdata[1, 2, 6, 7, 10]``, whose registers on one
  leaf kept release 1.0's latency (331.9 against 331.4 ps). Their port paths
  carry four or five hold buffers (BUFx2) where release 1.0 had two or three;
  ``s_axis_tdata[6]``: 4 buffers and the input buffer, 18.9 ps of hold slack
  at FF and 56.9 at SS, against 2 buffers, 10.4 and 33.7 in release 1.0. A
  hold arc is the clock latency less the data delay; the port hold repair
  fixes the data delay at FF, and a buffer slows about twice from FF to SS
  while the clock, with more wire in the lighter tree's leaves, slows less,
  so a pin with more buffers has less hold and more setup at SS:
  ``s_axis_tdata[6]`` hold 147.5 against 182.5 ps, setup -121.4 against
  -156.9 ps at SS.

Trials
------

Each trial starts from run 14's routed database (``5_2_route.odb``, which a
whole run of this flow repeats exactly at 8 threads, since no stage before
the ECO changed), runs the ECO, hold, fill and final stages on 8 threads,
then the views at each corner, the clock report at each corner and
``scripts/check_interface.py``. Shape ends and the clock to output are at
SS; the limit on each is 10 ps from run 13's.

====================================== ============= ============ ============ ============ ============
Trial                                  setup most    hold least   tready c2o   other ends   verdict
                                       (run 13       (166.7)      most (462.0)
                                       -137.5)
====================================== ============= ============ ============ ============ ============
run 14, no taps                        -121.4        147.5        436.3        within 10    FAIL
taps in the hold stage                 n/a           n/a          n/a          n/a          hold route
                                                                                            stopped,
                                                                                            DRT-1231
t1: taps in the ECO stage, BUFx2       -125.7        157.2        470.2        within 10    FAIL (+11.8)
vB: as t1, a BUFx4 on the five         -128.8        159.2        468.6        within 10    PASS
registers of one leaf
vC: as vB, two BUFx3 on tready         -128.0        158.4        467.8        within 10    PASS
vB2: vB and the hold stage's slew      -128.8        159.2        468.6        within 10    PASS
split
====================================== ============= ============ ============ ============ ============

- Taps in the hold stage (after the ECO's route): the stage's incremental
  detailed route stopped on ``DRT-1231`` at the SE pin of
  ``u_apb_regs/g_chan[93].entry_value[5]``, a flop 30 um or more from every
  new cell. The taps moved to the ECO stage, ahead of its repair and its
  whole-block route.
- t1: one BUFx2 tap for each leaf's chosen registers, two in series for
  tready. The ECO's hold repair sees a new tap without its wire (about 10 ps
  at FF for the five-register tap), which left ``s_axis_tdata[1, 2, 6, 7,
  10]`` just under the port paths' 10 ps margin, so each got one buffer
  more; with the routed tap, about 30 ps at SS, ``s_axis_tdata[6]``'s setup
  moved only 4.3 ps. Measured with the taps inserted in a session on run 14's
  final database (no wire on the new nets), the tap's delay at FF / SS is
  BUFx2 10.4 / 23.8 ps, BUFx3 8.3 / 19.9, BUFx4 13.6 / 28.6, BUFx8 11.6 /
  24.7, BUFx2 in SLVT 8.0 / 17.2.
- vB: a BUFx4 on that leaf's five registers puts their FF hold at 1.5 to 5.3
  ps on the repair's view, so one buffer is certain, and the routed tap is
  later. Every arc within 10 ps. vB's list is the one in
  ``flow/interface_taps.tcl``.
- vC differed only in the tready taps; its arcs were within 0.8 ps of vB's.
  vB was kept.

On vB's build, ``signoff run --only clocks,slack,electrical`` passed slack
(36 of 36) and failed electrical: ``u_apb_regs/net3144`` (42 loads on a
BUFx10) reached 0.3314 ns of slew at FF and 0.323 at SS against 0.32, after
284 ps at FF before the ECO's route; run 14 had 308 ps there, and t1 0.3208
ns. ``repair_design`` before the route did not take that net even with the
limit set to 256 ps. The hold stage now splits each signal net with a load
above 90% of the limit at any corner on the final wires: the farther half of
the loads gets a BUFx4 at its centre (``flow/hold.tcl``, Slew on the final
wires). On vB's ECO database (vB2) it split ``u_apb_regs/net3144``, 21 of 41
loads, and the hold stage's incremental route of the changed nets ended with
0 markers after 593 s. Its arcs equal vB's but for two maximum insertions
0.1 ps apart, and ``signoff run --only clocks,slack,electrical`` passed all
three: electrical 13 of 13, slack 36 of 36 (setup +83.3 ps, hold +1.8 ps),
clocks 16 of 16.

Run 15
------

A clean clone of 297633a (the flow of the trials; vB's tap list and the hold
stage's slew split) and an empty build folder, then::

    make signoff RECORD=--record

in one invocation on 8 threads, 12:09:55 to 13:54:33 (104.6 minutes; CI ran
beside it at low priority for 15 minutes). Exit 0::

    SIGNOFF PASS acacia_mpr: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The release bars on the same build, ``signoff run signoff/acacia_mpr.toml
--release --out build/signoff/release``, 15:12 to 15:27::

    SIGNOFF PASS acacia_mpr: 30 passed; not applicable: lock, antenna, rebuilt, levels

with the record 18 of 18 against run 15's ``runs/signoff.csv``. ``make
views`` ran inside the run, and ``scripts/check_views.py`` passed on the
whole set (own check ``check-views``).

Own checks: all 11 pass, ``check-interface`` among them. Faults 26 of 26,
``view_insertion_moved`` among them. The stages up to the detailed route
repeat run 14's exactly (``3_3_spares.odb``, ``4_cts.odb`` and
``5_2_route.odb`` have the same checksums), and the ECO, hold and final
stages give trial vB2's arcs to the 0.1 ps.

Stage times (s): synthesis 131, global placement 546, tree 132, tree repair
129, global route 453, detailed route 1,069, ECO 1,253 (whole block routed
again), hold 579 (one net split for slew, routed incrementally), final 116,
views 13 to 78 each.

Interface (``scripts/check_interface.py``; run 13's figure in brackets):

============================ ============ ====================== ==============
Figure                       Corner       Run 15 (ps)            Moved (ps)
============================ ============ ====================== ==============
clk port registers, mean     SS / FF      328.0 / 201.9          -5.8 / -2.4
pclk port registers, mean    SS / FF      347.8 / 199.6          +5.7 / +3.3
clk max insertion            SS / TT / FF 323.1 / 253.1 / 215.1  -7.7/-2.0/-1.2
pclk max insertion           SS / TT / FF 316.6 / 238.2 / 193.3  +6.6/+5.3/+5.0
shape setup, least / most    SS           -162.0 / -128.8        +7.0 / +8.7
shape setup, least / most    TT           -129.8 / -110.6        +7.3 / +3.6
shape setup, least / most    FF           -111.3 / -95.6         +4.4 / +3.1
shape hold, least / most     SS           159.2 / 195.0          -7.5 / -6.6
shape hold, least / most     TT           126.2 / 153.4          -7.3 / -5.0
shape hold, least / most     FF           108.1 / 132.9          -5.4 / -2.8
``s_axis_tready`` clock to   SS / TT / FF 459.1-468.6 / 338.0-   +6.0-6.6 /
output                                    340.3 / 266.6-266.7    +2.9-3.2 /
                                                                 +1.1-1.2
============================ ============ ====================== ==============

Every figure is within 10 ps, but with 1.3 to 3.0 ps to spare at the shape
ends and ``s_axis_tready`` at SS: the port hold repair's buffers (about 21 ps
at SS each) set those ends, so any later change of the flow ahead of the ECO
must be judged by ``check-interface`` again. Minimum insertion (not judged):
clk 148.9 / 119.0 / 101.6 ps, pclk 293.6 / 217.8 / 174.2 ps.

Other figures, against run 14 (in brackets) and release 1.0's run 13:

- hold cells 2,369, 173.18 um2, by step: tree 1,946, global route 215, ECO
  208 (2,358, 172.4; run 13 5,571, 406.3); by class: scan hops 1,548, clk
  and pclk under the tester clock 236, other functional 117, ports 425, no
  endpoint 43;
- ``cell_area_um2`` 9,880.6 um2 (9,879.2; 10,232.1), 70,440 placed cells;
- ``power_mw`` 41.82 mW at TT, standard cells 15.39 mW, ``clock_power_mw``
  4.38 (41.80, 15.37, 4.37; run 13 45.46, 19.02, 8.02);
- setup +83.3 / +165.2 / +209.6 ps at SS / TT / FF in ``func``, shift
  +4.686 ns; hold +4.2 / +5.4 / +3.9 ps in ``func`` and +4.2 / +5.4 / +1.8
  ps in ``shift`` (run 14: +84.9, hold +2.5 worst);
- stage spread 161.7 ps (157.9; limit 195.5), power stage 831.8 ps, update
  fetch 670.1 ps;
- clk every register underated 284.4 / 326.6 / 365.6 ps at SS (skew 81.2),
  163.3 / 196.8 / 230.4 at FF (67.1); neighbour skew within 5 um at most
  69.2 / 57.4 ps at SS / FF, mean of each register's worst 18.9 / 15.1;
  sign-off's port skew 32.2 ps (limit 48.9), clock slew 54.3 ps (limit 60);
- IR drop 9.00 mV, 1.29% (9.01; run 13 13.23 VDD);
- SLVT 13.36%; scan, shift and capture clean; rtl 30 of 27,931 compare points
  on 20,000 random cycles.

What was not run: the incremental ECO route (open item
``eco_incremental_route``); the drc deck read 80 of 400 windows.
