Release 2.0
===========

Release 2.0 is revision 1 laid out afresh as the base for later changes, on the L-shaped die and with spare cells for metal-only changes. The pins are release 1.1's, and nothing changes at the pins or in the registers from release 1.2 (``doc/integration.rst``).

``make signoff-2.0 SIGNOFF_ARGS=--record`` of commit ``ee1913c`` from a clean checkout gave SIGNOFF PASS with 28 checks (run 31, ``runs/signoff_2_0.rst``). Setup is +30.9 ps at SS (release 1.1 +47.0 ps, release 1.2 +11.7 ps) and hold +12.3 ps at FF (both +14.1 ps). The ``fabric_router-2.0`` rows of ``runs/signoff.csv`` are its record, and ``doc/results.rst`` lists every figure against its limit.

Release
-------

Release 2.0 was given by ``signoff run signoff/fabric_router_2_0.toml --release`` on commit ``98af037`` with run 31's build (run 32). It gave SIGNOFF PASS with 30 checks, the lock, frozen and record checks included, and its 16 figures equal run 31's record. The verdict lines are in ``runs/release_2_0.rst``.

Run 31 ran from a clean checkout in one make call. Its record, the runs table row, the layout picture and excerpts of the sign-off report and worst paths are committed. The make call failed on three of the project's own checks:

* the open path correlation
* the stage margins at the 50 ps of its commit, which passed at 70 ps on the same layout
* the worst-path table, which the spares' open outputs stopped, and which is mended from commit ``e0878dd``

Building it
-----------

``make r2-final`` builds release 2.0 in ``build/r2``, from revision 1's own synthesis to GDS on the L die with spare cells, and ``make r2-TARGET`` runs any other flow target on that build. ``make signoff-2.0`` runs it from a clean checkout to sign-off in about 3 hours. It starts with release 1.1's final layout, because that is where the frozen check starts. ``make bench-2.0`` runs both testbenches on revision 1's RTL.

The L, the spares and release 2.0's placement margin are settings (``DIE_SHAPE``, ``SPARE_CELLS``, ``PLACE_SETUP_MARGIN``) that ``flow/release_2_0.mk`` sets. The earlier releases therefore stay buildable. After the changes, release 1.1's ``make final`` gave the final DEF that ``runs/README.rst`` records, byte for byte (runs 30r and 31), and ``make rev1-final`` gave revision 1's (run 30v). Releases 1.1 and 1.2 keep the bounding box as their die, so that they rebuild byte for byte. ``make ci`` runs as before, with the router-marker fault added.

The L as the die
----------------

The final DEF and GDS draw the die as the six-point L, with nothing over the notch, and the flow's own router routes it (``runs/l_die_flow_router.rst``). ``DIE_SHAPE = L`` draws the six-point ``DIEAREA`` and the same GDS boundary, with no obstruction over the notch.

The router marks each of the 564 pins on the notch's edges against the notch, which it takes for an obstruction. The router's own edge rule (``set_edge_spacing`` with no option, ``-off`` and ``-count``) and ``finish_route`` left the router's 1,128 markers against the notch unchanged. ``flow/scripts/route_markers.tcl`` therefore sets those markers aside by place and kind and counts every other one, and the flow fails on any other (``make route-markers-fault``). Sign-off's routing check runs OpenROAD's checker afresh, finds none and passes on the L.

The ECO stage repaired a spoiled copy of the routed L to 0 violations (``make eco-spoil``). The L costs no setup slack with this router. Revision 1 gave +36.6 ps on the L and +34.7 ps on the bounding box (runs L3 and R1, flow). Every pin stands where release 1.1 has it, as sign-off's frozen ``ports``, ``pins`` and ``pin_order`` show.

Spare cells
-----------

The spare cells are specified in ``doc/plan.rst``, section Spare cells. There are 42 clusters of 16 gates and a scan flop, made after global placement and fixed, with 714 spares and 210 tie cells in all. No row location is farther than 19.9 um from a cluster, and ``runs/spares_2_0.csv`` lists every cell with its place. The mix follows revision 1's patch and the netlist's most used kinds.

Inputs are tied low and outputs left open, and the gates are dont_touch. The flops hang on the clock tree and stay off the scan chains. ``make r2-spares-check`` finds the spares unchanged after placement, the tree, global route, the ECO stage and the final step, and fails on a layout that lost one and on one where one moved.

The spares are on the technology set-up's lists. The equivalence (run 30, ``make r2-ci-equivalence``) and sign-off's equiv and rtl checks pass with them in. They raise the start utilization from 50.2% to 50.5% of the L's core.

Layout
------

Revision 1 is laid out afresh in run 31. It takes release 1.1's floorplan, pins and macros, and on the L drops the notch's routing obstructions. The scan chains are ordered again after the tree, and the views are made and read back. Per-layer R and C are within 2.5% on M2 to M7.

Placement lost up to 61.3 ps to sign-off at a margin of 50 ps, so release 2.0 takes 70 ps (commit ``b4f9a75``). This gives the same layout, byte for byte. After the tree and at global route the margins cover 17.9 and -6.8 ps, with the router unchanged.

``signoff/fabric_router_2_0.toml`` includes the locked limits unchanged and keeps ``ports``, ``pins`` and ``pin_order`` frozen against release 1.1's final DEF. Sign-off passes with these figures:

============================ ==========================================
Figure                       Release 2.0
============================ ==========================================
Setup at SS                  +30.9 ps
Hold at SS, TT and FF        +16.4, +13.8 and +12.3 ps, in both modes
IR drop                      0.97% and 1.18%
SLVT share                   1.8%
============================ ==========================================

The abstract LEF differs from release 1.1's in the M9 straps east of the notch, which are 0.1 um shorter, and in its obstructions. It does not differ in its pins or outline (``doc/integration.rst``).

Open
----

These items belong to release 2.0:

* Path correlation, listed in ``signoff/pending``. At global route, 56 of the 100 worst setup paths differ from extraction by more than 15 ps (worst 36.4 ps). As for releases 1.1 and 1.2, the block is not signed off as a whole while the path correlation misses.
* On the L, the flow sets aside the router's markers between notch pins and the notch by their place and kind. The router's own count is therefore not zero, and a fault that lay exactly there would be set aside too. Sign-off's checker, which runs afresh, sees none.
* The spare flops are not on the scan chains, so they are not scan-tested until a change stitches one in.

The mutants check caught 28 of 30 and 20 of 20 in runs 31 and 32. The two survivors are the ones listed in the README. The open items that concern every release are listed there too.
