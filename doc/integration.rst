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

A LEF abstract and Liberty timing views of the routed block are not written yet (see the README's open items).

Connection
----------

The outline is an L whose notch, at the northeast, belongs to the link-layer block. No cell, wire or pin of the router lies in it. ``ll0`` has its pins on the notch's horizontal edge and ``ll1`` on its vertical edge, so the link-layer block abuts both. ``tw`` is on the west edge and runs across the die to the twin router. The supply is fed from the chip grid through the router's M9 straps. Signals use M1 to M7.

The router and its five neighbors must be reset together, with ``rst_n`` low for at least 21 cycles and every linked block in reset at the same time before any leaves it. The interface specification gives the reset timing at the pins.

Wire models
-----------

The flow estimates wires before detailed routing with per-layer values fitted to extraction of this block's routed signal nets (``flow/scripts/layer_rc.tcl``). The kit's own values were 1.5 to 45% off on these layers.

===== ============== ============== ================ ================
Layer R (ohm/um)     C (fF/um)      R off extraction C off extraction
===== ============== ============== ================ ================
M2    32.9           0.2168         0.0%             0.5%
M3    33.2           0.1415         within 1%        within 1%
M4    17.1           0.1874         within 1%        within 1%
M5    18.0           0.1567         within 1%        within 1%
M6    10.9           0.1576         within 1%        within 1%
M7    10.6           0.1266         0.5%             0.5%
===== ============== ============== ================ ================

The figures are from layout run 11 (``runs/rc_calibration.rst``). The bar is 5% on every layer from M2 to M7.

Stage margins
-------------

Each stage from placement through global route repairs setup against a margin of its own (``flow/config.mk``). The margin must cover the slack lost from that stage to extracted sign-off. On run 11:

========= ============ ============= ==========
Stage     Margin (ps)  Lost (ps)     Result
========= ============ ============= ==========
Placement 30           19.4          covered
Tree      20           1.7           covered
Global    10           -2.3          covered
========= ============ ============= ==========

Path correlation
----------------

At global route, the 100 worst setup paths must lie within 15 ps of their extracted delays. On run 11, 99 of 100 did not, the worst by 32.3 ps. The arrival at global route is about 25 ps later than extracted, and most of it comes from the clock network, which the global-route estimate makes about 17 ps slower on both launch and capture. This deliverable is open.
