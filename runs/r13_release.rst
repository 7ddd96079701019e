Run 13: the release 1.0 sign-off run
====================================

Run 13 builds release 1.0: a clean clone of 2334926 and an empty build
folder, then::

    make signoff RECORD=--record

in one invocation on 8 threads. No stage was taken from another clone and
no commit was pulled during the run. 2334926 differs from run 12's a9e838d
in four ways, none of which touches the RTL's function, the floorplan, the
outline or the flow's settings:

- the locked limits hold the outline as a goal, ``die_area_um2`` at most
  36,171.5 um2 (4d3eab3);
- two comments of ``rtl/mpr_scale_subtract.sv`` are brought to the retimed
  RTL, and ``DOUBLE_STEPS`` is renamed ``RADIX4_STEPS`` (c865163);
- ``make views`` also places the GDS in the views folder and writes the
  ``shift`` constraints beside the ``func`` ones, and ``check_views.py``
  reads both SDCs and the GDS, with two new faults (2334926);
- the clock report gives the latency at each corner in a session of its own
  with the ``func`` constraints, early, late and underated, with a new fault
  (2334926).

The run began at 18:36:40 and ended at 22:49:08 (15,148 s, 252.5 minutes),
with exit status 0 and::

    SIGNOFF PASS acacia_mpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The record is not applicable because ``RECORD=--record`` writes the figures
to ``runs/signoff.csv`` instead of comparing them; the file it wrote equals
run 12's byte for byte.

The lock is not applicable in a clone with no locked copy beside it;
``signoff lock`` in the project's own checkout gives LOCK PASS.

This machine ran the flow about three times slower than run 12's.
``.ci/run`` on a clean clone of 2334926 ran beside the run's synthesis and
global placement, and the reference build of 950b1a8 (above) beside its
synthesis until it was stopped at its own global route. Stage times (seconds, ``build/flow/logs/*.time``): synthesis 298,
floorplan stages 116, global placement 1,249, stitching 26, repair and
detailed placement 179, clock tree 732, global route 1,175, detailed route
2,634 (9.8 GB), ECO 2,864 (11.9 GB), hold 1,390 (11.3 GB), fill 61, final
200, GDS 19; hand-off views 38, the two SDC sessions 149 and 104, the three
Liberty views 112, 91 and 101. Detailed routing ended with the same 796,869
vias as runs 11 and 12, and the hold stage again found the two shift-mode
endpoints below 5 ps.

Netlist under the comment change
--------------------------------

The synthesized netlist of this run was compared with the one synthesized
from 0ac48cf's RTL on this machine (a clone of 950b1a8, whose ``rtl/``
equals 0ac48cf's), with Yosys's source-line attributes stripped::

    strip() { sed -E 's/\(\* src = "[^"]*" \*\) ?//g' "$1" | grep -v '^\s*$'; }
    diff <(strip OLD/build/flow/1_2_yosys.v) <(strip NEW/build/flow/1_2_yosys.v)

with OLD the clone of 950b1a8 and NEW run 13's clone. The diff is empty
(exit status 0; both stripped files have SHA-256 457a86d0dff9bea5...).
Unstripped, the diff has 16,960 changed lines, and every one of them is a
``src`` attribute: the clone's path and the line numbers after the comment,
which grew by one line. The netlist is therefore
0ac48cf's in every cell and net. The function checks on c865163 (``make
test-peak test-bench``) passed: bench 16 of 16, coverage, and mutants 29 of
30 and control 20 of 20, with the same single survivor as before
(``rtl/mpr_peak_search.sv:33``, ``read_count != 4'd0`` stuck at 1), so the
rename did not move the draw to a new survivor.

Result
------

Every figure of the flow and of the sign-off tool equals run 12's
(``runs/r12_uninterrupted.rst``): the same 74,366 standard cells, 447,247 um
of wire, and setup and hold slack to the femtosecond. The record check of
the ``--release`` run below compared each figure with run 12's
``signoff.csv`` and found it within tolerance.

============================ ==========================================================
Figure                       Run 13
============================ ==========================================================
setup, func                  +100.9 ps at SS, +207.1 ps at TT, +247.8 ps at FF
setup, shift                 +4.708 ns at SS
hold, both modes             +12.5 ps at SS, +12.3 ps at TT, +8.3 ps at FF
clock port skew, slew        clk 30.2 ps at SS (limit 48.9); clock slew 43.9 ps (limit 60)
IR drop                      1.89% on VDD (13.2 mV), 1.48% on VSS (10.3 mV)
power in the workload        45.46 mW at TT, the SRAMs' part from their typical Liberty
die, core                    190.296 x 190.080 um (36,171.464 um2; goal at most
                             36,171.5), core 188.136 x 187.920
placed cells, cell area      74,366, 10,232 um2; 68,733 synthesized cells
wire length                  447,247 um, router 0 markers
bench                        8,282 cycles a shape, 123,512 shapes a second
coverage, mutants            99.75% lines, 99.34% branches; 29 of 30, control 20 of 20
rtl                          343 of 27,931 compare points rest on 20,000 random cycles
                             (37 in run 12: the random part of the check differs)
drc                          80 of the die's 400 windows, 0 judged markers
faults                       23 of 23
============================ ==========================================================

Own checks
----------

All ten passed (``build/flow/reports/own_checks.rpt``): reset X-check,
turnaround 22 cycles, utilization at floorplan 53.98% of the 26,311.7 um2 L
core, routed layers, scan (16 chains of 565 to 570 flops, 9 lockup latches;
shift of every chain and a capture with 0 mismatches), SLVT share 12.79%,
stage spread 161.7 ps, the hand-off set (below) and the clock report.

The routed stage figures (``scripts/stage_spread.tcl``, ps, clock 977.5 ps),
the same as run 12's:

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

Hold buffers by class (``scripts/clock_report.tcl``): 5,571 of 74,366
standard cells (7.5%): 4,286 on scan shift hops, 385 on clk and pclk paths
under the tester clock (the hold stage's four ``hold_eco*`` buffers among
them), 202 at SRAM inputs, 243 on other functional paths, 434 at ports and 21
with no endpoint found. The report's own view (SS and FF loaded together,
the flow's constraints with the tester-clock checks) gave worst setup
+109.3 ps at SS and +259.9 ps at FF, worst hold +12.5 and +6.3 ps; sign-off's
figures are those above.

Clock arrivals, rising, at the clock pins, from the clock pin of the block
(``make clock-report``: one corner loaded per session, ``func.sdc`` as
sign-off reads it, the final SPEF). Early and late carry the OCV derates
(0.95 and 1.05); underated is the late arrival with the derates taken off.
Min / mean / max in ps:

========= ====== ===== ======================= ======================= =======================
Corner    Pins   Count Early                   Late                    Underated, skew
========= ====== ===== ======================= ======================= =======================
SS        clk    8,801 274.6 / 304.5 / 341.3   317.9 / 351.1 / 391.8   302.7 / 334.4 / 373.1, 70.4
SS        pclk   256   311.1 / 317.5 / 322.1   351.5 / 360.1 / 366.1   334.8 / 343.0 / 348.7, 13.9
SS        SRAMs  5     185.0 / 255.5 / 277.7   208.1 / 288.3 / 313.9   198.2 / 274.6 / 298.9, 100.7
TT        clk    8,801 202.3 / 226.9 / 252.2   233.5 / 261.4 / 293.5   222.4 / 248.9 / 279.5, 57.1
TT        pclk   256   225.7 / 231.7 / 236.4   254.5 / 262.5 / 268.6   242.3 / 250.0 / 255.8, 13.5
TT        SRAMs  5     139.6 / 187.9 / 206.1   157.1 / 212.1 / 232.8   149.6 / 202.0 / 221.8, 72.2
FF        clk    8,801 161.8 / 183.6 / 209.4   185.0 / 211.1 / 243.3   176.2 / 201.0 / 231.7, 55.5
FF        pclk   256   177.0 / 182.7 / 187.8   199.1 / 206.5 / 213.0   189.6 / 196.7 / 202.9, 13.2
FF        SRAMs  5     114.3 / 150.1 / 165.2   128.5 / 169.2 / 186.5   122.3 / 161.2 / 177.6, 55.3
========= ====== ===== ======================= ======================= =======================

Port registers (204 in clk, 83 in pclk) are in ``doc/integration.rst``.
Runs 11 and 12 gave clk at SS as 317.9 / 351.1 / 391.8 ps (skew 73.9) from
the hold-buffer report's session with SS and FF loaded together: the late,
derated arrival, this table's late column. At FF they gave the early
derated arrival of that session (157.2 / 177.8 / 200.9, skew 43.8), which
lies below this table's early column at FF (161.8 / 183.6 / 209.4). That
session loaded both corners and read the flow's constraints, not
``func.sdc``; the two causes were not separated. The latency is now given on
the basis of this table alone.

Release bars
------------

Once the views existed (the ``check-views`` own check had passed), the
release bars ran on the same build folder with their own output folder,
beside the last part of ``make signoff`` (its own sign-off run)::

    signoff run signoff/acacia_mpr.toml --release --out build/signoff/release

It began at 21:57:38 and ended after 2,493 s with exit status 0 and::

    SIGNOFF PASS acacia_mpr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

No item failed. The faults check ran 23 faults, the three new ones among
them (``views_shift_sdc_removed``: "acacia_mpr_shift.sdc not found";
``views_gds_removed``: "acacia_mpr.gds not found";
``pclk_net_removed_latency``: "no clock net pclk"). The mutants check passed
at 29 of 30 and control 20 of 20, so the open proof of the surviving mutant
(``signoff/pending``) does not hold the bar. The drc check read 80 of the
die's 400 windows here too, and left 34,417 markers in 19 rules that stock
blocks break as well unjudged. The record check compared every figure with
run 12's ``signoff.csv`` in the clone and found each within its tolerance.

Hand-off set
------------

``make views`` ran inside the run (the ``check-views`` own check depends on
it) and wrote the whole set to ``build/flow/views``: ``acacia_mpr.gds``,
``acacia_mpr.lef``, ``acacia_mpr.v``, ``acacia_mpr.spef``,
``acacia_mpr_func.sdc``, ``acacia_mpr_shift.sdc`` and
``acacia_mpr_{slow,typical,fast}.lib``. ``scripts/check_views.py`` passed on
it::

    acacia_mpr_func.sdc: clocks clk pclk, 490 port delays, scan_en=0 test_mode=0
    acacia_mpr_shift.sdc: clocks clk pclk, 492 port delays, scan_en=1 test_mode=1
    GDS: top cell acacia_mpr, shapes from (0.000, 0.000) to (190.296, 190.080), 43 layers, 0 mask shapes in the notch; SRAMs fakeram7_128x64 x1 fakeram_256x128 x2 fakeram_256x64 x2
    LEF: acacia_mpr 190.296 x 190.080, 248 signal pins, supplies VDD VSS, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP, 2 OVERLAP shapes against the notch from (95.148, 95.040)
    acacia_mpr_slow.lib: 250 pins, 207 registered ports, clock to output 390.5 to 554.7 ps at the least load
    acacia_mpr_typical.lib: 250 pins, 207 registered ports, clock to output 292.4 to 417.6 ps at the least load
    acacia_mpr_fast.lib: 250 pins, 207 registered ports, clock to output 235.7 to 339.6 ps at the least load
    slow against fast: 232 clock to output tables, slow/fast 1.60 to 1.83
    CHECK VIEWS PASS

``scripts/view_arcs.py`` on the same views (ps)::

    corner   clock tree min/max clk             pclk |        shape setup         shape hold | s_axis_tready at 5.76 fF
    SS           154.1 / 330.8        289.2 / 310.0  |   -169.0 to -137.5     166.7 to 201.6 | 453.1 to 462.0   (57 shape pins)
    TT           123.5 / 255.1        214.7 / 232.9  |   -137.1 to -114.2     133.5 to 158.4 | 335.1 to 337.1   (57 shape pins)
    FF           105.5 / 216.3        171.8 / 188.3  |    -115.7 to -98.7     113.5 to 135.7 | 265.5 to 265.5   (57 shape pins)

These equal the arcs that the integration notes gave from run 10's views.

What was not run or not checked
-------------------------------

- The drc check reads 80 of the die's 400 windows of 10 um, as the sign-off
  tool samples a die of this size; no whole-die DRC was run.
- The SRAMs have typical Liberty only: their timing at SS and FF, their
  power and so the IR drop are estimates. Their cells are empty in the GDS.
- The surviving peak-search mutant's whole-design miter: run again beside run 13
  with ``--timeout 9000`` on c865163's RTL, it was still undecided after
  9,216 s (``tests/mutants/README.rst``), so the row in ``signoff/pending``
  stays.
- The layout picture (``routed.png``) is drawn from the final GDS by
  ``scripts/layout_picture_gds.py``, with the SRAM outlines taken from their
  LEF; run 12's was drawn from the routed DEF, so the two pictures differ in
  style, not in layout.

CI
--

``.ci/run`` on a clean clone of 2334926 with a bare environment (``env -i``
with only the system PATH) and an empty HOME passed in 2,079 s (34.7
minutes), beside run 13's synthesis and global placement. The same on a clean
clone of c329e41, which adds the release records, passed in 1,829 s (30.5
minutes) with nothing else running.
