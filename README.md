# Acacia-MPR

Acacia-MPR is the multipath-resolving correlation refiner of a survey GNSS
receiver SoC. Every millisecond each of 96 channels sends it a correlation
shape of 64 complex taps, and it fits a line-of-sight path and up to three
echoes by matching pursuit over 256 delay hypotheses on a 1/64-chip grid, with
each path's amplitude the least-squares projection onto the template. It is
one flat ASAP7 block, `acacia_mpr`, at 1.023 GHz, with five SRAM macros.

![Routed layout](runs/routed.png)

The final GDS of run 15, signal metals M2 to M7 and the SRAM outlines
(`make picture-routed`): the L of 190.296 x 190.080 um with the notch at the
top right left to the correlator bank, the two template SRAMs on the west
edge, the input-queue SRAMs below the inner corner and the result buffer on
the bottom edge.

## Release 1.2

Release 1.2 adds `CTRL[1]` PAUSE and `STATUS[2]` PAUSED, which stop shape
intake at a packet boundary (`doc/interface.rst`, Pause), to release 1.1 in
the metal layers alone. `make` builds release 1.1 unchanged in `build/flow`,
then applies `eco/rtl.patch` and `eco/bench.patch` to a copy in
`build/pause`, synthesizes it for the equivalence reference, and runs
`eco/pause.tcl` on release 1.1's final database: 20 spare cells in five
groups rewired, 41 nets changed and only those routed again
(`doc/plan.rst`, Release 1.2; `runs/r16_pause.rst`). `make signoff` signs
off both builds, release 1.1 with `signoff/acacia_mpr.toml` and release 1.2
with `signoff/acacia_mpr_pause.toml`, and runs every own check on each.

Release 1.2 is commit 2ace9ce (later commits change CI, documents and a
record script only), signed off by run 18 (`runs/r16_pause.rst`, Run 18):
one `make signoff RECORD=--record` of a clean clone with an empty build
folder, in one invocation on 8 threads, 144 minutes on this machine,
which built release 1.1 and then release 1.2 and signed off both:

    SIGNOFF PASS acacia_mpr: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS acacia_mpr_pause: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

with all 11 own checks of release 1.1 and all 12 of release 1.2 passing
(`check-masks`, `check-interface` and `check-views` on `build/pause/views`
among them), and 62 of 62 faults of release 1.2 caught, its 34 one-bit
mutants of the changed RTL among them. The release bars on the same build
(`signoff run signoff/acacia_mpr_pause.toml --release --out
build/signoff/pause_release`):

    SIGNOFF PASS acacia_mpr_pause: 30 passed; not applicable: lock, antenna, rebuilt, levels

with the record within tolerance of run 18's `runs/signoff.csv` (18 of 18).

Release 1.2's sign-off times the scan enable: its shift mode reads
`constraints/shift_enable.sdc`, which holds `test_mode` at 1 and leaves
`scan_en` free, so that a change of `scan_en` between shift and capture is
timed from the port to every SE pin and clock-gate test enable against the
10 ns tester clock, with the 40% input budget. Its least slack in run 18
(`scripts/scan_enable_timing.tcl`) is setup +5,283 ps and hold +89.2 ps at
SS, and setup +5,473 ps and hold +27.2 ps at FF. Release 1.2's hand-off
`acacia_mpr_shift.sdc` is written from the same file. Release 1.1's
configuration, kept so that `make` rebuilds and signs off its database as
released, holds `scan_en` at 1 in its shift mode and so leaves it untimed.

The layout is run 17's, of 049b6cc: the final DEF and netlist of both
releases equal run 17's, and release 1.1's figures in `runs/signoff.csv`
equal runs 15 to 17's. Release 1.2's record differs from run 17's only in
`timed_endpoints` (47,079 against 37,812) and `exceptions` (11 against 12).

| Figure | Target | Release 1.2 (run 18) |
|---|---|---|
| cells added, removed, resized, moved (sign-off's `frozen`) | 0 | 0, 0, 0, 0: met (`base_layers`, `pins`, `pin_order`, `outline`) |
| `nets_rerouted` | at most 200 (goal) | 62 (41 changed by the ECO, the rest moved by the router): met |
| mask layers changed | listed | M1 to M7 and V1 to V6; no base layer (`make check-masks`) |
| ECO stage time | recorded | 600 s, its detailed route with 0 markers at the end, against 1,177 s for release 1.1's whole-block ECO stage in the same run (run 17: 726 s, its route 507 s) |
| scan enable in the shift mode, SS / FF | no negative slack | setup +5,283 / +5,473 ps, hold +89.2 / +27.2 ps: met |
| `cell_area_um2` | 9,880.6 um2, goal at most 9,925 | 9,880.6 um2: met |
| `power_mw` | at most 43.2 mW | 41.83 mW, standard cells 15.39 mW: met |
| spare cells used | listed | `doc/integration.rst`, Release 1.2 |
| interface | within 10 ps of release 1.0 | unchanged from release 1.1 (`check-interface`) |

## Release 1.1

Release 1.1 is commit 297633a, built by run 15 (`runs/r15_interface.rst`):
one `make signoff RECORD=--record` of a clean checkout with an empty build
folder, in one invocation on 8 threads, 104.6 minutes on this machine:

    SIGNOFF PASS acacia_mpr: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

with all 11 own checks passing, `check-interface` among them, and 26 of 26
faults caught. The release bars on the same build
(`signoff run signoff/acacia_mpr.toml --release --out build/signoff/release`,
15:12 to 15:27):

    SIGNOFF PASS acacia_mpr: 30 passed; not applicable: lock, antenna, rebuilt, levels

with the record within tolerance of run 15's `runs/signoff.csv` (18 of 18).
`make views` ran inside the run and `scripts/check_views.py` passed on the
whole hand-off set (own check `check-views`).

Release 1.1 recovers area and power in the physical implementation of
release 1.0. The RTL, the testbench and the test cases are release 1.0's and
locked (`signoff lock`: LOCK PASS). The outline, the macro places and
orientations, the pins and the supply grid come from the same, unchanged
flow stages; sign-off's `[frozen]` check holds the pins, their order and the
outline against `signoff/release_1_0_pins.def`, which
`scripts/frozen_start.py` wrote from the final DEF of a rebuild of release
1.0 (a clean clone of d89897d, whose flow, constraints and RTL equal
2334926's; `runs/r14_studies.rst`, The reference build). The changes
(`runs/r14_studies.rst`, `runs/r14_recovery.rst`): spare cells, a clock tree
without dummy loads and with larger leaves, delayed at its roots to release
1.0's port latency, the scan order along the clock tree, hold repair with the
kit's hold cells inside the block and release 1.0's buffers and margin on the
port paths; and, after run 14 had moved the shape port's view arcs by up to
26 ps, clock taps on eleven shape-port registers in the ECO stage, chosen by
trials on run 14's routed database (`flow/interface_taps.tcl`,
`runs/r15_interface.rst`), and a slew split on the final wires in the hold
stage.

| Figure | Release 1.0 (run 13) | Target | Release 1.1 (run 15) |
|---|---|---|---|
| hold cells, by the step that inserted them | 5,571, 406.3 um2 | at most 2,500 and 200 um2 | 2,369, 173.2 um2 (tree 1,946, global route 215, ECO 208): met |
| `cell_area_um2`, spare cells included | 10,232.1 um2 | at most 9,925 um2 (goal) | 9,880.6 um2: met |
| `power_mw` in the workload at TT | 45.46 mW (standard cells 19.02, `clock_power_mw` 8.02) | at most 43.2 mW, standard cells at most 16.76 (goals) | 41.82 mW (standard cells 15.39, `clock_power_mw` 4.38): met |
| spare cells | none | groups over the L, about 0.5% of cell area | 35 groups, 47.97 um2 (0.49%) |
| clk skew, underated, SS / FF | 70.4 / 55.5 ps | none; neighbour skew reported | 81.2 / 67.1 ps; within 5 um at most 69.2 / 57.4 ps, mean of each register's worst 18.9 / 15.1 ps (release 1.0: 64.6 / 52.0 and 14.6 / 11.8) |
| port registers' mean latency, clk and pclk, SS / FF | 333.8 / 204.3, 342.1 / 196.3 ps | within 10 ps | 328.0 / 201.9, 347.8 / 199.6 ps: met |
| view arcs (`scripts/view_arcs.py`) | run 13's table | each within 10 ps | every arc within 10 ps, the shape ends and `s_axis_tready` at SS with 1.3 to 3.0 ps to spare: met |
| IR drop | 13.23 mV VDD, 10.34 mV VSS | no higher | 9.00 mV (1.29%), the worse rail: met |
| ECO detailed route | whole block again (2,864 s in run 13) | only what changed | whole block again (1,253 s): not met, three tries (`signoff/pending`, `eco_incremental_route`) |

The incremental ECO route missed in three tries on the run 14 build: the
changed nets alone, then with the changed cells' neighbours, then with the
stopping pin's net as well (DRT-1231 at an untouched flop's SE pin, then 959
markers after 1,357 s). The hold stage's own incremental route of a few nets
does complete (579 s in run 15).

## Release 1.0

Release 1.0 is commit 2334926, built by run 13 (`runs/r13_release.rst`) on a
slower machine: `SIGNOFF PASS acacia_mpr: 28 passed`, and on the same build
the release bars `SIGNOFF PASS acacia_mpr: 29 passed`, 23 faults among them.
It stays buildable: in a clean clone, `git checkout 2334926`, an empty
`build` folder, then `make signoff`. Its figures stand in the table above and
in `runs/r13_release.rst`.

## Targets

Every figure is from run 15 (commit 297633a, release 1.1); release 1.0's (run 13) stand in brackets where they differ.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput (`FIGURE shapes_per_s`) | at least 96,000 shapes/s | 123,512 (8,282 cycles a shape) | bench, `workload` |
| loop turnaround | at most 28 cycles | 22 (own harness over `workload`, `stops`, `edges`; RTL assertion in every bench run) | `scripts/turnaround.sh` |
| size, `LANES` | planned about 50,000 placed cells; `LANES` 8 to 16 | `LANES` = 8, the smallest accepted value; 68,733 synthesized cells and 70,440 placed standard cells, 350 of them spare (74,366), so the planned size is not met at any accepted lane count (`doc/plan.rst`, Size and lane count) | sign-off, final database |
| die area (`die_area_um2` goal) | at most 36,171.5 um2 | 190.296 x 190.080 um = 36,171.464 um2, notch 95.148 x 95.040 um | sign-off |
| utilization of the L at floorplan | 54% at RTL freeze | 53.98% of a 26,311.7 um2 L core (routed 55.31% in run 14; release 1.0 56.65%) | `scripts/check_floorplan.tcl` |
| setup, both modes, SS to FF | no negative slack | func +83.3 / +165.2 / +209.6 ps at SS / TT / FF (+100.9 / +207.1 / +247.8); shift +4.686 ns at SS (+4.708) | sign-off |
| hold, both modes, SS to FF | no negative slack | func +4.2 / +5.4 / +3.9 ps, shift +4.2 / +5.4 / +1.8 ps at SS / TT / FF (+12.5 / +12.3 / +8.3 in both) | sign-off |
| pipeline-stage spread, routed | within 195.5 ps | 161.7 ps (update fetch 670.1 ps, power 831.8 ps) (161.7) | `scripts/stage_spread.tcl` |
| clock | no bar of the specification | clk latency over its 8,801 registers, underated late arrival: 284.4 to 365.6 ps at SS (mean 326.6, skew 81.2; release 1.0 302.7 to 373.1, 334.4, 70.4), 163.3 to 230.4 ps at FF (mean 196.8, skew 67.1; 176.2 to 231.7, 201.0, 55.5), basis in `doc/integration.rst`, Clock latency; sign-off's clk port skew 32.2 ps (30.2; limit 48.9), clock slew 54.3 ps (43.9; limit 60) | `scripts/clock_report.tcl`, sign-off |
| hold cells | release 1.1: at most 2,500 and 200 um2 | 2,369, 173.2 um2 (3.4% of cells; 1,548 on scan shift hops) (5,571, 406.3 um2; 4,286) | `scripts/clock_report.tcl` |
| slew, capacitance, fanout | the kit's limits | met | sign-off |
| SLVT share of cells | at most 35% | 13.36% (12.79%) | `scripts/slvt_share.tcl` |
| static IR drop | 3% per rail, block and top | 1.29% (9.00 mV) on the worse rail for the block (1.89%, 1.48%); an estimate on the SRAMs' Liberty power | sign-off |
| global-route overflow, router, DRC, LVS | none | overflow 0, router 0, routing check clean, DRC clean in the 80 windows read, LVS clean | flow, sign-off |
| layout netlist equal to the RTL | every register | equivalence proved; rtl check passes (30 of 27,931 compare points rest on 20,000 random cycles; the count varies with the machine and the run, 343 in run 13 and 37 in a clean-checkout run of d89897d on another machine); gate-level simulation passes | sign-off |
| scan | 16 chains within 2%, shift and capture | 565 to 570 flops, 9 lockup latches, 35 spare flops outside the chains with tied inputs, shift of every chain and a capture with 0 mismatches | `scripts/check_scan.tcl`, `scripts/scan_shift.sh` |
| bench, coverage, mutants | every run; 90% of lines and branches; at least 85% of 30 and 70% of 20 caught | 16 of 16 items; 99.75% lines, 99.34% branches; 29 of 30, control 20 of 20 | sign-off |
| power in the workload | release 1.1: at most 43.2 mW, standard cells 16.76 mW | 41.82 mW at TT, standard cells 15.39 mW (45.46, 19.02), the SRAMs' part an estimate from their typical Liberty | sign-off |
| hand-off set | GDS, LEF, Liberty, netlist, SPEF, SDC | all in `build/flow/views`, SDC of `func` and `shift`; release 1.2's in `build/pause/views`, its `shift` SDC with `scan_en` timed | `scripts/check_views.py` |

## Closed and open

Closed: the specification, reference model, frozen RTL, testbench and
coverage, constraints of both modes, and the flow from synthesis to the GDS
and the hand-off views, signed off for release 1.0 by run 13 and for release
1.1 by run 15: the hold-cell, cell-area and power targets with spare cells in
the base layers, the pins, pin order and outline (sign-off's `frozen`), the
port registers' latency, the view arcs and the IR drop; release 1.2, the
PAUSE change in the metal layers alone on release 1.1's base layers, built
by run 17 with its incremental route of the changed nets and signed off by
run 18 on the same layout, with the scan enable timed in its shift mode.

Open:

- release 1.1's own ECO stage (`flow/eco.tcl`) still routes the whole block,
  since its repair moves cells; release 1.2's metal-only stage routes only the
  nets that it changes (`runs/r16_pause.rst`), so the `eco_incremental_route`
  row is out of `signoff/pending`;
- the interface holds with 1.3 to 3.0 ps to spare at SS, and the interface
  taps are chosen for this placement and tree: a change ahead of the ECO
  stage must pass `check-interface` again (`runs/r15_interface.rst`);
- the surviving peak-search mutant: five decided proofs show it unobservable,
  but the step from them to the top level is argued and the whole-design
  miter is undecided, last after 9,216 s (`signoff/pending`,
  `tests/mutants/README.rst`);
- the drc check reads 80 of the die's 400 windows, as the sign-off tool
  samples a die of this size;
- the SRAMs have typical Liberty only, so their timing at SS and FF and their
  share of the power (and so the IR drop) are estimates;
- release 1.1's sign-off and hand-off shift constraints hold `scan_en` at 1,
  so release 1.1 leaves the scan enable untimed; they stay as released, and
  release 1.2 times it. The reason on the flow's exception
  (`flow/scan_timing.tcl`, a release 1.1 script kept as it is) says that
  both `scan_en` and `test_mode` are timed in the shift mode; only `scan_en`
  is, in release 1.2, while `test_mode` is static during test and held at 1.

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
| hold cells by class and inserting step, within release 1.1's target (2,500 cells, 200 um2); clock latency and neighbour skew per corner | `scripts/clock_report.tcl` |
| the interface against release 1.0: port-register latency at SS and FF, view-arc table, each within 10 ps of run 13's | `scripts/check_interface.py` |
| release 1.2 only: mask layers that differ from release 1.1's, by a per-layer XOR of the two final GDS; a base layer fails | `scripts/gds_xor.py` (`make check-masks`) |

For release 1.2 the same checks run on `build/pause` (`make pause-checks`),
with the patched RTL for the reset and turnaround checks and the ECO's list
of spare cells in use (`build/pause/spares_used.txt`) for the scan checks,
which check those flops as scan flops and hold every other spare flop to the
tie rule, and `check-views` wants `scan_en` free and given a delay in the
shift SDC. Their faults stand in `signoff/acacia_mpr_pause.toml`, with 34
one-bit mutants of the changed RTL that the bench must fail.

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
its SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Verilator 5,
Icarus Verilog 13, KLayout's Python module and Python 3 with NumPy and
pytest.

## Use

    make test        # model tests, the peak search against exact powers, sign-off of lock, design, bench, coverage, mutants; release 1.2's design and bench
    make gds         # synthesis and every stage of the flow to build/flow/6_final.gds
    make views       # the hand-off set in build/flow/views
    make own-checks  # the project's own checks on the final layout, listed above
    make signoff     # all of the above from the RTL, then the whole sign-off run, then release 1.2 (RECORD=--record writes runs/signoff.csv)
    make pause       # release 1.2: the patched copy, its synthesis, the ECO stage and its GDS in build/pause
    make pause-checks  # the own checks on build/pause
    make pause-views   # release 1.2's hand-off set in build/pause/views
    make ci-early    # early sign-off of the constraints on the detailed-placed database (ci-early-pause: release 1.2's)
    make vectors     # regenerate tests/cases from the reference model
    make picture-routed  # the picture of the final GDS above

The record scripts: `scripts/tree_report.tcl` (clock cells by master and
level, clock power at TT on a tree-stage or final database),
`scripts/tree_latency.tcl` (the port registers' latency at the tree stage),
`scripts/scan_hop_hold.tcl` (each scan hop's hold with and without its hold
cells), `scripts/power_groups.py` (power by group from sign-off's instance
table), `scripts/spare_list.tcl` (the spare groups' table) and
`scripts/frozen_start.py` (the `[frozen]` start); for release 1.2,
`eco/rerouted_nets.py` (the nets whose wires differ between two DEFs),
`eco/merge_synth.py` (the equivalence reference) and
`scripts/scan_enable_timing.tcl` (`make scan-enable-timing`: the scan
enable's least slack in the shift mode at each corner).

The test command is `make test`. CI runs `.ci/run`: the tests (release 1.2's
design and bench checks among them), the reset and turnaround checks of both
releases, the flow through detailed placement, early sign-off of both
releases' constraints and the floorplan and scan checks on the placed
database, and prints the time of each part. Timed alone on a clean clone of
337ba07, with a bare environment and an empty HOME and nothing else running
on the machine, it passed in 644 s (10.7 minutes), inside the 20-minute aim.
Its time goes to the flow through detailed placement, 596 s: global
placement 374 s, synthesis 117 s, detailed placement 50 s and the six
floorplan stages 44 s. The two early sign-off runs and the floorplan and
scan checks on the placed database then take 47 s side by side. Beside the
flow, `make test` took 280 s and the reset and turnaround checks 20 and
21 s, so the tests end well before the flow.
