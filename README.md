# Acacia-MPR

Acacia-MPR is the multipath-resolving correlation refiner of a survey GNSS
receiver SoC. Every millisecond each of 96 channels sends it a correlation
shape of 64 complex taps, and it fits a line-of-sight path and up to three
echoes by matching pursuit over 256 delay hypotheses on a 1/64-chip grid. The
amplitude of each path is the least-squares projection onto the template
samples that its delay reads. It is one flat ASAP7 block, `acacia_mpr`, at
1.023 GHz, with five SRAM macros.

![Routed layout](runs/routed.png)

The picture is the routed and filled block of run 7 (RTL of d072876, flow of
34e08fd without the chain order's last-stage rule; see below):
the L of 188.028 x 190.080 um with the notch at the top right, left
to the correlator bank, the two template SRAMs stacked on the west edge, the
input-queue SRAMs below the inner corner, the result buffer on the bottom edge,
and the shape-input pins on the two notch edges.

## Status

The block is **not signed off**. The RTL is frozen at d072876 (the
least-squares amplitude is its last functional change). The outline was fixed
from the frozen netlist at 54%. Run 7 built the block with `make signoff` on a
clean clone of an earlier checkout, not kept, whose RTL differs from d072876 only in the
text of the peak search's carry-save tree function (two whole-array copies,
now loops, with the same synthesized netlist apart from source-line
attributes) and whose flow is 34e08fd's without the rule that keeps each scan
chain's last stage last, and judged it with one whole sign-off run: SIGNOFF FAIL, with 20 checks passing (setup and hold in both
modes at every corner among them) and gatesim, equiv, rtl, grid, power, ir,
drc, lvs and faults failing. What remains open is listed in
`signoff/pending` with its figure, and `runs/r07_third_routed.rst` records the
run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput (`FIGURE shapes_per_s`) | at least 96,000 | 123,632 | run 7 |
| loop turnaround | at most 28 cycles | 20 (285 turnarounds in `workload`, `stops` and `edges`, own harness; RTL assertion in every bench run) | run 7 |
| `LANES` | 8 to 16, nearest 50,000 placed cells | 8 (68,072 synthesized cells, 74,309 placed with tree, hold and repair buffers) | run 7 |
| amplitude at the window edges | within one unit of the least-squares projection | exact rounding of C x 2^10 / E[d*] (model against exact rationals at every d*, bench run `edges`) | d072876 |
| setup, both modes, SS to FF | no negative slack | met: func +17.4 ps at SS, +197.3 ps at TT, +244.6 ps at FF; shift +4.73 ns | run 7 |
| hold, both modes, SS to FF | no negative slack | met: +7.2 ps at SS, +6.6 ps at TT, +2.1 ps at FF | run 7 |
| hold buffers, clock skew | no bar of the specification | 5,590 hold buffers (7.5% of cells, 4,409 on scan hops); clk latency 301.7 to 403.5 ps at SS (mean 359.5), pclk mean 382.0 ps | run 7, own `clock_report.tcl` |
| slew, capacitance, fanout | the kit's limits | met | run 7 |
| pipeline-stage spread, routed | within 195.5 ps | **291.5 ps, missed** (update fetch 668.6 ps, power 960.1 ps) | run 7 |
| utilization of the L at floorplan | 54% at RTL freeze | 53.88% of a 25,993.2 um2 L core (routed 56.67%) | run 7 |
| SLVT share of cells | at most 35% | 12.09% | run 7 |
| static IR drop | 3% per rail | not measured in run 7, since the workload fails on its final netlist (run 6: 1.38%, 9.6 mV, an estimate on the SRAMs' Liberty power) | run 7 |
| global-route overflow | none | 0 (20.40% of tracks) | run 7 |
| router markers, DRC, LVS | none | router 0; **DRC: 8,515 markers in the 76 windows read** (M2.A.1 and V1.M2.EN.2 at supply landings, M1.A.1, V1.S.3; V1.M1.EN.1 none); **LVS: 2 supply opens** | run 7 |
| supply grid connected | every rail | **1,001 rails and landings a net cut off in the grid check** (the router's via stretch, now removed) | run 7 |
| layout netlist equal to the RTL | every register | **25 registers differ** (lane broadcast bits 9 to 11, one power snapshot bit) | run 7 |
| scan | 16 chains within 2%, shift and capture | 524 to 527 flops, 8 lockup latches; shift of every chain and capture of 8,214 registers with 0 mismatches | run 7 |
| bench, coverage, mutants | every run; 90% of lines and branches; 85% of 30 and 70% of 20 caught | 16 of 16 items; 99.73% lines, 99.33% branches; 29 of 30, control 20 of 20; bench 34.9 s of simulation | d072876 |
| power in the workload | recorded | not measured in run 7 (run 6: 41.77 mW, 26.43 mW of it the SRAMs' Liberty figures) | run 7 |

The block is flat, so the sign-off tool's timing of it is already flat timing
and no script of ours crosses levels. The drc check reads a sample of the
die's 10 um windows (a fifth of them on this block), so a clean drc covers
that sample only.

What is closed: the specification with the least-squares amplitude and its
design review, the interface, the reference model and its vectors, the frozen
RTL, the testbench (12 runs) with 99.7% line coverage, the constraints of both
modes, and the flow from synthesis to the GDS and the hand-off views: L
floorplan fixed at the freeze, macro and pin placement, one supply grid of M1
rails and M8 and M9 straps, scan replacement and stitching, clock-gate
cloning, a clock tree with the SRAMs clocked early and the pclk root delayed,
scan order by clock arrival, routing on M2 to M7, a post-route ECO on extracted parasitics, fill, and the
abstract LEF with the L as OVERLAP shapes. The integration notes are in
`doc/integration.rst`.

What is open, in the order to burn it down:

- layout logic: the equivalence and RTL checks find 25 registers whose next
  states differ from the synthesized netlist (the broadcast bits that the
  fourth tap-index copy selects, in all eight lanes, and one power snapshot
  bit), and the workload on the final netlist returns a wrong amplitude. The
  chain order by clock arrival after the tree did it: it moved the last stage
  of chains 1 and 9, whose slew buffers toward `scan_out` also drove those
  flops' functional loads, so the new last stage took the loads over. The
  order now keeps each chain's last stage; the tree stage on run 7's placement
  then passes the equivalence check with 4,925 hold buffers (6,198 without
  the order). The whole flow has not been run again with it;
- supply grid, DRC and LVS: the router's stretch of the supply vias' M1 pad
  left a stale via bounding box that cuts the grid off in the grid check, and
  M2.A.1 and V1.M2.EN.2 came with it at the supply landings; the stretch is out
  of the flow again, which reopens V1.M1.EN.1 at ICGx2 pin ends; LVS shows two
  supply opens between hold buffers below the notch edge;
- stage spread: 291.5 ps, because the update fetch stage is now 123 ps shorter
  than in run 6; the fix is an RTL rebalancing toward the fetch stage;
- one surviving mutant in the peak search, neither caught nor proved (the
  proof ends undecided at 1,620 s);
- the clean-checkout `make signoff` of the head itself: run 7 ran on an
  earlier checkout whose RTL text differs from the head's in one function.

CI (`.ci/run`) runs the tests beside the flow through detailed placement and
the placed checks: 26.8 minutes with exit 0 on a clean
clone of an earlier checkout with the CI script of 34e08fd and an empty HOME
(32.5 minutes beside the run 7 sign-off), against 35 to 43 minutes before the tests ran beside the flow.
Global placement, 16 to 19 minutes of it, is the critical path.

## The project's own checks

`make own-checks` runs these on the final layout and netlist; each has been
seen to fail on a bad input (the `[[fault]]` entries of the sign-off
configuration). In run 7 every one passed but the stage spread (291.5 ps) and
the reset X-check, whose Icarus compile rejects the whole-array copies of
run 7's peak-search text; on the head (d072876) the X-check passes.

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
| a surviving mutant proved equivalent or shown different, run by hand on a survivor | `scripts/mutant_equiv.py` |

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
