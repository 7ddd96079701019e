# Acacia-MPR

Acacia-MPR is the multipath-resolving correlation refiner of a survey GNSS
receiver SoC. Every millisecond each of 96 channels sends it a correlation
shape of 64 complex taps, and it fits a line-of-sight path and up to three
echoes by matching pursuit over 256 delay hypotheses on a 1/64-chip grid, with
each path's amplitude the least-squares projection onto the template. It is
one flat ASAP7 block, `acacia_mpr`, at 1.023 GHz, with five SRAM macros.

![Routed layout](runs/routed.png)

The final GDS of run 13, signal metals M2 to M7 and the SRAM outlines
(`make picture-routed`): the L of 190.296 x 190.080 um with the notch at the
top right left to the correlator bank, the two template SRAMs on the west
edge, the input-queue SRAMs below the inner corner and the result buffer on
the bottom edge.

## Release 1.0

Release 1.0 is commit 2334926, built by run 13
(`runs/r13_release.rst`): one `make signoff RECORD=--record` of a clean
checkout with an empty build folder, in one invocation on 8 threads, 252.5 minutes on this machine.

    SIGNOFF PASS acacia_mpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every own check passed, the stage spread among them. The release bars
(`signoff run signoff/acacia_mpr.toml --release`, which allows nothing open)
on the same build:

    SIGNOFF PASS acacia_mpr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The release bar is met: every check passed with nothing allowed open, the 23
faults among them. The surviving peak-search mutant does not fail it, since
the mutants check passes at 29 of 30 caught; its row in `signoff/pending`
records a proof that is still open, not a failed check. The lock is not
applicable in a clone with no locked copy beside it; `signoff lock` in the
checkout gives LOCK PASS.

`make signoff` rebuilds the release from the RTL; `make views` writes the
hand-off set (GDS, abstract LEF, Liberty at SS, TT and FF, final netlist,
SPEF, and SDC of the `func` and `shift` modes) to `build/flow/views`, and
`doc/integration.rst` says what each file is for.

## Targets

Every figure is from run 13 (commit 2334926).

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput (`FIGURE shapes_per_s`) | at least 96,000 shapes/s | 123,512 (8,282 cycles a shape) | bench, `workload` |
| loop turnaround | at most 28 cycles | 22 (own harness over `workload`, `stops`, `edges`; RTL assertion in every bench run) | `scripts/turnaround.sh` |
| size, `LANES` | planned about 50,000 placed cells; `LANES` 8 to 16 | `LANES` = 8, the smallest accepted value; 68,733 synthesized cells and 74,366 placed standard cells, so the planned size is not met at any accepted lane count (`doc/plan.rst`, Size and lane count) | sign-off, final database |
| die area (`die_area_um2` goal) | at most 36,171.5 um2 | 190.296 x 190.080 um = 36,171.464 um2, notch 95.148 x 95.040 um | sign-off |
| utilization of the L at floorplan | 54% at RTL freeze | 53.98% of a 26,311.7 um2 L core (routed 56.65%) | `scripts/check_floorplan.tcl` |
| setup, both modes, SS to FF | no negative slack | func +100.9 / +207.1 / +247.8 ps at SS / TT / FF; shift +4.708 ns at SS | sign-off |
| hold, both modes, SS to FF | no negative slack | +12.5 / +12.3 / +8.3 ps at SS / TT / FF in both modes | sign-off |
| pipeline-stage spread, routed | within 195.5 ps | 161.7 ps (update fetch 667.4 ps, update multiply 829.1 ps) | `scripts/stage_spread.tcl` |
| clock | no bar of the specification | clk latency over its 8,801 registers, underated late arrival: 302.7 to 373.1 ps at SS (mean 334.4, skew 70.4), 176.2 to 231.7 ps at FF (mean 201.0, skew 55.5), basis in `doc/integration.rst`, Clock latency; sign-off's clk port skew 30.2 ps (limit 48.9), clock slew 43.9 ps (limit 60) | `scripts/clock_report.tcl`, sign-off |
| hold buffers | no bar of the specification | 5,571 (7.5% of cells; 4,286 on scan shift hops) | `scripts/clock_report.tcl` |
| slew, capacitance, fanout | the kit's limits | met | sign-off |
| SLVT share of cells | at most 35% | 12.79% | `scripts/slvt_share.tcl` |
| static IR drop | 3% per rail, block and top | 1.89% VDD (13.2 mV), 1.48% VSS (10.3 mV) for the block; an estimate on the SRAMs' Liberty power | sign-off |
| global-route overflow, router, DRC, LVS | none | overflow 0, router 0, routing check clean, DRC clean in the 80 windows read, LVS clean | flow, sign-off |
| layout netlist equal to the RTL | every register | equivalence proved; rtl check passes (343 of 27,931 compare points rest on 20,000 random cycles); gate-level simulation passes | sign-off |
| scan | 16 chains within 2%, shift and capture | 565 to 570 flops, 9 lockup latches, shift of every chain and a capture with 0 mismatches | `scripts/check_scan.tcl`, `scripts/scan_shift.sh` |
| bench, coverage, mutants | every run; 90% of lines and branches; at least 85% of 30 and 70% of 20 caught | 16 of 16 items; 99.75% lines, 99.34% branches; 29 of 30, control 20 of 20 | sign-off |
| power in the workload | recorded | 45.46 mW at TT, the SRAMs' part an estimate from their typical Liberty | sign-off |
| hand-off set | GDS, LEF, Liberty, netlist, SPEF, SDC | all in `build/flow/views`, SDC of `func` and `shift` | `scripts/check_views.py` |

## Closed and open

Closed: the specification, reference model, frozen RTL, testbench and
coverage, constraints of both modes, and the flow from synthesis to the GDS
and the hand-off views, signed off by run 13.

Open:

- the surviving peak-search mutant: five decided proofs show it unobservable,
  but the step from them to the top level is argued and the whole-design
  miter is undecided, last after 9,216 s (`signoff/pending`,
  `tests/mutants/README.rst`);
- the drc check reads 80 of the die's 400 windows, as the sign-off tool
  samples a die of this size;
- the SRAMs have typical Liberty only, so their timing at SS and FF and their
  share of the power (and so the IR drop) are estimates.

## Own checks

The sign-off tool does not measure these; `make own-checks` runs them, and
each has been seen to fail on a bad input (the `[[fault]]` entries of
`signoff/acacia_mpr.toml`).

| Check | Script |
|---|---|
| four-state reset simulation, no control output unknown | `scripts/reset_xcheck.sh` |
| loop turnaround | `scripts/turnaround.sh` |
| utilization of the L at floorplan; routed layers, pin sides, macro orientation, supply shapes | `scripts/check_floorplan.tcl` |
| scan chains, balance, lockups; shift and capture on the final netlist | `scripts/check_scan.tcl`, `scripts/scan_shift.sh` |
| SLVT share | `scripts/slvt_share.tcl` |
| routed pipeline-stage spread | `scripts/stage_spread.tcl` |
| the hand-off set: GDS, L abstract, SDC of both modes, Liberty per corner | `scripts/check_views.py` |
| hold buffers by class; clock latency per corner | `scripts/clock_report.tcl` |

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
its SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Verilator 5,
Icarus Verilog 13, KLayout's Python module and Python 3 with NumPy and
pytest.

## Use

    make test        # model tests, the peak search against exact powers, sign-off of lock, design, bench, coverage, mutants
    make gds         # synthesis and every stage of the flow to build/flow/6_final.gds
    make views       # the hand-off set in build/flow/views
    make own-checks  # the project's own checks on the final layout, listed above
    make signoff     # all of the above from the RTL, then the whole sign-off run (RECORD=--record writes runs/signoff.csv)
    make ci-early    # early sign-off of the constraints on the detailed-placed database
    make vectors     # regenerate tests/cases from the reference model

The test command is `make test`. CI runs `.ci/run`: the tests, the reset and
turnaround checks, the flow through detailed placement, early sign-off and
the floorplan and scan checks on the placed database. On a clean checkout of
2334926 with a bare environment and an empty HOME it passed in 34.7 minutes
beside run 13, and on c329e41 (this README's figures, runs and notes added)
in 30.5 minutes alone.
