Run 14: release 1.1, area and power recovery
=============================================

Run 14 builds release 1.1: a clean clone of 72d3f29 and an empty build
folder, then::

    make signoff RECORD=--record

in one invocation on 8 threads. The RTL, the testbench and the test cases
are release 1.0's (the lock: ``signoff lock`` gives LOCK PASS); the outline,
the macro places and orientations, the pins and the supply grid are the
flow's release 1.0 stages, unchanged. What changed is the implementation
after placement, each change decided at the tree or global-route stage by
the studies in ``r14_studies.rst``:

- spare cells: a new stage, ``3_3_spares``, places 35 groups over the L
  before the tree (``doc/integration.rst``, Spare cells);
- the clock tree: no dummy loads, leaves of up to 30 registers within 60 um,
  and delay buffers at each clock's root that bring the port registers' mean
  latency back to release 1.0's at the tree stage (``flow/tree.tcl``); the
  repair after it runs in a session of its own (``flow/cts.tcl``);
- the scan order: each clock run of a chain along the clock tree, greedily
  within a lookahead of 48 flops, in place of release 1.0's windows by clock
  arrival (``flow/scan_order.tcl``);
- hold repair in three passes (``flow/repair.tcl``): paths inside the block
  with the kit's HB2xp67 hold cell at 5 ps, then input and output port paths
  with the flow's buffers at release 1.0's 10 ps; each cell renamed by the
  stage that inserted it;
- the ECO stage routes the whole block again, as in release 1.0: the
  incremental route that was tried did not finish clean (below, ECO route).

The run began at 05:59:19 and ended at 08:00:44 (121.4 minutes), with exit
status 2 and::

    SIGNOFF FAIL acacia_mpr (not signed off): 28 passed; failed: faults; not applicable: lock, antenna, rebuilt, levels, record

Two commits that changed only check scripts, fault builds and the open items
were pulled into the clone during the run; no stage's inputs changed, so no
stage ran again. 2c94a2b (the routed floorplan check and the scan shift
leave the spare flops out of the chain counts) came in during the hold stage,
before the own checks; without it both checks failed on the candidate build
with the 35 spare flops on no chain. e102730 (two fault builds step over the
spare cells' do-not-touch mark; the interface fault's open row) came in as
the sign-off run started.

Own checks: 10 of 11 passed; ``check-interface`` failed (Interface, below).
Sign-off: every check passed but ``faults``, 24 of 26: the build of
``spare_flop_clocked`` still stopped on the spare tie net's do-not-touch mark
(ODB-0372; fixed in 1f42809, below), and ``view_insertion_moved`` cannot be
shown, since the interface check fails without it. The frozen check passed 3
of 3 (pins, pin order, outline against release 1.0's), the goals 5 of 5
(throughput, die area, cell area, power, standard-cell power), equivalence,
rtl (30 of 27,931 compare points on 20,000 random cycles), gate-level
simulation, structure, DRC in its 80 windows, LVS, IR and power. The record
check wrote the run's figures to ``runs/signoff.csv``.

Release bars
------------

``signoff run signoff/acacia_mpr.toml --release --out build/signoff/release``
on the same build, started at 07:31:17 once the views existed, beside the
end of the make, ended at 07:54:50::

    SIGNOFF FAIL acacia_mpr (not signed off): 28 passed; failed: faults, record; not applicable: lock, antenna, rebuilt, levels

Its faults check ran after e102730 came in: 24 of 26, the same two as above.
Its record check compared with release 1.0's ``runs/signoff.csv``, since
the make had not yet written run 14's: cell area 9,879.2 against 10,232 um2,
power 41.804 against 45.46 mW, and the new figure
``standard_cell_power_mw``, failed as moved.

A second ``--release`` run on the same build, with run 14's record and
1f42809 in the clone (``--out build/signoff/release2``), 08:04:08 to
08:24:10::

    SIGNOFF FAIL acacia_mpr (not signed off): 29 passed; failed: faults; not applicable: lock, antenna, rebuilt, levels

Its faults check passed 25 of 26, ``spare_flop_clocked`` among them; only
``view_insertion_moved`` failed, because its command fails without the fault
(the interface check on the clean candidate). The record check passed 18 of
18 against run 14's ``runs/signoff.csv``. The release bars stay unmet by the
interface alone.

Targets
-------

Release 1.1's targets against release 1.0 (run 13), and the figures that
must not move:

======================================== ========================== ===================== ==============================
Figure                                   Release 1.0 (run 13)       Target                Run 14
======================================== ========================== ===================== ==============================
hold cells, by the step that inserted    5,571, 406.3 um2           at most 2,500 and     2,358, 172.4 um2: met
them, any kind                                                      200 um2
``cell_area_um2``, spare cells included  10,232.1 um2               at most 9,925 um2     9,879.2 um2: met
``power_mw`` in the workload at TT       45.46 mW                   at most 43.2 mW       41.80 mW: met
standard cells                           19.02 mW                   at most 16.76 mW      15.37 mW: met
``clock_power_mw``                       8.02 mW                    none                  4.37 mW
spare cells                              none                       about 0.5%            35 groups, 47.97 um2,
                                                                                          0.49% of the cell area
clk skew, underated, SS / FF             70.4 / 55.5 ps             none                  80.6 / 66.0 ps
clk neighbour skew (within 5 um),        64.6 / 14.6 ps at SS,      reported              69.9 / 18.8 ps at SS,
largest / mean of each register's        52.0 / 11.8 ps at FF                             56.6 / 15.0 ps at FF
clk port registers, mean latency         333.8 / 204.3 ps           within 10 ps          327.3 / 201.5 ps: met
SS / FF
pclk port registers, mean latency        342.1 / 196.3 ps           within 10 ps          346.9 / 198.9 ps: met
SS / FF
view arcs (``scripts/view_arcs.py``)     run 13's table             every arc and the     10 ends of ranges moved by
                                                                    maximum insertion     10.2 to 26.2 ps: not met
                                                                    within 10 ps          (Interface, below)
IR drop, VDD / VSS                       13.23 / 10.34 mV           no higher             9.01 / 8.53 mV (1.29% / 1.22%): met
ECO route                                whole block, 2,864 s       only what changed     whole block: not met (ECO
                                         (run 13)                                         route, below)
======================================== ========================== ===================== ==============================

The release-1.0 neighbour skew was read from the reference build
(``r14_studies.rst``), whose clock report equals run 13's.

Hold cells
----------

``make clock-report`` (``scripts/clock_report.tcl``), each cell charged to
the worst hold path through it; release 1.0's figures are the reference
build's (``r14_studies.rst``, The reference build).

================ ============== =============== ===============================
Class            Release 1.0    Run 14          Run 14 by step: tree / groute /
                                                ECO
================ ============== =============== ===============================
scan shift hops  4,286          1,544           1,309 / 135 / 100
clk and pclk     385            236             227 / 9 / 0
under the tester
clock
SRAM inputs      202            0               0 / 0 / 0
other functional 243            116             90 / 18 / 8
ports            434            418             299 / 30 / 89
no endpoint      21             44              21 / 23 / 0
found
all              5,571          2,358           1,946 / 215 / 197
area (um2)       406.32         172.38          142.34 / 15.67 / 14.36
================ ============== =============== ===============================

By kind: 1,940 HB2xp67_ASAP7_75t_L (the first pass, inside the block) and
413 BUFx2_ASAP7_75t_L, 4 BUFx6f and 1 BUFx12f (the port passes, and cells
that later repairs resized); release 1.0: 5,567 BUFx2 and 4 larger buffers.
The hold stage found no endpoint under 5 ps and inserted none (release 1.0:
4). The SRAM inputs need no hold cell now: their clock taps arrive 33.7 ps
earlier at SS (mean 240.9 against 274.6 ps), since the taps hang three
levels above a leaf of a shallower tree.

The scan hops in ``func`` (``scripts/scan_hop_hold.tcl``, final SPEF, one
corner a session), against the reference build of release 1.0:

====== =============================== ============================ =============================
Corner Hops with hold cells (cells)    Under 5 ps without the cells Worst slack with them (ps)
====== =============================== ============================ =============================
SS     1,422 (1,586); 1.0: 2,933       203; 1.0: 366                5.0; 1.0: 12.5
       (4,347)
TT     1,422 (1,586)                   851; 1.0: 1,576              6.0; 1.0: 12.3
FF     1,422 (1,586)                   1,237; 1.0: 2,278            4.4; 1.0: 2.4
====== =============================== ============================ =============================

The order along the clock tree halved the hops that need a cell at FF, and
each needs fewer cells: 1.1 cells a hop against 1.5.

Endpoints by the step of the repair (tree stage, on placement parasitics): 1,476
endpoints inside the block under 5 ps (1,647 HB2xp67), 105 input port
endpoints under 10 ps (299 BUFx2), no output port endpoint under 10 ps;
global route 178 (185) and 30 (30); ECO, on extracted parasitics, 135 (108)
and 65 (89).

Power by group
--------------

``scripts/power_groups.py`` on sign-off's instance table (the workload at
TT; release 1.0's from the reference build):

================ ===================== =====================
Group            Release 1.0 (mW)      Run 14 (mW)
================ ===================== =====================
clock tree       7.870 (2,140 cells)   4.233 (1,013 cells)
clock gates      0.138                 0.138
registers        6.301                 6.356
hold cells       0.104                 0.032
spare cells      none                  0.000
other logic      4.612                 4.608
standard cells   19.025                15.368
SRAMs, Liberty   14.436                14.436
================ ===================== =====================

Sign-off's ``power_mw`` adds the limits' 12 mW of SRAM macro power to the
table's SRAM row. The clock tree's internal power fell from 4.79 to 1.89 mW
and its nets' switching from 3.08 to 2.33 mW. The registers drew 0.05 mW
more, from the slower slews of the larger leaves. The spare cells' inputs
are tied, so they draw leakage only (under 0.001 mW).

Clock tree
----------

``scripts/tree_report.tcl`` on the final database and SPEF:

============================ ============================== ==============================
Figure                       Release 1.0 (reference build)  Run 14
============================ ============================== ==============================
clock buffers                1,441: 896 BUFx12, 534 BUFx8,  1,013: 832 BUFx12, 170 BUFx8,
                             11 BUFx4                       11 BUFx4
dummy loads                  653 (inverters and buffers)    0
clock gates                  217 ICGx2                      217 ICGx2
cells by level from the      1: 3, 2: 5, 3: 5, 4: 38,       1: 3, 2: 5, 3: 5, 4: 35,
port (gates included)        5: 138, 6: 185, 7: 456,        5: 135, 6: 175, 7: 472,
                             8: 639, 9: 146, 10: 27,        8: 179, 9: 154, 10: 51,
                             11: 16                         11: 16
nets with register or SRAM   1,056, mean 8.6, max 30        681, mean 13.3, max 33
sinks
clock group at TT, default   9.00 mW                        5.36 mW
activity
============================ ============================== ==============================

The clk and pclk roots took no and six delay buffers (``clk_delay_*``,
``pclk_delay_*``): the tree without dummy loads and with leaves of up to 30
registers arrived at the clk port registers at 398.5 ps at SS on placement
parasitics against release 1.0's 397.6 ps at the same stage.

Clock latency (``make clock-report``, underated, min / mean / max and skew,
ps), against run 13:

====== ===== ============================== ==============================
Corner Clock Run 13, every register         Run 14, every register
====== ===== ============================== ==============================
SS     clk   302.7 / 334.4 / 373.1, 70.4    285.0 / 326.6 / 365.6, 80.6
TT     clk   222.4 / 248.9 / 279.5, 57.1    207.3 / 243.4 / 277.2, 69.8
FF     clk   176.2 / 201.0 / 231.7, 55.5    163.9 / 196.8 / 229.9, 66.0
SS     pclk  334.8 / 343.0 / 348.7, 13.9    339.2 / 347.2 / 355.3, 16.1
FF     pclk  189.6 / 196.7 / 202.9, 13.2    191.9 / 198.6 / 207.5, 15.7
====== ===== ============================== ==============================

Interface
---------

``scripts/check_interface.py`` (own check ``check-interface``) failed:

============================ ============ =========== ============== ==========
Figure                       Corner       Run 13 (ps) Run 14 (ps)    Moved (ps)
============================ ============ =========== ============== ==========
clk port registers, mean     SS / FF      333.8/204.3 327.3 / 201.5  -6.5/-2.8
pclk port registers, mean    SS / FF      342.1/196.3 346.9 / 198.9  +4.8/+2.6
clk max insertion            SS / TT / FF 330.8/255.1 323.0/252.5/   -7.8/-2.6/
                                          /216.3      214.4          -1.9
pclk max insertion           SS / TT / FF 310.0/232.9 315.4/237.6/   +5.4/+4.7/
                                          /188.3      192.5          +4.2
shape setup, least / most    SS           -169.0 /    -162.5 /       +6.5 /
                                          -137.5      -121.4         +16.1
shape setup, least / most    TT           -137.1 /    -130.2 /       +6.9 /
                                          -114.2      -104.0         +10.2
shape setup, least / most    FF           -115.7 /    -109.0 / -92.6 +6.7 / +6.1
                                          -98.7
shape hold, least / most     SS           166.7/201.6 147.5 / 194.8  -19.2/-6.8
shape hold, least / most     TT           133.5/158.4 120.7 / 151.7  -12.8/-6.7
shape hold, least / most     FF           113.5/135.7 105.8 / 129.8  -7.7 / -5.9
``s_axis_tready`` clock to   SS           453.1/462.0 426.9 / 436.3  -26.2/-25.7
output, least / most
``s_axis_tready``            TT           335.1/337.1 314.6 / 316.9  -20.5/-20.2
``s_axis_tready``            FF           265.5/265.5 248.5 / 248.6  -17.0/-16.9
============================ ============ =========== ============== ==========

The minimum insertion (not judged): clk 148.5 / 118.7 / 101.3 ps and pclk
292.7 / 217.1 / 173.7 ps at SS / TT / FF (run 13: 154.1 / 123.5 / 105.5 and
289.2 / 214.7 / 171.8).

The cause: the root delay restored the mean latency of all 204 clk port
registers, but the shape port's registers in the input queue moved earlier
than the rest. Underated at SS on the final SPEF, the register that launches
``s_axis_tready`` (``u_input_queue/s_axis_tready$_SDFF_PN0_``) is clocked at
297.6 ps against 325.1 ps in release 1.0, and the 49 registers that capture
the shape inputs at 294.4 / 302.2 / 316.1 ps against 308.9 / 314.6 / 317.0.
The mean of all 204 moved 6.5 ps, so the other port registers (APB and the
result port) moved about 5 ps on average. A root delay moves every register together and cannot mend
this; it needs the tree to keep the input queue's registers at release 1.0's
latency (for instance a root target for the shape port's registers, with
the other ports held within 10 ps), or the shape port's registers on leaves
of their own. That needs another tree and so another whole run, which did not
fit this session. Release 1.1 is therefore not released: the block is built
by run 14 with the interface moved, and not signed off.

Stage spread and timing
-----------------------

``scripts/stage_spread.tcl`` on the final database and SPEF (ps, clock
977.5 ps; run 13's in brackets):

=================== ================ ==================================================
Stage               Routed           Worst endpoint
=================== ================ ==================================================
residual load       810.9 (815.2)    ``u_residual_rf/g_group[3].group_taps[29]``
operand fetch       781.9 (763.6)    ``u_residual_rf/g_broadcast[6].broadcast_q[16]``
multiply            820.1 (822.4)    ``u_lane_array/g_lane[0].u_lane/product_i[16]``
accumulate          810.9 (814.8)    ``u_lane_array/g_lane[0].u_lane/snapshot_i[16]``
power               831.7 (825.1)    ``u_peak_search/power_vector0[0][40]``
pair                785.4 (762.5)    ``u_peak_search/pair_power[0][87]``
compare             727.1 (714.9)    ``u_peak_search/peak_power[47]``
divide              784.1 (790.1)    ``u_scale_subtract/divide_remainder[0][7]``
amplitude           707.0 (709.4)    ``u_scale_subtract/amplitude_q[4]``
update fetch        673.8 (667.4)    ``u_template_store/g_buffer[0].shifted[7]``
update multiply     816.7 (829.1)    ``u_scale_subtract/update_residual_q[1][11]``
update subtract     810.9 (815.2)    ``u_residual_rf/g_group[3].group_taps[29]``
spread              157.9 (161.7)    limit 195.5 ps
=================== ================ ==================================================

Sign-off's slack: setup func +84.9 / +166.2 / +210.8 ps at SS / TT / FF
(run 13: +100.9 / +207.1 / +247.8), shift +4.685 ns at SS; hold func +5.0 /
+6.0 / +4.4 ps and shift +5.0 / +6.0 / +2.5 ps (run 13: +12.5 / +12.3 / +8.3
in both). The worst setup at SS is now the ``m_axis_tready`` input into the
result buffer's chip enable (``u_sequencer/u_result_buffer/u_ram/ce_in``):
that SRAM's clock arrives earlier than in release 1.0 (its tap hangs three
levels above a leaf of the shallower tree), and the path carries the port
pass's hold buffers. The hold keeps less slack since the paths inside the
block are repaired to 5 ps, not 10. The clk
port skew is 32.7 ps (limit 48.9; run 13: 30.2) and the clock slew 56.8 ps
(limit 60; run 13: 43.9), the larger leaves' slower edges. SLVT 13.36% of the
cells (run 13: 12.79%). Scan: 16 chains of 565 to 570 flops, 9 lockup
latches, 35 spare flops outside them; shift of every chain and a capture
with 0 mismatches.

ECO route
---------

Release 1.1 targets an ECO stage that routes only what changed, so that
later changes can be made in the metal layers alone. It was tried on the
candidate build of this flow (the tree stage's hold repair then in two
passes at 5 ps; otherwise this run's flow, 8 threads):

- The ECO's repair changed 1,768 nets; only their wires were destroyed, and
  ``detailed_route`` kept every other wire. It stopped in its second pass on
  ``[ERROR DRT-1231] Pin u_scale_subtract/divide_remainder\[0\]\[12\]$_DFFE_PP_/SE
  does not have access point``, a flop that the repair did not touch. The
  Tcl error carried only the code; the router's printed messages name the
  pin.
- With the nets of every cell abutting a changed cell in its row destroyed
  as well (1,895 more, 3,663 in all), it stopped on the same pin. With that
  pin's net (``net5017``) destroyed too, the route ran to its end after
  1,357 s but left 959 markers (518 Lef58EolKeepOut, 149 shorts, 93
  end-of-line spacing, 74 rechecks, 69 metal spacing, 30 Lef58Enclosure on
  M1, 21 cut spacing, 5 cut shorts), which its last passes no longer
  changed.

Release 1.0's whole reroute took 1,511 s on the reference build (beside the
studies; 2,864 s in run 13 on a slower machine). Since the incremental route
did not end clean, the ECO stage routes the whole block again as in release
1.0 (``flow/eco.tcl``), and its time is below. A metal-only change on the
released block is therefore not shown: the target stays open.

Stage times
-----------

Seconds (``build/flow/logs/*.time``), run 14 beside the candidate build and
CI, against the reference build of release 1.0 (beside the studies):

=================================== ========= =========
Stage                               Ref. 1.0  Run 14
=================================== ========= =========
synthesis                           117       137
floorplan stages                    58        58
global placement                    520       672
stitching                           9         9
repair and detailed placement       62        65
spare cells                         none      9
tree (release 1.0: tree and repair) 270       171 + 188
global route                        489       555
detailed route                      1,101     1,240
ECO (whole block routed again)      1,511     1,411 (its route 1,102)
hold                                797       92
fill                                37        34
final                               137       142
=================================== ========= =========

The hold stage found nothing to mend and ended after reading the ECO's
parasitics. The hand-off views took 16 s, the two SDC sessions 98 and 71 s,
and the three Liberty views 71, 62 and 62 s.

What was not run or not checked
-------------------------------

- The interface is not mended: release 1.1 is not released (Interface,
  above). The fault ``view_insertion_moved`` cannot be shown on this build,
  since its check fails without it; its row stands in ``signoff/pending``.
- The ECO stage still routes the whole block; a metal-only change was not
  made or routed on this block (ECO route, above).
- No downsizing or threshold-voltage swap was made (design review R26); the
  setup slack that the stages spend by class was not tabled.
- ``scripts/scan_hop_hold.tcl`` was run on run 14 in ``func`` only; in
  ``shift`` it does not time the registers behind clock gates
  (``r14_studies.rst``).
- The drc check reads 80 of the die's 400 windows, as the sign-off tool
  samples a die of this size.
- The SRAMs have typical Liberty only: their timing at SS and FF, their power
  and so the IR drop are estimates, and their cells are empty in the GDS.
