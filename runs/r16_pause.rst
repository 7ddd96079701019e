Run 16: release 1.2, PAUSE in the metal layers
==============================================

Release 1.2 adds ``CTRL.PAUSE`` and ``STATUS.PAUSED`` (interface notes, Pause)
to release 1.1 as a change in the metal layers alone. Release 1.1's RTL,
bench, test cases, constraints and flow scripts are unchanged, so ``make``
rebuilds release 1.1's final database. The RTL and bench change is
``eco/rtl.patch`` and ``eco/bench.patch``, which ``eco/apply.sh`` applies to a
copy in ``build/pause``. The change itself is ``eco/pause.tcl``, a stage on
release 1.1's final database that writes its own database, DEF, netlist, SPEF
and GDS, signed off by ``signoff/acacia_mpr_pause.toml``.

Netlist change
--------------

The stage rewires 20 spare cells in five groups (plan, Release 1.2) and
changes 41 nets: 20 new nets, the tie nets of the five groups, the two clock
leaves and two scan-enable nets that the new flops join, the two scan hops
that they split, and the nets that the new gates read or replace
(``build/pause/reports/eco_netlist.rpt``, ``eco_nets.txt``)::

    spare_6_9    SDFHx1_ASAP7_75t_L   40.07   36.45  CLK=clknet_leaf_116_clk_regs QN=eco_pause_n D=eco_pause_next SE=net4812 SI=u_apb_regs/_00031_
    spare_6_6    OAI22x1_ASAP7_75t_L  38.50   39.15  A1=eco_ctrl_write A2=eco_pause_n B1=u_apb_regs/_06801_ B2=u_apb_regs/_02099_ Y=eco_pause_select
    spare_19_9   SDFHx1_ASAP7_75t_L   63.61   83.43  CLK=clknet_leaf_7_clk_regs QN=eco_ready_copy_n D=eco_ready_next SE=net4920 SI=u_template_store/_00680_
    spare_19_5   AOI22x1_ASAP7_75t_L  61.51   83.16  A1=eco_ready_copy_late_n A2=u_input_queue/_0825_ B1=eco_pause_next_n_far B2=eco_pause_next_n_far Y=eco_pause_hold
    spare_19_3   NOR2x1_ASAP7_75t_L   60.59   83.43  A=eco_ready_base_n B=eco_pause_hold Y=eco_ready_next

The tready register (``u_input_queue/s_axis_tready$_SDFF_PN0_``) takes
``eco_ready_next`` on its D pin, and its own output net is left alone: an STA
trial on run 15's database with 3.5 fF more on that net moved the tready
clock-to-output time from 527.7 to 551.6 ps at SS, far beyond the 3.4 ps that
the interface has to spare. The new gate reads a copy of the register in
``spare_19_9`` instead.

Incremental route
-----------------

Only the 41 changed nets lose their wires; the incremental global route gives
them new guides and ``detailed_route`` keeps every other wire. No cell moves,
so no pin's access changes. The router's passes on the changed block (trial
t3 below)::

    [INFO DRT-0199]   Number of violations = 244.      0th optimization iteration
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.        6th stubborn tiles iteration
    ECO detailed route: 540 s
    router markers: 0

No DRT-1231 appeared. The first pass's 244 markers (32 of them
Lef58Enclosure on M1, the rest shorts, spacing and end-of-line rules on M2 to
M6) lie where the new wires meet kept ones, and the router clears them by
rerouting 22 neighbouring nets besides the 41 (``eco/rerouted_nets.py`` on the
two DEFs): 63 nets differ, against the goal of at most 200, and sign-off's
``frozen`` figures give 0 cells added, removed, resized or moved and
``nets_rerouted`` 62. The whole stage took 770 s, its route 540 s against
1,253 s for the whole-block route of release 1.1's ECO stage (run 15).

Trials
------

On run 15's final database, 8 threads:

- t1 stopped on ODB-0370: the spare cells carry the do-not-touch mark that
  keeps repair off them. The stage now lifts it on the cells in use and their
  nets while it rewires them and sets it again. A second try of t1 was lost
  to an edit of the script while it ran.
- t2 routed with 0 markers in 510 s, but sign-off's ``routing`` and ``lvs``
  found 20 open nets: the 20 new nets had no wire at all. The incremental
  global route had been started after the netlist change, so it never saw
  the new nets, and the router counts no marker on a net that it does not
  route. The stage now starts the incremental global route before the change
  and fails on a changed net without a wire (design review R36).
- t2 also gave 3.0 ps of hold at FF on the copy's path into the tready
  register, whose leaf is 48 ps earlier than the tready register's tap. The
  group's XOR2, one input on the tie net, delays the path (R38).
- t3, the stage as committed: 0 markers, every changed net routed, the
  figures in this record.

A whole new synthesis of the patched RTL changed modules whose RTL is
unchanged (each lane 2,401 cells against 2,437 in release 1.1's synthesis),
and sign-off's ``equiv`` on t2 left 180 multiplier registers undecided. The
reference is now ``build/pause/1_3_synth.v``, release 1.1's synthesis with the
three changed modules taken from the new one (``eco/merge_synth.py``), and
``equiv`` passes on t3 in 204 s.

New paths
---------

Slack of the changed endpoints in the flow's view (``flow.sdc``, SPEF of each
database, ``eco/pause.tcl``), ps:

================================== ====== ======== ======== ======== ========
Endpoint                           Corner Setup    Setup    Hold     Hold
                                          1.1      1.2      1.1      1.2
================================== ====== ======== ======== ======== ========
tready register D                  SS     264.3    201.5    59.4     49.6
tready register D                  FF     555.9    520.3    25.1     18.4
``core_rdata[1]`` D                SS     191.5    134.0    66.2     46.0
``core_rdata[1]`` D                FF     504.8    475.0    26.3     11.9
``core_rdata[2]`` D                SS     152.6    106.5    98.6     67.6
``core_rdata[2]`` D                FF     459.7    435.6    46.2     30.6
``core_rdata[8]`` SI               FF     882.5    878.4    27.8     27.2
``rotate_q[2]`` SI                 FF     898.6    896.4    14.9     18.1
PAUSE (``spare_6_9``) D            SS     \-       271.0    \-       44.2
PAUSE (``spare_6_9``) D            FF     \-       556.1    \-       8.8
copy (``spare_19_9``) D            SS     \-       205.7    \-       95.0
copy (``spare_19_9``) D            FF     \-       522.9    \-       45.0
================================== ====== ======== ======== ======== ========

Masks
-----

``make check-masks`` (``scripts/gds_xor.py`` on the two final GDS, 187 s)::

    differing layers: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing,
    35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6 drawing,
    65/0 V6 drawing, 70/0 M7 drawing
    GDS XOR PASS, no base layer differs

The script fails on a base layer that differs (fault
``base_layer_shape_added``: one 0.5 x 0.2 um Active shape) and on a file that
it cannot read.

Run 16
------

One ``make signoff RECORD=--record`` of a clean clone of 6459673 with an
empty build folder, 8 threads, 20:43:56 to 00:02:53, exit 2. The bench patch,
the mutant faults and the records (78332a0, 6d59c5f) were pulled into the
clone during release 1.1's stages, before any release 1.2 stage ran; no
input of release 1.1 changed. Release 1.1's final DEF and netlist have the
same checksums as run 15's, and its SPEF differs only in its date line::

    SIGNOFF PASS acacia_mpr: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF FAIL acacia_mpr_pause (not signed off): 28 passed; failed: faults; not applicable: lock, antenna, rebuilt, levels, record
    FAIL  faults       59 of 61 items passed, 790 s
            fail spare_flop_clocked: the command exited with 0 and did not print 'not a tie cell'
            fail capture_gates_inverted: the command exited with 1 and did not print 'SCAN CAPTURE FAIL'

Own checks: 11 of 11 on release 1.1, 12 of 12 on release 1.2. The ECO stage
took 744 s, its route 529 s with 0 markers. Figures of release 1.2: cells
added, removed, resized and moved 0, ``nets_rerouted`` 62,
``cell_area_um2`` 9,880.6, ``power_mw`` 41.83, setup +83.6 ps and hold
+1.7 ps at the worst corner, every frozen item, goal, equivalence, rtl,
gatesim, mutants, routing, DRC and LVS passing.

The two fault builds did not plant their fault in release 1.2's build: the
first wrote into release 1.1's database, and the second swapped the ECO's own
NOR2, so the scan shift check refused the netlist by the spare list before
the capture. Both are fixed in 45bb380 and were seen to fail their checks by
hand on run 16's build (``SCAN CHECK FAIL`` with 'not a tie cell';
``SCAN CAPTURE FAIL``, 81 mismatches). Sign-off was not run again, so release
1.2 is not signed off and ``--release`` was not run.

Run 17
------

One ``make signoff RECORD=--record`` of a clean clone of 049b6cc (the fault
builds of 45bb380 included) with an empty build folder, 8 threads, on a
machine faster than run 16's, 03:09:11 to 06:11:06 (182 minutes), exit 0,
with nothing pulled into the clone during the run::

    SIGNOFF PASS acacia_mpr: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS acacia_mpr_pause: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    PASS  faults       61 of 61 items passed, 721 s

Own checks: 11 of 11 on release 1.1 and 12 of 12 on release 1.2, among them
``check-views`` on ``build/pause/views`` (written by ``make views`` in the
run) and ``check-interface`` (every view arc within 10 ps of run 13's, the
same table as release 1.1's). ``runs/signoff.csv``, written again by
``--record``, is byte for byte the one of run 16 for both configurations,
so every recorded figure of release 1.1 and release 1.2 repeats. The ECO
stage took 726 s, its detailed route 507 s with the same passes as above
(244, 56, 23, 5, 4, 4, 0 markers) and 0 markers at the end; the same 41 nets
changed by the ECO and 22 rerouted by the router alone; ``frozen`` 4 of 4
with 0 cells added, removed, resized or moved and ``nets_rerouted`` 62;
``check-masks`` the same 13 layers, M1 to M7 and V1 to V6, and no base
layer (213 s).

The release bars on the same build
(``signoff run signoff/acacia_mpr_pause.toml --release --out
build/signoff/pause_release``), 06:13 to 06:40::

    SIGNOFF PASS acacia_mpr_pause: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS  record       18 of 18 items passed, 0 s

with the record within tolerance of ``runs/signoff.csv``.

SHA-256 prefixes of the build, for comparison with later rebuilds at
8 threads (release 1.1 in ``build/flow``, release 1.2 in ``build/pause``)::

    2_6_scan.odb   b6ac6a19d78cb82c    4_cts.odb      c01197c967f4659f
    3_place.odb    b83a1031bf186aa6    5_2_route.odb  1eca213c1d6bb6b7
    5_3_eco.odb    cf61fff8dc82048d    5_4_hold.odb   899131ef295472ec
    6_final.odb    b3aa041a16d912aa    6_final.def    ebd8fba2e6d772a2
    6_final.v      c1503decc01e2ed6    6_final.gds    32c60305f0ad04c3
    pause 6_final.odb  8c2a6f2c15ef1765    pause 6_final.def  017fc5b3f03a889a
    pause 6_final.v    29e745e26f53f341    pause 6_final.gds  1db5887502e3c160

Run 15's databases were on another machine and are not here, so the stage
checksums were not compared with run 15's; the recorded figures were.

Run 18
------

One ``make signoff RECORD=--record`` of a clean clone of 2ace9ce with an
empty build folder, 8 threads, on this session's machine, 16:46:56 to
19:11:25 (144 minutes), exit 0, with nothing pulled into the clone during
the run::

    SIGNOFF PASS acacia_mpr: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS acacia_mpr_pause: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    PASS  faults       62 of 62 items passed, 546 s

2ace9ce changes release 1.2's sign-off alone: its shift mode reads
``constraints/shift_enable.sdc``, which holds ``test_mode`` at 1 and leaves
``scan_en`` free, so that a change of ``scan_en`` is timed from the port to
every SE pin and clock-gate test enable against the 10 ns tester clock with
the 40% input budget; the hand-off ``acacia_mpr_shift.sdc`` of
``build/pause/views`` is written from it; ``check-views`` wants ``scan_en``
timed there, and the new fault ``views_shift_scan_en_held`` is caught.
Release 1.1's configuration, constraints and flow are unchanged.

The layout is run 17's. The final DEF and netlist of both releases have run
17's SHA-256 prefixes (release 1.1 ``6_final.def`` ebd8fba2e6d772a2,
``6_final.v`` c1503decc01e2ed6; release 1.2 ``6_final.def``
017fc5b3f03a889a, ``6_final.v`` 29e745e26f53f341), as have ``2_6_scan``,
``3_place`` and ``4_cts``. The databases from the detailed route on and the
two GDS differ from run 17's in their bytes (release 1.1 ``6_final.odb``
a6b98ba31f7e7ad6 and ``6_final.gds`` f6f6015afa949259; release 1.2
``6_final.odb`` cd9452307acdeba9 and ``6_final.gds`` 245ba15f9e7bc4f9),
and every recorded figure of release 1.1 is run 17's. Release 1.2's ECO
stage took 600 s, its detailed route with the same passes (244, 56, 23, 5,
4, 4, 0 markers); ``nets_rerouted`` 62; ``check-masks`` the same 13 layers,
M1 to M7 and V1 to V6, and no base layer.

Own checks: 11 of 11 on release 1.1 and 12 of 12 on release 1.2. On
``build/pause/views``, ``check-views`` printed::

    acacia_mpr_shift.sdc: clocks clk pclk, 492 port delays, scan_en=free test_mode=1
    CHECK VIEWS PASS

``runs/signoff.csv`` was written again by ``--record``. Release 1.1's rows
are run 17's. Release 1.2's differ in two figures: ``timed_endpoints``
47,079 (37,812), since the shift mode now times the scan enable and the
capture paths, and ``exceptions`` 11 (12), one case analysis fewer.
Sign-off's slack in release 1.2's shift mode, SS / TT / FF: setup +4.686 /
+4.786 / +4.835 ns, hold +4.2 / +5.4 / +1.7 ps (the worst hold is a
functional path, ``u_apb_regs/cmd_wdata[0]``, at FF).

The scan enable's part of it, from ``scripts/scan_enable_timing.tcl`` on
run 18's ``build/pause`` (final SPEF, one corner a session; its whole-mode
worst equals sign-off's above):

====== ============================ ============================ ========================= =========================
Corner setup into clk (ps)          setup into pclk (ps)         hold into clk (ps)        hold into pclk (ps)
====== ============================ ============================ ========================= =========================
SS     +5,283.4                     +5,410.2                     +89.2                     +98.4
TT     +5,411.4                     +5,535.7                     +47.6                     +72.8
FF     +5,473.0                     +5,602.5                     +27.2                     +55.3
====== ============================ ============================ ========================= =========================

The least setup is at a clock gate's test enable in the residual register
file (``u_residual_rf/g_group[6].u_gate/u_icg_clone2/SE`` at SS), the least
hold at the SE pin of a channel-table register
(``u_apb_regs/g_chan[85].entry_value[3]``).

The release bars on the same build (``signoff run
signoff/acacia_mpr_pause.toml --release --out build/signoff/pause_release``),
19:13 to 19:37::

    SIGNOFF PASS acacia_mpr_pause: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS  faults       62 of 62 items passed, 542 s
    PASS  record       18 of 18 items passed, 0 s

with the record within tolerance of run 18's ``runs/signoff.csv``.

Not run
-------

- The scan test patterns of chains 4 and 10 were not generated again; the
  scan shift check simulates every chain from the netlist.
- The router's 244 first-pass markers were not read one by one; the final
  route has none, and the routing, DRC (80 windows) and LVS checks pass.
