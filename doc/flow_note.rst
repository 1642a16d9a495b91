Flow note
=========

This page gives the wire models, the stage margins and the correlation figures with which the router's flow was closed, for the next block that takes it over. Every figure comes from layout run 25, the one-piece ``make signoff`` of commit ``76c0ae8`` from a clean checkout, unless it names another run. The methods are in the specification (``plan.rst``, section Layout flow).

Release 2.0
-----------

Release 2.0 is revision 1 laid out afresh on the L die with spare cells, with the same layer values, the same router and the same margins but the placement's (``flow/release_2_0.mk``). Its figures come from layout run 30 (``make r2-final``) and its measurements (``make r2-rc-correlation r2-stage-margins``). Run 31, the one-piece ``make signoff-2.0`` from a clean checkout, built the same final DEF byte for byte.

===== =========== =========== ======== ============= ============= ======== ==========
Layer C (fF/um)   C measured  C diff   R (ohm/um)    R measured    R diff   Wire (um)
===== =========== =========== ======== ============= ============= ======== ==========
M2    0.1777      0.1788      -0.6%    31.30         31.31         -0.0%    86,902
M3    0.1499      0.1491      +0.5%    32.20         32.25         -0.1%    146,939
M4    0.1726      0.1734      -0.5%    18.30         18.30         +0.0%    135,762
M5    0.1549      0.1511      +2.5%    19.10         19.13         -0.2%    83,784
M6    0.1625      0.1633      -0.5%    12.00         11.95         +0.4%    89,583
M7    0.1408      0.1376      +2.3%    12.60         12.59         +0.1%    24,710
===== =========== =========== ======== ============= ============= ======== ==========

Every layer is within the 5% bar, so the values measured on run 21 stand.

============== ============ ======================= ================ ======================================
Stage          Margin (ps)  95th percentile (ps)    Largest (ps)     Loss on the 100 worst extracted (ps)
============== ============ ======================= ================ ======================================
Placement      70           57.4                    61.3             median 73.0, largest 147.2
After the tree 20           13.9                    17.9             median 19.4, largest 40.6
Global route   10           -8.1                    -6.8             median -10.4, largest -6.1
============== ============ ======================= ================ ======================================

At 50 ps the placement margin did not cover the largest loss, 61.3 ps at ``g_port[2].u_admission.free_slots[4]`` (96.2 ps at placement, 34.9 ps extracted). Revision 1 on the bounding box, without spares, lost at most 46.0 ps there (run R1), and on the L without spares 52.5 ps (run L3). Release 2.0 therefore takes 70 ps. Placement has no setup repair of its own, and the repair at the floorplan found nothing within 70 ps, so the layout is the same at either margin. The router is the one of release 1.1, and the global-route margin covers its loss with 16.8 ps to spare.

The path correlation improves but still misses: 56 of the 100 worst setup paths at global route differ from extraction by more than 15 ps (worst 36.4 ps), against 97 of 100 (44.7 ps) on release 1.1. The mean register clock arrival is 386.5 ps at global route and 383.1 ps extracted. The cause is the one traced on release 1.1 below.

Per-layer R and C
-----------------

``flow/scripts/layer_rc.tcl`` holds one value per routing layer, measured on run 21 with sign-off's extraction by raising each layer's extraction rules in turn. ``scripts/rc_layers.tcl`` measures the final layout the same way and compares. The bar is 5% on every layer.

===== =========== =========== ======== ============= ============= ======== ==========
Layer C (fF/um)   C measured  C diff   R (ohm/um)    R measured    R diff   Wire (um)
===== =========== =========== ======== ============= ============= ======== ==========
M2    0.1777      0.1779      -0.1%    31.30         31.31         -0.0%    86,158
M3    0.1499      0.1489      +0.7%    32.20         32.23         -0.1%    148,094
M4    0.1726      0.1713      +0.7%    18.30         18.30         -0.0%    135,910
M5    0.1549      0.1549      +0.0%    19.10         19.13         -0.2%    88,572
M6    0.1625      0.1632      -0.4%    12.00         11.95         +0.4%    94,218
M7    0.1408      0.1415      -0.5%    12.60         12.60         +0.0%    27,812
===== =========== =========== ======== ============= ============= ======== ==========

The two halves of the nets, split by name, agree within 1.7%. The west and east halves of the die differ by up to 9.9% on M7 and 9.2% on M5, because local routing density changes the coupling, so a block with a different spread of wiring should measure its own values.

From run 22 on, the flow extracts with OpenROAD's extractor, set as sign-off sets it, so the ECO stage, the final report, these measurements and the hand-off SPEF all read sign-off's extraction (the SPEF is the same file, date line apart, on run 21's DEF). The flow's own extractor had given about 9.5% more capacitance (M2 22% more). The layer values were measured again on run 21 with that extraction, and run 25 is within 0.7% in C and 0.4% in R on M2 to M7.

Stage margins
-------------

The loss of an endpoint is its slack at the stage less its extracted slack. Each margin must cover the largest loss over the stage's own 100 worst endpoints.

============== ============ ======================= ================ ======================================
Stage          Margin (ps)  95th percentile (ps)    Largest (ps)     Loss on the 100 worst extracted (ps)
============== ============ ======================= ================ ======================================
Placement      50           22.5                    38.8             median 45.6, largest 182.0
After the tree 20           2.5                     3.7              median -0.1, largest 10.9
Global route   10           -9.9                    -7.5             median -13.2, largest -5.1
============== ============ ======================= ================ ======================================

The largest loss at placement is at ``g_port[1].u_admission.free_slots[5]``, 87.4 ps at placement against 48.6 ps extracted. On run 21, with the flow's former extractor, the largest losses were 35.5, 34.5 and -4.7 ps, and the margin after the tree did not cover them.

The large losses on the worst extracted endpoints at placement come from ideal clocks. Clock gates are clocked about 230 ps into the tree and registers 300 to 375 ps, and the 5% derate falls on the unshared part of the tree, so register paths lose a median of 37 ps and clock-gate enables 84 to 132 ps (run 12). Those endpoints have over 150 ps of slack at placement and are repaired after the tree. With a placement margin of 30 ps the 95th percentile was 46.9 ps (run 16), and with 50 ps it is 28.7 ps. Hold is repaired with 10 ps on top of the 8 ps uncertainty, and ends at +13.2 ps at FF in the flow's extraction.

Path correlation at global route
--------------------------------

The check takes the 100 worst setup paths at global route and the same paths on the extracted layout, and compares each endpoint's arrival, launch clock included. The bar is 15 ps. It is not met.

======================================== ============= ================ ================
Figure                                   Run 12        Run 21           Run 25
======================================== ============= ================ ================
Extraction                               flow's former flow's former    sign-off's
Paths beyond 15 ps                       96 of 100     97 of 100        97 of 100
Worst difference                         42.0 ps       40.1 ps          44.7 ps
Mean register clock arrival, global      387.0 ps      387.9 ps         364.7 ps
Mean register clock arrival, extracted   373.2 ps      378.4 ps         360.8 ps
======================================== ============= ================ ================

The global router's routes are 26% longer than the detailed routes on the same nets (728,542 against 577,263 um), and far longer on the upper layers (1.36 times on M6, 2.36 times on M7). With layer values that match extraction, the estimate is therefore late, on the data paths and on the clock trunks alike. Three attempts were made. Routing the clock trunks on M6 and M7 at global route took run 12's database from 96 to 4 paths beyond the bar, with the fitted layer values of the time. The kit's extraction rules as the estimate left 36 paths beyond it. With the fitted values on run 18, 36 paths are beyond it (worst 30.2 ps), and with the measured ones 100 there and 97 on run 21. A next attempt would shorten the estimate's routes, for example with smaller gcells or a layer assignment that follows the detailed router, rather than bend the layer values.

On runs 22 and 25, with sign-off's extraction and the layer values measured on it, 97 of the 100 paths are still over the bar (worst 44.7 ps). ``runs/route_excess.rst`` (``make route-excess``, run 21) splits the excess net by net. The global route's own segments are as long as the detailed route in total, and the reported 26% comes from one gcell added per segment in the report. The estimate is 9% longer than the detailed route on the nets of the worst paths, mostly wire that it adds for pin access, vias and turns, and wire on M6 and M7 that the detailed router lays lower. The fourth attempt routed globally without timing-driven promotion of critical nets (run 23, ``GLOBAL_ROUTE_ARGS`` with ``-critical_nets_percentage 0``). The promotion to M6 and M7 went, but the wire moved to M4 and M5 and the worst paths changed, so the figure became worse: 99 paths over the bar, worst 62.1 ps.

``runs/path_error.rst`` (``make path-error``, run 24, which has run 22's figures) splits the error of the ten worst paths by cause. Of 382.8 ps in all, 289.6 ps is capacitance, 87.5 ps is the slew that this capacitance carries into the next stage, and 5.8 ps is resistance. On the 107 data nets of these paths the estimate holds 202.2 fF, the detailed route's length at the layer values 182.1 fF, and extraction 164.3 fF. The first difference is the wire that the estimate adds at each pin (0.038 fF a pin). The second is that these nets couple less than the block as a whole, on which the layer values are measured. Neither is reached by the global route's set-up. The router keeps its gcell of 0.57 um whatever grid is given, an estimate from gcell centres was far worse (worst 91.7 ps on run 24's database), and access through M1 and M2 vias in the pins left the estimate unchanged. Without any excess length these paths would still be about 19 ps late, because of the coupling part alone. Meeting the bar therefore needs an estimate that knows each net's own coupling, which per-layer values can't give without being bent away from the measured ones. The row stays open.
