Run 6: second routed block and whole sign-off
=============================================

The whole flow on the frozen RTL (commit f814aa5) with the fixes that run 5
called for, on 8 threads: global placement 17.6 minutes, stitching 0.3, repair
and detailed placement 1.9, clock tree with repair 9.5, global route with
repair 16.7, detailed route 45.8 (9.7 GB), fill 1.3, final views 5.5, GDS 0.6.
The hand-off views (commit 2768cc4) took 4 minutes in four sessions side by
side. Then one whole ``signoff run --record`` (about 40 minutes beside a CI
run) and the own checks.

Flow
----

What changed from run 5: the template SRAMs stand 1.08 um apart, each scan
input has a port buffer, each synchronizer's second stage follows its first
stage in its chain, the flow keeps the hold checks between clk and pclk, and
the supply grid is the M1 rails and M9 straps at a 6 um pitch, without M8.

The tree saw the crossings' hold for the first time (-111.05 ps before repair)
and hold repair added 9,296 buffers, against 7,903 in run 5. Setup after the
tree was -1.18 ps, +0.12 ps after global-route repair. Global route had no
overflow (20.54% of the tracks). Detailed route converged to no marker::

    19811. 2129. 1517. 18. 3. 3. 0.

(markers after each of the first seven iterations).

Sign-off
--------

``SIGNOFF FAIL``: 25 checks passed; rtl, drc, slack and electrical failed.
The open items went into ``signoff/pending`` while the run was going; a rerun
of ``drc`` alone then read ``OPEN  drc  3 of 4 items passed``.
Routing, LVS, IR drop (1.38%, 9.6 mV), grid, crossings, structure,
equivalence, gate-level simulation, the 17 faults and every timing check but
hold now pass.

========================== ======================================================
Check                      What failed
========================== ======================================================
slack                      hold only: -20.9 ps at SS, -10.0 ps at FF, 2 to 5
                           endpoints, ``scan_in[15]`` and ``scan_in[13]`` to the
                           first SI of their chains
electrical                 slew: 77 to 83 pins of ``u_residual_rf/net4802``, a
                           BUFx10 from placement repair with 90 loads, at 407 ps
                           against 320 ps
drc                        V1.M1.EN.1: 80 signal V1 vias on cell pins near
                           (70, 157) um, in the 76 of 380 windows that were read
rtl                        1,871 registers differ in the random runs, downstream
                           of RTL registers that synthesis found constant
========================== ======================================================

The worst paths by mode and corner:

===== ====== ============ ====================================================
Mode  Corner Slack (ns)   Path
===== ====== ============ ====================================================
func  SS     +0.0250      ``g_lane[0].u_lane/snapshot_i[17]`` to
                          ``u_peak_search/power_sum[0][34]`` (setup)
func  FF     +0.2105      setup
func  SS     -0.0209      ``scan_in[15]`` to ``g_chan[14].entry_value[6]/SI``
                          (hold)
func  FF     -0.0100      the same path (hold)
shift SS     +4.5809      ``scan_lockup_3_0`` to ``apb_prdata[18]`` (setup)
shift SS     -0.0209      the same ``scan_in[15]`` path (hold)
===== ====== ============ ====================================================

Clock latency 322.8 ps at SS, skew 80.9 ps, clock slew 44.0 ps. Power in the
workload 41.77 mW, 26.43 mW of it the SRAMs' Liberty figures, so power and
IR drop are estimates.

The own checks passed on this block but one: utilization at floorplan is
54.005% of the L core, over the 54% by 0.005 points. (The check first read
53.58%, since it took the routing blockage for the notch and so counted the
core's margin along the notch edges as core. It now takes the placement
blockage, whose L core of 25,432.2 um2 is the plan's.) Passing: reset
four-state simulation, turnaround 19 cycles, routed layers, scan chains (490 to 491 flops, 8 lockups), shift through every chain
and capture of 7,699 registers with no mismatch, SLVT share 11.80%, stage
spread 161.1 ps, hand-off views.

Not done
--------

A hold repair on the extracted block was tried on run 5's database as a
scripted stage (extraction, ``repair_timing -hold``, detailed placement,
wires of 2,800 moved nets destroyed, incremental global and detailed route).
The repair itself met hold with 104 buffers, but detailed routing then
reported 2,394,063 markers in its first iteration and crashed, so the stage is
not in the flow. The last hold misses and the slew of one net are the first to
burn down, then the V1 enclosure markers and the constant RTL registers.
