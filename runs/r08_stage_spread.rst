Run 8 studies: the pipeline-stage spread
========================================

Run 7 routed the block with a stage spread of 291.5 ps against the 195.5 ps
that the specification allows, with the update fetch at 668.6 ps and the power
stage at 960.1 ps. We looked for the cause on run 8's databases (the frozen
RTL of d072876 and the flow of 34e08fd with the chain-order fix, built by
``make signoff`` in a clean clone of 6364970) and made three attempts at a fix.
None of them closes the spread, so it stays open in ``signoff/pending``.

Stage figures
-------------

``scripts/stage_spread.tcl`` at SS in ``func`` on run 8's placed database
(ideal clocks) and on its clock-tree database (propagated clocks), both with
the placement wire estimate:

=================== ============= ================ ======================================
Stage               3_place (ps)  4_cts (ps)       Worst endpoint at 4_cts
=================== ============= ================ ======================================
residual load       952.0         988.3            ``g_group[14].group_taps[39]``
operand fetch       743.4         771.1            ``g_broadcast[5].broadcast_q[8]``
multiply            818.4         841.7            ``g_lane[0].u_lane/product_i[18]``
accumulate          835.4         871.4            ``g_lane[7].u_lane/snapshot_q[20]``
power               933.8         972.8            ``power_sum[0][34]``
compare             963.2         1,019.3          ``peak_energy[18]``
divide              975.0         978.9            ``divide_remainder[0][1]``
amplitude           848.6         870.2            ``amplitude_q[2]``
update fetch        705.4         708.1            ``g_buffer[2].shifted[6]``
update multiply     825.6         860.4            ``update_product_q[0][5]``
update subtract     952.0         988.3            ``g_group[14].group_taps[39]``
spread              269.5         311.2
=================== ============= ================ ======================================

The long stages end before the tree stage's repair and the routed repairs,
which bring them to the clock (run 7 routed: 960.1 ps at most). The two
SRAM-bound stages stay short.

Where the update fetch's time goes
----------------------------------

Its worst path does not start at the template SRAMs. It starts at the
``fetch_odd`` select register, which picks the first and second 128-bit
halves of the two SRAM words, and runs through the phase select and the
alignment into an inner buffer entry::

    398.1 ^ u_template_store/fetch_odd$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    532.3 ^ u_template_store/fetch_odd$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    650.7 v u_template_store/place4621/Y (BUFx3_ASAP7_75t_L)     fanout 57
    757.7 v u_template_store/place4620/Y (BUFx2_ASAP7_75t_L)     fanout 36
   1031.3 ^ u_template_store/g_buffer[2].shifted[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    269.4   slack (MET)

The entries at the buffer head, which feed the update multiply, keep 357.5 ps
of slack (``g_buffer[0].entry[3]``), 88 ps more than the inner entry.

Attempts
--------

1. **Booth recoding at the buffer head** (c20a534, taken out in 824e043).
   The four head entries held their samples as Booth digits, recoded
   as they were filled or shifted in, and the bench passed all 16 runs. The
   recoding adds two gate levels to the head entries only, which keep 88 ps
   more slack than the stage's worst entry, so it cannot raise the stage's
   figure. It was taken out before any layout run.
2. **Template SRAMs clocked one level above their leaf** in place of three
   (tree stage run again on run 8's placement, 4 threads). The update fetch
   moved from 708.1 to 712.2 ps and the operand fetch from 771.1 to 791.2 ps,
   at 563 more hold buffers (5,488 against 4,925), since the stage's worst
   path does not start at the SRAMs. The flow keeps three levels.
3. **Setup margin of 100 ps** in the tree stage's repair, to bring the long
   stages down (tree stage run again on run 8's placement, 4 threads, 23
   minutes against 13). Repair stopped at +28.85 ps, with the compare stage at
   973.2 ps against 1,019.3 ps and the spread at 265.2 ps. The compare path is
   a chain of about twenty gates through the 50-bit comparisons, the tie rule
   and the running maximum's select, so sizing and Vt swaps don't shorten it
   by the 200 ps needed.

What remains
------------

The spread holds only if the update fetch reaches about 765 ps routed or the
five long stages (residual load and update subtract, power, compare, divide)
come down to about 865 ps. Neither can be had from the flow. The fetch stage
has no more work of its own, and the update multiply's next step (the rows of
the partial products) would have to be stored at the head as about 500
registers, which the 54% outline does not hold. The long stages need an RTL
retiming of the peak search and the divider, for example the pair sums in a
stage of their own ahead of the comparison, with the turnaround (20 cycles
against 28) allowing one more cycle. That is a change of the frozen RTL and
of the outline, and it was not started.
