# Acacia-MPR

Acacia-MPR is the multipath-resolving correlation refiner of a survey GNSS
receiver SoC. Every millisecond each of 96 channels sends it a correlation
shape of 64 complex taps, and it fits a line-of-sight path and up to three
echoes by matching pursuit over 256 delay hypotheses on a 1/64-chip grid. The
amplitude of each path is the least-squares projection onto the template
samples that its delay reads. It is one flat ASAP7 block, `acacia_mpr`, at
1.023 GHz, with five SRAM macros.

![Routed layout](runs/routed.png)

The picture is the routed and filled block of run 12 (RTL of 0ac48cf, flow of
a9e838d), equal byte for byte to run 11's: the L of 190.296 x 190.080 um with
the notch at the top right, left
to the correlator bank, the two template SRAMs stacked on the west edge, the
input-queue SRAMs below the inner corner, the result buffer on the bottom edge,
and the shape-input pins on the two notch edges.

## Status

The block is **signed off**: run 12, one `make signoff RECORD=--record` of
a9e838d in a clean clone with an empty build folder, ended SIGNOFF PASS
(28 checks passed; lock, frozen, antenna, rebuilt and levels not
applicable) in 82.9 minutes on 8 threads, and every own check passed. The RTL is frozen at 0ac48cf: the retiming
of the long pipeline stages (a pair stage in the peak search, a compare stage
that keeps only the power in its loop, a radix-4 divider and a three-operand
update subtract) is its last change, called for by run 9's routed stage spread
of 275.2 ps (`runs/r09_fifth_routed.rst`, `runs/r08_stage_spread.rst`) and by
the first placement of the retimed RTL. The outline was sized again from the
frozen netlist at 54%: 190.296 x 190.080 um, 53.98% of a 26,311.7 um2 L core
(`doc/plan.rst`, Floorplan).

Run 12 (`runs/r12_uninterrupted.rst`) took no stage from another clone and
gave every figure of run 11 (`runs/r11_signoff.rst`) again, which had been
built in three invocations on one build folder. Run 11 is run 10's block with
a hold stage after the ECO, which mends the two shift-mode hold endpoints that
run 10 missed at FF with four delay buffers and a reroute of their eight nets.
The figures below are run 12's.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput (`FIGURE shapes_per_s`) | at least 96,000 | 123,512 | run 12 |
| loop turnaround | at most 28 cycles | 22 (285 turnarounds in `workload`, `stops` and `edges`, own harness; RTL assertion in every bench run) | run 12 |
| `LANES` | 8 to 16, nearest 50,000 placed cells | 8 (74,366 standard cells placed with tree, hold and repair buffers) | run 12 |
| amplitude at the window edges | within one unit of the least-squares projection | exact rounding of C x 2^10 / E[d*] (model against exact rationals at every d*, bench run `edges`) | 0ac48cf |
| setup, both modes, SS to FF | no negative slack | met: func +100.9 ps at SS, +207.1 ps at TT, +247.8 ps at FF; shift +4.708 ns at SS | run 12 |
| hold, both modes, SS to FF | no negative slack | met: +12.5/+12.3/+8.3 ps at SS/TT/FF in both modes (run 10: shift at FF -9.3 ps at `u_apb_regs/cmd_wdata[19]`, mended by the hold stage) | run 12 |
| hold buffers, clock skew | no bar of the specification | 5,571 hold buffers (7.5% of cells, 4,286 on scan hops, 4 of the hold stage, now counted by the report); clk latency 317.9 to 391.8 ps at SS (mean 351.1, skew 73.9), 43.8 ps of skew at FF, pclk mean 360.1 ps | run 12, own `clock_report.tcl` |
| slew, capacitance, fanout | the kit's limits | met | run 12 |
| pipeline-stage spread, routed | within 195.5 ps | 161.7 ps (update fetch 667.4 ps, update multiply 829.1 ps) | run 12 |
| utilization of the L at floorplan | 54% at RTL freeze | 53.98% of a 26,311.7 um2 L core (routed 56.65%) | run 12 |
| SLVT share of cells | at most 35% | 12.79% | run 12 |
| static IR drop | 3% per rail | met: 1.89% on VDD (13.2 mV), 1.48% on VSS (10.3 mV), an estimate on the SRAMs' Liberty power | run 12 |
| global-route overflow | none | 0 | run 12 |
| router markers, DRC, LVS | none | router 0; routing check clean; DRC clean in the 80 windows read; LVS clean | run 12 |
| supply grid connected | every rail | met | run 12 |
| layout netlist equal to the RTL | every register | equivalence with the synthesized netlist proved; rtl check passes with `update_residual_q` listed as renamed by synthesis (37 of 27,931 compare points rest on 20,000 random cycles); gate-level simulation passes | run 12 |
| scan | 16 chains within 2%, shift and capture | 565 to 570 flops, 9 lockup latches; shift of every chain and a capture with 0 mismatches | run 12 |
| bench, coverage, mutants | every run; 90% of lines and branches; 85% of 30 and 70% of 20 caught | 16 of 16 items; 99.75% lines, 99.34% branches; 29 of 30, control 20 of 20 | run 12 |
| power in the workload | recorded | 45.46 mW (26.44 mW of it the SRAMs' Liberty estimate) | run 12 |

The block is flat, so the sign-off tool's timing of it is already flat timing
and no script of ours crosses levels. The drc check reads a sample of the
die's 10 um windows (a fifth of them on this block), so a clean drc covers
that sample only. The SRAMs have typical-corner Liberty only, so their timing
at SS and FF and their share of the power are estimates.

What is closed: the specification with the least-squares amplitude, the
retiming and their design reviews, the interface, the reference model and its
vectors, the frozen RTL, the testbench (12 runs) with 99.7% line coverage,
the peak search's own check against exact powers, the constraints of both
modes, and the flow from synthesis to the GDS and the hand-off views: L
floorplan sized at the freeze, macro and pin placement, one supply grid of M1
rails and M8 and M9 straps, scan replacement and stitching, clock-gate
cloning, setup repaired to 120 ps of slack at placement, tree and global
route, a clock tree with the SRAMs clocked early and the pclk root delayed,
scan order by clock arrival, routing on M2 to M7 with a V1 enclosure rule for
the router, a post-route ECO on extracted parasitics that routes the block
again, a hold stage that mends the last hold endpoints with delay buffers and
routes only their nets, fill, and the abstract LEF with the L as OVERLAP shapes. The stage
spread holds (161.7 ps). The integration notes (`doc/integration.rst`) carry
run 11's outline, pins, straps, clock arrivals and port timing, which run 12
gave again. The surviving mutant of the peak search is shown
unobservable on the frozen RTL by five decided formal proofs
(`tests/mutants/README.rst`).

What is open:

- the surviving mutant's proof: the five proofs are decided, one of them by
  signal correspondence and a SAT check, but the step from them to the top
  level is argued, and the whole-design miter is undecided. The mutants check
  passes with it set aside (`signoff/pending`);
- the drc check reads 80 of the die's 400 windows, as the sign-off tool
  does on a die of this size;
- the SRAMs' timing at SS and FF and their power are estimates from typical
  Liberty;
- RTL comments that the retiming made stale (the update multiply stage's
  comment, the `DOUBLE_STEPS` name) wait for the next RTL change, since the
  RTL is frozen.

CI (`.ci/run`) runs the tests beside the flow through detailed placement and
the placed checks. On a clean clone of a9e838d with a bare environment and an
empty HOME it passed in 10.6 minutes alone on the machine of run 12 (45.5
minutes on e0bb455 at low priority beside run 11's sign-off run, on a slower
machine). Global placement is its critical path.

## The project's own checks

`make own-checks` runs these on the final layout and netlist; each has been
seen to fail on a bad input (the `[[fault]]` entries of the sign-off
configuration). In run 12 every one passed.

| Check | Script |
|---|---|
| four-state reset simulation in Icarus, no control output unknown | `scripts/reset_xcheck.sh` |
| measured loop turnaround | `scripts/turnaround.sh` |
| utilization of the L at floorplan | `scripts/check_floorplan.tcl` |
| routed layers, pin sides, macro orientation, supply shapes | `scripts/check_floorplan.tcl` |
| scan chains, balance, lockups, synchronizer stages | `scripts/check_scan.tcl` |
| scan shift through every chain and a capture, final netlist | `scripts/scan_shift.sh` |
| SLVT share | `scripts/slvt_share.tcl` |
| pipeline-stage spread on the routed block | `scripts/stage_spread.tcl` |
| hand-off views, the L as OVERLAP in the abstract | `scripts/check_views.py` |
| hold buffers by class, clock skew and latency by clock | `scripts/clock_report.tcl` |
| a surviving mutant proved equivalent (alone or under proved assumptions) or shown different, run by hand on a survivor | `scripts/mutant_equiv.py` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/macros/` holds simulation models of the SRAMs |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | vectors written by `model/gen_cases.py`, the own checks' benches, and the faults that they are seen to fail on |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | synthesis settings and the Tcl stages of the flow, one file a stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `runs/` | the runs table, run records, layout pictures and the sign-off record |

## Tools

The project needs the machine's `signoff` command (the sign-off tool), Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Verilator 5, Icarus Verilog 13, KLayout's Python module
(`$PYTHON_EXE`) and Python 3 with numpy and pytest.

## Use

    make test        # model unit tests, the peak search against exact powers, then sign-off of lock, design, bench, coverage and mutants
    make gds         # synthesis and every stage of the flow to build/flow/6_final.gds
    make views       # abstract LEF, Liberty per corner, netlist, SPEF and SDC in build/flow/views
    make own-checks  # the project's own checks on the final layout
    make signoff     # all of the above from the RTL, then the whole sign-off run (RECORD=--record writes runs/signoff.csv)
    make ci-early    # early sign-off of the constraints on the detailed-placed database
    make vectors     # regenerate tests/cases from the reference model

The test command is `make test`. CI runs `.ci/run`, which adds the reset and
turnaround checks, the flow through detailed placement, early sign-off and the
floorplan and scan checks on the placed database.
