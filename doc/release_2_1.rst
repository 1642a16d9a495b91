Release 2.1
===========

Release 2.1 is revision 2 of the design, the route-table lock, made in metal alone on release 2.0's routed layout with 23 of its spare cells. No cell is added, removed, resized or moved. The ``CONTROL`` register at 0x1E4 holds ``ROUTE_LOCK``, after which a ``ROUTE`` write gets ERROR and is not applied, and ``INFO`` bits 15:8 read 2 (``doc/interface.rst``, route-table lock). Nothing changes at the pins, and the abstract LEF is release 2.0's byte for byte. What the chip's team sees change is in ``doc/integration.rst``, section Release 2.1.

``make signoff-2.1 SIGNOFF_ARGS=--record`` of commit ``77ea436`` from a clean checkout, one make call from release 2.0's layout through the patch, the stage and sign-off, gave **SIGNOFF PASS** with 28 checks and ended with every own measurement passed (run 36, ``runs/signoff_2_1.rst``): setup +30.7 ps at SS (release 2.0 +30.9 ps), hold +16.4 / +13.8 / +12.3 ps at SS / TT / FF in both modes (as release 2.0), IR drop 0.97% and 1.18%. Its figures are the ``fabric_router-2.1`` rows of ``runs/signoff.csv``. Release 2.1 was given by ``signoff run signoff/fabric_router_2_1.toml --release`` on commit ``1a1c28e`` with run 36's build: **SIGNOFF PASS** with 30 checks, the lock, frozen and record checks included (run 37, ``runs/release_2_1.rst``).

Revision 2
----------

The specification states the lock and its timing exactly: a ``ROUTE`` write whose address phase follows the ``CONTROL`` write, back to back, is already refused, and a refused write changes nothing, so headers in mid-traffic go on using the old entry. The RTL change is one commit (``767a6e4``). Its logic is present only from revision 2, so revisions 0 and 1 synthesize as before, and release 2.0 is now built from ``designs/fabric_router_2_0.json`` with revision 1's revision file. The reference model and both benches follow the revision under test. Bench run ``route_lock`` and two-router run ``twin_lock`` cover the lock set and writes to both ends of ``ROUTE`` refused with the table unchanged and traffic on the old entries, a write of 0 leaving the lock set, reset clearing it, the other registers written while it is set, a ``ROUTE`` write right after the ``CONTROL`` write, ``CONTROL``'s size and alignment errors and ``INFO``. ``make bench``, ``make bench-2.0`` and ``make bench-1.1`` pass 20 of 20 runs each on revisions 2, 1 and 0. ``make bench-faults`` catches 14 of 14 edited copies of the RTL, seven of them on the lock (ignored, cleared by a write of 0, a refused write applied, kept by reset, set by a write of 0, set by a byte write, set one transfer late). Sign-off's function checks pass on revision 2 with 28 of 30 and 20 of 20 mutants caught. The two survivors are the known ones outside the register block, and no mutant of the lock's logic survived.

The patch
---------

``eco/revision_2.recipe`` states the change on release 2.0's final netlist, and ``scripts/spare_patch.py`` places each gate at the middle of the nets it joins, takes the nearest free spare of its function and writes ``eco/revision_2.patch`` and ``runs/spares_2_1.csv``, which lists every spare used with its kind, cluster, the net it drives and its distance from the middle of its nets. ``doc/plan.rst``, section Revisions, describes the logic. The spares come from four clusters:

======= =============================================================== =================
Cluster Spares used                                                     Largest distance
======= =============================================================== =================
c29     The lock register's ``SDFHx1`` and 14 gates                     10.8 um
c28     Two ``NAND2`` and a ``NOR2`` of the lock's set and read data    22.0 um
c34     ``NOR2``, ``OR2`` and ``XNOR2`` of the response and read data   20.2 um
c20     ``NAND3`` and ``XNOR2`` of the write enable and read data       23.8 um
======= =============================================================== =================

One ``NOR2`` is made of a ``NOR3`` with its third input left on the tie net, because both ``NOR2`` of cluster c29 were taken and the ``NOR3`` stood nearer than any other ``NOR2``. The spares left are 41 ``AND2x2``, 41 ``AO21x1``, 41 ``AOI21x1``, 42 ``BUFx2``, 82 ``INVx1``, 80 ``NAND2x1``, 40 ``NAND3x1``, 80 ``NOR2x1``, 41 ``NOR3x1``, 42 ``OAI21x1``, 40 ``OR2x2``, 41 ``SDFHx1``, 39 ``XNOR2x2`` and 41 ``XOR2x2``, 691 in all.

``make r21-patch-check`` proves the patched netlist equal to revision 2's synthesis, register by register, with the lock register paired to ``spare_c29_sdfh_0`` by the map in the patch's header, and proves release 2.0's unpatched netlist different. ``make r21-patch-fault`` shows a wrong reset input to the lock register failing the proof, and a cell line, a clock net and an unnamed scan net refused. The lock register is stitched into scan chain 3 ahead of ``g_port[4].u_admission.class_applied[2][0]``, on the same clock leaf, with the patch naming the three scan nets (``_011816_``, ``scan_enable_tree_1_30_net`` and the register's output). The scan shift test then finds 14,707 registers in the 16 chains, chain 3 with 920.

The metal-only stage
--------------------

``flow/release_2_1.mk`` runs on release 2.0's final database in a build of its own and never writes into release 2.0's. In saved steps it applies the patch, trims the wire branches to pins that left a net, routes the changed nets in a scratch session from the DEF with every other net held as special wiring, splices their wiring back, checks design rules, antennas and wiring, writes the final files with sign-off's extraction, and reports timing against release 2.0. In run 36, 59 nets were routed again, 14 of them tie nets that only lost loads, with 0 router markers besides the 1,128 at the notch, 0 antenna violations and 0 wiring faults. The changed wires lie on V1 to M5, so the masks V1, M2, V2, M3, V3, M4, V4 and M5 change, and M1, V5 to V9 and M6 to M9 stay as release 2.0 has them. The stage asks the router for M2 and M3 first, but it took M4 for four of the patch's nets and M5 for the branch of ``_025883_``, and the trim of ``spare_c29_tie_4`` took off a piece of its M4 wire.

Its check fails on a moved, added, removed or resized cell, on a changed clock net, on a scan net changed in pins or wires that neither the patch nor the repair names, and on any other net routed again that no patch names, and allows a tie net that only loses loads. ``make r21-check-fault`` shows each failure, and the spare-cell check, which now reports the spares in use and left, still fails on a moved spare.

Sign-off
--------

The sign-off configuration ``signoff/fabric_router_2_1.toml`` includes the locked ``signoff/fabric_router.limits.toml`` unchanged, takes revision 2's synthesis as ``files.synth``, and freezes ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers`` and ``clock_tree`` against release 2.0's final DEF, with the layers V5, M6, V6, M7, V7, M8, V8, M9 and V9. Every item passed with 0 changes, and sign-off counted 0 cells added, removed, resized or moved.

================================ ======================== ========================
Figure                           Release 2.1 (run 36)     Release 2.0 (run 31)
================================ ======================== ========================
Setup, SS, func                  +30.7 ps                 +30.9 ps
Hold, SS / TT / FF, both modes   +16.4 / +13.8 / +12.3 ps +16.4 / +13.8 / +12.3 ps
Worst setup through the spares   +135.6 ps                n/a
Worst hold through the spares    +21.3 ps (FF)            n/a
IR drop, VDD / VSS               0.97 / 1.18 %            0.97 / 1.18 %
Throughput, latency              1 slot, 7 cycles         1 slot, 7 cycles
Power, TT workload               91.5 mW                  91.5 mW
================================ ======================== ========================

The worst setup path through the new logic runs from ``rst_n`` through the spare ``OR2`` that joins ``CONTROL`` to the response's ``OR3``, and the worst hold is the lock register's new scan link (``runs/worst_paths_2_1.rst``). The hand-off views were made for release 2.1 and read back, each within 0.00 ps of the block at every port edge, and the abstract LEF equals release 2.0's byte for byte. Releases 1.1, 1.2 and 2.0 still rebuild to their recorded final DEFs (run 33, and release 2.0 again from scratch in run 36).

Still open
----------

* The stage's repair with spare repeaters (``R21_REPAIR_PATCH``) has not been used by any run. The first patch missed setup by 88 ps (run 34), which was mended by moving the patch to inputs with slack, not by repair.
* The masks V1 to V4 and M2 to M5 change. The router's layer limit is only a preference, so a net that gains a load can be routed above M3, as four nets were on M4 and one on M5.
* The dont_touch marks on the spares and tie nets were lost through the DEF read-back of the stage in runs 35 and 36. From commit ``8e7b380`` the read-back marks them again and the spare check fails where one lost its mark, so a rebuild of the stage keeps them. The final DEF does not change, since a DEF carries no dont_touch.
* As for the earlier releases: the path correlation at global route (``signoff/pending``), two surviving mutants, and typical-only macro views.
