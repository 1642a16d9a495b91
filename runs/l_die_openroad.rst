The L die routed by OpenROAD's detailed router
==============================================

These runs draw the die as the L itself, the six-point ``DIEAREA`` of runs 13 to 19, and routes it with OpenROAD's own detailed router in place of the flow's. The flow's router had left 1,128 violations against the outside of the die on the 564 pins of the notch's edges (run 18), which is why the die has been the bounding box since run 20. Synthesis, floorplan, placement, the tree, global routing, fill, the ECO stage, the final report, extraction, the final timing and GDS are the flow's own, and so are the netlist and outline (234.01 by 146.26 um).

You select it with two settings of ``flow/config.mk``, which you can also give on make's command line. One make call then runs every stage from synthesis to GDS, the OpenROAD route included:

::

   make final FLOW_NUM_CORES=4 DIE_SHAPE=L DETAILED_ROUTER=openroad

The defaults are ``DIE_SHAPE = rectangle`` and ``DETAILED_ROUTER = flow``, so the main flow is unchanged. ``openroad`` is accepted with the L die only.

The figures below are from two runs of the L. The first was made at commit ``0935023``, with the flow's former extractor and layer values, and its route was run by hand. The second is ``make final`` of commit ``6b9a3bf`` (sign-off's extraction in the flow, the layer values measured on it), in one call with four threads and the route on six. The merge changed the layer values that the repairs from placement to global route time on, so the globally routed design changed (82,208 instances and 80,282 nets against 82,262 and 80,305) and the route was run again. Run 22, the bounding box routed by the flow's router at eight threads, is the reference.

How the router is fed
---------------------

OpenROAD cannot read the flow's database, so the detailed-route step writes the globally routed database as DEF and gives OpenROAD's router that DEF with the flow's own guides (``route.guide`` of the global-route stage). Running OpenROAD's global router again was not chosen, because the global-route stage repairs setup and hold on its own routes against a margin of 10 ps, and the clock nets are held to M6 and M7 there. New routes would throw away that work and the margin's basis. The router runs with the flow's layers (M2 to M7) and at most 64 rounds, on six threads (``DETAILED_ROUTE_THREADS``).

The routed DEF then replaces the block of the globally routed database in the flow's tool (``flow/scripts/read_routed_def.tcl``). The database keeps its technology and libraries, and the supply connection rules and block properties that DEF does not carry are set again. The step checks that the DEF holds the same instances and nets as the database (82,208 and 80,284 on the second run) and that every net with two or more terminals has a wire. Fill and everything after it run as before. The kit has no antenna rules, so the flow's antenna repair after routing has nothing to do and is not run.

Both new steps fail on a deliberate fault (``make openroad-route-fault``): eight nets whose cells are covered from M2 to M7 leave 9 violations after three rounds, and a routed DEF with the wires of ten nets taken away fails the read-back.

Router figures
--------------

The flow's router, on the globally routed database of the first run, reproduces run 18. It stopped after six rounds with 1,128 violations, all between a notch-edge pin and the outside of the die: 282 end-of-line spacing faults and 282 shorts on each of M4 and M5.

OpenROAD's router (version 26Q2, six threads) took these rounds on the second run:

===== ============== ========== ============
Round Kind           Violations Time (m:s)
===== ============== ========== ============
0     optimization   30,096     11:13
1     optimization   6,638      12:29
2     optimization   6,032      9:46
3     optimization   419        5:15
4     optimization   99         1:23
5     guides tiles   32         0:54
6     guides tiles   22         0:23
7     guides tiles   17         0:13
8     guides tiles   17         0:14
9     stubborn tiles 0          3:04
===== ============== ========== ============

Pin access took a further 7 min 21 s. The route step took 53 min of wall time and about 4 h 50 min of CPU time, with a peak of 14.2 GiB. The whole make call, from the floorplan to GDS (synthesis was kept), took 58 min. The notch's pins raised no violation. The first run had taken 51 min 34 s and 14.0 GiB to reach 0 violations in ten rounds as well.

=============================== ================== ================== ==================
Figure                          Flow's router,     OpenROAD's router, OpenROAD's router,
                                first run          first run          second run
=============================== ================== ================== ==================
Violations left                 1,128              0                  0
Rounds                          6                  10                 10
Wall time of the route          11 s               51 min 34 s        53 min
Peak memory                     1.0 GB             14.0 GiB           14.2 GiB
Wire length                     606,613 um         617,788 um         611,392 um
Vias                            821,622            1,027,894          1,009,701
M6 / M7 wire                    86,794 / 16,995 um 121,538 / 63,350 um 119,589 / 60,624 um
=============================== ================== ================== ==================

OpenROAD's router keeps closer to the guides: it lays far more wire on M6 and M7, where the global router put the clock trunks and long nets, and it needs a quarter more vias.

Timing
------

The ECO stage found nothing to repair on the second run and copied the database through in 52 s. The final timing, on sign-off's extraction of the final DEF, and sign-off's slack and electrical groups gave:

::

   Final: corner slow, worst setup slack 1.5 ps, hold 32.2 ps
   Final: corner fast, worst setup slack 262.5 ps, hold 11.2 ps

   PASS  electrical   13 of 13 items passed, 539 s
   PASS  slack        36 of 36 items passed, 540 s
   figures: period_ns=1.111 setup_slack_ns=0.001662 hold_slack_ns=0.012317

The sign-off run was ``signoff run signoff/fabric_router.toml --only slack,electrical`` with four cores (9 min 2 s), so its verdict is PARTIAL. Shift mode holds at +13.7 ps (FF) and meets setup with more than 6.5 ns.

======================== ================== ================== ==================
Figure                   L, first run       L, second run      Run 22, rectangle
======================== ================== ================== ==================
Extraction of the flow   former extractor   sign-off's         sign-off's
Flow setup, SS (ps)      +5.6               +1.5               +43.6
Flow hold, FF (ps)       +13.2              +11.2              +13.2
Sign-off setup (ps)      not run            +1.7               +47.0
Sign-off hold (ps)       not run            +12.3              +14.1
======================== ================== ================== ==================

The L routed this way meets timing at every corner, but with 1.7 ps of setup slack it has 45.3 ps less than run 22 at sign-off (42.1 ps in the flow). TNS is 0.

Where the setup slack goes
--------------------------

The worst setup paths of both layouts were timed in func mode at SS with the flow's timing set-up, on each DEF and its SPEF (``scripts/setup_paths.tcl``), and the worst path to each of the 100 worst endpoints of one layout was timed on the other as well. ``scripts/setup_paths.py`` splits each path into launch and capture clock latency, cell delay, wire delay (the delay from a driver to the next cell's input pin) and the check (uncertainty, setup time and pessimism removal), and takes each path's routed length from the DEF. The worst slacks of these sessions are +1.7 ps on the L and +47.0 ps on run 22, as sign-off has them.

You run the trace on a pair of layouts as follows, with the layout's DEF and SPEF in ``LAYOUT_DEF`` and ``SPEF_SLOW`` and the kit, macro and constraints in ``PLATFORM_DIR``, ``BUFFER_MACRO`` and ``FLOW_SDC_FILE``:

::

   PATH_COUNT=100 PATH_REPORT=l.rpt openroad -exit -no_init -threads 1 scripts/setup_paths.tcl
   python3 scripts/setup_paths.py --first L l.def l.rpt --second R r.def r.rpt --endpoints l_endpoints.txt
   PATH_COUNT=100 PATH_REPORT=r.rpt ENDPOINT_LIST=l_endpoints.txt openroad -exit -no_init -threads 1 scripts/setup_paths.tcl
   python3 scripts/setup_paths.py --first L l.def l.rpt --second R r.def r_listed.rpt --second-own r.rpt

The L's worst paths are not run 22's. On the L, 46 of the 100 worst endpoints are in the output stage of the switch (23 of its ``spent`` counters and 4 enables of the owner clock gates among them), 41 in the admission logic and 13 in the buffers. On run 22, 79 are in the admission logic (28 of them ``free_slots``) and only 11 in the output stage. 16 endpoints are on both lists. The worst path of the L runs from the head register of a buffer list (``g_port[3].u_buffer.g_vc[2].head_vc[1]``) to the enable of ``u_switch.g_output[0].u_output.u_owner_gate.u_icg``, a clock-gating check.

Means over the L's 100 worst endpoints, and over the same endpoints on run 22 (ps and um):

=============================== ======== ======== ======== ======== ======== ======== ======== =========
Paths                           Slack    Launch   Capture  Cell     Wire     Check    Length   M6 + M7
=============================== ======== ======== ======== ======== ======== ======== ======== =========
L, its 100 worst                25.0     373.2    306.1    964.1    24.6     -30.2    227.9    95.9
Run 22, the same endpoints      81.3     360.5    298.1    917.9    14.5     -34.9    158.8    45.8
Change                          -56.3    +12.7    +8.0     +46.2    +10.1    +4.7     +69.1    +50.1
Run 22, its 100 worst           65.7     367.2    300.6    933.3    10.8     -34.6    116.8    19.5
L, the same endpoints           46.3     381.5    310.0    947.7    18.7     -26.9    170.3    59.5
=============================== ======== ======== ======== ======== ======== ======== ======== =========

The loss is in the wires and in the cells that drive them, not in the clock. On the L's worst endpoints the paths are 44% longer and have twice the wire on M6 and M7. Cell delay rises by 46.2 ps and wire delay by 10.1 ps, although the paths have 1.4 stages fewer. The clock takes 4.7 ps (the capture clock arrives 8.0 ps later, the launch clock 12.7 ps later), and the check (uncertainty, setup time and pessimism removal) gives 4.7 ps back. Run 22's own worst endpoints lose 19.4 ps on the L, for the same reasons but less. The worst path of the L has 59.4 ps less slack than the worst path to the same clock gate on run 22, which starts at another buffer's head register. It loses 12.8 ps to skew, 50.0 ps in cells and 22.5 ps in wires, on 46.2 um more wire, and gets 25.9 ps back from the check (10.3 ps more pessimism removal and 15.6 ps less setup time at the gate).

The stage figures place most of the loss at the detailed route. ``make final FLOW_NUM_CORES=4`` of the rectangle, in a build folder of its own, gave a final DEF equal to run 22's apart from its comment line, so the thread count plays no part. The two layouts are placed differently (only 3,945 of 77,555 shared cells stand at the same place in the same form, with a median shift of 1.08 um), but both repairs close at the same slack on their estimates until global routing:

=================================== ============ ============
Worst setup slack, SS (ps)          L            Rectangle
=================================== ============ ============
Tree, after repair (estimate)       +43.3        +43.4
Global route, after repair          +22.2        +32.3
Final, sign-off's extraction        +1.5         +43.6
=================================== ============ ============

About 10 ps of the loss is there before detailed routing, and about 32 ps comes from global routing to the extracted detailed route, where the rectangle gains 11.3 ps and the L loses 20.7 ps.

Over the whole layout the routed length is the same (611,393 um on the L, 610,117 um on run 22, from the DEFs), but the L has 20% more wire on M6 (119,590 against 99,325 um) and 90% more on M7 (60,625 against 31,856 um), and less on M2 (64,259 against 91,572 um) and M5. The flow's router on the L's globally routed database had laid 86,794 and 16,995 um on M6 and M7 (first run), so the upper-layer wire comes with OpenROAD's router and not with the outline.

The ECO stage on the L
----------------------

The ECO stage repairs setup, hold and the limits on sign-off's extraction and routes the nets it touched with the flow's own router. Where nothing violates, it copies the routed database through and never calls the router, which is what happened on both runs of the L. That case is safe.

Where it has something to repair, the flow's router brings the notch's faults back. A copy of the second run's routed database was spoiled by ``tests/cases/eco_spoil.tcl`` (38 cells on the three worst setup paths downsized, two hold cells removed, the driver of a 143-pin net shrunk), and the ECO stage was run on it by hand with the flow's settings. It found setup at -109.5 ps, 143 slew and one capacitance violation, added 4 cells, resized 50 and routed 180 nets again. Timing was then met (setup +5.7 ps, hold +11.2 ps, no limit violated), but the router left 1,128 violations, 564 on M4 at the notch's west edge and 564 on M5 at its south edge, each against the outside of the die:

::

   ECO: the router left 1128 violations
   ECO: the design rule check found 1128 violations
   ECO: FAIL the repairs left 1128 routing violations, 1128 design rule violations

The stage fails, and in make its rule moves the result aside as ``5_route_eco_failed.odb`` and stops the call, so no faulty layout reaches GDS. But an ECO with anything to change cannot finish on the L until its reroute is also given to OpenROAD's router.

The die
-------

The L routes clean with OpenROAD's router and passes sign-off's slack, electrical, layout, routing and DRC groups, but it is not made the die. It has 1.7 ps of setup slack against 47.0 ps on the rectangle, an ECO with anything to change cannot finish on it, and the whole sign-off was not run on it. The die therefore stays the bounding box with the notch blocked, and the abstract LEF carries the L. The next steps are to give the ECO stage's reroute to OpenROAD's router on the L, and to find why the cells on the L's longer upper-layer routes slow down.

Not checked
-----------

* Why the cell delay rises was not measured. The longer nets suggest larger loads on the cells, but the load capacitance of the paths was not compared.
* Of sign-off, only the slack and electrical groups were run on the second run, and only the layout, routing and DRC groups on the first. The clock checks, LVS and the rest were not run on the L.
* The L's globally routed design of the second run was not routed by the flow's router and timed, so the 32 ps were not split between the router and the L's global routes.
* The route was run once on each globally routed design. Whether it repeats at six threads was not checked.
* The stage margins, path correlation, hand-off views and clock report were not run on the L.
