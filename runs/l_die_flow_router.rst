The L die routed by the flow's router
=====================================

Release 2.0 draws the die as the L itself, the six-point ``DIEAREA`` of 234.01 by 146.26 um with the northeast notch cut out, and routes it with the flow's own router. This was the third attempt. On runs 13 to 19 the flow's router had left 1,128 violations on the L, one short and one end-of-line fault for each of the 564 pins on the notch's edges (``closure.rst``), so the die has been the bounding box since run 20. OpenROAD's router routed the L clean on runs L1 and L2, but with less setup slack, and the ECO stage could not route on it (``l_die_openroad.rst``).

What the router reports
-----------------------

Run L3 is revision 1 placed and routed afresh on the L, without spare cells, with the flow of commit ``8723e97``. Its global route used 23.60% of the tracks with no overflow. The detailed router ended as on run 18, and now says why:

::

   [WARNING DRT-9950] 1128 violations lie between ports or fixed metal and a notch
   of the die, which counts as an obstruction (first: ll0_rx_credit[0]). No wire
   mends them.
   Violations left: 282 Lef58SpacingEndOfLine on M4, 282 Lef58SpacingEndOfLine on
   M5, 282 Short on M4, 282 Short on M5.

Every marker lies on a notch edge, between a port's net and an obstruction without a name, as a box no wider than 2 nm across the edge. The pin of ``ll1_rx_valid``, for example, runs on M4 from x = 140.166 to 140.406 um, and the notch's vertical edge is at x = 140.406 um:

::

   violation type: Short
           srcs: net:ll1_rx_valid obstruction:
           bbox = (140.4050, 82.5120) - (140.4070, 82.5360) on Layer M4
   violation type: Lef58SpacingEndOfLine
           srcs: net:ll1_rx_valid obstruction:
           bbox = (140.4060, 82.4720) - (140.4060, 82.5760) on Layer M4

The router's rule for wires at the die's edge was tried on the same globally routed database, with a detailed route each, in a script of its own. With no ``set_edge_spacing``, with ``-off`` (metal may reach the edge) and with ``-count``, the router left the same 1,128 markers. ``finish_route`` after the route found no marker to mend and returned 0, while the router's own count stayed at 1,128. The pins must touch the edge for the link-layer block to abut them, and nothing is drawn in the notch, so the markers are the router's model of a rectilinear die, not faults of the layout.

``congestion_2_0.png`` is the share of tracks used per gcell on run 31 (release 2.0, with the spares), routed again by OpenROAD's global router with the flow's adjustments, as for ``congestion.png`` of release 1.1: 23.59% of the tracks in all, M2 44.1%, M3 42.2%, and no overflow on any layer. As on release 1.1, only the macros' pin edges come close to full, and the notch's inside corner is no more crowded than the rest.

How the flow judges the route
-----------------------------

``flow/scripts/route_markers.tcl`` splits the router's report after the detailed route, after the ECO stage's route and its design rule check, and after the route of the spoiled copy below. On the L, a marker is set aside only where its sources are one port's net and an unnamed obstruction and its box lies across the notch's inner edge within 1.5 nm. Every other marker counts, and any count fails the stage. The report must hold as many markers as the router counts. ``make route-markers-fault`` runs the split on a report with three such markers, one marker 0.1 um off the edge and one short between two nets, and passes only if the last two count. On the bounding box every marker counts, as before.

Sign-off's routing check runs OpenROAD's checker afresh on the final DEF, whose die is the L. On run L3 it passed all six items, with no marker, no open, no short and every pin and wire inside the die (``signoff run --only routing,placement,macros,grid,frozen``). The frozen check passed ``ports``, ``pins`` and ``pin_order`` against release 1.1's final DEF, so every pin stands where release 1.1 has it. The GDS boundary (layer 235) is the same six-point L.

The ECO stage on the L
----------------------

``make eco-spoil`` spoils a copy of the routed layout with ``tests/cases/eco_spoil.tcl`` and runs the ECO stage on it. On release 2.0's layout (run 30), the spoil downsized 29 cells on the worst setup paths, removed four hold cells and shrank the driver of a 107-pin net, and routed its 105 nets again with no violation left. The ECO stage then repaired it:

=================================== ================== ==================
Figure (ECO stage's extraction)     Spoiled copy       After the ECO
=================================== ================== ==================
Setup at SS                         -139.5 ps          +4.7 ps
Hold at SS / FF                     -33.6 / -29.7 ps   +16.3 / +11.5 ps
Slew violations                     107                0
Cells added / resized               n/a                4 / 30
Nets routed again                   n/a                105
Router markers counted              n/a                0
Design rule check markers counted   n/a                0
=================================== ================== ==================

The ECO stage routes with the flow's router, so on the L it now reroutes as on the bounding box.

Timing on the L
---------------

The flow's final report, on sign-off's extraction, for revision 1 laid out afresh:

=================================== ===================== =============== ==============
Run                                 Die                   Setup at SS     Hold at FF
=================================== ===================== =============== ==============
R1, no spare cells                  bounding box          +34.7 ps        +10.3 ps
L3, no spare cells                  L                     +36.6 ps        +13.2 ps
30, with the spare cells            L                     +30.8 ps        +11.4 ps
=================================== ===================== =============== ==============

Drawn by the flow's router, the L costs no setup slack, because the router, its layers and its global route are those of the bounding box. The 45 ps lost on runs L1 and L2 came with OpenROAD's router, which laid about twice the M6 and M7 wire on the worst paths. Sign-off's slack check on run 30 gave +30.9 ps setup and +12.3 ps hold. The 5.8 ps between runs L3 and 30 comes with the spares, which take sites that global placement had given to other cells, so that detailed placement moves those. It was not traced further.

Run 31, release 2.0's whole sign-off from a clean checkout, passed the routing, drc and lvs checks on the L, and rebuilt run 30's final DEF byte for byte (``signoff_2_0.rst``). Not checked: the route at another thread count than 8.
