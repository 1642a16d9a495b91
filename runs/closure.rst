Closure on the frozen outline
=============================

Runs 13 to 21 take the frozen RTL onto the outline of 234.01 by 146.26 um, try the L drawn as the die, fix the hold cells at their cause, rework the wire models and the stage margins, and add the ECO stage. Each run went from synthesis or the floorplan to GDS, which takes about three minutes. Run 21 is the one-piece ``make signoff`` from a clean checkout.

Outline and the L
-----------------

The frozen netlist fills 50.1% of the new L's core at the floorplan (outline report: 10,815.6 um2 of cells and 2,809.0 um2 of macros in 27,196.3 um2).

Runs 13 to 18 drew the die as the L itself, a six-point ``DIEAREA``. The database takes a rectilinear die only from DEF, so the floorplan hook wrote the polygon into a small DEF and read it back with ``read_def -floorplan_initialize``. Placement, the tree, global routing, the GDS merge and sign-off's placement, grid, macro and LVS checks took it. The detailed router did not. On run 18 it stopped after five rounds with every one of the 564 pins on the notch's two edges in violation, a short and an end-of-line spacing fault each against the outside of the die, which it counts as an obstruction touching the pin:

::

    [WARNING DRT-9910] 1128 violations are left after 5 rounds; this layout does not close.
    violation type: Lef58SpacingEndOfLine
        srcs: net:ll1_rx_valid obstruction:
        bbox = (140.4060, 82.4720) - (140.4060, 82.5760) on Layer M4

No shape lies outside the L, and the pins must touch the notch's edges for the link-layer block to abut them, so nothing in the layout could be moved to clear these. From run 20 on, the die is the bounding box again, with the notch kept free by its placement blockage and routing obstructions on every layer, as on run 12, and the router ends with no violation. The abstract LEF carries the L as an ``OVERLAP`` polygon, with every obstruction clipped to it.

Global routing used 23.8% to 24.1% of the tracks in every run, with no overflow. ``congestion.png`` shows the share of tracks used per gcell on run 21, routed again by OpenROAD's global router with the flow's adjustments (23.96% in all, against the flow router's 24.00%). The notch's inside corner is no more crowded than the rest. Only the macros' pin edges, whose tracks the macros block, come close to full.

Hold cells
----------

Run 12 held 10,753 hold buffers. Its chains were stitched by location before the tree, so most shift hops crossed clock leaves and took a few buffers each (7,223 of the hold buffers fed a scan input). ``scan_order.tcl`` now orders the chains again once the tree stands, leaf by leaf along the strips of the first stitch. On run 13 the first version of it bypassed the scan ports' buffers, and sign-off's electrical check failed on ``scan_out[6]`` to ``[9]``. From run 14 on, the chains start behind each input's buffer and end on each output's.

The hold margin was then taken from 15 to 10 ps. On run 12 the endpoints within 30 ps of the repair target lost at most 9.8 ps of hold slack between the last repair at global route and sign-off's extraction at FF (18.7 ps from the repair after the tree, which the global-route repair takes back).

==================================== ============= ============= =============
Figure                               Run 12        Run 13        Run 21
==================================== ============= ============= =============
Hold margin                          15 ps         15 ps         10 ps
Hold buffers                         10,753        5,345         5,027
Hold buffers on scan inputs          7,223         not counted   2,128
Hold buffer area                     769.1 um2     not counted   407.0 um2
Instances, taps and fill left out    82,814        77,650        77,787
Cell area, taps and fill left out    12,417.0 um2  not counted   12,104.7 um2
Hold at FF, flow's extraction        +13.6 ps      +13.6 ps      +13.0 ps
==================================== ============= ============= =============

The hold buffers that remain on scan inputs sit mostly on the hops between one leaf and the next, one or two a hop. Ordering the leaves by clock arrival as well as by place, so that each hop runs from a later leaf to an earlier one, is the next step.

Stage margins
-------------

Runs 14 to 17 set the margins. The check now takes each endpoint's loss, its slack at the stage less its extracted slack, over the stage's own 100 worst endpoints, and judges the 95th percentile.

====== ============== ================================== =============== ==============================
Run    Margins (ps)   95th percentile loss (ps)           Flow's setup    Result
====== ============== ================================== =============== ==============================
14, 15 20 / 15 / 5    53.1 / 32.8 / within               +22.2 ps        placement and tree not covered
16     30 / 20 / 10   46.9 / 15.9 / 1.2                  +26.1 ps        placement not covered
17, 18 50 / 20 / 10   20.9 / 13.7 / -10.3                +41.4 ps        covered
21     50 / 20 / 10   28.7 / 16.4 / -6.3                 +32.1 ps        covered
====== ============== ================================== =============== ==============================

Lower margins after the tree left less repair there and a lower extracted slack, which raised the earlier stages' losses. On run 17, at a placement margin of 50 ps, the timing-driven placement left -134.5 ps at the placement stage (the worst path runs from ``vc_reserve`` through a chain of full adders into ``surplus_vc``), and the repair after the tree ended at +34.1 ps. That layout was 15 ps better than with 30 ps. Run 21, on the rectangular die, leaves +1.8 ps at placement.

Wire models and the path correlation
------------------------------------

Run 15 routes the clock nets above the leaves on M6 and M7 at global route. On run 12's database this took the estimated clock arrival from 387.0 to 373.6 ps against 373.2 ps extracted, and the paths beyond 15 ps from 96 to 4.

Run 18 uses the layer values measured by ``rc_layers.tcl`` on run 12, which pass within 1.3% on run 18 itself. With them the path check fails on all 100 paths (worst 41.9 ps), and the clock is 12.6 ps late again (373.1 against 360.5 ps). With the old fitted values on the same database, 36 paths fail (worst 30.2 ps) and the clock is 3.1 ps late. Run 21 fails on 97 paths (worst 40.1 ps, clock 9.5 ps late). Its global routes are 26% longer than its detailed routes on the same nets:

====== ============= ============= =======
Layer  Global (um)   Detailed (um) Ratio
====== ============= ============= =======
M2     89,192        87,028        1.03
M3     186,735       149,685       1.25
M4     171,561       134,199       1.28
M5     90,081        85,523        1.05
M6     127,108       93,757        1.36
M7     63,866        27,071        2.36
====== ============= ============= =======

Values that match extraction therefore give a late estimate. This stays open in ``signoff/pending``, with the three attempts in ``doc/flow_note.rst``.

ECO stage
---------

From run 15 on, the ECO stage runs after detailed routing. On every run since, nothing missed in the flow's extraction, and it copied the database through. On a copy of run 12 spoiled by ``tests/cases/eco_spoil.tcl`` (setup -149.8 ps, hold -4.6 ps, 110 slew violations), it added 5 cells, resized 34, routed 119 nets again, and left setup +7.2 ps, hold +13.6 ps and no routing violation.

Sign-off
--------

A partial sign-off of run 13 passed placement, grid, macros, LVS, parasitics, slack (36 items), routing and DRC, and failed electrical on the four scan outputs. The run was stopped before its clock checks had ended, because the next layout was written into the same folder. Run 21 is judged in full in ``signoff.csv``: SIGNOFF PASS with 28 checks, setup +43.0 ps at SS and hold +13.8 ps at FF. ``make signoff`` took 1 h 36 min from an empty build folder, of which the sign-off run took 63 min. It ended with one failure, the path correlation of ``rc-correlation``. Every other measurement passed, and every deliberate fault (clock tree bypass, layer file off, optimistic estimate, overflowing log, cut scan chain) failed its check as it must.
