Runs
====

Each row is a run that decided something, failed ones too. The record named in the last column gives the cause, the fix and the figures before and after. Setup is at the slow corner and hold at the fast one. Layout figures are the flow's own extraction unless the row says sign-off. From run 22 on, the flow's extraction is sign-off's extraction of the same DEF. The RTL was still being finished during runs 1 to 11, so synthesis was redone between some of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - sizing
     - synthesis at depths 64, 112 and 128
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,995 / 12,521 / 12,985 of cells
     - ``sizing.rst``
   * - place
     - detailed placement, ideal clocks
     - -4.5
     - -4.7
     - +10.8
     - n/a
     - n/a
     - 12,972 of cells
     - this table; an RTL snapshot before its first commit. Run 12 placed the committed RTL at +7.7 ps, against the -55 ps target
   * - 1
     - global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route_first.rst``
   * - 2
     - detailed route
     - n/a
     - n/a
     - n/a
     - 35
     - 2,002
     - n/a
     - ``route_first.rst``
   * - 3 to 6
     - global route
     - n/a
     - n/a
     - n/a
     - 23, 3, 1
     - n/a
     - n/a
     - ``route_first.rst``
   * - 7, 8
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 484
     - n/a
     - ``route_macro_phase.rst``
   * - 9
     - GDS, sign-off timing groups
     - +32.7 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - n/a
     - ``signoff_timing.rst``
   * - 11
     - GDS, full sign-off: FAIL
     - +33.8 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0 router, 134 deck
     - 15,975 of cells, taps and macros
     - ``signoff_timing.rst``
   * - 12
     - GDS, full sign-off: PASS
     - +42.4 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0 router, 0 deck
     - 15,363 of cells, taps and macros
     - ``signoff_grid.rst``
   * - 13
     - GDS, partial sign-off: electrical FAIL
     - +33.0
     - 0
     - +13.6
     - 0
     - not judged
     - not counted
     - ``closure.rst``
   * - 14 to 16
     - GDS, stage margins FAIL
     - +22.2 to +26.1
     - 0
     - +15.0 to +15.1
     - 0
     - n/a
     - n/a
     - ``closure.rst``
   * - 17, 18
     - GDS, own checks; path correlation FAIL
     - +41.4
     - 0
     - +14.6
     - 0
     - 1,128 router
     - 15,023 of cells, taps and macros
     - ``closure.rst``
   * - 19
     - ``make signoff`` with the L as the die: stopped
     - +41.4
     - 0
     - +14.6
     - 0
     - 1,128 router
     - n/a
     - ``closure.rst``
   * - 20
     - GDS, own checks, rectangle die; path correlation FAIL
     - +32.1
     - 0
     - +13.0
     - 0
     - 0 router
     - 15,048.6 of cells, taps and macros
     - ``closure.rst``
   * - 21
     - ``make signoff`` from a clean checkout: SIGNOFF PASS; path correlation FAIL
     - +43.0 (sign-off)
     - 0
     - +13.8 (sign-off)
     - 0
     - 0 router, 0 deck
     - 15,048.6 of cells, taps and macros
     - ``closure.rst``, ``worst_paths.rst``
   * - 22
     - GDS with sign-off's extraction in the flow and the layer values measured on it; ``signoff run --only slack,electrical``: PASS; path correlation FAIL
     - +47.0 (sign-off), +43.6 (flow)
     - 0
     - +14.1 (sign-off), +13.2 (flow)
     - 0
     - 0 router
     - 14,976 of cells, taps and macros
     - ``closure.rst``, ``route_excess.rst``
   * - 23
     - GDS, global route without timing-driven promotion; path correlation FAIL, 99 of 100 over 15 ps, worst 62.1 ps
     - +42.9 (flow)
     - 0
     - +13.0 (flow)
     - 0
     - 0 router
     - n/a
     - ``doc/flow_note.rst``
   * - 24
     - GDS with the flow's settings at 4 threads; path correlation FAIL, 97 of 100 over 15 ps, worst 44.7 ps
     - +43.6 (flow)
     - 0
     - +13.2 (flow)
     - 0
     - 0 router
     - n/a
     - ``path_error.rst``
   * - 25
     - ``make signoff`` from a clean checkout: SIGNOFF PASS; path correlation FAIL
     - +47.0 (sign-off), +43.6 (flow)
     - 0
     - +14.1 (sign-off), +13.2 (flow)
     - 0
     - 0 router, 0 deck
     - 14,976 of cells, taps and macros (the DEF of run 22)
     - ``worst_paths.rst``, ``path_error.rst``
   * - L1
     - GDS of the L die, routed by OpenROAD's detailed router; sign-off layout, routing and DRC groups: PASS
     - +5.6 (flow, former extractor)
     - 0
     - +13.2 (flow)
     - 0
     - 0 router
     - n/a
     - ``l_die_openroad.rst``
   * - L2
     - GDS of the L die, routed by OpenROAD's detailed router in one make call; ``signoff run --only slack,electrical``: PASS
     - +1.7 (sign-off), +1.5 (flow)
     - 0
     - +12.3 (sign-off), +11.2 (flow)
     - 0
     - 0 router
     - n/a
     - ``l_die_openroad.rst``
   * - 25r
     - ``make final`` of release 1.1 from ``designs/fabric_router_1_1.json``, twice, after revision 1's RTL landed
     - +43.6 (flow)
     - 0
     - +13.2 (flow)
     - 0
     - n/a
     - the DEF of run 25, byte for byte
     - this page
   * - 26
     - Revision 1's patch on run 25's routed database: 4 cells placed, 11 nets routed, ECO repair; 0 router violations
     - -74.1 after the patch, +11.7 after the repair (flow)
     - -730.2 after the patch, 0 after the repair
     - +13.2 (flow)
     - n/a
     - 0 router
     - 4 cells added, 7 of release 1.1's and 1 new cell resized, 0 moved, 34 nets routed again
     - ``revision_1_eco.rst``
   * - 27
     - ``make signoff-rev1 SIGNOFF_ARGS=--record`` on run 26: SIGNOFF PASS, 29 checks
     - +11.7 (sign-off)
     - 0
     - +14.1 (sign-off)
     - n/a
     - 0 router, 0 deck
     - the frozen check: 4 added, 0 removed, 7 resized, 0 moved, 34 nets rerouted
     - ``worst_paths_rev1.rst``
   * - 28
     - ``make signoff-releases SIGNOFF_ARGS=--record`` from a clean checkout on a replaced machine, release 1.1's part: 23 sign-off checks PASS, the four timing-audit checks stopped by their time-out, SIGNOFF FAIL
     - +47.0 (sign-off), +43.6 (flow)
     - 0
     - +14.1 (sign-off), +13.2 (flow)
     - 0
     - 0 router, 0 deck
     - 12,033 of cells (sign-off), as run 25
     - this page
   * - 28t
     - release 1.1's four timing-audit checks on run 28's build, ``--only`` with ``patience = 8``: clocks, sdc, constrained and exceptions PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - this page
   * - 29
     - revision 1's part of run 28 (``make signoff-rev1 SIGNOFF_ARGS=--record``) on run 28's build: SIGNOFF PASS, 28 checks
     - +11.7 (sign-off), +11.7 (flow)
     - 0
     - +14.1 (sign-off), +13.2 (flow)
     - n/a
     - 0 router
     - 4 cells added, 8 resized, 0 moved, as run 26
     - this page
   * - L3
     - revision 1 afresh on the L die, no spare cells, the flow's router: 1,128 router markers, all between a notch pin and the notch; sign-off's routing, placement, macros, grid and frozen checks PASS
     - +36.6 (flow)
     - 0
     - +13.2 (flow)
     - 0 (23.60%)
     - 0 counted, 0 in sign-off's routing check
     - 12,096 of cells (sign-off)
     - ``l_die_flow_router.rst``
   * - R1
     - revision 1 afresh on the bounding box, no spare cells, for comparison
     - +34.7 (flow)
     - 0
     - +10.3 (flow)
     - 0 (23.58%)
     - 0 router
     - n/a
     - ``l_die_flow_router.rst``
   * - 30
     - release 2.0: revision 1 afresh on the L with 714 spare cells (``make r2-final``); sign-off's equiv, structure, frozen, placement, routing, slack and electrical PASS
     - +30.8 (flow), +30.9 (sign-off)
     - 0
     - +11.4 (flow), +12.3 (sign-off)
     - 0 (23.65%)
     - 0 counted, 0 in sign-off's routing check
     - 12,163 of cells (sign-off)
     - ``l_die_flow_router.rst``, ``../doc/flow_note.rst``
   * - 30r
     - release 1.1's ``make final`` after the flow's changes, twice
     - +43.6 (flow)
     - 0
     - +13.2 (flow)
     - 0
     - n/a
     - the DEF of run 28, byte for byte
     - this page
   * - 30v
     - ``make rev1-final`` after the flow's changes
     - +11.7 (flow)
     - 0
     - +13.2 (flow)
     - n/a
     - n/a
     - the DEF of run 29, byte for byte
     - this page
   * - 31
     - ``make signoff-2.0 SIGNOFF_ARGS=--record`` from a clean checkout: release 2.0 SIGNOFF PASS, 28 checks; the make call failed on the open path correlation, the 50 ps stage margin of its commit and the worst-path table
     - +30.9 (sign-off), +30.8 (flow)
     - 0
     - +12.3 (sign-off), +11.4 (flow)
     - 0 (23.65%)
     - 0 router, 0 deck
     - 12,163 of cells (sign-off); the DEF of run 30, byte for byte
     - ``signoff_2_0.rst``, ``worst_paths_2_0.rst``
   * - 32
     - ``signoff run signoff/fabric_router_2_0.toml --release`` on run 31's build: release 2.0 given, SIGNOFF PASS, 30 checks
     - +30.9 (sign-off)
     - 0
     - +12.3 (sign-off)
     - n/a
     - 0 deck
     - 12,163 of cells (sign-off)
     - ``release_2_0.rst``
   * - 33
     - Releases 1.1, 1.2 and 2.0 rebuilt after revision 2's RTL (``make final``, ``rev1-final``, ``r2-final``), every stage again from synthesis
     - as runs 28, 29 and 30
     - 0
     - as runs 28, 29 and 30
     - 0
     - 0 router
     - each final DEF byte for byte as recorded
     - ``revision_2_eco.rst``
   * - 34
     - ``make r21-eco``: release 2.1's metal-only stage with the first patch (24 spares), routed clean
     - -88.0 (flow)
     - -165.0
     - +11.1 (flow)
     - n/a
     - 0 router
     - no cell added, moved or resized
     - ``revision_2_eco.rst``
   * - 35
     - ``make r21-eco`` with the final patch (23 spares), views, scan shift, and sign-off's frozen, equiv, structure, placement, routing, slack and electrical checks
     - +30.6 (flow), +30.7 (sign-off)
     - 0
     - +11.4 (flow), +12.3 (sign-off)
     - n/a
     - 0 router
     - no cell added, moved or resized; 59 nets routed again on V1 to M5
     - ``revision_2_eco.rst``
   * - 36
     - ``make signoff-2.1 SIGNOFF_ARGS=--record`` from a clean checkout: release 2.1 SIGNOFF PASS, 28 checks, and every own measurement passed
     - +30.7 (sign-off), +30.6 (flow)
     - 0
     - +12.3 (sign-off), +11.4 (flow)
     - n/a
     - 0 router, 0 deck
     - 12,163 of cells (sign-off); frozen against release 2.0: 0 cells added, removed, resized or moved, 59 nets routed again
     - ``signoff_2_1.rst``, ``worst_paths_2_1.rst``
   * - 37
     - ``signoff run signoff/fabric_router_2_1.toml --release`` on run 36's build: release 2.1 given, SIGNOFF PASS, 30 checks
     - +30.7 (sign-off)
     - 0
     - +12.3 (sign-off)
     - n/a
     - 0 deck
     - 12,163 of cells (sign-off)
     - ``release_2_1.rst``

   * - 38
     - Release 3.0's first layout: revision 2 afresh at 1.0 ns on the L with spare cells (``make r30-final``); sign-off's slack, frozen, power and IR checks PASS
     - +37.3 (flow), +40.4 (sign-off)
     - 0
     - +13.3 (flow), +13.4 (sign-off)
     - 0
     - 0 router
     - 9,163 of 79,551 instances SLVT (11.5%)
     - ``layout_3_0.rst``, ``deficit_2_1.rst``
   * - 39
     - Releases 1.1, 1.2, 2.0 and 2.1 rebuilt after the clock's period became a setting, every stage again from synthesis
     - as runs 28, 29, 30 and 36
     - n/a
     - as runs 28, 29, 30 and 36
     - n/a
     - n/a
     - each final DEF byte for byte as recorded
     - this page
   * - 40
     - ``make signoff-3.0 SIGNOFF_ARGS=--record`` from a clean checkout: SIGNOFF FAIL on the electrical check, two pins of the scan enable's port net over the 320 ps slew limit (356.8 ps); every other check that ended passed, and the run was stopped in its timing audit
     - +40.4 (sign-off)
     - 0
     - +13.4 (sign-off)
     - 0
     - 0 router, 0 deck
     - the DEF of run 38, byte for byte
     - this page
   * - 41
     - ``make signoff-3.0 SIGNOFF_ARGS=--record`` from a clean checkout, with the scan enable tree kept as built: SIGNOFF PASS, 28 checks; the make call failed only on the listed path correlation
     - +36.8 (flow), +42.7 (sign-off)
     - 0
     - +13.1 (flow), +13.2 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,289.6 of cells (sign-off); 9,264 of 79,715 instances SLVT (11.6%)
     - ``signoff_3_0.rst``, ``worst_paths_3_0.rst``
   * - 42
     - Release 2.2, revision 3 at 900 MHz laid out afresh (``make r22-final``), then ``make signoff-2.2 SIGNOFF_ARGS=--record`` in a clean clone: SIGNOFF PASS, 29 checks; the make call failed only on the listed path correlation
     - +36.5 (flow), +37.0 (sign-off)
     - 0
     - +14.2 (flow), +14.2 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,243.0 of cells (sign-off); 2,121 of 78,319 instances SLVT (2.7%)
     - ``revision_3.rst``, ``signoff_2_2.rst``, ``worst_paths_2_2.rst``
   * - 43
     - Release 3.1, revision 3 at 1 GHz laid out afresh (``make r31-final``), then ``make signoff-3.1 SIGNOFF_ARGS=--record`` in the same clone: SIGNOFF PASS, 29 checks; the make call failed on the layer RC check's own test on M7, and the path correlation is listed
     - +43.7 (flow), +43.8 (sign-off)
     - 0
     - +12.3 (flow), +13.8 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,468.4 of cells (sign-off); 6,885 of 81,394 instances SLVT (8.5%)
     - ``revision_3.rst``, ``signoff_3_1.rst``, ``worst_paths_3_1.rst``
   * - 44
     - ``signoff run signoff/fabric_router_2_2.toml --release`` on run 42's build: SIGNOFF PASS, 30 checks, release 2.2 given
     - +37.0 (sign-off)
     - 0
     - +14.2 (sign-off)
     - 0
     - 0 router, 0 deck
     - as run 42
     - ``release_2_2.rst``
   * - 45
     - ``signoff run signoff/fabric_router_3_1.toml --release`` on run 43's build: SIGNOFF PASS, 30 checks, release 3.1 given
     - +43.8 at 1.0 ns (sign-off)
     - 0
     - +13.8 (sign-off)
     - 0
     - 0 router, 0 deck
     - as run 43
     - ``release_3_1.rst``
   * - 46
     - Layer RC check's split on M7 traced (``make r31-rc-split``, ``r22-rc-split``): chance, random halves differ by 1.66% (release 3.1) and 1.49% (2.2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``revision_3.rst``

Run 12 was made from the files of commit ``69ae5f8`` (its flow scripts were committed there after the run). Run 21 is ``make signoff`` of commit ``df1ae92`` from a clean checkout, and its sign-off figures are in ``signoff.csv``, written by ``signoff run --record``. Runs 20 and 21 are the same layout, byte for byte. The flow's own extraction gave +25.7 and +12.8 ps on run 11 and +32.5 and +13.6 ps on run 12. Cell counts leave out taps and fill.

Run 22 is ``make final`` of commit ``bca7b99`` (the layout of ``452dc9a``, rebuilt byte for byte after the hook settings moved) with 8 threads. Only the slack and electrical groups of sign-off were run on it.

Runs 23 and 24 are ``make final rc-correlation`` of commit ``0d34a7e`` with 4 threads. Run 23 sets ``GLOBAL_ROUTE_ARGS`` in ``flow/config.mk`` to ``-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 0``, and run 24 keeps the committed settings and gives run 22's figures.

Run L1 is commit ``0935023`` with the route step run by hand, and run L2 is ``make final FLOW_NUM_CORES=4 DIE_SHAPE=L DETAILED_ROUTER=openroad`` of commit ``6b9a3bf``. Neither is the die: ``l_die_openroad.rst`` says why.

Run 25 is ``make signoff SIGNOFF_ARGS=--record`` of commit ``76c0ae8`` from a clean checkout, with 8 threads, in 1 hour 49 minutes. Its final DEF is run 22's, byte for byte, and its sign-off figures are in ``signoff.csv``. Release 1.1 stands on it. make exits 1 on it only because the own path-correlation check misses.

Run 25r is ``make final`` in the same build after revision 1's RTL landed (commits ``df37fe4`` and ``7855264``, 8 threads). Release 1.1 is built from ``designs/fabric_router_1_1.json``, which takes ``rtl/release_1_1/rtr_revision.sv`` (revision 0). Its synthesized netlist, final netlist and final DEF are run 25's byte for byte; the SPEF differs only in its date line and the GDS in its time stamps. ``signoff run signoff/fabric_router.toml --only lock,design,bench,coverage,mutants,equiv,rtl`` on commit ``f627d9b`` passed all seven, the bench with revision 1's testbench (``release_1_1.rst``).

Run 26 is ``make rev1-eco rev1-final`` of commit ``2057da3`` on run 25r's build, with 8 threads, in about 8 minutes. Run 27 is ``make signoff-rev1 SIGNOFF_ARGS=--record`` of commit ``763155f`` on run 26's build, in 1 hour 27 minutes, of which sign-off took 64. Its figures are the ``fabric_router-rev1`` rows of ``signoff.csv``, and release 1.2 stands on it (``release_1_2.rst``).

Run 28 is ``make signoff-releases SIGNOFF_ARGS=--record`` of commit ``e71831d`` from a clean checkout, with 8 threads, on a machine of the same kind that had replaced the one of runs 25 to 27, whose build was lost with it. Release 1.1's layout and own checks took 75 minutes beside a CI run. Its sign-off passed 23 checks, and the 11 figures that it wrote to ``signoff.csv`` equal run 25's to the last digit (setup +46.99 ps, hold +14.10 ps, 65,712 synthesized cells, 91.539 mW); its worst-path tables equal ``worst_paths.rst``. The checks clocks, sdc, constrained and exceptions failed because the one-thread timing audit that they share had not ended after its 60-minute time-out, so that the run's verdict is SIGNOFF FAIL and its record is not committed. On the earlier machine the same checks had ended 56 minutes into the whole run. The final DEF has SHA-256 ``1b69d1c91576...``, so that a later build can be compared with it byte for byte; run 25's DEF was not hashed and is gone, so only its figures can be compared.

Commit ``11dba0d`` sets ``patience = 8`` (160 minutes) in both sign-off configurations. Run 28t is ``signoff run signoff/fabric_router.toml --only clocks,sdc,constrained,exceptions`` of that commit on run 28's build, beside run 29. All four passed, after 126 minutes, and their three figures equal run 25's (63,512 timed endpoints, 6 exceptions, 0 excepted endpoints). The audit took 119 minutes in mode ``func`` and 106 in mode ``shift``, against the 160 now allowed.

Run 29 is the revision 1 part of run 28, ``make signoff-rev1 SIGNOFF_ARGS=--record``. The clone was moved to commit ``11dba0d``, which changes only the sign-off configurations' time-out, during its revision 1 steps and before its sign-off began. It regenerated ``eco/revision_1.patch`` identically, proved the patched netlist equal to revision 1's synthesis and the unpatched and wrongly patched ones different, saw each of its patch and layout faults fail as they must, and gave run 26's layout figures: 4 cells placed, 11 nets routed again, the repair resized 8 cells and moved none, setup +11.7 ps and hold +30.6 ps at SS, hold +13.2 ps at FF (flow). The abstract LEF is release 1.1's. Revision 1's final DEF has SHA-256 ``24822960a35f...``. Its sign-off gave SIGNOFF PASS with 28 checks (lock was not applicable in the clone, which has no locked copy beside it), the timing audit taking just under 120 minutes, and the 14 figures that it wrote equal run 27's rows of ``signoff.csv`` to the last digit, so that file is unchanged.

Runs L3, R1 and 30 are revision 1 laid out afresh from its own synthesis with 8 threads, in builds of their own. Run L3 is ``make final FLOW_DESIGN=design.json DIE_SHAPE=L`` with the flow of commit ``8723e97`` before the spare cells were turned on, and ``signoff run --only routing,placement,macros,grid,frozen`` on it with a configuration like ``fabric_router_2_0.toml`` that named its build. Run R1 is ``make final FLOW_DESIGN=design.json DIE_SHAPE=rectangle`` of the tree of commit ``b4f9a75``. Run 30 is ``make r2-final`` at the tree of commit ``8723e97``, and again at ``b4f9a75``, whose placement margin of 70 ps gave the same final DEF byte for byte (SHA-256 ``ad073c2634ba...``). Its sign-off checks were ``signoff run signoff/fabric_router_2_0.toml --only equiv,structure,frozen,placement,routing,slack,electrical``, and ``make r2-spares-check``, ``r2-eco-spoil``, ``r2-ci-equivalence``, ``r2-check-cells``, ``r2-rc-correlation`` and ``r2-stage-margins`` were run on it.

Run 30r is release 1.1's ``make final`` in the main build after the flow's changes, at the trees of commits ``8723e97`` and ``b4f9a75``. Both times the final DEF was run 28's, SHA-256 ``1b69d1c91576...``. Run 30v is ``make rev1-final`` at the tree of commit ``4b02a92`` on that build; only the ECO repair and the final steps ran again, and revision 1's final DEF was run 29's, SHA-256 ``24822960a35f...``.

Run 31 is ``make signoff-2.0 SIGNOFF_ARGS=--record`` of commit ``ee1913c`` from a clean checkout, with 8 threads, in 4 hours 4 minutes beside a CI run and runs 30r and 30v, of which sign-off took 133 minutes. Release 1.1's part gave run 28's DEF byte for byte, and release 2.0's final DEF is run 30's. Its sign-off figures are the ``fabric_router-2.0`` rows of ``signoff.csv`` (``signoff_2_0.rst``).

Run 32 is ``signoff run signoff/fabric_router_2_0.toml --release --out build/signoff/release-2.0`` of commit ``98af037`` on run 31's build, in 90 minutes alone on the machine, with the timing audit ending 89 minutes in. It gave SIGNOFF PASS with 30 checks, lock, frozen and record among them, and its 16 figures equal run 31's rows of ``signoff.csv``, so that file is unchanged. Release 2.0 stands on it (``release_2_0.rst``).

Runs 33 to 35 made revision 2 in metal alone (``revision_2_eco.rst``), each with 8 threads. Run 33 rebuilt releases 1.1, 1.2 and 2.0 on copies of their builds at the tree of commit ``cfe6e45``, after revision 2's RTL and the move of revision 1 to ``designs/fabric_router_2_0.json``. Every final DEF equals its recorded SHA-256: ``1b69d1c91576...`` (release 1.1), ``24822960a35f...`` (release 1.2) and ``ad073c2634ba...`` (release 2.0). Run 34 is ``make r21-eco`` with the patch of commit ``cfe6e45``, which missed setup by 88 ps on the response registers. Run 35 is ``make r21-eco`` with the patch of commit ``3c03f25``, and ``signoff run signoff/fabric_router_2_1.toml --only frozen,equiv,structure,routing,placement,slack,electrical`` on its build, whose frozen check failed only on M1.

Run 36 is ``make signoff-2.1 SIGNOFF_ARGS=--record`` of commit ``77ea436`` from a clean checkout, with 8 threads, in 2 hours 11 minutes, of which sign-off took 99 minutes beside a CI run. It rebuilt release 2.0 from synthesis to its recorded DEF (``ad073c2634ba...``), and release 2.1's final DEF (``36adc5a6361c...``) is run 35's byte for byte. The make call exited 0. Its sign-off figures are the ``fabric_router-2.1`` rows of ``signoff.csv`` (``signoff_2_1.rst``).

Run 37 is ``signoff run signoff/fabric_router_2_1.toml --release --out build/signoff/release-2.1`` of commit ``1a1c28e`` on run 36's build, run from the project's own checkout so that the lock check compares the locked limits. It gave SIGNOFF PASS with 30 checks, lock, frozen and record among them, and the record check found its 16 figures within bounds of run 36's rows of ``signoff.csv``, so that file is unchanged. Release 2.1 stands on it (``release_2_1.rst``).

Run 38 is ``make r30-final`` with 8 threads on the tree of commit ``d40aead``, which adds release 3.0's settings: revision 2 synthesized and laid out at 1.0 ns, with the flow otherwise release 2.0's. Sign-off's slack and frozen checks (``signoff run signoff/fabric_router_1g.toml --only slack,frozen --out build/signoff/g1_a_slack``) and its power and IR checks (``--only power,ir``, with an output folder of their own) ran on its build. Release 2.1 at 1.0 ns was read on run 36's build with ``scripts/deficit.tcl`` of commit ``79fb6b7``. The same make call after commit ``8e7b380`` changed the routing stage's key gave the same final DEF byte for byte.

Run 39 is ``make final``, ``make rev1-final``, ``make r2-final`` and ``make r21-eco`` of commit ``d5e9f9d`` in a clean checkout, with 8 threads, in 17 minutes. Every final DEF equals its recorded SHA-256: ``1b69d1c91576...`` (release 1.1), ``24822960a35f...`` (release 1.2), ``ad073c2634ba...`` (release 2.0) and ``36adc5a6361c...`` (release 2.1). Release 2.1's stage was run again in the main build after commit ``8e7b380``, which marks the spares again after the stage's DEF read-back: same DEF, and its spare check found 882 gates and tie cells and 210 tie nets marked. After commit ``b54d38a``, a second ``make r21-eco`` on a clean build of the stage ran its check alone, where before it routed the patch again.

Run 40 is ``make signoff-3.0 SIGNOFF_ARGS=--record`` of commit ``4a70c78`` from a clean checkout, with 8 threads. It rebuilt releases 2.0 and 2.1 to their recorded DEFs and gave run 38's final DEF byte for byte. Its sign-off failed the electrical check on the scan enable's port net (``layout_3_0.rst``, ``doc/release_3_0.rst``), and the 22 other checks that ended passed. It was stopped during the timing audit of the clocks, sdc, constrained and exceptions checks, once run 41 was under way, so its verdict is not complete and its record is not committed. Release 2.1's stage ran a second time inside the call, after sign-off had started, because its route key had read the layers before the technology set-up existed. The frozen check had read release 2.1's DEF before then, and the second pass wrote the same files. Commit ``b54d38a`` mends both.

Run 41 is ``make signoff-3.0 SIGNOFF_ARGS=--record`` of commit ``6b41ff8`` from a clean checkout, with 8 threads, in 3 hours 32 minutes, beside a CI run for its first hour. It rebuilt release 2.0 (``ad073c2634ba...``) and release 2.1's stage (``36adc5a6361c...``), the latter once only, and gave release 3.0's final DEF with MD5 ``09723b47...``, the same as ``make r30-final`` in the main build. Its sign-off took 168 minutes. The one-thread timing audit of the last four checks took 153 of them, close to the 160 minutes that ``patience = 8`` allows, because the machine was loaded while it began. It gave SIGNOFF PASS with 28 checks, lock not applicable in the clone. Its figures are the ``fabric_router-3.0`` rows of ``signoff.csv`` (``signoff_3_0.rst``). Every own check and fault passed except the path correlation (66 of 100 paths over 15 ps, worst 27.6 ps), which is listed, so the make call ended with "failed: rc-correlation" and exit 1. The tables that it wrote equal the committed ones. No release run has been made on it yet.

Run 42 is release 2.2's layout, ``make r22-final`` with 8 threads on the tree of commit ``812ad34``, built again with the same final DEF at ``9e3d807`` after the cell lists were split by role, and in a clean clone, and then ``make signoff-2.2 SIGNOFF_ARGS=--record`` of commit ``75b8344`` in that clone, whose stage keys were unchanged, so that it built nothing again. Sign-off took 64 minutes and gave SIGNOFF PASS with 29 checks, the lock included. Its figures are the ``fabric_router-2.2`` rows of ``signoff.csv`` (``signoff_2_2.rst``). The make call ended with "failed: rc-correlation" (55 of 100 paths over 15 ps, worst 39.4 ps), which is listed. A CI run of commit ``75b8344`` passed every step beside it. The run that came before it, on commit ``3847364``, had failed sign-off's design check on fourteen bench runs and was stopped (``revision_3.rst``).
Run 43 is release 3.1's layout, ``make r31-final`` with 8 threads on the tree of commit ``812ad34``, built again with the same final DEF at ``9e3d807`` and in the clean clone of run 42, and then ``make signoff-3.1 SIGNOFF_ARGS=--record`` of commit ``75b8344`` in that clone, right after run 42. Sign-off took 92 minutes and gave SIGNOFF PASS with 29 checks, the lock and the frozen check against release 2.2 included. Its figures are the ``fabric_router-3.1`` rows of ``signoff.csv`` (``signoff_3_1.rst``). The make call failed on ``rc-correlation``: its layer step failed its own test of the measurement on M7 (2.9% between the halves of M7's nets, against 2.5%), which stopped the target before the path step. The path step, run after with ``make -i r31-rc-correlation`` on the same build, gave 94 of 100 paths over 15 ps, worst 44.5 ps. Both are listed (``revision_3.rst``).

