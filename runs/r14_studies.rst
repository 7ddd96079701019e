Run 14 studies: what the recovery flow was built from
=====================================================

Release 1.1 recovers area and power in the physical implementation alone.
The studies below decided each flow change before the release run
(``r14_recovery.rst``). They ran on this machine (15 cores), side by side, so
their stage times are not comparable with each other.

The reference build
-------------------

Release 1.0 was rebuilt first: a clean clone of d89897d, whose flow,
constraints and RTL equal 2334926's (``git diff 2334926 d89897d`` touches
the Makefile's view-arc and picture targets, scripts and records only), and an
empty build folder, with one ``make signoff`` on 8 threads. Its flow figures
equal run 13's: 5,571 hold buffers, the same clock latencies to 0.1 ps (clk
port registers 333.8 ps at SS and 204.3 at FF, pclk 342.1 and 196.3) and the
same view arcs (``scripts/check_interface.py`` on it: every figure within
0.05 ps of run 13's; with the fault ``view_insertion_moved`` planted in a copy
of its views, the check failed on the clk maximum insertion at FF, 236.3
against 216.3 ps). Every "release 1.0" figure below that run 13's record
does not give was read from this build. Its stage times, beside the studies:
synthesis 117 s, floorplan stages 58 s, global placement 520 s, stitching 9 s,
repair and detailed placement 62 s, tree 270 s, global route 489 s, detailed
route 1,101 s, ECO 1,511 s (the whole block routed again), hold 797 s, fill
37 s, final 137 s.

Hold cells by class and by the step that inserted them (``clock_report.tcl``
with ``CLOCK_HOLD_STEPS="cts 9663 groute 10062 eco 10781"``: release 1.0's
hold cells carry repair_timing's running number, and the stage logs give how
many each stage inserted: 4,528, 333, 706 and the hold stage's 4):

======== ===== ======== ==== ======== ==== ========== ===== ============
Step     Cells Area um2 Scan Crossing SRAM Functional Ports Unattributed
======== ===== ======== ==== ======== ==== ========== ===== ============
tree     4,528 330.28   3503 337      100  181        393   14
groute   333   24.28    241  44       3    21         23    1
ECO      706   51.47    542  0        99   41         18    6
hold     4     0.29     0    4        0    0          0     0
all      5,571 406.32   4286 385      202  243        434   21
======== ===== ======== ==== ======== ==== ========== ===== ============

All but four are BUFx2. Power by group in the workload at TT
(``scripts/power_groups.py`` on sign-off's instance table): clock tree with
its dummy loads 7.87 mW (2,140 cells), clock gates 0.14, registers 6.30, hold
cells 0.10, other logic 4.61, standard cells 19.03 mW; the SRAMs' Liberty
power 14.44 mW, to which sign-off adds the limits' 12 mW of macro power.

Scan hops and the hold they need
--------------------------------

``scripts/scan_hop_hold.tcl`` on the reference build (final SPEF, one corner
a session) gives each scan hop's hold slack with and without the hold cells
on its worst path. In ``func`` (scan hops are timed there too):

====== ===== ================ ============ ======================= ==========================
Corner Hops  Hops with cells  Hold cells   Worst slack (ps)        Under 5 ps with / without
====== ===== ================ ============ ======================= ==========================
SS     9,047 2,933            4,347        12.5                    0 / 366
TT     9,047 2,933            4,347        12.3                    0 / 1,576
FF     9,047 2,933            4,347        2.4                     1 / 2,278
====== ===== ================ ============ ======================= ==========================

So release 1.0's 4,347 cells on those hops mend 2,278 hops that would miss
the final stage's margin at FF without them. In ``shift`` the script times
only 3,333 hops (FF: 0 under 5 ps with their cells, 45 without): OpenSTA
passes no clock edge through a clock gate whose SE is held at 1, so the
registers behind the 217 gates are untimed there. Sign-off times them; this
script's shift figures are therefore not a measure of those hops.

Why the hops miss hold was read on the tree stage of release 1.0's
placement and tree, built without dummy loads, before any repair: each hop
classed by whether the two registers share a leaf net, the leaves share a
parent, or the branches part higher (worst hold slack of the SI pin, both
corners loaded):

============================ ===== ================ ===================
Hop                          Hops  Mean slack (ps)  Under the 10 ps margin
============================ ===== ================ ===================
one leaf net                 2,711 21.9             0
leaves of one parent         1,405 19.4             20
farther apart                4,907 7.3              3,002
============================ ===== ================ ===================

Among the far hops, those whose capturing register is clocked 0 to 5 ps
earlier than the launching one still had a median slack of 8 ps, and those
clocked 10 to 15 ps earlier 12 ps: the OCV derates on the unshared part of
the two clock paths, not the arrival difference, decide. Ordering by arrival
alone (release 1.0: windows of 12 flops, latest to earliest) does not remove
far hops, and a zigzag order by arrival in blocks of 12 (up through every
other flop, down through the rest) left 4,790 hops capturing later and 305
climbing more than 12 ps, no better.

Scan order
----------

On the tree of the leaves of 30 (below), the order of each clock run of a
chain was tried along the clock tree (``flow/scan_order.tcl``), counting
hops between farther branches and the hop length; the figures are the sum
over the 16 chains:

===================================== =========== ============
Order                                 Far hops    Hops (um)
===================================== =========== ============
placement order (the stitch)          4,958       18,450
along the tree, whole runs            1,253       63,030
along the tree, windows of 24         3,252       27,889
along the tree, windows of 48         2,856       35,136
along the tree, windows of 96         2,348       46,732
greedy, lookahead 12                  3,086       24,483
greedy, lookahead 24                  2,727       28,209
greedy, lookahead 48                  2,281       37,488
greedy, lookahead 96                  1,923       48,163
===================================== =========== ============

The greedy order takes, among the first registers of the run not yet in the
chain, the nearest on the last one's leaf net, else on a leaf of the same
parent, else the first in placement order. Release 1.0's order ran 30,500 um
of hops. Whole runs along the tree cost 72 ps of setup at the tree stage
(worst +7.3 ps against +79.7 with a lookahead of 24), since each register's
output also drives its hop: a long hop slows its functional paths. A
lookahead of 48 cost 22 ps there (+58.0), which the tree stage's repair won
back (+79.6 after it, as release 1.0's +80.0), and was taken.

Clock tree
----------

Tree-stage runs on the reference build's placement (3 threads), judged by
``scripts/tree_report.tcl`` (the clock group's power at TT with the
constraints' default activity, on placement parasitics) and by the clk port
registers' mean latency at SS:

====================================== ======= ====== ========== ============
Tree                                   Buffers Dummy  Clock (mW) clk ports (ps)
====================================== ======= ====== ========== ============
release 1.0 (reference, after repair)  1,441   653    9.24       397.6
no dummy loads                         1,444   0      7.87       391.5
no dummy loads, leaves 20 within 50 um 1,069   0      5.90       400.1
no dummy loads, leaves 30 within 60 um 1,013   0      5.62       398.5
BUFx4 and BUFx8 only, leaves 20 / 50   n/a     0      n/a        416.3
BUFx4 and BUFx8 only, leaves 30 / 60   n/a     0      n/a        413.0
====================================== ======= ====== ========== ============

Release 1.0's tree put about eight registers on a leaf (1,056 leaf nets,
mean 8.6 sinks). The buffer lists without BUFx12 built a later tree, which
root delays cannot bring back, so the list stays. The tree with leaves of up
to 30 was taken. The two trees without BUFx12 also stopped the repair after
them with a segmentation fault (RepairDesign::repairDriver,
dbModITerm::getParent) in the tree's session; the tree stage was therefore
split, the repair running in a session of its own on the saved tree, where
it ran on every tree tried.

Hold repair
-----------

Tree stage on the chosen tree, scan order and 8 threads unless noted
(endpoints under the margin before the repair, cells inserted, worst setup
after the stage's repair):

=========================================== ========= ====== ======= ==========
Repair                                      Endpoints Cells  Cell    Setup (ps)
=========================================== ========= ====== ======= ==========
release 1.0: BUFx2, 10 ps                   3,317     4,528  BUFx2   +80.0
lookahead 24, all HB free, 10 ps (4 thr.)   2,544     2,580  HB4     +36.0
lookahead 48, HB1-HB2 free, 10 ps (3 thr.)  2,093     2,355  HB2     +23.8
lookahead 48, all HB free, 5 ps (3 thr.)    1,511     1,534  HB4     +35.4
two passes, HB1 inside, 5 ps                1,476+96  2,155  HB1     +79.6
two passes, HB2 inside, 5 ps                1,476+96  1,892  HB2     +79.6
=========================================== ========= ====== ======= ==========

With the hold cells free for every path, the worst setup after the repair
was a port path: ``m_axis_tready`` to ``u_sequencer/stage_word[0][66]`` with
an HB4xp67 of 93 ps at SS on the input. Hold cells on port paths also move
the view arcs. The repair therefore runs in two passes (``flow/repair.tcl``):
paths inside the block with one hold cell kind, port paths afterwards with
the flow's own buffers as in release 1.0 (96 port endpoints, 245 BUFx2). The
repair takes the allowed hold cell with the most delay for its area; of the
single kinds, HB2xp67 (16 ps at FF in BUFx2's 0.073 um2) needed 1,647 cells
for the 1,476 endpoints inside the block against HB1xp67's 1,910 (10 ps in
0.058 um2), for 120 against 111 um2, and was taken.

The hold margin of the tree, global-route and ECO stages went from 10 to
5 ps, the final stage's. The measured reason: on the reference build, of the
6,080 direct scan hops (no hold cell on the SI net at the tree stage or at
the end), the final extracted slack less the tree stage's estimate had a
mean of -0.34 ps, a 1st percentile of -4.37 ps, a 0.1th of -9.09 ps and a
worst of -12.23 ps; none of the 1,075 hops with 5 to 15 ps at the tree
stage ended under 5 ps. The ECO stage, on extracted parasitics, and the hold
stage mend the few that drift further, and a cell placed at the tree stage
is never taken out. The ECO stage's margin covered the whole-block reroute
that release 1.0 ran there; its route is now incremental.

What was not run
----------------

- The studies ran side by side on 3 or 4 threads, and the tree variants
  without BUFx12 were not repaired; their figures judge the tree stage only.
- No downsizing or threshold-voltage swap was tried (design review R26).
- The hop length's cost in power was not measured apart from the run.
