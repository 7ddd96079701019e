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
