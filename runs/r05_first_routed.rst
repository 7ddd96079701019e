Run 5: first routed block and first whole sign-off
===================================================

The whole flow on the frozen RTL (commit f814aa5, 8 lanes, 66,421 synthesized
cells) with the stages of commit c4c6375, on 8 threads: synthesis 5 minutes,
floorplan stages 2, global placement 17, stitching 0.3, repair and detailed
placement 2.3, clock tree with repair 10.5, global route with repair 15,
detailed route 49 (9.6 GB), fill, final views and GDS 6. Then one whole
``signoff run`` (28 minutes) and the project's own checks.

Flow
----

Stitching made 16 chains of 490 to 491 flops (0.20% spread) with 8 lockup
latches. The first tree, before clock-gate cloning and before ``scan_en`` lost
its setup checks in the flow, gave::

    u_apb_regs/pwdata_q[31]$_DFF_P_/SE  914.95 1169.75 -254.80 (VIOLATED)
    Clock clk
     438.34 source latency u_lane_array/valid_x$_SDFF_PN0_/CLK ^
    -248.69 target latency u_lane_array/g_gate[0].u_lane_gate/u_icg/CLK ^

The first is a path from ``scan_en``, which no mode times against the core
clock, into pclk registers under the one-period crossing bound. The second
is a gate with 400 sinks whose clock arrived 190 ps before its registers'.
With 97 clones (no copy over 40 sinks) and ``flow/scan_timing.tcl``, the tree's
worst setup before repair was -12.74 ps on the residual-file taps, +4.91 ps
after one buffer. Hold repair at both corners with a 15 ps margin added 7,903
buffers (4.1% of the area).

Global route: no overflow (19.99% of the tracks, M3 the fullest at 43.5%),
-29.18 ps before and +0.02 ps after repair. Detailed route converged from
19,446 markers to 1 in 64 iterations::

    violation type: Metal Spacing
        srcs: inst:u_template_store/g_sram\[0\].u_sram/u_ram net:u_template_store/sram_rdata\[0\]
        bbox = (17.7760, 95.0400) - (17.8000, 95.0880) on Layer M4

The upper template SRAM's ``rd_out[0]`` pin lies 48 nm above its lower edge,
and the lower SRAM abutted it, so no routing could clear it.

Sign-off
--------

``SIGNOFF FAIL``: 20 checks passed; rtl, structure, crossings, routing, ir,
drc, lvs, slack, electrical and record failed.

============================ ====================================================
Check                        What failed, and the cause found
============================ ====================================================
slack                        hold only. func SS -21.8 ps, ``scan_in[14]`` to an
                             SI (no port buffer on the scan inputs). shift SS
                             -115.4 ps on 170 endpoints, pclk to clk registers,
                             whose hold the flow's constraints dropped
electrical                   7 scan inputs meet logic with no port buffer
routing                      the M4 marker above, and a VDD to VSS short on M8
                             at (11.08, 4.59) um
lvs                          the same VDD to VSS short
drc                          V8.S.1-2 (1,384), M8.L.1 (44), M8.S.1 (34),
                             V1.M1.EN.1 (51): the rails grid's stacks cross the
                             mesh's M8 straps
ir                           VDD 3.55%, VSS 3.66% (limit 3%), on M1 rail ends
                             up to 20 um from a stack beside macros and the notch
crossings                    entries missing, and the ack synchronizer's first
                             stage fed a lockup latch through its chain
structure                    ``m_axis_tdata[51]`` (reserved, always 0) not listed
rtl                          1,871 registers differ in random runs, downstream of
                             RTL registers that synthesis found constant
                             (``update_product_i/q`` low bits, ``scale_vectors[88]``)
record                       no runs/signoff.csv yet
============================ ====================================================

Setup passed in both modes at every corner: func SS +15.95 ps
(``g_lane[0].u_lane/snapshot_i[24]`` to ``u_peak_search/power_sum[0][39]``),
func FF +222.4 ps, shift SS +4.587 ns. Power 41.7 mW in the workload (26.4 mW
of it the SRAMs' Liberty estimate). Gate-level simulation, equivalence with the
synthesized netlist, clocks, constraints, placement, grid, power, the 10
own-check faults, coverage (99.72% lines, 99.31% branches) and mutants (28 of
30, control 19 of 20) passed.

The own checks passed on this layout: reset four-state simulation, turnaround
(19 cycles), utilization at floorplan 53.58%, routed layers, scan chains, scan
shift and capture (7,651 registers compared, 0 mismatches), SLVT share 12.01%,
routed stage spread 139.0 ps.

Fixes for the next pass
-----------------------

- The template SRAMs stand 1.08 um apart.
- Each scan input gets a port buffer at stitching, and each synchronizer's
  second stage follows its first stage in its chain.
- The flow restores the hold checks between clk and pclk that the tester
  clock needs.
- Rails on M2 beside M1, as the platform's own grid has them.
- After routing, the rails grid's stacks stop at M7 where they meet an M8
  strap (``flow/stack_trim.tcl``).
- Crossing entries and the reserved result bit are listed in the sign-off
  configuration.
