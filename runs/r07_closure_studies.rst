Run 7 studies: hold, slew, DRC and the supply grid on run 6's block
===================================================================

Before the RTL of the least-squares amplitude was placed, each class of
violation that run 6 left was studied on run 6's own databases (RTL f814aa5),
and the fixes went into the flow. The figures below come from those studies,
not from a run of the frozen RTL; the runs table gives the routed run of the
frozen RTL.

Clock tree and hold buffers after run 6
---------------------------------------

Run 6 ended with 9,315 hold buffers, 12.3% of its 75,686 standard cells
(9,296 from the tree stage, 19 from global route). We charged each buffer to
the worst hold path through it with ``scripts/clock_report.tcl`` on the run 6
databases. Three classes held almost all of them: scan shift hops (5,749 at the
tree stage), paths between clk and pclk under the tester clock (1,658) and SRAM
inputs (1,385).

The scan hops were mostly not a skew problem. Of 7,819 flop-to-flop hops in
run 6's tree database, 7,108 launch and capture within 10 ps of each other at
FF, and 3,836 of those still got buffers. A direct QN to SI hop between flops
on equal clocks has about 12 ps of hold slack at FF (28 ps clock to QN, 4.6 ps
SI hold, 8 ps uncertainty, about 3 ps of derate left after CRPR), and the tree
stage repaired hold to a 15 ps margin::

    28.1  235.1 v u_peak_search/power_carry[0][74]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    12.2  247.3 v hold11616/Y (BUFx2_ASAP7_75t_L)
   -25.2  218.2   clock reconvergence pessimism
    24.6          slack (MET)

The pclk tree arrived 131 ps (SS) ahead of the clk tree. The SRAM clock pins sat
on register leaves, so their 50 ps Liberty hold was bought with buffers on
every input bit, although the paths into and out of the SRAMs had 145 ps to
677 ps of setup slack at SS.

Changes in the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~

* pclk gets BUFx4 delay buffers at its root until its mean register latency at
  SS meets that of clk: 6 buffers, 241.3 ps to 379.3 ps against 371.7 ps.
* After the tree, each clock run of a scan chain is cut into windows of 12
  flops in chain order, and each window is ordered from the latest clock to the
  earliest. Hops that capture later than they launch went from 3,893 to 651,
  and the hop length from 17.2 mm to 28.3 mm. The first window opens on its
  earliest flop, for the scan input's hold. The chain rules are unchanged, and
  ``check_scan.tcl`` passes on the reordered tree databases (runs A, C, E).
* Each SRAM is clocked from three levels above its nearest register leaf,
  through a BUFx4 of its own. Hung directly on a trunk net (runs C and D), its 25 fF
  clock pin slowed every register below and raised the register skew from
  80.3 ps to 88.6 ps at SS.
* Hold is repaired to 10 ps at the tree stage, the margin of global route,
  instead of 15 ps. With no margin at the tree (run A), global route found
  2,517 endpoints under its 10 ps margin, against 19 in run 6, and its hold
  repair on global-route parasitics had not ended after 25 minutes.
* ``repair_design`` takes ``-slew_margin 20 -cap_margin 20`` at the tree and
  global-route stages. On ``u_residual_rf/net4802`` (BUFx10, 90 loads) the slew
  at ``u_residual_rf/_08594_/B`` reads 338.6 ps at SS on global-route
  parasitics of run 6 and 407.1 ps at sign-off, a ratio of 1.20, so a margin
  of at least 16.8% is needed.

Runs
~~~~

Every run starts from the run 6 ``3_place.odb`` on 2 threads, two runs side by
side. A has the pclk delay and the scan order, with no hold margin at the tree.
B is A with the old 15 ps margin. C is A with each SRAM hung directly two
levels above its leaf. D is C with the 10 ps margin and the chain head rule. E
is D with the SRAM clock buffers and three levels, and is the flow as it
stands. Figures are from ``clock_report.tcl`` on placement parasitics with
clock wires on M5, as the tree stage estimates them, and the merged flow
constraints (slack in ps).

========================= ====== ====== ====== ====== ====== ======
Tree stage                Run 6  A      B      C      D      E
========================= ====== ====== ====== ====== ====== ======
Hold buffers              9,296  1,987  6,746  1,396  3,864  3,668
Scan shift hops           5,749  563    --     708    2,749  2,752
clk and pclk              1,658  141    --     146    298    309
SRAM inputs               1,385  940    --     121    250    142
Other functional          25     3      --     24     50     5
Ports                     479    340    --     396    515    460
clk skew SS / FF          80.3   80.4   --     --     88.6   72.7
                          44.3   44.3          --     59.4   34.2
Setup WNS SS              -1.2   -1.2   -1.4   -1.2   -1.1   -1.1
Setup TNS                 -3.6   -3.6   -4.4   -3.6   -4.1   -4.1
Hold WNS SS               18.7   0.0    --     -0.7   8.3    12.7
Hold WNS FF               11.6   -5.9   9.9    -2.8   5.5    4.5
========================= ====== ====== ====== ====== ====== ======

B's class figures were lost to a failed report and are not given. Run 6's
figures on its own global-route database (global-route parasitics) are 9,315
buffers with 5,829 on scan hops, 1,665 between clk and pclk, 1,316 on SRAM
inputs, 25 functional and 480 on ports, and on its final database with
extracted parasitics 5,684, 1,665, 1,461, 25 and 480.

========== ======================== ========================
Latency    Run 6 tree stage (ps)    E (ps)
========== ======================== ========================
clk SS     324.5 / 371.2 / 404.8    336.9 / 376.5 / 409.5
clk FF     165.0 / 187.9 / 209.3    172.5 / 190.9 / 206.7
pclk SS    232.9 / 240.1 / 243.9    371.8 / 379.1 / 383.0
pclk FF    115.7 / 120.1 / 122.4    186.4 / 191.0 / 193.1
SRAM SS    334.9 / 380.6 / 404.8    266.7 / 327.3 / 350.7
========== ======================== ========================

(minimum / mean / maximum at the register clock pins.)

Most of the hold buffers that remain are on scan hops and are there for the
10 ps margin, not for skew. Lowering that margin needs the difference between
global-route and extracted hold slack on short hops, which we did not measure.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

* No global-route figures of the new flow exist. E's and D's global routes
  were stopped in pin access and A's in hold repair.
* Timing was read with the merged flow constraints only, not with the
  functional and shift mode files of sign-off.
* No detailed route and no sign-off run of the changes.
* The slew margin rests on one net. The capacitance margin was set equal to
  the slew margin without its own figure.
* Clock-gate levels in the tree were not balanced.

Post-route ECO on run 6
-----------------------

Run 6's routed block missed hold by 20.9 ps at SS and 10.0 ps at FF (scan_in[15] to
u_apb_regs/g_chan[14].entry_value[6]/SI), and one BUFx10 net in u_residual_rf with 90 loads reached 407 ps of slew at
SS against 320 ps. The flow repairs on global-route parasitics only, so these were first seen on extracted wires. A new
stage, 5_3_eco, now repairs on extracted parasitics between detailed route and fill.

Why the first ECO broke the router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We reran the first ECO's steps unchanged on run 6's 5_2_route.odb. They inserted 7 hold buffers (margin 5 ps), the
unlocked detailed_placement moved 2 routed cells, and 17 nets lost their wires. The router still went the same way as on
run 5::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 965566 violations.
        elapsed time = 00:04:30, memory = 12453.16 (MB).

So cell movement was not the cause. The cause is extract_parasitics in the same session, ahead of detailed_route. It
rewrites every net's wire in the database and drops the router's patches. Written before and after extraction in one
session, the DEF of 5_2_route.odb shrank from 93 MB to 52 MB and its RECT patches from 133,037 to 264. detailed_route
then reads the rewritten wires back and finds shorts across the whole block. The run was stopped at 30% of the first
iteration, so the crash (exit 139) itself was not reproduced. By then it was already using 12.5 GB, against a peak of 9.7 GB
for a whole route.

The ECO stage therefore extracts the routed block in a separate openroad session and reads only the SPEF, once for each
corner. Every cell that is not new or resized is LOCKED around detailed_placement. Each net on a new, resized or moved
cell, or whose pins changed, loses its wire. The incremental global route then gives those nets new guides. With this
change the first iteration ended at 4,716 markers, fewer than a whole route's 19,811::

    [INFO DRT-0199]   Number of violations = 4716.
    [INFO DRT-0199]   Number of violations = 156.
    [INFO DRT-0199]   Number of violations = 132.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    router markers: 0

No DRT-1231 was seen.

Repair
~~~~~~

repair_design ran with 20% slew and capacitance margins, and repair_timing -hold with a 10 ps margin, both on the
extracted SPEF::

    [INFO RSZ-0034] Found 21 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 29 buffers in 20 nets.
    [INFO RSZ-0032] Inserted 71 hold buffers.
    nets routed again: 1793

The stage took 4,014 s at 4 threads with a peak of 11.0 GB. Detailed route took 57 minutes of that, 11 of them in pin
access, because the router's first iteration covers the whole block however small the change.

Results
~~~~~~~

The ECO's 5_3_eco.odb went through fill, final and the GDS merge unchanged, and the sign-off tool's slack, electrical,
routing and drc checks ran on that GDS and database. Run 6's column is its own sign-off. Slack is in ps and slew in ps
against a 320 ps limit.

============================  ========  ========  ======  ======  ======  =======
Figure                        Run 6 SS  Run 6 FF  ECO SS  ECO TT  ECO FF  Flow FF
============================  ========  ========  ======  ======  ======  =======
Setup WNS, func               25.0      210.5     24.2    145.8   210.5   210.5
Hold WNS, func                -20.9     -10.0     19.6    17.0    8.3     8.3
Hold WNS, shift               -20.9     -10.0     -0.8    0.0     -2.4    -7.4
Hold endpoints missed, shift  3         5         1       0       2       2
Output hold WNS, shift        43.3      7.5       39.1    17.8    5.4     n/a
Worst slew                    407       433       253     244     250     250
Slew pins over the limit      80        83        0       0       0       0
============================  ========  ========  ======  ======  ======  =======

Flow FF is the flow's own extraction of 5_3_eco.odb, timed at FF alone with the sign-off mode's SDC. At SS the flow read
24.2 ps setup, 19.6 ps hold in func and 253 ps slew, equal to sign-off. Only the reset paths in shift differ, where the
flow reads 5 ps worse than sign-off (-5.7 against -0.8 ps at SS). Run 6's flow extraction also matched its sign-off on
setup (25.03 ps) and slew (432.96 ps).

On the ECO's GDS and database, sign-off's routing check passed with 0 opens in 75,854 signal nets, 0 shorts and 0
rule violations. The drc check found 81 V1.M1.EN.1 markers near (70, 157) um, against 80 in run 6, in the 76 windows
that the deck read. This is the item already open from run 6, and the ECO did not cause it::

    PASS  routing      6 of 6 items passed, 2769 s
    OPEN  drc          3 of 4 items passed, 2644 s
    figures: wire_length_um=4.3621e+05 period_ns=0.9775 setup_slack_ns=0.024223 hold_slack_ns=-0.002357

Open items
~~~~~~~~~~

The flow's constraints drop the hold check from rst_n and presetn, but the shift mode keeps it, because test mode takes
both resets past their synchronizers. The ECO above therefore left the first synchronizer stage on rst_n at -0.8 ps (SS)
and -2.4 ps (FF) in shift mode at sign-off. Run 6's sign-off had -1.2 ps and -2.4 ps there. The electrical check now
finds no slew, capacitance or fanout violation, and asks only for its pending slew entry to be removed.

The stage now removes the two reset exceptions for its hold repair. On run 6's 5_2_route.odb that version found 62
endpoints and inserted 77 hold buffers with hold TNS at 0. Its detailed route, and the sign-off of its result, had not
finished when this record was written.

The crash of run 5's reroute (exit 139) was not reproduced, since the rerun of its steps was stopped at 30% of the first
iteration.

V1.M1.EN.1 on the routed block
------------------------------

Run 6 failed the sign-off drc check on a single rule beyond those that stock
ASAP7 blocks break::

    rule/V1.M1.EN.1  fail  80 of 'Min. enclosure of V1 by M1 on at least two opposite sides : 5nm & 2nm'
                           at (71.74, 156.95) in acacia_mpr, (70.06, 155.87) in acacia_mpr,
                           (68.77, 158.03) in acacia_mpr and 77 more; stock blocks have none
    the deck ran on 76 of the die's 380 windows; --seed draws others

The deck's two V1.M1.EN.1 lines alone, run with ``klayout -b`` on the whole
run 6 GDS (2 min 54 s, flat), give 139 markers. Every marker is the full 18 x
18 nm cut of a signal V1.

Where the markers are
~~~~~~~~~~~~~~~~~~~~~

Each marker was placed over run 6's final database: the instance whose box
holds it, the M1 pin shape under the cut, and the via that the router wrote
at that point of the net's wire.

========================  =====  ==============  ==============  =========================
Master                    Pin    Sampled (deck)  Whole GDS       Via master at the cut
========================  =====  ==============  ==============  =========================
ICGx2_ASAP7_75t_L         SE     43              74              via1_2_106_18_1_1_36_36
ICGx2_ASAP7_75t_L         ENA    36              64              via1_2_106_18_1_1_36_36
AND2x4_ASAP7_75t_SL       B      1               1               via1_2_106_18_1_1_36_36
========================  =====  ==============  ==============  =========================

The pins are vertical M1 bars 18 nm wide (ICGx2 ENA and SE are 129 nm long,
AND2x4 B is 93 nm long). In every case the cut sits on the M2 track nearest the
pin end, with its edge 1 nm inside the end, and the net leaves on horizontal M2
(in some cases through a VIA23 on the same point). The 60 markers near (70, 157)
um (55 of them in the sampled windows) are the channel clock gates of the APB
register block, which are placed as one cluster. The block has 218 ICGx2 cells, so 138 of their 436 enable pins are hit.

The via master is not the technology's VIA12. It is one of the four M1 to M2
vias that pdngen generated from the M2_M1 rule for the supply stacks from the
M1 rails to M9 (via1_2_1600, _978, _832 and _106), which are identical::

    - via1_2_106_18_1_1_36_36 + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2
      + CUTSPACING 18 18 + ENCLOSURE 0 0 2 0 ;

Its M1 pad is the cut itself, while VIA12 has 2 nm of M1 past the cut along
the pin::

    VIA VIA12 Default
      LAYER M1 ; RECT -0.009 -0.011 0.009 0.011 ;

The technology LEF gives V1 no enclosure rule, so the router does not know that
the supply via cannot be used at a pin end. The router reads the block's vias
with the technology's (``Number of vias: 44`` in its log is the 9 of the LEF
and the 35 of the block), and its pin access takes the supply via wherever
VIA12 fails its own M1 checks, as at a pin end. The cut is then left with 1 nm
of M1 on one end and none on the sides. In run 6, 44,447 of the 242,357 signal V1 cuts use the
supply via. Most of them lie inside a pin with enough metal around them, and
only the pin-end cases above break the rule.

Stock blocks are not known to break the rule. They have the same kind of supply
via (the platform's grid joins M1 and M2 followpins), but they do not
instantiate ICGx2 (the platform keeps ICG cells out of synthesis), and the ICGx2
ENA and SE pins are where pin access ends up on the last track. The gcd design was not routed for
comparison.

Fix
~~~

The detailed route stage stretches the M1 pad of every M1 to M2 block via to
1 um each way along the rail (``setXBottomEnclosure``) before the router reads
the database, and puts the pad back to zero after the antenna rounds. The
stretched pad lies inside the M1 rail for the supply stacks, but it would short
to neighbouring cell metal at any signal pin, so pin access is left with VIA12
alone. The stage then decodes every signal wire and stops with an error if any
via with M1 at the bottom is a block via. On run 6's routed database that check
fails as it should::

    Error: guard_test.tcl, 20 44447 signal vias on M1 use a supply via master

The cell lists are unchanged: ICGx2 is instantiated in the RTL, and its pins
do give VIA12 room on the inner tracks.

Pin access on run 6's 5_1_groute database with the stretched pads (4 threads,
11 min 16 s) still finds an access point for every pin::

    #stdCellValidViaAp     = 10799     (run 6: 10857)
    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 265187

Detailed route of run 6's 5_1_groute database with the changed stage (4
threads, started 04:42 on a shared machine), violations after each iteration
of the router:

=========  ======================  ======================
Iteration  Run 6 (8 threads)       Changed stage (4)
=========  ======================  ======================
0          13,809                  15,191
1          1,909                   2,662
2          1,378                   2,097
3          13                      54
4          3                       21
5          3                       21
6          0                       not finished at 06:51
=========  ======================  ======================

Not yet measured when this record was written: the result of the stage's pin
via check, the GDS, the rule alone on the whole GDS, and the sign-off drc
check on the fixed layout. The stock gcd design was not routed. The drc check
reads 76 of the die's 380 windows, so a clean result covers only that sample.


Run 7 then showed that the stretch breaks the supply grid as sign-off reads
it: the vias keep their stretched bounding box after the pad is set back, and
the grid check finds the rails cut off (``r07_third_routed.rst``). The stretch
is out of the flow, and V1.M1.EN.1 is open again.

Supply grid on M8 and M9
------------------------

Run 6 had M1 rails and M9 straps only. One pdngen grid now holds the rails,
horizontal M8 straps and the M9 straps. M8 runs along the rails, and a strap
over a rail of either net cuts that rail's stacks off::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (127.6560, 1.8990) on M1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

A 0.06 um strap over a rail failed the same way, and straps between rails built
only with at least 30 nm to the landing of their own net (15, 21.5 and 25 nm
failed). The grid has 0.12 um M8 straps between rails, 43 nm from their own
net's landing, one per net every 22 rows, joined to the M9 straps by V8
arrays at a 0.114 um cut pitch. At 0.1 um one strap end stood 80 nm from a
landing and the sign-off drc sample showed M8.S.5 once; at 0.12 um it shows no
M8 or V8 rule.

The M8 shapes were added to run 6's routed database, whose M1 to M7 supply
shapes equal those of the new script (326,236 shapes compared, 0 differences):

============================ ==================== ====================
Check                        Run 6 (M9 only)      With M8
============================ ==================== ====================
sign-off ir, VDD             1.278%, 8.95 mV      1.279%, 8.95 mV
sign-off ir, VSS             1.377%, 9.64 mV      1.378%, 9.65 mV
grid, macros, LVS, routing   pass                 pass
global route, first pass     20.54%, overflow 0   the same
============================ ==================== ====================

The M8 straps tie the M9 straps together but feed no rail, so the drop is
still set by the stacks and the 6 um M9 pitch. The ir figures were taken at
0.1 um strap width.
