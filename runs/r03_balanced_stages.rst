Run 3: balanced stages at 8 lanes
=================================

The flow through placement on commit d82c9f4 (8 lanes, 66,228 synthesized
cells), on 6 threads: synthesis 4.7 minutes, floorplan stages 2, global
placement about 15 and repair with detailed placement 2.3. The outline that
the flow derived is 183.38 x 190.08 um with the notch from (90.61, 93.96) um.

What the tools said
-------------------

Placed timing at SS in ``func`` (placement parasitics, ideal clocks)::

    Design area 13545 um^2 40% utilization.
    worst slack max 36.46
    tns max 0.00

The spread script on the placed database::

    residual load               1536         36.5          941.0
    operand fetch                288        179.4          798.1
    multiply                     320         83.6          893.9
    accumulate                   832         65.5          912.0
    power                        312         92.2          885.3
    compare                      111         51.6          925.9
    amplitude 1                  103        101.6          875.9
    amplitude 2                   35        131.5          846.0
    update fetch                 288        185.7          791.8
    update multiply              448        118.8          858.7
    update subtract             1536         36.5          941.0
    spread 149.3 ps, limit 195.5 ps (20% of 977.5 ps)
    CHECK SPREAD PASS

Global routing of the placed database, then timing with its parasitics::

    Total          3580151        666505           18.62%             0 /  0 /  0
    worst slack max 4.60
    worst slack min -14.08

Density of the standard cells over the free area of each quarter of the
bounding box (own Tcl query on the placed database): lower left 42.2%, upper
left 43.2%, lower right 43.0%, and 31.6% in a 40 x 40 um window on the inner
corner, so the lower-left quarter that joins both arms is at the block's
average (R9).

Before and after
----------------

================= ======= =======
Figure            Run 1   Run 3
================= ======= =======
lanes             12      8
synthesized cells 91,441  66,228
placed WNS (ps)   -223.0  +36.5
placed TNS (ns)   -30.6   0
stage spread (ps) 455.9   149.3
================= ======= =======

Not checked
-----------

The hold miss of 14 ps with global-route parasitics is before any hold repair
and with ideal clocks. Clock tree, routing, DRC, IR drop and the FF corner were
not run. The spread of 149.3 ps rests on the placement estimate; the
requirement holds it on the routed block.
