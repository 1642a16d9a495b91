Release 1.2
===========

Release 1.2 is revision 1 of the design, made as an ECO on release 1.1's routed layout. Revision 1 discards a packet that arrives on the twin port and is routed back to it, so that a destination which both twins send across can no longer circulate between them. ``INFO`` bits 15:8 read the revision (``doc/interface.rst``).

``scripts/eco_patch.py`` found a patch of 4 cells that makes release 1.1's final netlist equal to revision 1's synthesis. The layout stage of ``flow/revision_1.mk`` placed and routed it with no start cell moved, the clock tree and scan chains unchanged and 34 nets routed again (layout run 26). ``make signoff-rev1 SIGNOFF_ARGS=--record`` of commit ``763155f`` gave SIGNOFF PASS with 29 checks on it (run 27), with setup +11.7 ps at SS (release 1.1 +47.0 ps) and hold +14.1 ps at FF (unchanged). The ``fabric_router-rev1`` rows of ``runs/signoff.csv`` are its record.

Nothing changes at the pins, because the abstract LEF is release 1.1's, byte for byte.

Release
-------

Release 1.2 was given by ``signoff run signoff/fabric_router_rev1.toml --release`` on commit ``8b6435d`` with run 27's build. It gave SIGNOFF PASS with 30 checks under the release bars, the record check included. The verdict lines are in ``runs/release_1_2.rst``.

Specification
-------------

The twin-port loop rule is in the interface specification's routing and discard section, with its outcome under changes in mid-traffic. The revision field is in ``INFO``'s row of the register map. The plan has a section on the revisions, and the review table has the rows REV1-1 and REV1-2.

RTL, model and bench
--------------------

The RTL change is one commit (``20c5736``). The reference model and both benches follow the revision of the RTL under test. The runs ``twin_loop`` of each bench cover these cases:

* single- and multi-slot packets to entry 2 on ``tw``, with their count and credits
* the other VCs of port 2
* the U-turns of the other four ports
* a route write on both sides of its edge
* a destination that both routers send across

Run ``ahb`` reads ``INFO``. ``make bench`` and ``make bench-1.1`` passed 18 of 18 runs each, and sign-off's function group passes on revision 1 (run 27). Note that ``make bench`` ran on revision 1's RTL at the time. Revision 1's runs are now ``make bench-2.0``.

The allocator's two surviving mutants, both of its input order, are caught since revision 1's bench. The interface specification now states the least-recently-served order between inputs exactly, and the bench run ``dwrr`` checks it under sustained contention, which catches both mutants.

The patch
---------

``eco/revision_1.patch`` (4 cells, 11 nets) is proved equal to revision 1's synthesis by ``make rev1-patch-check``, and the unpatched netlist is proved different. ``make rev1-eco`` applies it in five saved steps. Its own check fails on four wrong patches (``make rev1-eco-fault``). The layout stage is described in ``doc/revision_1_layout.rst``.

Sign-off
--------

Revision 1 is signed off in run 27 with ``[frozen]`` against release 1.1's final DEF. Its ``except`` list is empty, because no cell was removed and the frozen check passes the 7 resized cells under the kept kinds. Setup is +11.7 ps at SS, 35.3 ps below release 1.1, because the patch's two gates sit on port 2's route lookup into its admission loop (``runs/worst_paths_rev1.rst``). The hand-off views are made for revision 1 and read back, and ``make rev1-abstract-same`` reports the abstract LEF identical to release 1.1's.

Both releases from one checkout
-------------------------------

This is done in part. Release 1.1's ``make final`` gives run 25's DEF byte for byte (run 25r), and its RTL and bench checks pass with its own description.

``make signoff-releases SIGNOFF_ARGS=--record`` was run whole from a clean checkout on a replaced machine (runs 28 and 29). Release 1.1's part gave run 25's figures to the last digit. The timing audit shared by four checks ran past sign-off's 60-minute time-out on that slower machine, however, so its verdict is SIGNOFF FAIL. With 160 minutes allowed (``patience = 8``, commit ``11dba0d``), the four checks passed on the same build, with the audit taking 119 minutes (run 28t).

Revision 1's part regenerated the patch, its proofs and faults and run 26's layout figures. Its sign-off gave SIGNOFF PASS with 28 checks, and its 14 figures equal run 27's record to the last digit (run 29).

``make ci`` runs revision 1's benches and function checks. It took 17 minutes alone and 30 to 43 beside a sign-off run or a layout.

Open
----

These weaknesses belong to release 1.2:

* Revision 1's setup slack is +11.7 ps against release 1.1's +47.0 ps. The patch could only add gates on port 2's route lookup within the frozen placement, and the ECO stage recovered it by resizing alone.
* The layout stage's check lets scan nets gain ordinary loads (a new load on a register output that also feeds the next scan input). No run of it has had the repair move or remove a cell of release 1.1, so that part of the check has not run.
* The patch generator finds one net per group of differing points from at most three existing nets. Its fallback, a copy of the new netlist's logic, was not needed or tested here.
* The patch generator's random patterns come from NumPy, so another NumPy release may choose another, equally correct patch, which ``make rev1-patch`` would report as a difference.

Like every release, release 1.2 is not signed off as a whole while the path correlation of ``signoff/pending`` misses its bar. The open items that concern every release are listed in the README.
