# Acacia-MPR

Acacia-MPR is the multipath-resolving correlation refiner of a survey GNSS
receiver SoC. Every millisecond each of 96 channels sends it a correlation
shape of 64 complex taps, and it fits a line-of-sight path and up to three
echoes by matching pursuit over 256 delay hypotheses on a 1/64-chip grid. The
amplitude of each path is the least-squares projection onto the template
samples that its delay reads. It is one flat ASAP7 block, `acacia_mpr`, at
1.023 GHz, with five SRAM macros.

![Routed layout](runs/routed.png)

The picture is the routed and filled block of run 9 (RTL of d072876, flow of
c68447e): the L of 188.028 x 190.080 um with the notch at the top right, left
to the correlator bank, the two template SRAMs stacked on the west edge, the
input-queue SRAMs below the inner corner, the result buffer on the bottom edge,
and the shape-input pins on the two notch edges.

## Status

The block is **not signed off**. The RTL is frozen at 0ac48cf: the retiming
of the long pipeline stages (a pair stage in the peak search, a compare stage
that keeps only the power in its loop, a radix-4 divider and a three-operand
update subtract) is its last change, called for by run 9's routed stage spread
of 275.2 ps (`runs/r09_fifth_routed.rst`, `runs/r08_stage_spread.rst`) and by
the first placement of the retimed RTL. The outline was sized again from the
frozen netlist at 54%: 190.296 x 190.080 um (`doc/plan.rst`, Floorplan). The
figures below are still run 9's, on the RTL of d072876, until the run of the
frozen RTL is recorded.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput (`FIGURE shapes_per_s`) | at least 96,000 | 123,632 | run 9 |
| loop turnaround | at most 28 cycles | 20 (285 turnarounds in `workload`, `stops` and `edges`, own harness; RTL assertion in every bench run) | run 9 |
| `LANES` | 8 to 16, nearest 50,000 placed cells | 8 (74,256 standard cells placed with tree, hold and repair buffers) | run 9 |
| amplitude at the window edges | within one unit of the least-squares projection | exact rounding of C x 2^10 / E[d*] (model against exact rationals at every d*, bench run `edges`) | d072876 |
| setup, both modes, SS to FF | no negative slack | met: func +23.0 ps at SS, +196.4 ps at TT, +246.8 ps at FF; shift +4.735 ns at SS | run 9 |
| hold, both modes, SS to FF | no negative slack | met: worst +12.4 ps at SS, +5.9 ps at TT, +3.3 ps at FF | run 9 |
| hold buffers, clock skew | no bar of the specification | 5,551 hold buffers (7.5% of cells, 4,403 on scan hops); clk latency 302.5 to 402.1 ps at SS (mean 358.5, skew 99.6), pclk mean 385.6 ps | run 9, own `clock_report.tcl` |
| slew, capacitance, fanout | the kit's limits | met | run 9 |
| pipeline-stage spread, routed | within 195.5 ps | **275.2 ps, missed** (update fetch 679.4 ps, power 954.5 ps) | run 9 |
| utilization of the L at floorplan | 54% at RTL freeze | 53.88% of a 25,993.2 um2 L core (routed 56.65%) | run 9 |
| SLVT share of cells | at most 35% | 12.11% | run 9 |
| static IR drop | 3% per rail | met: 1.36% on VDD (9.5 mV), 1.97% on VSS (13.8 mV), an estimate on the SRAMs' Liberty power | run 9 |
| global-route overflow | none | 0 | run 9 |
| router markers, DRC, LVS | none | router 0; routing check clean after the final stage's change; DRC clean in the 76 windows read; the deck's two V1.M1.EN.1 lines find 0 markers on the whole GDS; LVS clean | run 9 |
| supply grid connected | every rail | met | run 9 |
| layout netlist equal to the RTL | every register | met | run 9 |
| scan | 16 chains within 2%, shift and capture | 524 to 527 flops, 8 lockup latches; shift of every chain and a capture with 0 mismatches | run 9 |
| bench, coverage, mutants | every run; 90% of lines and branches; 85% of 30 and 70% of 20 caught | 16 of 16 items; coverage 4 of 4 items (run 7: 99.73% lines, 99.33% branches); 29 of 30, control 20 of 20; bench 34.9 s of simulation | run 9 |
| power in the workload | recorded | 43.39 mW (an estimate on the SRAMs' Liberty power) | run 9 |

The block is flat, so the sign-off tool's timing of it is already flat timing
and no script of ours crosses levels. The drc check reads a sample of the
die's 10 um windows (a fifth of them on this block), so a clean drc covers
that sample only. The SRAMs have typical-corner Liberty only, so their timing
at SS and FF and their share of the power are estimates.

What is closed: the specification with the least-squares amplitude and its
design review, the interface, the reference model and its vectors, the frozen
RTL, the testbench (12 runs) with 99.7% line coverage, the constraints of both
modes, and the flow from synthesis to the GDS and the hand-off views: L
floorplan fixed at the freeze, macro and pin placement, one supply grid of M1
rails and M8 and M9 straps, scan replacement and stitching, clock-gate
cloning, a clock tree with the SRAMs clocked early and the pclk root delayed,
scan order by clock arrival, routing on M2 to M7 with a V1 enclosure rule for
the router, a post-route ECO on extracted parasitics that routes the block
again, fill, and the abstract LEF with the L as OVERLAP shapes. The surviving
mutant of the peak search is shown unobservable by five decided formal proofs
(`tests/mutants/README.rst`). The integration notes are in
`doc/integration.rst`, with run 7's figures.

What is open:

- stage spread: 275.2 ps against 195.5 ps. The update fetch's worst path is
  a select from a control register through the SRAM half select and the
  alignment (679.4 ps), against 954.5 ps for the power stage. Three attempts
  missed it (`runs/r08_stage_spread.rst`); the fix needs an RTL retiming of the
  peak search and divider stages, and with it a new freeze and outline;
- the faults check, whose three stage-spread faults cannot show a failure
  while the spread fails without them;
- the surviving mutant's proof: the five proofs are decided, but the step from
  them to the top level is argued, not machine-checked;
- one uninterrupted `make signoff` of the head: run 9's clone was built by
  make alone, but in four invocations, with the global-route, ECO and final
  stage changes pulled in between them.

CI (`.ci/run`) runs the tests beside the flow through detailed placement and
the placed checks. On a clean clone of fffe609 with an empty HOME it passed
in 28.3 minutes with nothing else running (36.9 minutes on 3753ee8 beside two
flow runs). Global placement,
16 to 19 minutes of it, is the critical path.

## The project's own checks

`make own-checks` runs these on the final layout and netlist; each has been
seen to fail on a bad input (the `[[fault]]` entries of the sign-off
configuration). In run 9 every one passed but the stage spread (275.2 ps).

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

    make test        # model unit tests, then sign-off of lock, design, bench, coverage and mutants
    make gds         # synthesis and every stage of the flow to build/flow/6_final.gds
    make views       # abstract LEF, Liberty per corner, netlist, SPEF and SDC in build/flow/views
    make own-checks  # the project's own checks on the final layout
    make signoff     # all of the above from the RTL, then the whole sign-off run (RECORD=--record writes runs/signoff.csv)
    make ci-early    # early sign-off of the constraints on the detailed-placed database
    make vectors     # regenerate tests/cases from the reference model

The test command is `make test`. CI runs `.ci/run`, which adds the reset and
turnaround checks, the flow through detailed placement, early sign-off and the
floorplan and scan checks on the placed database.
