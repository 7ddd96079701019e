Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan against the requirements added R10 to R12. The least-squares amplitude,
which replaced the per-type gain to close R10, changed the architecture and was
reviewed in the same way by a reader given only the requirements, the
specification and the change (R13 to R17). The retiming of the long stages
for the stage spread was read the same way against the specification, with
the cases of a stalled result port, ties across the new pair stage, the last
hypothesis of a scan, zero energy and saturating quotients, the saturations
of the update subtract, a stop at the first path and the turnaround counted
cycle by cycle (R18, R20 and R21). R19 was found by comparing the power bits
that the RTL stores with the constants that synthesis finds. The compare
stage's second change (the winner's data a cycle later) was read again the
same way (R22 and R23). Release 1.1, the recovery release, which
rebuilds the clock tree, the scan order and the hold repair inside release
1.0's outline, was read for what it could break: the port paths, the scan
chains, the stage spread, the skew and the interface that the SoC reads (R24
to R28); a trial of the interface's fix found R29. Release 1.2, PAUSE made on
spare cells in the metal layers alone, was read against the requirements, the
specification and the released scripts and sign-off rules (R30 to R34); its
trials found R35 to R38. R39 came from reading the flow's timing exceptions
against the constraints that sign-off reads. Each fault below is fixed in the
specification and covered by a test or a run, or its reason for no fix is
given. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The update fetch and the next scan shared the template SRAMs. With
       d* = 5 the scan read replaced the word that the update still needed, so
       taps 36 and 37 were updated with samples of the wrong word. Twelve of
       the sixteen phases of d* were hit.
     - serious
     - The SRAMs serve one stream at a time. The update fetch reads its 16 or
       17 words in at most nine cycles into a 512-bit buffer, and the next scan
       starts after it. Turnaround 20 cycles at 12 lanes.
     - Bench run ``phases`` (every d* mod 16, d* = 0 and 255, ties,
       saturation). RTL assertion that no scan read is issued during the
       fetch. The residual after each update is seen through the next path's
       word, since the bench does not reach inside the block.
   * - R2
     - The stage band of 550 to 800 ps was wider than the 195.5 ps spread
       limit, and the update-fetch stage sat about 400 ps below the compare
       and amplitude stages.
     - serious
     - One band of 550 to 700 ps for every stage, SRAM-bound stages carry
       rotation, phase selection and recoding, long stages split in two, and
       the residual load goes through the subtract.
     - Stage table in the plan (Pipeline stages). Spread script on the placed
       run and on every routed run.
   * - R3
     - A core reset of 2 to 5 cycles during an APB access cleared the
       acknowledge and left the request unanswered, so PREADY never rose. A
       longer reset returned PSLVERR for a write that had already taken effect.
     - serious
     - The core answers every request that it sees high, with a done bit. A
       request already high at reset exit gets done clear. The APB side ends
       with PSLVERR on done clear or on a core reset, and waits three cycles of
       low acknowledge before a new request. A write in flight may have taken
       effect, and the interface says so.
     - Bench runs ``core_reset`` (pulses of 1, 2, 5 and 12 cycles at each
       handshake phase, access in the first cycle after) and ``apb_reset``.
   * - R4
     - With writes guarded only by the enable bit, clearing enable during a fit
       let a template commit or a gain write change the fit in progress.
     - serious
     - Disable acts at the next shape boundary, a status bit shows idle, and a
       template or gain write that finds the engine busy ends with PSLVERR and
       no effect.
     - Bench run ``template_write``.
   * - R5
     - A registered ``m_axis_tready`` learnt of a transfer one cycle late, so
       every word was presented twice.
     - moderate
     - ``m_axis_tready`` is the one unregistered input. It drives the load
       enables of a two-entry output stage, about 410 ps inside the block.
     - Bench runs ``workload`` (ready held high), ``stops_random`` and
       ``backpressure`` (random ready), word by word against the model.
   * - R6
     - The word of path n is complete a scan before the block knows whether
       path n+1 exists, so written at once it left with ``tlast`` low and the
       packet never closed.
     - moderate
     - The newest word is held until the next stop test and written with
       ``tlast`` equal to the decision, always set on the fourth path.
     - Bench run ``stops`` (fits of 1, 2, 3 and 4 paths and empty fits, ready
       held high).
   * - R7
     - Power rails on M2 and straps on M5 and M6 took about 13% of M2 and 14%
       of M6 tracks above the rotator and lanes, on layers given to signals.
     - serious
     - Straps on M8 and M9 only, supply pins on M9, via stacks down to the
       M1 rails and the SRAM M4 pins, only via landings on M2 to M7. An M8
       mesh of wide straps in the first routed block (run 5) shorted against
       the stacks of the other net. The M8 straps are now narrow and lie
       between rails, clear of every stack.
     - Floorplan check of supply shapes by layer on the placed database.
       Static IR drop in sign-off.
   * - R8
     - The peak search was counted at half its size, so the lane count and
       outline rested on a low cell count.
     - moderate
     - Two lanes a cycle with four folded squarers, and the size table redone.
     - Cell count per unit at the first synthesis, before ``LANES`` was set
       (runs table).
   * - R9
     - An input-queue SRAM needed a 90-degree turn that ASAP7 macros cannot
       take, every ``tdata`` bit fanned out to both SRAMs across the corner,
       and the lower-left quarter held about 76% local density.
     - moderate
     - Both queue SRAMs in the south arm beside the inner corner in R0, pins
       facing west, each holding the half of ``tdata`` that enters on its own
       edge. Peak search and scale-and-subtract moved to the south arm.
     - Floorplan check of macro orientations and pin sides. Density map and
       congestion of the first placed run.
   * - R10
     - One gain per signal type is the reciprocal of the full template energy.
       When the 64 taps see only part of the template (a path at d = 0, whose
       search peaks near d = 16), the matching amplitude is about 18% low and
       the remainder can be reported as a further echo.
     - moderate
     - Each lane accumulates the energy E[d] of the samples that it reads, and
       the amplitude is rdiv16(C * 2^10, E[d*]) by restoring division, the
       least-squares projection onto those samples. The GAIN registers are
       removed. The peak itself is still chosen on I^2 + Q^2 (R13).
     - Model tests against a floating-point least-squares reference at every
       d* for two template widths, and the divider against exact rounding.
       Bench run ``edges`` (paths at d = 0 to 20 and 236 to 255).
   * - R11
     - The start check counted free result entries but not the words that the
       previous shape still had in the amplitude pipeline. With 121 entries
       used and the output stalled, a shape could start and overrun the
       128-entry buffer.
     - serious
     - Four entries are reserved at each shape start and the unused ones
       released after its last word. The start check counts reserved entries
       as used.
     - Bench run ``buffer_fill`` (output stalled past 121 entries with fits of
       one to four paths).
   * - R12
     - The effect of a reset of one domain alone on the enable, the channel
       table and the gains was not stated, so RTL, model and software could
       each choose differently.
     - moderate
     - The specification lists each register's domain and value after reset.
       A core reset clears the enable and keeps the table and gains. An APB
       reset alone changes no core register.
     - Bench run ``core_reset`` (mid-traffic reset, then enable only, results
       against the model with the old table and gains) and ``apb_reset``.
   * - R13
     - The peak is chosen on P = C^2, which ignores E[d]. E[d] falls steeply
       near the range ends (48,588 at d = 0 against 81,047 at d = 128 for a
       triangle of half width 30), so an exact path at d = 0 with a = 8 is
       found at d* = 8 with AI = 6448 rather than 8192. It leaves 11.6% of the
       residual energy, which returns as a false echo at d = 30. A late echo
       at d = 252 is found at d* = 244.
     - moderate
     - No change. The requirements define the search as the strongest
       correlation on I^2 + Q^2, and a search on P / E[d] would be a
       different algorithm. The amplitude at the d* that the search returns
       is exact, and the specification states the pull toward the centre.
     - Model test ``test_amplitude_near_window_edge`` (d* near 16 for a path
       at d = 0, and a path at d = 252, amplitude within one unit of the
       projection at d*). Bench run ``edges``.
   * - R14
     - The measured turnaround table still showed 15 + G (19, 21, 23 cycles)
       after the schedule became 16 + G.
     - moderate
     - The table is measured again from simulation of the changed RTL and
       names its run.
     - ``make turnaround`` and the 28-cycle RTL assertion in every bench run.
   * - R15
     - The stage table's figures at 8 lanes came from before the change and
       listed the amplitude 1 and 2 stages, which are gone. The new amplitude
       stage chains the last restoring step, the rounding add and a negation.
     - moderate
     - The figures are taken again on the routed block. The sign can be
       folded into the rounding, since -((q + 2) >> 2) = (~q + 2) >>> 2 for
       every q below 2^18.
     - Stage-spread check on the routed block with the ``divide_*`` and
       ``amplitude_*`` patterns.
   * - R16
     - Eight equal index registers are merged back into one by synthesis
       unless the flop cells are kept, and the slew miss of run 6 then
       returns without warning.
     - moderate
     - The copies are kept on the register cells, as the broadcast copies
       are, and the specification says so.
     - Count of the index flops in the synthesized residual file, and the
       sign-off electrical check on the extracted block.
   * - R17
     - "AI = a * 2^10 at every d*" holds only while the result fits 16 bits.
       With samples of 63, a = 32 gives taps of 2,016, which are legal, but AI
       saturates to 32767 with the flag set.
     - minor
     - The specification gives the range, -32 <= a < 32, and the condition
       that d* is the path's own delay.
     - Model test of the divider's saturation boundaries.
   * - R18
     - The proofs that the surviving peak-search mutant (``read_active``
       stuck) changes no output no longer elaborate on the retimed RTL: the
       harnesses name the old tree and the power pair, and the consumer's
       lemmas leave out the divider's new registers.
     - serious
     - The harnesses are written again for the four power vectors and the
       pair stage, and the five proofs are run again on the frozen RTL.
     - ``scripts/mutant_equiv.py`` with the commands of
       ``tests/mutants/README.rst``: the stuck mutant proved equivalent, the
       bad-input variant not equivalent.
   * - R19
     - When the power registers were split by vector, bit 0 of the third
       vector (the +1 that a negative Q adds to its square) was taken for a
       constant and not stored, so a power with Q negative read one low. The
       bench passed, since the result word carries only the power's top bits
       and ties at the last bit are rare. Synthesis instead found bit 49 of
       the second vector constant.
     - serious
     - The stored bits follow the constants that synthesis finds in the tree
       alone (bits 49, 1 and 0 of vector 1 and bits 7:0 of vector 3).
     - ``make test-peak``: the peak search alone against exact powers, ties
       and the extremes of +-2^24 over 400 scans. It fails 207 of 400 scans
       on the faulty RTL (fe5f551).
   * - R20
     - The plan still described the power stage as stopping at a carry-save
       pair and the subtract stage as adding the pair before the subtraction,
       gave a restoring divide step of 21 bits, and showed the turnaround as
       16 + G with 20 cycles at 8 lanes.
     - minor
     - The stage table, the divider text, the turnaround schedule (17 + G)
       and the measured figures (21, 23 and 25 cycles at 8, 12 and 16 lanes)
       are brought to the retimed RTL. Two comments of the frozen RTL
       described the old subtract and divider: the UPDATE MULTIPLY comment
       and the name ``DOUBLE_STEPS``. For release 1.0 the comment now says
       that the subtract takes the carry-save pair into one three-operand
       sum, and the name is ``RADIX4_STEPS`` (c865163). The synthesized
       netlist equals 0ac48cf's apart from source-line attributes (run 13
       record, Netlist under the comment change).
     - ``make turnaround`` (21 cycles on ``workload``, ``stops`` and
       ``edges``) and the 28-cycle RTL assertion in every bench run.
   * - R21
     - No functional fault was found in the six cases. The divider was run
       against the two-step divider and an exact reference over 202,000
       divisions (E = 0, N = 64E and 64E - 1, ``|C| = 2^24``), the subtract
       function over every residual and every biased sum, and the peak
       search in lockstep with the RTL before the change at 8 to 16 lanes.
     - none
     - None needed. The runs were made on the first retimed RTL, before R19's
       register split.
     - Bench runs ``backpressure``, ``buffer_fill``, ``edges`` and ``stops``;
       ``make test-peak``; ``make turnaround``.
   * - R22
     - Used alone, the peak search now needs one idle cycle between the last
       read of a scan and the first read of the next. With none, the next
       scan's first read overwrites the power in the cycle of ``peak_done``
       (scan A's peak at delay 0 read as power 1000001).
     - minor
     - None in the RTL. In the block, the next scan's first read comes about
       80 cycles after the decision at 8 lanes, since the update and the next
       scan's first pass lie between them. The plan states the spacing.
     - Bench runs ``workload`` and ``phases``; ``make test-peak`` leaves 0 to
       3 idle cycles between passes.
   * - R23
     - ``make test-peak`` sampled the outputs one cycle after ``peak_done``,
       so a ``peak_done`` one cycle early still passed.
     - moderate
     - The testbench samples the outputs in the cycle of ``peak_done``, and
       every fourth scan has its peak in the last read.
     - ``make test-peak``: fails 100 of 400 scans with ``peak_done`` one
       cycle early, and 192 of 400 with R19's missing bit.
   * - R24
     - Port paths: the outputs have 0 ps of minimum delay in both modes and
       ``flow/hold.tcl`` skips top-level port endpoints, so a port repair
       moved from the earlier stages to the final one would go unrepaired,
       and hold cells of another kind on port paths would move the setup and
       hold arcs that the SoC reads.
     - serious
     - Port-path hold repair stays at the tree, global-route and ECO stages,
       inputs and outputs in both modes, with the flow's own buffers and
       release 1.0's 10 ps margin: the repair's second and third passes
       (``flow/repair.tcl``). Only the first pass, on paths inside the block,
       takes the kit's hold cells and the 5 ps margin. No port repair moves to
       the final stage.
     - Sign-off timing, hold in both modes at SS, TT and FF; the ports class
       of ``scripts/clock_report.tcl``; ``scripts/check_interface.py`` on the
       view arcs (run 14 record).
   * - R25
     - Scan: a new order could put a lockup latch between flops of one clock,
       or open a chain on a late flop, whose hold from the scan input port is
       timed against the mean clock arrival.
     - serious
     - The scan order changes only the order inside each clock run of a chain;
       lockup latches stay at clock changes, clocked by the flop before them,
       and each chain opens on the earliest flop of the first leaf net it
       visits.
     - ``scripts/check_scan.tcl`` (fails on a latch inside a clock run and on
       a chain crossing clocks without one; fault
       ``scan_crossing_unlocked``); ``scripts/scan_shift.sh`` on the final
       netlist (run 14 record).
   * - R26
     - Stage spread: a downsizing or threshold-voltage swap for power would
       slow the shortest stages least and the longest most, and rerouting
       alone shifted stages by up to 20 ps in run 13, so a swap bounded only
       by slack could break the 195.5 ps spread.
     - serious
     - Release 1.1 makes no downsizing and no threshold-voltage swap: the
       saving comes from the clock tree and the hold repair. Should one be
       made, it is to be bounded per endpoint by the shortest stage plus
       195.5 ps less 20 ps, leave SRAM paths, clock-tree cells and the pclk
       delay buffers alone, and run before the final hold repair.
     - ``scripts/stage_spread.tcl`` on the routed layout (run 14 record).
   * - R27
     - Skew: a skew target would cost clock power and move the port latency,
       and earlier runs showed that tightening skew removes few hold cells
       (run 9: 106.7 to 46.0 ps removed 317 of 4,925); a lighter tree may
       raise skew, and its cost in hold cells must be counted.
     - moderate
     - No skew target. The lighter tree's hold cells are counted by class and
       by inserting step, and the neighbour skew (registers within 5 um) is
       reported at SS and FF.
     - ``scripts/clock_report.tcl`` (hold cells by class and step, neighbour
       skew per corner; fault ``hold_cells_over_target``), run 14 record.
   * - R28
     - Interface: the port budgets count from the mean clock arrival, so a
       rebuilt tree passes sign-off while the port registers' latency and the
       view arcs that the SoC reads move.
     - serious
     - Delay buffers at each clock's root bring the port registers' mean
       latency at SS to release 1.0's at the tree stage
       (``flow/tree.tcl``, Root delays). That held the mean within 10 ps in
       run 14, but not the arcs: a root delay moves every register together,
       while the lighter tree clocked the ``s_axis_tready`` register 28.8 ps
       earlier and left five shape registers with one port hold buffer more
       than release 1.0. The ECO stage therefore clocks eleven shape-port
       registers later through tap buffers of their own
       (``flow/interface_taps.tcl``), before its hold repair. The latency and
       the view arcs are held within 10 ps of run 13's, and the IR drop no
       higher.
     - ``scripts/check_interface.py`` (own check ``check-interface``; fault
       ``view_insertion_moved``); sign-off's ``ir`` figures (run 14 record,
       which fails it; run 15 record).
   * - R29
     - Slew after the ECO's whole-block route: a long net can come out of the
       reroute longer than the repair before it saw; ``u_apb_regs/net3144``
       (42 loads) went from 284 ps of slew at FF to 308 ps in run 14 and to
       331 ps in a trial, over the kit's 320 ps, and ``repair_design`` on the
       routed wires did not take it.
     - serious
     - The hold stage splits each signal net with a load above 90% of the
       limit at any corner on the final wires: the farther half of the loads
       gets a buffer at its centre, routed with the hold stage's own changes
       (``flow/hold.tcl``, Slew on the final wires).
     - Sign-off's ``electrical`` check (run 15 record, Trials and run 15).
   * - R30
     - Release 1.2's scan checks: ``scripts/check_scan.tcl`` requires every
       ``spare_*`` flop's CLK, D, SI and SE on a tie cell, and the chain and
       hop scripts skip spare flops, so the spare flop that holds PAUSE fails.
       A rename would count in sign-off's frozen figures as a cell removed
       and one added.
     - serious
     - The spare cells keep their names. The ECO stage writes the spare cells
       that it uses (``build/pause/spares_used.txt``), the scan checks read
       that list (``SPARES_USED``) and check those flops as scan flops, and
       every other spare flop keeps the tie rule.
     - Own checks ``check-scan``, ``scan-shift`` and ``check-routed`` on the
       changed block; fault ``spare_flop_clocked`` on an unused spare in both
       configurations (run 17; in run 16 it planted in release 1.1's
       database and missed, fixed in 45bb380; run 16 record).
   * - R31
     - The ``registers`` test writes all ones to ``CTRL`` and expects
       ``CTRL`` to read 0 and 1 and ``STATUS`` 0x002, which PAUSE changes to
       0x2, 0x3 and 0x006.
     - minor
     - The bench patch changes those checks to release 1.2's map and no
       other check. The integration notes tell software that wrote ones to
       ``CTRL`` that it now pauses intake.
     - Bench run ``registers`` on the patched design; every other release
       1.1 run unchanged.
   * - R32
     - A registered tready lets a new packet start while PAUSE is set: with
       ``tvalid`` held high, packet A's last beat is taken at edge n while
       tready for the next cycle came from beat 30, so packet B's first beat
       is taken at edge n+1. A PAUSE write in the cycle that takes a last beat
       does the same.
     - serious
     - While PAUSE is set a packet in progress takes at most one beat every
       second cycle, and tready's next state takes PAUSE's next state. No
       shape input reaches tready's next state (interface notes, Pause).
     - Bench runs ``pause_intake``, ``pause_meet`` and ``pause_reset`` with
       the first-beat and PAUSED assertions; ``check-interface`` on the
       changed block.
   * - R33
     - The mutant draw is seeded by each expression's text, so the few new
       expressions may draw no mutant, and the mutant score passes with
       nothing tested there.
     - serious
     - Each one-bit mutant of the changed expressions is a ``[[fault]]``
       patch that the bench must fail, in ``signoff/acacia_mpr_pause.toml``.
     - Sign-off's ``faults`` check in release 1.2's configuration.
   * - R34
     - A target missed after three tries leaves a pending row, so the run
       ends SIGNOFF OPEN and ``--release`` cannot pass.
     - minor
     - The README then says that release 1.2 is not signed off and why, and
       the views and notes come from the best routed database.
     - Run 16 record (not signed off, and why). Run 17 missed no target, so
       no row was added and ``--release`` was run (run 16 record, Run 17).
   * - R35
     - A load on the tready register's own output moves the port's
       clock-to-output time, which has 3.4 ps to spare at SS against release
       1.0's views (3.5 fF there adds 24 ps at SS).
     - serious
     - The change reads a copy of the tready register in a spare flop with
       the same next state, and leaves the register's output net alone.
     - ``check-interface`` on the changed block (tready clock to output
       459.1 to 468.6 ps at SS, as release 1.1).
   * - R36
     - With the incremental global route started after the netlist change,
       the detailed route left the 20 new nets without wires and reported no
       marker. Sign-off's ``routing`` and ``lvs`` found 20 open nets.
     - serious
     - The incremental global route starts before the change, and the ECO
       stage fails on a changed net without a wire.
     - Sign-off's ``routing`` and ``lvs`` on the changed block in runs 16
       and 17 (run 16 record).
   * - R37
     - A whole new synthesis of the patched RTL also changes modules whose
       RTL is unchanged (each lane 2,401 cells against 2,437), and the
       equivalence check then left 180 multiplier registers undecided.
     - serious
     - The reference for equivalence takes the three changed modules from the
       synthesis of the patched RTL and the others from release 1.1's, which
       the layout holds (``eco/merge_synth.py``).
     - Sign-off's ``equiv`` and ``rtl`` on the changed block (the second
       compares with the patched RTL itself).
   * - R38
     - Hold on the copy's path into the tready register: the copy's leaf is
       about 48 ps earlier at FF than the tready register's tap, which left
       3.0 ps of hold in the flow's view.
     - minor
     - The path takes the group's XOR2 (one input tied low) as a delay; the
       flow's view then gives 18.4 ps.
     - Sign-off's ``slack``, hold in both modes at SS, TT and FF.
   * - R39
     - The flow drops setup from ``scan_en`` after the tree, on the ground
       that the shift mode times it, but both sign-off modes and both hand-off
       files held ``scan_en`` constant. No check timed a change of
       ``scan_en`` to the SE pins of about 9,000 scan flops and the clock
       gates' test enables within the 10 ns tester period.
     - serious
     - Release 1.2's shift mode leaves ``scan_en`` free
       (``constraints/shift_enable.sdc``) and its hand-off shift file with
       it. Release 1.1's sign-off stays as released and leaves it untimed
       (README, open items).
     - Sign-off's ``slack`` in release 1.2's shift mode at SS, TT and FF
       (run 18); ``check-views`` with fault ``views_shift_scan_en_held``;
       CI's early sign-off of release 1.2's constraints.
