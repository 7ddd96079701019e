Run 11: the hold stage and the whole sign-off run
=================================================

Run 11 is run 10's design with one stage added after the ECO: the RTL frozen
at 0ac48cf, the outline of 190.296 x 190.080 um, and the flow of a6346d6,
whose only changes to run 10's flow are the hold stage (``flow/hold.tcl``)
and the renamed fill stage behind it. The sign-off configuration lists the
array that synthesis renames (``[[retimed]]``), the turnaround fault adds
seven cycles, and the open-items list no longer holds the hold row.

It was first built in one clean clone of a6346d6 by one invocation of
``make signoff RECORD=--record`` on 8 threads. The build folder already held the
stages from synthesis to global route, built by ``make eco`` in a clean clone
of e069369 at the same path, which was stopped at the end of global route
when the hold stage was committed. The inputs of those stages are equal in
content at both commits, so the invocation rebuilt nothing before detailed
routing and built every later stage itself. Detailed routing and the ECO gave
run 10's block again (446,802 um of wire and 796,869 vias after detailed
routing, the same 706 ECO hold buffers and the same two misses after its
reroute).

Stage times: synthesis 4.9 minutes, floorplan stages 1.8, global placement
15.0, stitching 0.3, repair and detailed placement 2.0, clock tree 9.2,
global route 16.0, detailed route 38.6 (9.9 GB), ECO 48.9 (11.8 GB), hold
24.4 (11.4 GB), fill 0.9, final 3.9, GDS 0.6.

Hold stage
----------

The ECO stage repairs hold to 10 ps on the extraction of the first route and
then routes every signal net again, which it must do because an incremental
route stopped on pins without access points (run 8). Its own report after
the reroute showed two endpoints below zero, the same two that sign-off
found in run 10::

    u_apb_regs/cmd_wdata[19]$_DFF_P_/D   245.07  235.78   -9.28 (VIOLATED)
    u_apb_regs/cmd_wdata[15]$_DFF_P_/D   243.09  237.32   -5.77 (VIOLATED)

Both paths start at ``hold_wdata`` in ``pclk`` and end in ``clk`` behind the
register interface's command clock gate, a path that only the shift mode
times, since one tester clock drives both ports there.

The hold stage reads the ECO's SPEF, takes every endpoint below 5 ps of hold
slack, puts one ``BUFx2_ASAP7_75t_L`` ahead of its capture pin for each 8 ps
that it lacks, legalizes the new cells with every other cell locked, and
destroys and routes again only the nets that the buffers changed. The
detailed router keeps the wires of every other net. On this block:

============================================ ========================
Hold stage                                   Run 11
============================================ ========================
endpoints below 5 ps                         2
buffers inserted (``hold_eco*``)             4 (2 on each endpoint)
nets routed again                            8
largest move in legalization                 0.9 um
router markers                               0 (after 4 passes)
worst hold, flow's extraction, SS and FF     -9.28 -> +8.29 ps
worst setup, flow's extraction               +109.26 -> +109.26 ps
============================================ ========================

Most of the 24.4 minutes are the router's pin access over the whole block
and its passes over every region. The same script had given the same result
on a copy of run 10's ECO database before it was committed.

Own checks
----------

================================ ==========================================================
Check                            Result
================================ ==========================================================
utilization at floorplan         53.98% of the 26,311.7 um2 L core
SLVT share                       12.79% of 74,366 standard cells
scan                             16 chains of 565 to 570 flops, 9 lockup latches; shift of
                                 every chain and a capture of 8,832 registers with 0
                                 mismatches on the final netlist
stage spread                     161.7 ps (update fetch 667.4 ps, update multiply 829.1 ps)
reset X-check, turnaround        pass, 22 cycles
routed layers, hand-off views    pass
================================ ==========================================================

The routed stage figures are run 10's to the tenth of a picosecond:

=================== ========= =====================================================
Stage               Routed    Worst endpoint
=================== ========= =====================================================
residual load       815.2     ``u_residual_rf/g_group[2].group_taps[29]``
operand fetch       763.6     ``u_residual_rf/g_broadcast[2].broadcast_q[16]``
multiply            822.4     ``u_lane_array/g_lane[3].u_lane/product_i[18]``
accumulate          814.8     ``u_lane_array/g_lane[0].u_lane/snapshot_q[3]``
power               825.1     ``u_peak_search/power_vector0[0][82]``
pair                762.5     ``u_peak_search/pair_power[0][88]``
compare             714.9     ``u_peak_search/peak_power[30]``
divide              790.1     ``u_scale_subtract/divide_remainder[0][7]``
amplitude           709.4     ``u_scale_subtract/amplitude_q[4]``
update fetch        667.4     ``u_template_store/g_buffer[16].shifted[7]``
update multiply     829.1     ``u_scale_subtract/update_product_i[1][31]``
update subtract     815.2     ``u_residual_rf/g_group[2].group_taps[29]``
spread              161.7     limit 195.5 ps
=================== ========= =====================================================

``scripts/clock_report.tcl`` gives the same clock arrivals as run 10 (clk
317.9 to 391.8 ps at SS, mean 351.1, skew 73.9; FF skew 43.8; pclk mean
360.1) and the same 5,567 hold buffers by class (4,286 on scan hops). Its
pattern for hold buffers (``^hold[0-9]+$``) does not match the hold stage's
four ``hold_eco*`` buffers, so the block holds 5,571.

Sign-off
--------

That first invocation ended::

    SIGNOFF FAIL acacia_mpr (not signed off): 27 passed; failed: faults

Only the fault ``output_valid_reset_removed`` failed: our reset X-check,
which runs its simulation under a 50 s bound, timed out beside the sign-off
tool's other checks instead of printing the expected failure of
``m_axis_tvalid``. Alone it takes about 20 s. The bounds were raised to
300 s (e0bb455), and the whole run was started again in a new clean clone of
e0bb455 at the same path with the same build folder. Every flow stage's inputs
were equal in content, so that invocation (07:19 to 08:13) rebuilt the
hand-off views and ran the own checks and the whole sign-off run, which
ended::

    SIGNOFF PASS acacia_mpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock is not applicable in a clone with no locked copy beside it. Every
own check passed. The figures (``signoff.csv``):

============================ ==========================================================
Figure                       Run 11
============================ ==========================================================
setup, func                  +100.9 ps at SS, +207.1 ps at TT, +247.8 ps at FF
setup, shift                 +4.708 ns at SS, +4.804 ns at TT, +4.838 ns at FF
hold, both modes             +12.5 ps at SS, +12.3 ps at TT, +8.3 ps at FF
clock latency, skew          338.9 ps, 70.3 ps (sign-off's own figures); clock slew 43.9 ps
IR drop                      1.89% on VDD (13.2 mV), 1.48% on VSS (10.3 mV)
power in the workload        45.46 mW, 26.44 mW of it the SRAMs' Liberty estimate
die, core                    190.296 x 190.080 um (36,171.464 um2), core 188.136 x 187.920
placed cells, cell area      74,366, 10,232.1 um2; 68,733 synthesized cells; 9,048 flops
wire length                  447,247 um, 800,746 vias, router 0 markers
bench                        8,282 cycles a shape, 123,512 shapes a second
coverage, mutants            99.75% lines, 99.34% branches; 96.7% of 30, 100% of 20
rtl                          343 of 27,931 compare points rest on 20,000 random cycles
drc                          80 of the die's 400 windows, 0 judged markers
============================ ==========================================================

The worst hold is now a scan hop at FF
(``u_apb_regs/g_chan[48].entry_value[7]`` to ``g_chan[77].entry_value[7]``,
+8.3 ps); the two mended paths are no longer among the five worst.

Open after this run: the surviving peak-search mutant, whose last step from
five decided proofs to the top level is argued and whose whole-design miter
is undecided (``signoff/pending``; the mutants check passes with it set
aside). The layout pictures were redrawn from this run and are identical to
run 10's, since four buffers do not show at this scale.
