Run 9: the frozen RTL with the V1 rule and the full ECO route
=============================================================

Run 9 built the frozen RTL (d072876) in a clean clone with ``make``, on 8
threads beside run 8 and other work. The clone was made at 96b0f8f and built
through the clock tree with ``make cts``. The global-route stage's V1 rule
(a81926a) was then pulled in and ``make signoff RECORD=--record`` started,
which rebuilt nothing before global route. During the ECO stage the full
reroute (c68447e) was pulled in and the same make started again, which rebuilt
the ECO stage and everything after it. Stage inputs other than
``flow/groute.tcl`` and ``flow/eco.tcl`` equal those of the head, so no stage
result comes from another clone.

Stage times: synthesis 5.6 minutes, floorplan stages 2.1, global placement
19.5, stitching 0.3, repair and detailed placement 2.2, clock tree 13.2 (4,925
hold buffers), global route 20.3, detailed route 49.8 (9.8 GB), ECO 55.1
(11.6 GB), fill 1.4, final 5.0, GDS 0.5, views 3.5.

Flow
----

Global route ended with no overflow, setup -0.43 ps and hold +9.86 ps on its
parasitics after 252 more hold buffers. Detailed routing went from 13,766
markers in its first pass to 0. The ECO read the extracted block at setup
+22.92 ps and hold -6.11 ps, inserted 374 hold buffers and 9 repair buffers,
destroyed all 71,976 signal wires and routed the block again from its guides
(13,557 markers in the first pass, 0 at the end), and left setup +22.99 ps and
hold +6.70 ps on its own extraction.

Own checks
----------

Every own check passed but the stage spread:

============================ ==========================================================
Check                        Result
============================ ==========================================================
utilization at floorplan     53.88% of the 25,993.2 um2 L core (routed 56.65%)
SLVT share                   12.11% of 74,256 standard cells
scan                         16 chains of 524 to 527 flops, 8 lockup latches; shift of
                             every chain and capture clean on the final netlist
stage spread                 **275.2 ps** (update fetch 679.4 ps, power 954.5 ps)
reset X-check, turnaround    pass, 20 cycles
hand-off views               pass
============================ ==========================================================

``scripts/clock_report.tcl`` on the final database with its SPEF::

    standard cells 74256, hold buffers 5551 (7.5%), 117 of them charged through a downstream endpoint
    scan shift hop (Q/QN or lockup latch to SI)        4403   79.3%
    clk and pclk under the tester clock                 169    3.0%
    SRAM inputs                                         219    3.9%
    other functional paths                              180    3.2%
    ports                                               465    8.4%
    no endpoint found                                   115    2.1%

    clock pins     pins |   SS min     mean      max     skew |   FF min     mean      max     skew
    clk            8149 |    302.5    358.5    402.1     99.6 |    152.2    180.8    213.8     61.7
    pclk            257 |    378.2    385.6    390.3     12.1 |    188.7    192.8    196.6      7.9
    SRAM clk          5 |    238.6    311.0    341.1    102.5 |    118.7    155.5    175.0     56.3

Sign-off
--------

The whole sign-off run ended::

    SIGNOFF FAIL acacia_mpr (not signed off): 21 passed; failed: gatesim, equiv, rtl, grid, routing, drc, lvs, faults; not applicable: frozen, antenna, rebuilt, levels, record

Six of the failures are the open-items rows of run 7, under which nothing
failed any more, for example::

    FAIL  equiv        6 of 7 items passed, 402 s
            fail pending/registers: nothing fails under the pending row acacia_mpr:equiv:registers: remove the row

So the layout logic equals the RTL again, gate-level simulation passes on
the final netlist, the grid is connected, LVS finds no open, and drc is clean
in the 76 windows it read, V1.M1.EN.1 included. The rows are removed.

Setup and hold at sign-off's extraction (worst of each mode and corner):

=========== ============= ============= =============
Mode        SS            TT            FF
=========== ============= ============= =============
func setup  +23.0 ps      +196.4 ps     +246.8 ps
shift setup +4.735 ns     +4.822 ns     +4.857 ns
func hold   +12.4 ps      +9.9 ps       +4.6 ps
shift hold  +12.4 ps      +5.9 ps       +3.3 ps
=========== ============= ============= =============

Static IR drop was 9.53 mV on VDD and 13.8 mV on VSS (1.36% and 1.97% of
0.7 V) and the workload's power 43.39 mW, both estimates on the SRAMs'
Liberty figures.

Two checks failed for their own reasons:

- **routing**: 11 ``Lef58Enclosure/M1`` markers, at
  ``u_lane_array/g_lane[0].u_lane/_1406_`` (91.665, 148.617) um and ten more.
  The check reads the final database's technology, which still carried the
  V1 cut class and enclosure rule that the global-route stage adds for the
  router. That rule asks for 2 nm on two opposite sides, more than the deck's
  V1.M1.EN.1, whose two lines find 0 markers on the whole GDS (KLayout, 3 min
  18 s). The final stage now removes the rule (f790cf7).
- **faults**: the three stage-spread faults end in error, because the spread
  check fails without them.

Final stage and sign-off again
------------------------------

With the rule taken out in the final stage (f790cf7), the same clone ran
``make signoff RECORD=--record`` again after a ``git pull`` to 3b51413, which
rebuilt the final stage alone (its DEF, netlist and SPEF were unchanged, so
the GDS and views were kept), then the own checks and the whole sign-off::

    SIGNOFF FAIL acacia_mpr (not signed off): 27 passed; failed: routing, faults; not applicable: frozen, antenna, rebuilt, levels, record

The routing check now fails only on its open-items row, under which nothing
fails, and the row is removed::

    FAIL  routing      6 of 7 items passed, 1324 s
            fail pending/rules/*: nothing fails under the pending row acacia_mpr:routing:rules/*: remove the row

Every other check passed with the same figures as before (``signoff.csv``
unchanged), equivalence, gate-level simulation, grid, LVS and drc among them.
The faults check still ends in error on the three stage-spread faults, and
the own stage-spread check fails at 275.2 ps.
