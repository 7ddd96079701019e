Run 1: first placement of the full RTL
======================================

The first run of the flow through placement, on the full RTL at 12 lanes
before its first commit (synthesized netlist of 91,441 cells, on the outline
that the flow derived from it: 206.28 x 190.08 um with a 103.14 x 95.04 um
notch). The floorplan stages took 2.5 minutes and placement with repair 28
minutes on 8 threads.

What the tools said
-------------------

Global placement (routability mode)::

    [INFO GPL-0019] Utilization:                    64.307 %
    [INFO GPL-0042] Number of overflowed tiles: 23431 (19.65%)

Repair and the placed timing at SS in ``func``, placement parasitics, ideal
clocks::

    final |  1 | 3403 | 107 | 17 | 227 | +0.2% | -221.808 | -44129.4 | -30154.6 | 285 | u_peak_search/power_low_a\[38\]$_DFFE_PP_/D
    worst slack max -223.04
    tns max -30562.26
    worst slack min 10.37

The spread script on the placed database::

    power               250   -223.0   1200.5
    update multiply     208   -205.6   1183.1
    compare             111   -119.8   1097.3
    operand fetch       168    232.9    744.6
    FAIL: stage spread 455.9 ps above 195.5 ps

The floorplan check passed (utilization 55.28%, 7,949 scan flops, chains not
stitched), and ``signoff run --early`` on the placed database ended SIGNOFF
PARTIAL with lock, sdc, constrained, exceptions and taps passing. Global
routing of the placed database found no overflow at 19.3% use (M2 39.7%, M3
40.7%), so the placer's own congestion estimate was pessimistic.

Diagnosis
---------

The worst paths end in the power stage of the peak search: a lane snapshot
goes through the group select, a folded 26-bit squarer and the first half of
the sum in one cycle (1,142 ps of arrival). The update multiply (16 x 8
product with the rounding constant) and the compare (50-bit sum and three
comparisons) are the next. These are RTL faults. The SRAM-bound operand fetch
sits 455 ps below the slowest stage, which is the spread that R2 of the design
review warned of.

The cell count, about twice the plan's first estimate, set ``LANES`` to 8 (see
the plan, Size and lane count).

Fix that followed
-----------------

- ``LANES`` = 8.
- Power, compare, amplitude and update-multiply stages split in the RTL, and
  more of the operand work moved into the SRAM-bound stages (run 2).
- A supply check at the start of global placement found 322 supply pins of tie
  cells on no net, because the tie cells were added after the last
  ``global_connect``. The scan stage now connects supplies after the tie
  repair, and global placement stops on a floating supply pin or an illegal
  macro.

Not checked
-----------

Clock tree, routing, DRC, IR drop and hold at FF were not run.
