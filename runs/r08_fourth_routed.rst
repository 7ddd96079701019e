Run 8: the frozen RTL again, and the ECO route's access-point stop
=================================================================

Run 8 is ``make signoff RECORD=--record`` on a clean clone of 6364970: the
frozen RTL (d072876) and the flow of 34e08fd, whose chain order keeps each
chain's last stage. It ran on 8 threads beside run 9 and other work:
synthesis 4.4 minutes, floorplan stages 2.2, global placement 18.2, stitching
0.3, repair and detailed placement 3.1, clock tree 13.0 (4,925 hold buffers),
global route 24.1 and detailed route 47.6.

Global route ended with no overflow (20.40% of tracks), setup -1.03 ps and
hold +9.86 ps on its parasitics after 266 more hold buffers. Detailed routing
went from 13,643 markers in its first pass to 0 (run 7: 21,356). The tree
stage's results equal run 9's, which started later from the same stage inputs
(4,925 hold buffers, setup -7.80 ps after the tree stage's repair).

The ECO stopped
---------------

The ECO stage inserted 295 hold buffers and 9 repair buffers, gave 1,985
changed nets new guides and routed them in the same session. The router
stopped in its second optimization pass::

    [ERROR DRT-1231] Pin u_apb_regs/g_chan\[61\].entry_value\[16\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 129 DRT-1231

The flop was not touched by the ECO. Pin access at the start of the pass had
found an access point for every pin (``#stdCellPinNoAp = 0``). The stage was
changed to destroy the named net's wires and route again, up to three times,
as the tool notes suggest. Each retry stopped at the same pass on another
scan pin of the same register bank::

    attempt 1: net5975 on u_apb_regs/g_chan\[61\].entry_value\[16\]$_DFF_P_/SE routed again
    [ERROR DRT-1231] Pin u_apb_regs/g_chan\[86\].entry_value\[6\]$_DFF_P_/SI does not have access point
    attempt 2: net9450 on u_apb_regs/g_chan\[86\].entry_value\[6\]$_DFF_P_/SI routed again
    [ERROR DRT-1231] Pin u_apb_regs/g_chan\[45\].entry_value\[8\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 156 ECO detailed route, attempt 3: DRT-1231

The route stage, which routes the whole block from its guides, never stopped
this way (runs 6 to 9). The retries were therefore dropped: the ECO stage now
destroys every signal wire after the repair and routes the whole block again
from the global-route guides, which the incremental global route updated for
the changed nets. In run 9 that route passed its second pass and ended with 0
markers (``r09_fifth_routed.rst``). A variant that routes the repaired
database in a session of its own was started on run 8's database and stopped
unfinished once run 9's route had passed.

Run 8 did not reach the final stage, so it has no sign-off result.
