# Acacia-MPR

Acacia-MPR is the multipath-resolving correlation refiner of a survey GNSS
receiver SoC. Every millisecond each of 96 channels sends it a correlation
shape of 64 complex taps, and it fits a line-of-sight path and up to three
echoes by matching pursuit over 256 delay hypotheses on a 1/64-chip grid. It
is one flat ASAP7 block, `acacia_mpr`, at 1.023 GHz, with five SRAM macros.

![Placed layout](runs/placed.png)

The picture is the placed block of run 3 (8 lanes, commit d82c9f4): the two
template SRAMs stacked on the west edge, the input-queue SRAMs in the south arm
beside the inner corner, the result buffer on the bottom edge, and the notch at
the top right, which is left to the correlator bank.

## Status

The block is **not signed off**. The RTL is complete at full size and the flow
runs through placement. Clock tree, routing, GDS and the hand-off views are not
built yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput (`FIGURE shapes_per_s`) | at least 96,000 | 123,780 | bench `workload`, d82c9f4 |
| loop turnaround | at most 28 cycles | 19 at 8 lanes, 23 at 16 (RTL assertion in every bench run) | bench, d82c9f4 |
| `LANES` | 8 to 16, nearest 50,000 placed cells | 8 (73,507 cells at the first synthesis, 66,228 now) | synthesis, 9a421ec and d82c9f4 |
| placed WNS at SS, `func` | no worse than -49 ps | +36.5 ps, TNS 0 | run 3, d82c9f4 |
| pipeline-stage spread | within 195.5 ps on the routed block | 149.3 ps placed | run 3, d82c9f4 |
| utilization of the L | 54% at RTL freeze | 53.0% placed (outline not frozen) | run 3, d82c9f4 |
| global-route overflow | none | 0 (18.6% of tracks) | run 3, d82c9f4 |
| bench on the RTL, mutants | every run passes; 85% of 30 and 70% of 20 caught | 15 of 15 items; 26 of 30 caught, control bar met | `make test`, 809d44c |
| setup and hold, both modes, routed | no negative slack | not run | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

The block is flat, so the sign-off tool's timing of it is already flat timing
and no script of ours crosses levels.

What is closed: the specification and interface, the reference model and its
vectors, the full RTL, the testbench, the constraints of both modes, and the
flow through placement with the L floorplan, macro and pin placement, the M8
and M9 supply mesh and scan flop replacement.

What is open: scan stitching, the clock tree, routing, GDS and the hand-off
views, and with them every layout and timing check of `signoff run`; the RTL
freeze and the frozen outline; the amplitude bias of one gain per signal type
at the window edges (design review R10, kept as a failing model test); five
surviving mutants; the bench's 11 runs take 45 to 59 s together against the
40 s aim, most of it in the simulation of the peak search. The open items are
listed in `signoff/pending`, and the runs in `runs/runs.rst`. CI takes 33
minutes (run 4), 18 of them in global placement.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review |
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/macros/` holds simulation models of the SRAMs |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `scripts/` | the project's own checks: floorplan and scan, pipeline-stage spread |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `runs/` | the runs table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off tool), Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Verilator 5, KLayout's Python module (`$PYTHON_EXE`) and
Python 3 with numpy and pytest.

## Use

    make test        # model unit tests, then sign-off of lock, design, bench and mutants
    make place       # synthesis and the flow through detailed placement
    make ci-early    # early sign-off of the constraints on the globally placed database
    make picture     # layout picture of the placed block
    make vectors     # regenerate tests/cases from the reference model

The test command is `make test`. CI runs `.ci/run`, which adds the flow
through global placement, early sign-off and the floorplan check.
