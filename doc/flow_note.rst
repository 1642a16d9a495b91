Flow note
=========

This page gives the wire models, the stage margins and the correlation figures with which the router's flow was closed, for the next block that takes it over. Every figure comes from layout run 21, the one-piece ``make signoff`` of commit ``df1ae92`` from a clean checkout, unless it names another run. The methods are in the specification (``plan.rst``, section Layout flow).

Per-layer R and C
-----------------

``flow/scripts/layer_rc.tcl`` holds one value per routing layer, measured on run 12 by raising each layer's extraction rules in turn. ``scripts/rc_layers.tcl`` measures the final layout the same way and compares. The bar is 5% on every layer.

===== =========== =========== ======== ============= ============= ======== ==========
Layer C (fF/um)   C measured  C diff   R (ohm/um)    R measured    R diff   Wire (um)
===== =========== =========== ======== ============= ============= ======== ==========
M2    0.2172      0.2177      -0.2%    29.00         29.01         -0.0%    87,028
M3    0.1620      0.1621      -0.1%    31.00         30.99         +0.0%    149,685
M4    0.1829      0.1837      -0.4%    18.00         17.96         +0.2%    134,199
M5    0.1668      0.1654      +0.8%    18.90         18.89         +0.1%    85,523
M6    0.1718      0.1730      -0.7%    11.90         11.86         +0.3%    93,757
M7    0.1485      0.1465      +1.4%    12.50         12.49         +0.1%    27,071
===== =========== =========== ======== ============= ============= ======== ==========

The two halves of the nets, split by name, agree within 0.6%. The west and east halves of the die differ by up to 6.7% on M7 and 6.3% on M5, because local routing density changes the coupling, so a block with a different spread of wiring should measure its own values.

From run 22 on, the flow extracts with OpenROAD's extractor, set as sign-off sets it, so the ECO stage, the final report, these measurements and the hand-off SPEF all read sign-off's extraction (the SPEF is the same file, date line apart, on run 21's DEF). The flow's own extractor had given about 9.5% more capacitance (M2 22% more). The layer values were measured again on run 21 with that extraction, and run 22 is within 0.7% in C and 0.2% in R on M2 to M7.

Stage margins
-------------

The loss of an endpoint is its slack at the stage less its extracted slack. Each margin must cover the largest loss over the stage's own 100 worst endpoints. On run 22, with sign-off's extraction, the largest losses are 38.8 ps at placement, 3.7 ps after the tree and -7.5 ps at global route, against margins of 50, 20 and 10 ps. The table below is from run 21 and the flow's former extractor.

============== ============ ======================= ================ ======================================
Stage          Margin (ps)  95th percentile (ps)    Largest (ps)     Loss on the 100 worst extracted (ps)
============== ============ ======================= ================ ======================================
Placement      50           28.7                    35.5             median 47.3, largest 163.0
After the tree 20           16.4                    34.5             median 26.1, largest 50.6
Global route   10           -6.3                    -4.7             median -8.6, largest -1.3
============== ============ ======================= ================ ======================================

The large losses on the worst extracted endpoints at placement come from ideal clocks. Clock gates are clocked about 230 ps into the tree and registers 300 to 375 ps, and the 5% derate falls on the unshared part of the tree, so register paths lose a median of 37 ps and clock-gate enables 84 to 132 ps (run 12). Those endpoints have over 150 ps of slack at placement and are repaired after the tree. With a placement margin of 30 ps the 95th percentile was 46.9 ps (run 16), and with 50 ps it is 28.7 ps. Hold is repaired with 10 ps on top of the 8 ps uncertainty, and ends at +13.0 ps at FF in the flow's extraction.

Path correlation at global route
--------------------------------

The check takes the 100 worst setup paths at global route and the same paths on the extracted layout, and compares each endpoint's arrival, launch clock included. The bar is 15 ps. It is not met.

======================================== ============= ================
Figure                                   Run 12        Run 21
======================================== ============= ================
Paths beyond 15 ps                       96 of 100     97 of 100
Worst difference                         42.0 ps       40.1 ps
Mean register clock arrival, global      387.0 ps      387.9 ps
Mean register clock arrival, extracted   373.2 ps      378.4 ps
======================================== ============= ================

The global router's routes are 26% longer than the detailed routes on the same nets (728,542 against 577,263 um), and far longer on the upper layers (1.36 times on M6, 2.36 times on M7). With layer values that match extraction, the estimate is therefore late, on the data paths and on the clock trunks alike. Three attempts were made. Routing the clock trunks on M6 and M7 at global route took run 12's database from 96 to 4 paths beyond the bar, with the fitted layer values of the time. The kit's extraction rules as the estimate left 36 paths beyond it. With the fitted values on run 18, 36 paths are beyond it (worst 30.2 ps), and with the measured ones 100 there and 97 on run 21. A next attempt would shorten the estimate's routes, for example with smaller gcells or a layer assignment that follows the detailed router, rather than bend the layer values.

On run 22, with sign-off's extraction and the layer values measured on it, 97 of the 100 paths are still over the bar (worst 44.7 ps). ``runs/route_excess.rst`` (``make route-excess``, run 21) splits the excess net by net. The global route's own segments are as long as the detailed route in total, and the reported 26% comes from one gcell added per segment in the report. The estimate is 9% longer than the detailed route on the nets of the worst paths, mostly wire that it adds for pin access, vias and turns, and wire on M6 and M7 that the detailed router lays lower. A fourth attempt, global routing without timing-driven promotion of critical nets to M6 and M7, was started and not finished, so it is not counted.
