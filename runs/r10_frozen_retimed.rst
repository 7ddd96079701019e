Run 10: the retimed RTL, the setup margin and the stage spread
===============================================================

Run 10 built the RTL frozen at 0ac48cf (the retiming of the long stages,
``doc/plan.rst``, Retiming for the stage spread) in the outline sized from it
(190.296 x 190.080 um, 53.98% at floorplan), with the flow's setup repair
held at 120 ps of slack and the clock tree's clusters allowed 80% unbalance.
It was built by ``make signoff RECORD=--record`` on 8 threads in a clean clone,
in three invocations with no stage taken from another clone:

1. A clean clone of 22bbb9f built synthesis to placement. The clock-tree
   stage, then built without obstruction awareness, stopped with a
   segmentation fault in ``repair_design`` (``RepairDesign::repairDriver``,
   ``dbModITerm::getParent``). The same stage passed with the default tree on
   the same placement, and crashed again on a placement without the setup
   margin, so the cause is the tree option.
2. The tree setting was changed (f52b2a0) and pulled into the same clone,
   which held no other change. ``make signoff RECORD=--record`` rebuilt
   nothing before the tree, whose inputs were unchanged, built the tree, and
   was stopped by hand early in global routing so that the tree stage's
   figures could be judged.
3. The same command then ran to the end: global route, detailed route, ECO,
   fill, final, GDS, views, the own checks and the whole sign-off run.

Stage times: synthesis 5.7 minutes, floorplan stages 2.6, global placement
21.1, stitching 0.3, repair and detailed placement 2.4, clock tree 10.1 (4,528
hold buffers), global route 18.4 (333 hold buffers), detailed route 42.0
(9.9 GB), ECO 47.6 (706 hold buffers, 11.8 GB), fill 1.2, final 4.1, GDS 0.5.

Stage spread at each stage
--------------------------

``scripts/stage_spread.tcl`` on each database of the run, at SS in ``func``.
The tree stage is timed twice: with the platform's clock-wire estimate, which
the script uses, and with the M5 estimate that the tree stage itself uses
(``set_wire_rc -clock -layer M5``, added to a scratch copy of the script, not
committed). The global-route figure comes from a scratch copy that asks for
global-route parasitics.

=================== ============ ============ ============ ============ ============
Stage               Placed       Tree         Tree, M5     Global route Routed
=================== ============ ============ ============ ============ ============
residual load       828.4        913.9        853.4        858.6        815.2
operand fetch       776.6        814.3        808.2        811.2        763.6
multiply            831.6        844.3        842.5        854.6        822.4
accumulate          808.0        843.1        841.1        846.9        814.8
power               791.8        881.9        855.3        856.0        825.1
pair                756.5        784.6        780.7        792.8        762.5
compare             683.7        740.0        717.2        745.5        714.9
divide              825.2        784.7        807.1        820.4        790.1
amplitude           699.4        719.5        711.8        743.8        709.4
update fetch        694.0        677.0        668.8        697.6        667.4
update multiply     829.1        836.8        852.0        867.9        829.1
update subtract     828.4        913.9        853.4        858.6        815.2
spread              147.8        237.0        186.5        170.3        **161.7**
=================== ============ ============ ============ ============ ============

The routed spread of 161.7 ps holds the 195.5 ps of the specification, with
the update multiply the longest stage (829.1 ps) and the update fetch the
shortest (667.4 ps). The tree stage's figure was 186.5 ps with the tree's own
wire estimate, above the 170 ps at which routing was meant to start; it was
routed because global route already gave 170.3 ps and run 9 had gained 36 ps
from the tree stage to the routed block.

Two earlier attempts on the way are recorded in the plan. The first
placement of the retimed RTL, before the setup margin and with all 131 peak
registers loaded by the compare decision, spread 259.4 ps (compare 954.1 ps);
its tree stage 297.4 ps. With the margin alone, the compare stage stayed at
890 to 900 ps (margins of 100 and 140 ps on that placement), which led to the
compare stage's second change.

Clock tree
----------

``scripts/clock_report.tcl`` on the final database with its SPEF::

    standard cells 74362, hold buffers 5567 (7.5%), 21 of them charged through a downstream endpoint
    scan shift hop (Q/QN or lockup latch to SI)        4286   77.0%
    clk and pclk under the tester clock                 381    6.8%
    SRAM inputs                                         202    3.6%
    other functional paths                              243    4.4%
    ports                                               434    7.8%
    no endpoint found                                    21    0.4%

    clock pins     pins |   SS min     mean      max     skew |   FF min     mean      max     skew
    clk            8801 |    317.9    351.1    391.8     73.9 |    157.2    177.8    200.9     43.8
    pclk            256 |    351.5    360.1    366.1     14.6 |    174.4    179.3    183.6      9.2
    SRAM clk          5 |    208.1    288.3    313.9    105.8 |    112.8    147.6    162.2     49.5

On run 9's routed block the clk skew was 99.6 ps at SS (302.5 to 402.1 ps).
Its latest registers were the 255 ungated ones in the lower left of the L
(mean 382.0 ps against 361.8 elsewhere), hung on leaf nets of up to 124 um
from a level-5 branch east of the template SRAMs, and the earliest the gated
branches that the tree builder balanced with no delay buffer. Arrival followed
the length of the clock path (correlation 0.88, 0.38 ps per um).

On run 9's placement the tree stage alone gave, at SS with the M5 estimate:

=========================================== ========= ======================== ==============
Tree                                        Skew (ps) Insertion min/mean/max   Hold buffers
=========================================== ========= ======================== ==============
default (run 9)                             106.7     338.6 / 393.0 / 445.3    4,925
without obstruction awareness               46.0      355.8 / 379.6 / 401.7    4,608
clusters 80% unbalanced (tree only)         61.7      not measured             not measured
=========================================== ========= ======================== ==============

The tree without obstruction awareness was taken first, but on run 10's
placement its repair crashed (above). On run 10's placement, the register
sinks at the tree stage, timed the same way, gave:

=========================================== ========= ======================== ==============
Tree                                        Skew (ps) Insertion min/mean/max   Hold buffers
=========================================== ========= ======================== ==============
default (scratch run of the tree stage)     72.3      355.5 / 396.8 / 427.9    4,520
clusters 80% unbalanced (run 10)            73.1      364.7 / 395.6 / 437.9    4,528
=========================================== ========= ======================== ==============

So on this placement the two trees are equal, and the skew that run 9 showed
in the lower left does not return in the new outline. The routed skew fell
from 99.6 to 73.9 ps, and the hold buffers on scan hops from 4,403 to 4,286.
The odd template SRAM's clock pin is still the earliest clock pin (208.1 ps),
because its nearest leaf belongs to the clock-gate tree, which is shallower.

Own checks
----------

================================ ==========================================================
Check                            Result
================================ ==========================================================
utilization at floorplan         53.98% of the 26,311.7 um2 L core (routed 56.65%)
SLVT share                       12.79% of 74,362 standard cells
scan                             16 chains of 565 to 570 flops, 9 lockup latches; shift of
                                 every chain and a capture of 8,832 registers with 0
                                 mismatches on the final netlist
stage spread                     161.7 ps (update fetch 667.4 ps, update multiply 829.1 ps)
reset X-check, turnaround        pass, 22 cycles
routed layers, hand-off views    pass
================================ ==========================================================

Sign-off
--------

The whole sign-off run ended::

    SIGNOFF FAIL acacia_mpr (not signed off): 25 passed; failed: rtl, slack, faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock is not applicable in the run's clone, which has no copy of the
locked limits beside it; ``signoff run --only lock`` in the project's own
checkout passed. Every other check passed, among them gate-level simulation,
equivalence with the synthesized netlist, routing, drc (80 of the 400
windows, 0 markers), LVS, the grid, IR, electrical, clocks and constraints.
The figures (``signoff.csv``):

============================ ==========================================================
Figure                       Run 10
============================ ==========================================================
setup, func                  +100.9 ps at SS, +207.1 ps at TT, +247.8 ps at FF
setup, shift                 +4.708 ns at SS
hold, func                   +12.5 ps at SS, +12.3 ps at TT, +8.3 ps at FF
hold, shift                  +12.5 ps at SS, +3.9 ps at TT, **-9.3 ps at FF**
clock latency, skew          338.9 ps, 70.3 ps (sign-off's own figures)
IR drop                      1.89% on VDD (13.2 mV), 1.48% on VSS (10.3 mV)
power in the workload        45.46 mW, 26.44 mW of it the SRAMs' Liberty estimate
die, core                    190.296 x 190.080 um (36,171.5 um2), core 188.136 x 187.920
placed cells, cell area      74,362, 10,231.8 um2; 68,733 synthesized cells; 9,048 flops
wire length                  447,243 um, 800,714 vias, router 0 markers
bench                        8,282 cycles a shape, 123,512 shapes a second
coverage, mutants            99.75% lines, 99.34% branches; 96.7% of 30, 100% of 20
============================ ==========================================================

The three failures:

- **slack**: two endpoints miss hold in shift mode at FF,
  ``u_apb_regs/cmd_wdata[19]`` by 9.3 ps and ``cmd_wdata[15]`` by 5.8 ps,
  both from ``hold_wdata`` under the tester clock. The ECO stage had found
  764 hold misses on its extraction, inserted 706 buffers to its 10 ps margin,
  and then routed the whole block again, after which its own report showed the
  same two endpoints at -9.28 and -5.77 ps. A hold repair of the two inputs on
  the routed database, as a scripted stage, was not run.
- **rtl**: 205 registers compared by name differ. Synthesis stores the
  unpacked array ``update_residual_q`` (eight taps of 13 bits) as two 52-bit
  words named ``update_residual_q[0]`` and ``[1]``, so the RTL's
  ``update_residual_q[1][0..12]`` meets bits of another tap, and the Q of tap
  0 in every residual group (``group_taps[12..23]``) that follows from it
  differs too. Gate-level simulation of every bench run passed on the same
  netlist. With the array listed under ``[[retimed]]`` in the sign-off
  configuration, ``signoff run --only rtl`` on this build passed its register
  items (343 of 27,931 compare points resting on 20,000 random cycles), in
  423 s.
- **faults**: the three stage-spread faults now show their failures, so their
  open-items row is removed. The fault ``turnaround_too_long`` expected a
  turnaround of 29 cycles, which its nine extra cycles gave on the old
  schedule; on the new one it gave 31. It now adds seven cycles and gives 29
  again (``tests/faults/slow_turnaround.tcl``, seen failing on ``workload``
  with that message). ``signoff run --only faults`` on this build, at
  0586a2a, then passed 20 of 20 items in 453 s.

Open after this run: the two hold endpoints, the whole sign-off run with the
rtl and faults fixes, and the surviving peak-search mutant's last step
(``signoff/pending``). The
layout pictures ``placed.png`` and ``routed.png`` are redrawn from this run.
