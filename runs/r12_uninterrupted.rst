Run 12: one uninterrupted sign-off run from a clean clone
=========================================================

Run 12 is the whole build of the final head in one invocation: a clean clone
of a9e838d (RTL frozen at 0ac48cf, flow of e0bb455 with the clock report's
hold-buffer pattern of a9e838d) and an empty build folder, then::

    make signoff RECORD=--record

on 8 threads. No stage was taken from another clone and no commit was pulled
during the run. It began at 11:41:41 and ended at 13:04:32 (82.9 minutes),
with exit status 0 and::

    SIGNOFF PASS acacia_mpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock is not applicable in a clone with no locked copy beside it;
``signoff lock`` in the project's own checkout compares it.

Stage times (seconds, from ``build/flow/logs/*.time``): synthesis 112,
floorplan stages 43, global placement 293, stitching 7, repair and detailed
placement 49, clock tree 205, global route 388, detailed route 932 (9.8 GB),
ECO 1,090 (11.8 GB), hold 530 (11.3 GB), fill 23, final 86, GDS 10, hand-off
views 68 and three Liberty views of about 40 each. The own checks and the
sign-off tool took the remaining 22 minutes (534 s for the checks, 191 s for
the faults). This machine ran the flow about twice as fast as run 11's.

Result
------

Every figure of the flow and of the sign-off tool equals run 11's
(``runs/r11_signoff.rst``): the same 74,366 standard cells, 447,247 um of
wire, setup and hold slack to the femtosecond, and a layout picture
(``routed.png``) equal byte for byte to run 11's. The ECO stage left the same
two hold endpoints below 5 ps (``u_apb_regs/cmd_wdata[19]`` at -9.28 ps and
``cmd_wdata[15]`` at -5.77 ps), and the hold stage mended them with the same
four buffers, router 0 markers, worst hold +8.29 ps on the flow's extraction.

============================ ==========================================================
Figure                       Run 12
============================ ==========================================================
setup, func                  +100.9 ps at SS, +207.1 ps at TT, +247.8 ps at FF
setup, shift                 +4.708 ns at SS
hold, both modes             +12.5 ps at SS, +12.3 ps at TT, +8.3 ps at FF
clock port skew, slew        clk 30.2 ps at SS (limit 48.9); clock slew 43.9 ps (limit 60)
IR drop                      1.89% on VDD (13.2 mV), 1.48% on VSS (10.3 mV)
power in the workload        45.46 mW, 26.44 mW of it the SRAMs' Liberty estimate
die, core                    190.296 x 190.080 um (36,171.464 um2), core 188.136 x 187.920
placed cells, cell area      74,366, 10,232 um2; 68,733 synthesized cells
wire length                  447,247 um, router 0 markers
bench                        8,282 cycles a shape, 123,512 shapes a second
coverage, mutants            99.75% lines, 99.34% branches; 29 of 30, control 20 of 20
rtl                          37 of 27,931 compare points rest on 20,000 random cycles
                             (343 in run 11: the random part of the check differs)
drc                          80 of the die's 400 windows, 0 judged markers
faults                       20 of 20
============================ ==========================================================

Own checks
----------

All ten passed (``build/flow/reports/own_checks.rpt``): reset X-check,
turnaround 22 cycles, utilization at floorplan 53.98% of the 26,311.7 um2 L
core, routed layers, scan (16 chains of 565 to 570 flops, 9 lockup latches;
shift of every chain and a capture of 8,832 registers with 0 mismatches),
SLVT share 12.79%, stage spread 161.7 ps, hand-off views and the clock
report.

The routed stage figures (``scripts/stage_spread.tcl``, ps, clock 977.5 ps):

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

The clock report now counts the hold stage's buffers: 5,571 hold buffers
(7.5% of the cells), 4,286 on scan shift hops, 385 on clk and pclk paths
under the tester clock (the four ``hold_eco*`` buffers among them), 202 at
SRAM inputs, 243 on other functional paths, 434 at ports and 21 with no
endpoint found. Clock arrivals, from the report on the final SPEF:

========= ====== ============================ ============================
Clock     Pins   SS min / mean / max, skew    FF min / mean / max, skew
========= ====== ============================ ============================
clk       8,801  317.9 / 351.1 / 391.8, 73.9  157.2 / 177.8 / 200.9, 43.8
pclk      256    351.5 / 360.1 / 366.1, 14.6  174.4 / 179.3 / 183.6, 9.2
SRAM clk  5      208.1 / 288.3 / 313.9, 105.8 112.8 / 147.6 / 162.2, 49.5
========= ====== ============================ ============================

The report was seen to fail once on a bad input: with
``CLOCK_HOLD_PATTERN='^hold_none$'`` on this build it stopped with "no
instance matches the hold buffer pattern" and exit status 1.

CI
--

``.ci/run`` on a clean clone of a9e838d with a bare environment and an empty
HOME passed in 634.5 s (10.6 minutes), alone on the machine.
