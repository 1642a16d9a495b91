Integration notes
=================

This note is for the chip team that places the router and for the next block that takes over its flow. It gives the views that the block hands over, how it connects, and the wire models, stage margins and correlation figures that the flow was tuned with.

Views
-----

``make signoff`` builds every stage from a clean checkout and leaves the views in ``build/flow/results``.

================== ===============================================================
View               File
================== ===============================================================
GDS                ``6_final.gds`` (the macros stay black boxes; merge their GDS)
DEF                ``6_final.def``
Netlist            ``6_final.v``, with the scan chains stitched
Parasitics         ``6_final.spef``
Constraints        ``6_final.sdc``, and ``constraints/fabric_router.sdc`` by mode
================== ===============================================================

``make views`` adds them to ``build/flow/handoff``: an abstract LEF (``fabric_router.lef``) and a timing view at each corner (``fabric_router_TT.lib``, ``_SS`` and ``_FF``), written one corner a session with ideal input drive. The macros' Liberty is typical-only, so the views that rest on it are estimates.

Connection
----------

The outline is an L whose notch, at the northeast, belongs to the link-layer block. No cell, wire or pin of the router lies in it. ``ll0`` has its pins on the notch's horizontal edge and ``ll1`` on its vertical edge, so the link-layer block abuts both. ``tw`` is on the west edge and runs across the die to the twin router. The supply is fed from the chip grid through the router's M9 straps. Signals use M1 to M7.

The router and its five neighbors must be reset together, with ``rst_n`` low for at least 21 cycles and every linked block in reset at the same time before any leaves it. The interface specification gives the reset timing at the pins.

Wire models
-----------

The flow estimates wires before detailed routing with per-layer values fitted to extraction of this block's routed signal nets (``flow/scripts/layer_rc.tcl``). The kit's own values were 1.5 to 45% off on these layers. ``scripts/rc_correlation.tcl`` fits each routed net's extracted capacitance and resistance against its length on each layer and its via count, and compares the fit with the flow's values. The bar is 5% on every layer from M2 to M7.

===== ============ ============ ================ ================ ================
Layer R (ohm/um)   C (fF/um)    C off, run 11    C off, run 12    R off, run 12
===== ============ ============ ================ ================ ================
M2    32.9         0.2168       0.5%             22.2%            0.7%
M3    33.2         0.1415       within 1%        -6.8%            0.6%
M4    17.1         0.1874       within 1%        1.2%             -0.5%
M5    18.0         0.1567       within 1%        -5.8%            1.1%
M6    10.9         0.1576       within 1%        -1.6%            -1.0%
M7    10.6         0.1266       0.5%             -8.5%            0.1%
===== ============ ============ ================ ================ ================

The values were fitted on run 11 and held within 1% there. On run 12 the fitted capacitance of M2 moved from 0.2157 to 0.1774 fF/um while its extraction rules did not change, so the per-net fit is not stable between layouts: nets use several layers in similar proportions, and the least-squares split between layers shifts. This deliverable is open. Resistance holds within 1.1% on every layer.

Stage margins
-------------

Each stage from placement through global route repairs setup against a margin of its own (``flow/config.mk``). The margin must cover the slack lost from that stage to extracted sign-off (``scripts/stage_margins.tcl``).

========= ============ ========================= ==========
Stage     Margin (ps)  Lost on run 12 (ps)       Result
========= ============ ========================= ==========
Placement 30           -24.8                     covered
Tree      20           -8.7                      covered
Global    10           -5.4                      covered
========= ============ ========================= ==========

Slack was gained, not lost, from every stage to extracted timing on run 12 (worst slack +32.5 ps extracted by the flow, +42.4 ps at sign-off). On run 11 the losses were 19.4, 1.7 and -2.3 ps.

Path correlation
----------------

At global route, the 100 worst setup paths must lie within 15 ps of their extracted delays. On run 12, 96 of 100 did not, the worst by 42.0 ps. About 14 ps of it is the clock tree: the mean register clock arrival is 387.0 ps at global route against 373.2 ps extracted. Using the kit's extraction rules for the global-route estimate brought the mean to 373.8 ps and the misses to 36 on a trial of that database, which is not a fix on its own. This deliverable is open.
