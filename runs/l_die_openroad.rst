The L die routed by OpenROAD's detailed router
==============================================

This run draws the die as the L itself, the six-point ``DIEAREA`` of runs 13 to 19, and routes it with OpenROAD's own detailed router in place of the flow's. The flow's router had left 1,128 violations against the outside of the die on the 564 pins of the notch's edges (run 18), which is why the die has been the bounding box since run 20. Synthesis, floorplan, placement, the tree, global routing, fill, the ECO stage, the final report and GDS are the flow's own, and so are the netlist and outline (234.01 by 146.26 um).

You select it with two settings of ``flow/config.mk``, which you can also give on make's command line:

::

   make final FLOW_NUM_CORES=4 DIE_SHAPE=L DETAILED_ROUTER=openroad

The defaults are ``DIE_SHAPE = rectangle`` and ``DETAILED_ROUTER = flow``, so the main flow is unchanged. ``openroad`` is accepted with the L die only.

How the router is fed
---------------------

OpenROAD cannot read the flow's database, so the detailed-route step writes the globally routed database as DEF and gives OpenROAD's router that DEF with the flow's own guides (``route.guide`` of the global-route stage). Running OpenROAD's global router again was not chosen, because the global-route stage repairs setup and hold on its own routes against a margin of 10 ps, and the clock nets are held to M6 and M7 there. New routes would throw away that work and the margin's basis. The router runs with the flow's layers (M2 to M7) and at most 64 rounds, on six threads (``DETAILED_ROUTE_THREADS``).

The routed DEF then replaces the block of the globally routed database in the flow's tool (``flow/scripts/read_routed_def.tcl``). The database keeps its technology and libraries, and the supply connection rules and block properties that DEF does not carry are set again. The step checks that the DEF holds the same 82,262 instances and 80,307 nets and that every net with two or more terminals has a wire. Fill and everything after it run as before. The kit has no antenna rules, so the flow's antenna repair after routing has nothing to do and is not run.

Both new steps fail on a deliberate fault (``make openroad-route-fault``): eight nets whose cells are covered from M2 to M7 leave 9 violations after three rounds, and a routed DEF with the wires of ten nets taken away fails the read-back.

Router figures
--------------

The flow's router, on the same globally routed database of this run, reproduces run 18. It stopped after six rounds with 1,128 violations, all between a notch-edge pin and the outside of the die: 282 end-of-line spacing faults and 282 shorts on each of M4 and M5.

OpenROAD's router (``openroad -threads 6``, version 26Q2) reported these rounds:

===== ============== ========== ============
Round Kind           Violations Time (m:s)
===== ============== ========== ============
0     optimization   30,617     10:42
1     optimization   6,911      11:02
2     optimization   6,366      9:44
3     optimization   532        6:21
4     optimization   153        1:20
5     optimization   45         0:39
6     guides tiles   8          0:13
7     guides tiles   7          0:05
8     guides tiles   7          0:05
9     stubborn tiles 0          3:39
===== ============== ========== ============

::

   [INFO DRT-0267] cpu time = 04:02:35, elapsed time = 00:44:00, memory = 13144.16 (MB), peak = 14367.87 (MB)
   Route: 0 violations left
   Route: PASS, no violation

Pin access took a further 6 min 48 s. The whole OpenROAD session took 51 min 34 s of wall time and 4 h 37 min of user CPU time, with a peak resident size of 14.0 GiB. The notch's pins raised no violation.

=============================== ================== ==================
Figure                          Flow's router      OpenROAD's router
=============================== ================== ==================
Violations left                 1,128              0
Rounds                          6                  10
Wall time of the route          11 s               51 min 34 s
Peak memory                     1.0 GB             14.0 GiB
Wire length                     606,613 um         617,788 um
Vias                            821,622            1,027,894
M6 / M7 wire                    86,794 / 16,995 um 121,538 / 63,350 um
=============================== ================== ==================

OpenROAD's router keeps closer to the guides: it lays far more wire on M6 and M7, where the global router put the clock trunks and long nets, and it needs a quarter more vias.

Result
------

The final report of the flow, on its own extraction:

====== ============== ==============
Corner Setup (ps)     Hold (ps)
====== ============== ==============
SS     +5.6           +30.0
FF     +250.3         +13.2
====== ============== ==============

TNS is 0 and the ECO stage had nothing to change. The worst setup path ends at ``g_port[2].u_admission.g_vc[4].owed_vc[7]``, in the admission loop. Run 21, the bounding box routed by the flow's router, had +32.1 ps setup and +13.0 ps hold on the same extraction, so the L routed this way is clean but loses 26.5 ps of setup.

Sign-off's layout, routing and DRC groups (``signoff run signoff/fabric_router.toml --only layout,routing,drc``) pass on this layout, in 19 min 43 s on four cores:

::

   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  macros       7 of 7 items passed, 48 s
   PASS  routing      6 of 6 items passed, 517 s
   PASS  power        3 of 3 items passed, 657 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  drc          3 of 3 items passed, 1180 s
   SIGNOFF PARTIAL fabric_router (not signed off): 7 passed; not applicable: antenna; ...

The deck ran on 72 of the die's 360 windows, as on every run. Sign-off's figures give a die area of 34,226 um2, the bounding box, not the L's area.

What it means for the L
-----------------------

The L can be kept as the die, DEF, GDS and abstract alike, if the detailed route is done by OpenROAD's router. The cost is about 50 minutes and 14 GiB for one route, against seconds, and a setup slack that is still positive but 26.5 ps lower. The ECO stage reroutes with the flow's router, so an ECO that touches a net at the notch's pins would bring the old violations back. On this run it changed nothing.

Not checked
-----------

* Only the layout, routing and DRC groups of sign-off were run, and not timing, so the sign-off slack of this layout is not known. The loss of setup was not traced to its nets.
* The route was run by hand with the flow's script and settings, and fill by the flow's own command. ``make final`` then took the routed database as it stood (``-o``) and ran the ECO stage, the final report and GDS. The flow's ``openroad_route`` step itself was not run from start to end in one make call.
* The route was run once. Whether it gives the same result again at six threads was not checked.
* The stage margins, path correlation, hand-off views and clock report were not run on this layout.
