# Acacia-MPR

Acacia-MPR is the multipath-resolving correlation refiner of a survey GNSS
receiver SoC. Every millisecond each of 96 channels sends it a correlation
shape of 64 complex taps, and it fits a line-of-sight path and up to three
echoes by matching pursuit over 256 delay hypotheses on a 1/64-chip grid. It
is one flat ASAP7 block, `acacia_mpr`, at 1.023 GHz, with five SRAM macros.

![Routed layout](runs/routed.png)

The picture is the routed and filled block of run 6 (RTL f814aa5, flow
2768cc4): the L of 184.032 x 190.080 um with the notch at the top right, left
to the correlator bank, the two template SRAMs stacked on the west edge, the
input-queue SRAMs below the inner corner, the result buffer on the bottom edge,
and the shape-input pins on the two notch edges.

## Status

The block is **not signed off**. The RTL is frozen (f814aa5) and the outline is
fixed from it. The whole flow runs from the RTL to the GDS and the hand-off
views, and one whole `signoff run` (run 6) has judged the result:
SIGNOFF FAIL, with 25 checks passing and hold, slew, one DRC rule and the
RTL comparison failing. Every miss is listed in `signoff/pending` with its
figure, and `runs/r06_second_routed.rst` records the run. The list was
written after the run had started; a rerun of `drc` alone with it reads
SIGNOFF PARTIAL with drc OPEN.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput (`FIGURE shapes_per_s`) | at least 96,000 | 123,781 | run 6, f814aa5 |
| loop turnaround | at most 28 cycles | 19 (144 of 144 in `workload`, own harness; RTL assertion in every bench run) | run 6, f814aa5 |
| `LANES` | 8 to 16, nearest 50,000 placed cells | 8 (66,421 synthesized cells, 75,686 placed with tree, hold and fill-free) | run 6, f814aa5 |
| setup, both modes, SS to FF | no negative slack | met: func +25.0 ps at SS (lane snapshot to peak-search power), +210.5 ps at FF; shift +4.58 ns | run 6, 2768cc4 |
| hold, both modes, SS to FF | no negative slack | missed by 20.9 ps at SS and 10.0 ps at FF on 2 to 5 endpoints (`scan_in` to the first flop of its chain) | run 6, 2768cc4 |
| pipeline-stage spread, routed | within 195.5 ps | 161.1 ps (power stage 952.5 ps, update fetch 791.3 ps) | run 6, 2768cc4 |
| utilization of the L at floorplan | 54% at RTL freeze | 54.005%, over by 0.005 points (routed 57.57%) | run 6, 2768cc4 |
| SLVT share of cells | at most 35% | 11.80% | run 6, 2768cc4 |
| static IR drop | 3% per rail | 1.38% (9.6 mV), an estimate on the SRAMs' Liberty power | run 6, 2768cc4 |
| global-route overflow | none | 0 (20.54% of tracks) | run 6, 2768cc4 |
| router markers, DRC, LVS | none | router 0; LVS clean; DRC 80 markers of V1.M1.EN.1 in the 76 windows read | run 6, 2768cc4 |
| scan | 16 chains within 2%, shift and capture | 490 to 491 flops, 8 lockup latches; shift of every chain and capture of 7,699 registers with 0 mismatches | run 6, 2768cc4 |
| bench, coverage, mutants | every run; 90% of lines and branches; 26 of 30 and 14 of 20 caught | 15 of 15 items; 99.72% lines, 99.31% branches; 28 of 30, control 19 of 20 | run 6, f814aa5 |
| power in the workload | recorded | 41.77 mW (26.43 mW of it the SRAMs' Liberty figures) | run 6, 2768cc4 |

The block is flat, so the sign-off tool's timing of it is already flat timing
and no script of ours crosses levels.

What is closed: the specification and interface, the reference model and its
vectors, the frozen RTL, the testbench with 99.7% line coverage, the
constraints of both modes, and the flow from synthesis to the GDS: L floorplan
with the outline fixed at RTL freeze, macro and pin placement, the M9 supply
grid, scan replacement and stitching, clock-gate cloning and the clock tree,
routing on M2 to M7, fill, and the hand-off views (abstract LEF, Liberty for
three corners, netlist, SPEF, SDC). Equivalence, crossings, structure, LVS,
gate-level simulation from random starts and every own check but the
utilization at floorplan pass.

What is open, in the order to burn it down:

- utilization: the outline was sized from the synthesized netlist with an
  estimate of the scan flops and taps, and the scan stage's own tie cells put
  the scan-inserted netlist at 54.005% of the L core; the outline is to grow
  by four sites at the next RTL change;
- hold: 2 to 5 endpoints miss by up to 20.9 ps at SS, from `scan_in` to the
  first flop of a chain; the flow repairs hold on global-route parasitics only,
  and a hold repair on the routed block with an incremental reroute crashed the
  router (run 6 record);
- slew: one 90-load net in the residual file reaches 407 ps against 320 ps
  once extracted;
- DRC: 80 V1.M1.EN.1 markers at signal vias on cell pins, cause not found;
- the RTL comparison: registers that synthesis finds constant (low bits of the
  update products) make 1,871 registers differ in random runs; gate-level
  simulation and equivalence with the synthesized netlist pass;
- the amplitude bias of one gain per signal type at the window edges (design
  review R10, kept as a failing model test); three surviving mutants, each
  changing no output by our reading; the bench's 11 runs take 53 to 60 s
  against the 40 s aim.

CI takes about 35 minutes, 18 of them in global placement.

## The project's own checks

`make own-checks` runs these on the final layout and netlist; each has been
seen to fail on a bad input (the `[[fault]]` entries of the sign-off
configuration). In run 6 every one passed but the utilization at floorplan.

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
| hand-off views | `scripts/check_views.py` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review |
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
    make signoff     # all of the above from the RTL, then the whole sign-off run
    make ci-early    # early sign-off of the constraints on the stitched database
    make vectors     # regenerate tests/cases from the reference model

The test command is `make test`. CI runs `.ci/run`, which adds the reset and
turnaround checks, the flow through detailed placement, early sign-off and the
floorplan and scan checks on the placed database.
