Acacia-MPR integration
======================

The SoC top sees ``acacia_mpr`` as one hard macro: an L-shaped block whose
missing quarter, the notch, belongs to the correlator bank. Its signal pins lie
on M4 and M5 at the die edge, its supplies are M9 straps, and it comes with an
GDS, an abstract LEF, Liberty views at three corners, the final netlist, its
SPEF and the SDC of both modes.

Every coordinate and figure below is from run 13 (commit 2334926, release
1.0, RTL of c865163, whose netlist equals that of the frozen RTL 0ac48cf),
measured on its final database and the final stage's SPEF, and every view
was written from it by ``make views``. Run 13 ended in SIGNOFF PASS.
Release 1.1 (run 15) changes only what its section below lists. The
outline was fixed at the third RTL freeze (Acacia-MPR plan, section
Floorplan), and the pins are placed from the outline and the macro sizes
alone, so an RTL change that keeps the ports leaves the die, the notch and
every pin where they are.

Outline
-------

The die is the rectangle 190.296 x 190.080 um less its top-right quarter. The
origin is the lower-left corner of the die, and the macro is placed without
rotation.

=================================== ======================
Corner of the L                     Position (um)
=================================== ======================
lower left                          (0.000, 0.000)
lower right                         (190.296, 0.000)
notch, lower right                  (190.296, 95.040)
notch, inner corner                 (95.148, 95.040)
notch, upper left                   (95.148, 190.080)
upper left                          (0.000, 190.080)
=================================== ======================

The notch is 95.148 x 95.040 um (9,042.9 um2) and the L covers 27,128.6 um2
of the 36,171.5 um2 rectangle. The block's core keeps 1.08 um from every edge,
the notch edges included, so no cell of the block lies within 1.08 um of the
notch.

The abstract LEF is ``CLASS BLOCK`` with ``SIZE 190.296 BY 190.080``. Its
obstruction section holds:

- two rectangles on the layer ``OVERLAP``, (0, 0) to (190.296, 95.040) and
  (0, 95.040) to (95.148, 190.080), which together are the L;
- on M1 to M9 and the threshold-voltage layers, the same L cut back to the
  block's own shapes, that is (0, 0) to (189.880, 95.040) and (0, 95.040) to
  (95.148, 189.040).

No obstruction and no pin reaches into the notch, so the top may place and
route there on every layer. The strips along the east and top edges that the
obstructions leave free, 0.416 um and 1.04 um wide, hold none of the block's
shapes. Note that the east strip is narrower than the core margin, because the
last VSS strap (x = 188.28 to 189.88, see Supply pins) reaches past the core
edge and the obstructions follow it.

Note that the top's technology LEF must define a layer of ``TYPE OVERLAP``
named ``OVERLAP``. The kit's technology LEF has this definition commented out.
OpenROAD then drops the OVERLAP shapes with ODB-0176 and treats the whole
rectangle as the macro. We saw this with OpenROAD's detailed placer on the run
6 abstract: a cell placed in the notch was moved 40 um up to the top edge of
the rectangle, and with the layer defined it stayed where it was.

Signal pins
-----------

Every signal pin is a rectangle 0.024 um wide on a routing track and 0.192 um
deep, flush with the edge and reaching into the block. Positions are pin
centres along the edge. Buses run from bit 0 at the first position to the
highest bit at the last, evenly spread.

=================== ===== ============================================== ======================
Edge                Layer Pins                                           Position (um)
=================== ===== ============================================== ======================
bottom, y = 0       M5    ``apb_psel``, ``apb_penable``, ``apb_pwrite``  x = 22.188 to 23.820
bottom, y = 0       M5    ``apb_paddr[15:0]``                            x = 24.636 to 36.876
bottom, y = 0       M5    ``apb_pwdata[31:0]``                           x = 37.692 to 62.988
bottom, y = 0       M5    ``apb_prdata[31:0]``                           x = 63.804 to 89.100
bottom, y = 0       M5    ``apb_pready``, ``apb_pslverr``                x = 89.916, 90.732
bottom, y = 0       M5    ``pclk``, ``presetn``, ``rst_n``, ``clk``      x = 92.892, 94.380,
                                                                         95.916, 97.404
bottom, y = 0       M5    ``m_axis_tready``, ``m_axis_tvalid``,          x = 99.804, 101.100,
                          ``m_axis_tlast``                               102.396
bottom, y = 0       M5    ``m_axis_tdata[63:0]``                         x = 103.692 to 185.628
notch, y = 95.040   M5    ``s_axis_tvalid``, ``s_axis_tready``,          x = 95.964, 96.540,
                          ``s_axis_tlast``                               97.164
notch, y = 95.040   M5    ``s_axis_tuser[6:0]``                          x = 97.740 to 101.340
notch, y = 95.040   M5    ``s_axis_tdata[47:24]``                        x = 102.636 to 125.628
notch, x = 95.148   M4    ``s_axis_tdata[23:0]``                         y = 96.540 to 119.532
west, x = 0         M4    ``scan_en``, ``test_mode``                     y = 6.684, 12.012
west, x = 0         M4    ``scan_in[15:0]``                              y = 17.388 to 97.740
west, x = 0         M4    ``scan_out[15:0]``                             y = 103.068 to 183.420
=================== ===== ============================================== ======================

The pins on the notch's horizontal edge lie below it (y = 94.848 to 95.040)
and those on its vertical edge left of it (x = 94.956 to 95.148), so the bank
reaches them from inside the notch.

Supply pins
-----------

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide and vertical. Each
net has one strap every 6 um, and the two nets alternate 3 um apart. Below
them, horizontal M8 straps 0.12 um wide tie the M9 straps of each net together.
M8 lies under the block's obstruction, so the top joins the straps on M9.

======= ========= ===================== ========================================
Net     Straps    Left edges (um)       Extent in y (um)
======= ========= ===================== ========================================
VSS     32        x = 2.28 + 6k         1.04 to 189.04 for k = 0 to 15,
                                        1.04 to 94.04 for k = 16 to 31
                                        (from 1.071 for k = 22 to 25)
VDD     31        x = 5.28 + 6k         1.071 to 189.009 for k = 0 to 14,
                                        1.071 to 94.04 for k = 15 to 30
======= ========= ===================== ========================================

Every strap from x = 95.28 eastward stops 1 um below the notch, so no supply
shape lies in it.

IR drop
-------

The static drop on each rail may be 3% of the 0.70 V supply for block and top
together. The drops of the two levels add: the top's drop from its supply to
the block's M9 straps comes on top of the block's own drop from its straps to
the cells. The block's figure is from run 13's sign-off and was measured with
every one of its strap shapes held at the ideal supply (31 on VDD, 32 on VSS),
so the top must feed every strap.

======= ============ ==================== =====================
Rail    Limit        Block, run 13        Left for the top
======= ============ ==================== =====================
VDD     3% (21.0 mV) 1.89% (13.23 mV)     1.11% (7.8 mV)
VSS     3% (21.0 mV) 1.48% (10.34 mV)     1.52% (10.7 mV)
======= ============ ==================== =====================

Run 13's drop was computed at the workload's power of 45.46 mW at TT, whose
SRAM part comes from the SRAMs' typical Liberty (see Estimates below). The
worst points were at a hold buffer (121.149, 60.21) on VDD and a clock load
(154.332, 8.1) on VSS.

Clock latency
-------------

Both clocks enter on the bottom edge and are buffered inside the block. The
``pclk`` tree starts with delay buffers that bring its register latency close
to that of ``clk`` for the test mode, where one tester clock drives both
ports.

Latency here is the rising clock arrival at a register's clock pin, counted
from the block's clock pin. It is measured by ``make clock-report``
(``scripts/clock_report.tcl`` with ``CLOCK_CORNER``) on run 13's final
database and the final stage's SPEF, with the ``func`` constraints that
sign-off reads, one corner loaded per session. The main figure is the
underated arrival: the late (maximum) arrival with the OCV derates taken
off. The early and late arrivals carry the constraints' derates of 0.95 and
1.05. The early arrival lies more than 5% below the underated one (mean
304.5 against 334.4 ps for ``clk`` at SS): the minimum analysis has delays
of its own, which the table does not separate. Port
registers are those that capture an AXI4-Stream or APB input or launch an
output through logic alone (204 in ``clk``, 83 in ``pclk``);
every register counts all flops and latches of the clock, without clock gates
and SRAMs. The README and the run record give the same figures.

====== ====== ======================== ============================== ============== ===============
Corner Clock  Port registers,          Every register, underated      Every          Liberty view,
              underated                min / mean / max, skew (ps)    register,      min / max (ps)
              min / mean / max (ps)                                   early min /
                                                                      late max (ps)
====== ====== ======================== ============================== ============== ===============
SS     clk    308.5 / 333.8 / 351.7    302.7 / 334.4 / 373.1, 70.4    274.6 / 391.8  154.1 / 330.8
TT     clk    227.2 / 251.0 / 267.7    222.4 / 248.9 / 279.5, 57.1    202.3 / 293.5  123.5 / 255.1
FF     clk    181.3 / 204.3 / 220.4    176.2 / 201.0 / 231.7, 55.5    161.8 / 243.3  105.5 / 216.3
SS     pclk   334.8 / 342.1 / 348.4    334.8 / 343.0 / 348.7, 13.9    311.1 / 366.1  289.2 / 310.0
TT     pclk   242.3 / 249.2 / 255.6    242.3 / 250.0 / 255.8, 13.5    225.7 / 268.6  214.7 / 232.9
FF     pclk   189.6 / 196.3 / 202.6    189.6 / 196.7 / 202.9, 13.2    177.0 / 213.0  171.8 / 188.3
====== ====== ======================== ============================== ============== ===============

Every ``clk`` register is 8,801 clock pins and every ``pclk`` register 256.

The SRAMs are not counted as registers. Their clock pins are fed ahead of the
register leaves, at 198.2 to 298.9 ps at SS (underated; 208.1 to 313.9 late).

The last column is the rising-edge ``min_clock_tree_path`` and
``max_clock_tree_path`` of each Liberty view (``scripts/view_arcs.py``),
which lie below the register latencies. The port budgets below count from the
mean clock arrival over the clock's registers as the constraints compute it
when they are read, and ``acacia_mpr_func.sdc`` holds it as numbers; the top
balances the bank's tree to that mean.

The records of runs 11 and 12 gave clk at SS as 317.9 / 351.1 / 391.8 ps,
the late derated arrival, which is this table's late column; and the notes
at run 11 gave 296.2 / 327.8 / 366.5 ps, midway between the early and late
derated arrivals of run 10. Run 13's block is the same, so the figures differ
only in their basis, which is now the underated late arrival throughout.

Port environment
----------------

The block was closed with the environment below, in both modes. A top that
drives the ports harder or loads them less stays within it.

============================================ ==============================================
Item                                         Value
============================================ ==============================================
driver on every input                        ``BUFx2_ASAP7_75t_L``
load on every output                         5.0 fF
clock uncertainty, both clocks               30 ps setup, 8 ps hold
on-chip variation                            5% on cells and nets, 10% on the SRAMs
============================================ ==============================================

The budgets are input and output delays against the mean clock arrival at the
block's registers (a ``-reference_pin`` at that register), so an input budget
is the time that the outside may take after the clock edge reaches the block's
registers.

===================================== ====== ========================= ===================
Ports                                 Clock  Max delay, in and out     Min delay
===================================== ====== ========================= ===================
``s_axis_*``                          clk    340 ps                    0
``m_axis_*``                          clk    490 ps                    0
``apb_*``                             pclk   4,500 ps                  0
``scan_en``, ``test_mode``,           clk    391 ps (40% of the        0
``scan_in``, ``scan_out``                    period)
``rst_n``, ``presetn``                own    977.5 ps bound to the     hold not checked
                                             first synchronizer stage
===================================== ====== ========================= ===================

In ``shift`` every port but the clocks has 40% of the 10 ns tester period.
Release 1.2's ``shift`` constraints hold only ``test_mode`` at 1 and leave
``scan_en`` free, so each change of ``scan_en`` between shift and capture
must reach its pin within 4 ns of the tester clock's edge at the block's
registers, and sign-off times it to every SE pin and clock-gate test enable
(least slack in run 18: setup +5,283 ps and hold +89.2 ps at SS, setup
+5,473 ps and hold +27.2 ps at FF). Release 1.1's hold ``scan_en`` at 1 and
leave it untimed.

Shape port and the correlator bank
----------------------------------

The bank in the notch drives the shape input, an AXI4-Stream slave port in
``clk``, from its side of the two notch edges. It must provide:

- ``s_axis_tvalid``, ``s_axis_tdata[47:0]``, ``s_axis_tuser[6:0]`` and
  ``s_axis_tlast`` from registers in ``clk``, arriving at the pins within
  340 ps after the clock edge reaches the block's registers (mean arrival) and
  changing no earlier than that edge;
- a capture register for ``s_axis_tready`` that needs at most 340 ps from the
  pin, its setup included;
- a clock tree balanced to the block's register latency above, since the
  budgets count from it;
- the AXI4-Stream handshake of the Acacia-MPR interface (section Shape
  input): a
  beat transfers at a rising edge of ``clk`` where ``s_axis_tvalid`` and
  ``s_axis_tready`` are both high, a packet is 32 beats with ``s_axis_tlast``
  on the last, and the channel is in ``s_axis_tuser`` of the first beat. As
  the protocol requires, ``s_axis_tvalid`` stays high and the payload stays
  stable until the beat is taken. ``s_axis_tready`` is registered and does not
  depend on ``s_axis_tvalid``.

``s_axis_tdata[23:0]`` enters on the vertical notch edge (M4) and
``s_axis_tdata[47:24]`` with the control bits on the horizontal one (M5), each
half beside the input-queue SRAM that stores it. The whole notch is free for
the bank's cells and routing, and the top's shapes there keep the layer
spacing to the block's pins on the edges.

The Liberty views give the same port as arcs against the rising edge at the
block's ``clk`` pin, rise and fall over every shape pin. The block's clock
latency is inside them, which makes the hold figures large. A bank whose tree
is balanced to that latency gets them back.

====== =============================== =============================== =============================
Corner ``s_axis_*`` setup (ps)         ``s_axis_*`` hold (ps)          ``s_axis_tready``, clock to
                                                                       output at 5.76 fF (ps)
====== =============================== =============================== =============================
SS     -169.0 to -137.5                166.7 to 201.6                  453.1 to 462.0
TT     -137.1 to -114.2                133.5 to 158.4                  335.1 to 337.1
FF     -115.7 to -98.7                 113.5 to 135.7                  265.5
====== =============================== =============================== =============================

Spare cells
-----------

Release 1.0 has no spare cells. Release 1.1 (runs 14 and 15; see Release
1.1 below) carries 35 groups of spare cells
in its base layers, so that a later change of function can be made in the
metal layers alone. Each group
is one tie cell, ``TIELOx1_ASAP7_75t_L``, and ``INVx2``, ``NAND2x1``,
``NOR2x1``, ``NAND3x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx4``
(all ``_ASAP7_75t_L``) and a scan flop ``SDFHx1_ASAP7_75t_L``, the one flop
kind that the design uses. Every spare input, the flop's clock, data, scan
data and scan enable among them, is tied to the group's tie cell, every
output is open, and the cells are fixed (``flow/spares.tcl``). The groups
stand on a grid of 8 by 8 points over the core, less the notch and the SRAMs
with 3 um around them: 350 cells, 47.97 um2, 0.51% of the placed cell area.
The spare flops stand outside the scan chains and no clock reaches them;
``scripts/check_scan.tcl`` holds each one's inputs to a tie cell. A metal
change that uses a spare cell takes its input off the tie net. The groups'
bounding boxes (um), generated by ``scripts/spare_list.tcl`` from run 14's
final database:

========== ======== ======== ======== ========
Group      x min    y min    x max    y max
========== ======== ======== ======== ========
spare_0      36.180   12.690   41.418   13.500
spare_1      59.886   12.690   64.962   13.500
spare_2      83.376   12.690   88.452   13.230
spare_3     106.920   12.420  111.996   13.500
spare_4     130.410   11.610  132.246   14.310
spare_5     177.444   12.690  182.520   13.770
spare_6      35.424   36.450   41.418   39.420
spare_7      59.886   36.450   64.962   36.990
spare_8      83.268   36.180   88.452   36.720
spare_9     106.812   36.180  111.996   36.720
spare_10    130.302   35.910  135.486   36.990
spare_11    153.954   36.180  159.030   36.720
spare_12    177.390   36.180  182.520   36.720
spare_13     36.342   59.400   41.418   60.210
spare_14     59.994   59.670   64.962   60.480
spare_15    130.410   59.670  135.486   60.480
spare_16    154.008   59.670  159.030   60.750
spare_17    177.444   59.670  182.520   60.210
spare_18     36.342   83.160   41.418   83.700
spare_19     59.886   83.160   64.962   83.970
spare_20    130.356   82.890  135.486   83.970
spare_21    153.846   83.160  159.084   83.970
spare_22    177.444   83.160  182.574   83.970
spare_23     36.180  106.650   41.418  107.190
spare_24     59.724  106.650   64.962  107.460
spare_25     83.376  106.650   88.452  107.460
spare_26     36.342  129.870   41.418  130.680
spare_27     59.886  130.140   64.962  130.680
spare_28     82.998  129.870   88.452  130.680
spare_29     36.342  153.630   41.418  154.440
spare_30     59.886  153.630   64.962  154.440
spare_31     83.268  153.630   88.452  154.170
spare_32     36.558  177.120   41.418  177.660
spare_33     59.724  177.120   64.962  177.930
spare_34     83.376  176.850   88.452  177.930
========== ======== ======== ======== ========

Hand-off views
--------------

``make views`` writes the whole hand-off set to ``build/flow/views`` from the
final database. The abstract, netlist and SPEF come from one session, the
constraints of each mode from a session of their own, and each Liberty view
from a session with only its corner's libraries loaded. With several corners
loaded, ``write_timing_model`` gives the fast view the slow corner's
clock-to-output, which hides hold misses at the top.

==================================== ===========================================================
File                                 For the top
==================================== ===========================================================
``acacia_mpr.gds``                   the block's layout to merge into the chip's stream: one
                                     top cell, the SRAM cells empty (see Estimates)
``acacia_mpr.lef``                   placement and routing: pins, supply straps, obstructions
                                     cut back to the L, OVERLAP shapes of the L
``acacia_mpr_slow.lib``              timing at the top, ``write_timing_model``, SS, 0.63 V,
                                     100 C
``acacia_mpr_typical.lib``           the same at TT, 0.70 V, 25 C
``acacia_mpr_fast.lib``              the same at FF, 0.77 V, 0 C
``acacia_mpr.v``                     the final netlist, without fill and tap cells, for flat
                                     timing, simulation and LVS of the top
``acacia_mpr.spef``                  the final stage's extraction, one RC corner, for flat
                                     timing with the netlist
``acacia_mpr_func.sdc``              ``func`` constraints read on the routed block and written
                                     out, port budgets as numbers against fixed reference pins
``acacia_mpr_shift.sdc``             ``shift`` constraints written the same way: one 10 ns
                                     tester clock on both clock ports, ``test_mode`` held
                                     high; release 1.2's leave ``scan_en`` free with its
                                     4 ns budget, release 1.1's hold it high
==================================== ===========================================================

Besides the mask layers, the GDS holds two layers that the platform's stream
script writes from the DEF: the die rectangle on 235/0 and the placement
blockages on 31/0, the notch's among them. The sign-off drc read the stream
with them. No mask shape of the block lies in the notch.

The Liberty views are written in ``func`` with the environment above, except
that the clock ports have no driving cell. ``write_timing_model`` counts that
cell's delay into every arc of the view, and the top drives the clocks with its
own tree. On run 10 at SS, a ``BUFx2_ASAP7_75t_L`` on the clock ports moved
every setup, hold and clock-to-output arc by 38 to 44 ps. On the data inputs
the driving cell sets only the slew at the port, and its delay stays out of
the arcs. Input constraints are scalars, and clock-to-output arcs are tables
over the output load from 1.44 to 92.16 fF. All three views use the one
SPEF, since the flow extracts a single RC corner. ``make check-views`` holds
the views to the netlist's ports, the L and the notch, the slow
clock-to-output above the fast one, each mode's clocks and held test ports,
and the GDS to one top cell inside the die with the five SRAMs placed.

Release 1.1
-----------

Run 15 built release 1.1 (commit 297633a), a recovery release inside release
1.0's outline, pins and supply grid, with release 1.0's RTL, and it ended in
SIGNOFF PASS (``runs/r15_interface.rst``). The outline, the pins, their
layers and order and the supply pins above are unchanged (sign-off's
``frozen`` check against release 1.0's pins and outline). What changes for
the top, from run 15's final database and views:

- spare cells in the base layers (Spare cells, above; the table is from run
  14, whose stages up to the detailed route run 15 repeats exactly);
- clock latency, underated: clk port registers 328.0 / 201.9 ps at SS / FF
  (release 1.0: 333.8 / 204.3), pclk port registers 347.8 / 199.6 ps
  (342.1 / 196.3), every clk register 284.4 / 326.6 / 365.6 ps at SS (skew
  81.2; release 1.0: 302.7 / 334.4 / 373.1, 70.4), the SRAM clock pins 193.3
  to 258.1 ps at SS (198.2 to 298.9);
- the eleven shape-port registers that the ECO stage clocks through taps of
  their own (``flow/interface_taps.tcl``) keep the views' arcs within 10 ps
  of release 1.0's: ``s_axis_tready`` clock to output 459.1 to 468.6 ps at
  SS, 338.0 to 340.3 at TT and 266.6 to 266.7 at FF; the shape inputs' setup
  -162.0 to -128.8 ps and hold 159.2 to 195.0 ps at SS, -129.8 to -110.6 and
  126.2 to 153.4 at TT, -111.3 to -95.6 and 108.1 to 132.9 at FF; clk maximum
  insertion 323.1 / 253.1 / 215.1 ps and pclk 316.6 / 238.2 / 193.3 ps at SS
  / TT / FF;
- the block's IR drop 9.00 mV on the worse rail (1.29%; release 1.0: 13.23 mV
  on VDD and 10.34 on VSS);
- power in the workload at TT 41.82 mW, of which the standard cells 15.39 mW
  (release 1.0: 45.46 and 19.02 mW); the SRAMs' part is the same estimate as
  release 1.0's.

The figures elsewhere in these notes are release 1.0's; a top moving to
release 1.1 takes the latency and arcs above from release 1.1's views.

Release 1.2
-----------

Release 1.2 adds ``CTRL[1]`` PAUSE and ``STATUS[2]`` PAUSED (interface notes,
Pause) to release 1.1 in the metal layers alone. Every cell of release 1.1,
fill, tie and spare cells included, keeps its master, place and orientation,
and the pins, their order and the outline are unchanged (sign-off's
``frozen`` check with ``base_layers``, ``pins``, ``pin_order`` and
``outline`` against release 1.1's final database). The figures below are
from run 17, whose ECO ran on release 1.1's final database as rebuilt there
(the same figures as run 16's on run 15's database; ``runs/r16_pause.rst``).
Run 18 rebuilt the same layout (the same final DEF and netlist) and signed
it off with the scan enable timed. Release 1.2's hand-off set is
``build/pause/views`` (``make pause-views``), in the same form as release
1.1's, except that its shift constraints leave ``scan_en`` free (Port
environment).

Software that wrote ones to ``CTRL`` must note that bit 1 was reserved in
release 1.1 and now pauses intake. A write of 0xFFFFFFFF sets ENABLE and
PAUSE, so shape intake stops at the next packet boundary and ``STATUS``
reads 0x006 while no shape is queued. Software that wants release 1.1's
behaviour writes 0x1 to start and 0x0 to stop.

Masks that change, from a per-layer XOR of the two final GDS
(``make check-masks``, ``scripts/gds_xor.py``): M1 to M7 and V1 to V6. No
layer below M1 (wells, fins, gate, diffusion, implants, threshold marks,
local interconnect, V0) and none of M8, V7, V8 or M9 differs.

Spare cells in use, by group and pin:

============ ========= ====== =============================================================
Group        Cell      Master Pins
============ ========= ====== =============================================================
``spare_6``  _9        SDFHx1 PAUSE: CLK clknet_leaf_116_clk_regs, D next state, QN PAUSE
                              low, SI from ``core_rdata[4]``, SE net4812
``spare_6``  _1        INVx2  CTRL write strobe from its complement
``spare_6``  _6        OAI22  next-state multiplexer (write data bit 1 or PAUSE)
``spare_6``  _2, _3    NAND2, core reset gate and its inverter (NOR2 with both inputs
                       NOR2   joined)
``spare_6``  _4        NAND3  PAUSE high (all inputs joined)
``spare_6``  _8        BUFx4  drives PAUSE's next state to ``spare_19``
``spare_19`` _9        SDFHx1 copy of the tready register: CLK clknet_leaf_7_clk_regs, SI from
                              ``u_template_store/rotate_q[0]``, SE net4920
``spare_19`` _1, _5,   INVx2, tready's new next state, to the tready register and the
             _3        AOI22, copy
                       NOR2
``spare_19`` _7        XOR2   hold delay on the copy's output (B stays on the tie net)
``spare_19`` _8        BUFx4  drives ``in_packet_next`` to ``spare_13``
``spare_0``  _3, _5,   NOR2,  ``CTRL`` read data bit 1
             _1        AOI22,
                       INVx2
``spare_1``  _3        NOR2   ``STATUS`` read strobe
``spare_13`` _3, _5,   NOR2,  ``STATUS`` read data bit 2 (PAUSED)
             _1        AOI22,
                       INVx2
============ ========= ====== =============================================================

Still free: every cell of the other 30 groups (spare_2 to spare_5, spare_7 to
spare_12, spare_14 to spare_18, spare_20 to spare_34), and in the used groups
``spare_6``: AOI22, XOR2; ``spare_0`` and ``spare_13``: NAND2, NAND3, OAI22,
XOR2, BUFx4, SDFHx1; ``spare_1``: all but NOR2; ``spare_19``: NAND2,
NAND3, OAI22. The ECO writes the cells that it uses to
``build/pause/spares_used.txt``; a later change reads it so that the scan
checks treat those flops as scan flops.

Scan: the PAUSE register (``spare_6_9``) is the 46th flop of chain 4, between
``u_apb_regs/core_rdata[4]`` and ``core_rdata[8]``, and the copy of the tready
register (``spare_19_9``) the 473rd of chain 10, between
``u_template_store/rotate_q[0]`` and ``rotate_q[2]``. Chain 4 now holds 566
flops and chain 10 567, within 565 to 570. Each flop's clock joins the
``clk`` leaf of its scan neighbours: PAUSE the leaf of the APB read-data
registers beside ``spare_6`` (17 sinks before, 18 after), the copy the leaf of
the queue's slot registers beside ``spare_19`` (30, 31). Neither leaf holds a
port register, so the port-register latency stays within 0.2 ps of release
1.1's, and no clock cell is added. Each new flop adds a flop and an inversion
(QN to the next SI) to its chain, so the test patterns of chains 4 and 10
must be generated again from release 1.2's netlist; the project writes no
test patterns, and its scan shift check simulates every chain of that
netlist.

The interface that the SoC reads is release 1.1's: port-register latency clk
328.0 / 201.9 ps at SS / FF, pclk 348.0 / 199.6; ``s_axis_tready`` clock to
output 459.1 to 468.6 ps at SS, 338.0 to 340.3 at TT and 266.6 to 266.7 at
FF; shape setup -162.0 to -128.7 ps and hold 159.2 to 195.0 ps at SS
(``check-interface`` against release 1.0, on the changed block's views).

Estimates
---------

The SRAM macros (``fakeram_256x64``, ``fakeram_256x128``,
``fakeram7_128x64``) have a typical Liberty view only, which the flow and the
views read at every corner with 10% of derate. The following rest on it and
are estimates:

- the SRAMs' part of the block's power (45.46 mW in the workload on run 13), hence
  its IR drop and the share left to the top;
- every path into or out of an SRAM at SS and FF inside the block, which the
  sign-off timing of run 13 covers;
- the setup and hold arcs of ``m_axis_tready`` at SS and FF, because it
  reaches the result buffer's chip enable and address in the same cycle as the
  output stage's load enables. Every other port is registered at the boundary,
  and its arcs pass no SRAM.

The SRAMs also have no layout, so their cells are empty in the block's GDS,
and the top's DRC and LVS see nothing inside them.
