Run 7: the frozen least-squares RTL, routed, and whole sign-off
===============================================================

Run 7 is one ``make signoff`` on a clean clone of an earlier checkout, not kept (the RTL of
the least-squares amplitude, the outline fixed at 188.028 x 190.080 um, and
the flow with the post-route ECO stage), on 8 threads beside other work:
synthesis 5.2 minutes, floorplan stages 2.3, global placement 20.6,
stitching 0.4, repair and detailed placement 2.6, clock tree with repair
10.4, global route with repair 20.7, detailed route 47.4 (14.5 GB), ECO 28.0,
fill 1.2, final 4.1, GDS 0.4. The make was stopped once the GDS was written
and started again as ``make signoff RECORD=--record``, which rebuilt nothing
and ran the own checks and the whole sign-off run.

The RTL of d072876 differs from the run's only in the peak search's
carry-save tree function, whose two whole-array copies became loops because
Icarus rejects them. Both texts synthesize to the same netlist apart from
source-line attributes (compared line by line with those attributes left
out).

Flow
----

What changed from run 6: the outline is 3,482 sites wide; the supply grid has
0.12 um M8 straps between the rails; the tree stage delays the pclk root to
clk's latency, clocks each SRAM three levels above its nearest register leaf
and orders each chain by clock arrival after the tree; repair keeps 20% slew
and capacitance margins and a 10 ps hold margin; the flow puts back the shift
mode's hold checks from rst_n and presetn; the router had the supply vias' M1
pad stretched while it ran (see DRC and grid below); and the ECO stage
repairs on extracted parasitics after detailed routing.

The tree stage's log::

    mean register latency at SS: clk 399.3 ps, pclk 243.7 ps
    pclk delay buffers: 7, mean register latency at SS now 405.4 ps
    scan hops capturing late: 4279 (26208 ps in all, 17532 um of hops) before, 696 (13709 ps, 28936 um) after
    [INFO RSZ-0032] Inserted 4915 hold buffers.

Global route ended with no overflow (20.40% of tracks) and setup -0.90 ps on
its parasitics, and detailed routing with 0 markers after 21,356, 3,237 and
2,331 in its first three passes (run 6: 13,809, 1,909, 1,378). The ECO read
the extracted block at setup +16.96 ps and hold -6.03 ps (388 endpoints,
shift-mode reset ports among them), inserted 375 hold buffers and 8 repair
buffers, rerouted 2,358 nets to 0 markers, and left setup +17.36 ps and hold
+9.53 ps on its own extraction.

Results
-------

=================================== ======================== ========================
Figure                              Run 6                    Run 7
=================================== ======================== ========================
setup func SS / TT / FF (ps)        +25.0 / +144.9 / +210.5 +17.4 / +197.3 / +244.6
setup shift SS (ns)                 +4.581                   +4.731
hold SS / TT / FF (ps)              -20.9 / -13.3 / -10.0    +7.2 / +6.6 / +2.1
slew, capacitance, fanout           407 ps on 90 loads       pass
hold buffers (own script, final)    9,315 (12.3%)            5,590 (7.5%)
  scan shift hops                   5,684                    4,409
  clk and pclk under the tester     1,665                    190
  SRAM inputs                       1,461                    230
  other functional, ports           505                      647
clk latency SS min / mean / max     324.5 / 371.2 / 404.8    301.7 / 359.5 / 403.5
pclk mean latency SS                240.1                    382.0
utilization at floorplan            54.005%                  53.88%
routed stage spread (ps)            161.1                    291.5
SLVT share                          11.80%                   12.09%
scan chains, lockups                490 to 491, 8            524 to 527, 8
DRC markers in the windows read      80 (V1.M1.EN.1)          8,515 (M2.A.1, V1.M2.EN.2,
                                                             M1.A.1, V1.S.3)
bench simulation (s)                60.3                     34.9
mutants caught, all / control       28 of 30 / 19 of 20      29 of 30 / 20 of 20
=================================== ======================== ========================

The latency rows are the own script's (``scripts/clock_report.tcl``) on the
final database with its SPEF, minimum, mean and maximum over the register
clock pins.

What failed
-----------

The whole run ended ``SIGNOFF FAIL acacia_mpr (not signed off): 20 passed;
failed: gatesim, equiv, rtl, grid, power, ir, drc, lvs, faults``::

    FAIL  equiv        5 of 6 items passed, 703 s
            fail registers: 25 of 8401 registers' next states differ from the synthesised netlist:
            u_peak_search.power_snapshot_b[30], u_residual_rf.g_broadcast[0].broadcast_q[10], ...
    FAIL  grid         5 of 7 items passed, 439 s
            fail connected/VDD: 2000 pins and shapes are cut off: PHY_EDGE_ROW_1_1_Left_642/VDD, ...
    FAIL  lvs          6 of 7 items passed, 674 s
            fail opens: 2 of 74268 nets open: VDD (hold6327/VDD on M1 at 110.943 91.530 um does not
            reach hold6663/VDD), VSS (...)
    FAIL  drc          3 of 7 items passed, 1204 s
            fail rule/M2.A.1: 4225 of 'Min. area of M2 : 504nm2' at (40.08, 23.76) ...
            fail rule/V1.M2.EN.2: 4225 of 'enclosure of V1 by M2 on one side : 5nm' ...

Power and ir stopped because the workload fails on the final netlist. The
faults check stopped on five entries: the X-check's fault (its clean run
fails on 73c9546's text), the three spread faults (the spread fails without
them), and the turnaround fault, whose build no longer found the sequencer's
old start condition (fixed in the head).

Running the equivalence check alone on the stage databases (the sign-off
tool with the build folder pointing at them): 3_place passes (6 of 6 items)
and 4_cts fails with the same 25 registers, so the logic changed in the tree
stage. The tree stage run again on run 7's placement without the chain order
by clock arrival (8 threads, the rest of the stage unchanged) passes the same
check (6 of 6 items), so the order's rewiring is the cause. The chains' ends
show how: chains 1 and 9 end on ``u_peak_search/power_snapshot_b[30]`` and
``u_residual_rf/g_select[3].select_q[4]``, whose outputs reach ``scan_out``
through slew buffers (``load_slew6081``, ``load_slew6078``) that also drive
functional loads. The order reconnected the input of that path to the new
last stage, which took the functional loads over. The order now keeps each
chain's last stage (and a first stage in front of its second); the tree stage
run again on run 7's placement passes the equivalence check with 4,925 hold
buffers, against 6,198 without the order, and the scan check passes
(524 to 527 flops, 8 lockups).

**Logic changed in the layout.** The equivalence check found 25 registers
whose next states differ from the synthesized netlist: bits 9 to 11 of the
broadcast register of each of the eight lanes, which the fourth copy of the
tap index selects, and ``u_peak_search.power_snapshot_b[30]``. The workload
run on the final netlist then returned a wrong AI in its first word
(0x05bd against 0x0cdb). Run 6 passed both on a flow without the changes
listed above; the checks below pin the change on the chain order after the
tree.

**Supply grid and LVS.** Stretching the supply vias' M1 pad during routing,
to keep the router off them at ICGx2 pin ends, left each via with its
stretched bounding box after the pad was set back. From 5_2_route on,
``check_power_grid`` reads 1,001 rails and landings a net as cut off
(2_5_pdn to 5_1_groute: connected), and sign-off's grid check failed the same
way. A 40 nm stretch on the placed database alone already stops it
(PSM-0069). The stretch is out of the flow again, so V1.M1.EN.1 is open
again. LVS found two supply opens between hold buffers near (109, 91.7) um,
just below the notch edge.

**Stage spread.** 291.5 ps against 195.5 ps: the update fetch came out at
668.6 ps (run 6: 791.3 ps), since its shift enable is now copied, against
960.1 ps for the power stage. Without it the spread is 148.7 ps. The fix is
in the RTL: more of the update's work in the fetch stage.

**Own X-check in the clone.** Icarus rejects the run's whole-array copies
(``the type of the variable 'rows' doesn't match the context type``); on the
head the X-check passes.

Not run or not checked
----------------------

The RTL of d072876 itself was not rebuilt: its RTL text differs from the
run's, so its stamps would rebuild every stage. No attempt was made in this
session to rebuild after the findings above.
