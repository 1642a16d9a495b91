Integration notes
=================

These notes are for the chip team that places the router and for the next block that takes over its flow. They give the views that the block hands over, how it connects, its power, and what a new block changes in the flow. Figures come from layout run 25, the one-piece ``make signoff`` of commit ``76c0ae8``, unless they name another run. The wire models, stage margins and correlation figures are in ``flow_note.rst``.

Revision 3: releases 2.2 and 3.1
--------------------------------

Revision 3 is delivered as two parts, release 2.2 at 900 MHz and release 3.1 at 1 GHz, each laid out afresh. Its registers, pins and outline are release 2.1's, so your firmware and floorplan take either part unchanged, and ``INFO`` reads revision 3. Two things change at the ports and registers:

* ``P_tx_eop``, ``P_tx_vc`` and ``P_tx_data`` are 0 in every cycle in which ``P_tx_valid`` is 0, in reset too. On releases 1.1 to 3.0 they can carry the last grants for up to four cycles after ``rst_n`` falls, so a neighbour of those releases must qualify them with ``P_tx_valid``.
* A ``WEIGHT`` write while traffic flows no longer breaks the output unit's deficit assertion when it lands on the edge that grants a VC's first slot after idle.

================================ ====================================== ======================================
Item                             Release 2.2                            Release 3.1
================================ ====================================== ======================================
``clk`` at SS                    1.111 ns                               1.0 ns
Replaces                         Release 2.1                            Release 3.0
Ports, pin shapes, pin order     Release 2.1's, unchanged               Release 2.1's, unchanged
Abstract LEF                     Release 3.0's, byte for byte           Release 2.2's, byte for byte
Registers, scan chains           14,771 in 16 chains of 923 or 924      14,771 in 16 chains of 923 or 924
Spare cells                      714 in 42 clusters, none in use        714 in 42 clusters, none in use
Power at the TT workload         91.7 mW (clock 7.9, leakage 1.43)      100.0 mW at 1.0 ns (clock 9.0, leakage
                                                                        1.49)
Static IR drop, VDD and VSS      0.86% and 1.12%                        0.90% and 1.24%
================================ ====================================== ======================================

Take the abstract, the netlist, the SPEF and the chain order of the part that you build with. The two parts' abstracts are identical to each other and to release 3.0's, and the pins are release 2.1's. Each part's timing views describe its own paths, so time your top with the views of the part in use.

Release 3.0
-----------

Release 3.0 is the 1 GHz speed grade of revision 2. Its function, registers, pins and outline are release 2.1's, so your firmware and floorplan take it unchanged, and ``INFO`` reads revision 2. The port budgets are the 900 MHz block's in picoseconds, so the neighbours, the wires and the twin router keep their share of each path, and the block's own share is 111 ps shorter. What you see change:

================================ ====================================== ======================================
Item                             Release 2.1                            Release 3.0
================================ ====================================== ======================================
``clk`` at SS                    1.111 ns                               1.0 ns
Ports, pin shapes, pin order     Release 2.0's                          Release 2.1's, unchanged
Abstract LEF                     Release 2.0's                          Release 2.1's, byte for byte
Cells and wiring                 Release 2.0's with 23 spares in use    Laid out afresh, 11.5% SLVT
Spare cells                      691 left                               714 in 42 clusters, none in use
Scan chains                      16, chain 3 with 920 registers         16 of 919 or 920 registers, in a new
                                                                        order
Power at the TT workload         91.5 mW (clock 7.7, leakage 1.4)       99.6 mW at 1.0 ns (clock 8.6, leakage
                                                                        1.5)
Static IR drop, VDD and VSS      0.97% and 1.18%                        0.98% and 1.16%
================================ ====================================== ======================================

The timing views are built as for release 2.1, into ``build/r30/handoff``, and their ``func`` views time ``clk`` at 1.0 ns. Time your top with the grade's views when you use the 1 GHz part, since each part's views describe its own paths. The netlist, SPEF and chain order are release 3.0's own: your test program must take every chain's order from release 3.0's netlist. The spares are release 2.0's mix in the same 42-cluster grid, placed again for this layout (``runs/spares_3_0.csv``), and no spare is in use. Release 2.1's lock register, which used a spare flop there, is an ordinary register here.

Release 2.1
-----------

Release 2.1 is revision 2 made in metal alone on release 2.0's routed layout, with 23 of its spare cells. Revision 2 adds the route-table lock (interface specification, register map and route-table lock), which your firmware sets after it loads ``ROUTE``:

============ ======= ==== ======= ============================================================================
Register     Address Bits Reset   Meaning
============ ======= ==== ======= ============================================================================
``CONTROL``  0x1E4   0    0       ``ROUTE_LOCK``: a write with bit 0 set sets it, only reset clears it. While it
                                  is 1, a ``ROUTE`` write gets ERROR and is not applied
``INFO``     0x1E0   15:8 2       The design revision, 2 from release 2.1
============ ======= ==== ======= ============================================================================

A ``ROUTE`` write right after the ``CONTROL`` write, back to back, is already refused. Before revision 2, an access to 0x1E4 got ERROR, so software can tell the revisions apart by ``INFO`` or by reading ``CONTROL``.

Nothing changes at the pins. The abstract LEF is release 2.0's, byte for byte (``make r21-abstract-compare``), and the ports, pin shapes, pin order, outline, cell placement and clock tree are release 2.0's, which sign-off's frozen check confirms against release 2.0's final DEF. Only the wiring of the changed nets differs, so the masks V1, M2, V2, M3, V3, M4, V4 and M5 change, and the base layers, M1, M6 to M9 and V5 to V9 stay as release 2.0 has them. The timing views, SPEF and netlist are release 2.1's own, built the same way.

The lock register is the spare flop ``spare_c29_sdfh_0``, which keeps its spare name in the netlist and layout. It is stitched into scan chain 3 ahead of ``g_port[4].u_admission.class_applied[2][0]``, so chain 3 (``scan_in[3]`` to ``scan_out[3]``) holds 920 registers instead of 919, and its output is no longer inverted against its input. Your test program must take the chain order of chain 3 from release 2.1's netlist. The other 15 chains are unchanged.

Release 2.0
-----------

Release 2.0 is revision 1 placed and routed afresh, as the base layout for later changes. Nothing changes at the pins or in the registers from release 1.2. The ports, their pin shapes and the order of the pins along each edge are release 1.1's, which sign-off's frozen check confirms against release 1.1's final DEF (``ports``, ``pins`` and ``pin_order``). The function is revision 1's, and ``INFO`` bits 15:8 read 1. Budgets, clocks and modes are unchanged. What you see change:

================================ ====================================== ==========================================
Item                             Release 1.2                            Release 2.0
================================ ====================================== ==========================================
Die in the DEF and GDS boundary  The bounding box, with a placement     The six-point L, nothing in the notch
                                 blockage and routing obstructions
                                 over the notch
Spare cells                      None                                   714 in 42 clusters, tied off
Scan chains                      16 chains of release 1.1's order       16 chains of 919 or 920 registers, ordered
                                                                        anew; take the order from the netlist
Timing views, SPEF, netlist      Release 1.2's layout                   Release 2.0's layout, built the same way
================================ ====================================== ==========================================

The abstract LEF carries the L in both, so your floorplan needs no change. ``make r2-abstract-compare`` shows where release 2.0's abstract differs from release 1.1's (run 31). The pins, their layers and places, the size and the L are the same. The 9 M9 straps of each of ``VDD`` and ``VSS`` east of x = 140.4 um end at y = 79.443 um, 1 um short of the notch, where release 1.1's ended at 79.543 um, 1 um short of its notch obstruction, which stood 0.1 um inside the notch. The obstructions reach the L's east edge (x = 234.01 um, against 232.902 um in release 1.1), where no pin stands, and five more layers carry one: ``nwell``, ``pwell``, ``Gate``, ``Active`` and ``Pad``. Your grid's vias onto those straps must therefore stop 0.1 um lower. A test program must take the new chain order from release 2.0's netlist, since each chain holds other registers in another order.

Spare cells
~~~~~~~~~~~

For a metal-only change, release 2.0 holds 42 clusters of spare cells, about 28 um apart, so that no row location is more than 20 um from one. Each cluster has two each of ``INVx1``, ``NAND2x1`` and ``NOR2x1``, one each of ``AND2x2``, ``OR2x2``, ``NAND3x1``, ``NOR3x1``, ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``XOR2x2``, ``XNOR2x2`` and ``BUFx2``, and one scan flop ``SDFHx1``, all of the low-Vt flavour. ``runs/spares_2_0.csv`` lists every spare and tie cell with its kind, cluster and place. The names follow ``spare_CLUSTER_KIND_N``, for example ``spare_c07_nand2_1``, and each cluster's inputs are tied low through the nets ``spare_CLUSTER_tie_N`` of its ``TIELOx1`` cells.

To use a spare, take its inputs off the tie net, connect them and its output, and route the changed nets. The gates, tie cells and tie nets are dont_touch and fixed in place, so you must clear dont_touch on the ones that you rewire. The spare flops are clocked by the main clock from a leaf of the tree, with D, SI and SE tied low, and are not on any scan chain. A flop that you use stays off the chains unless your change stitches it in.

Revision 1
----------

Revision 1 is a late functional change, made as an ECO on release 1.1's routed layout. Nothing changes at the pins. The abstract LEF, the port budgets, the clocks, the scan chains and the reset are release 1.1's, and ``make rev1-abstract-same`` fails unless revision 1's abstract LEF is identical to release 1.1's. Two things change in the function (interface specification, routing and discard, and the register map):

================================== ======================== ===============================================================
Item                               Release 1.1 (revision 0) Revision 1
================================== ======================== ===============================================================
``tw`` header whose ``ROUTE`` is 2 Sent back out of ``tw``  Discarded, counted in ``DISCARDED[2]``, its credit owed at once
``INFO`` bits 15:8                 0                        1
``INFO`` bits 7:0                  ``BUFFER_DEPTH`` (112)   ``BUFFER_DEPTH`` (112)
================================== ======================== ===============================================================

Software tells the two apart by ``INFO``. Where your twin routers' tables can both send a destination across (a table written in mid-traffic, or a destination that neither half owns), release 1.1 lets its packets circulate between the twins and hold twin-link credits and buffer slots in both, and revision 1 discards them at the second router.

Revision 1's hand-off views are built the same way as release 1.1's, into ``build/rev1/handoff`` by ``make signoff-rev1``. The timing views differ from release 1.1's only where the patch and its repair touched paths inside the block. The port edges are read back as for release 1.1.

Views
-----

``make views`` writes the hand-off views from the final routed database into ``build/flow/handoff``, and ``make views-check`` reads each one back in a fresh session. ``make signoff`` runs both. Release 2.0's views are written the same way into ``build/r2/handoff`` by ``make r2-views`` and read back by ``make r2-views-check``, which ``make signoff-2.0`` runs.

============================================== ==========================================================================
File                                           Contents
============================================== ==========================================================================
``fabric_router.gds``                          The block merged with the kit's cells. The kit has no GDS for ``fakeregfile_128x64``, so its ten instances stay black boxes that you fill.
``fabric_router.def``                          The routed layout. Its ``DIEAREA`` is the six-point L in release 2.0, and the bounding box in releases 1.1 and 1.2. A placement blockage covers the notch in all three.
``fabric_router.lef``                          Abstract: SIZE of the bounding box, the L as an ``OVERLAP`` polygon, obstructions only inside the L, every pin on its edge
``fabric_router.v``                            Routed netlist with the scan chains stitched
``fabric_router_{SS,TT,FF}.spef``              Sign-off's extraction, which the flow runs, with the kit's single rules file, the same file at each corner
``fabric_router_{func,shift}.sdc``             Stand-alone constraints of each mode, every port budget a number
``fabric_router_{SS,TT,FF}_setup.lib``         Timing view of mode ``func`` for setup at each corner
``fabric_router_{SS,TT,FF}_hold.lib``          Timing view of mode ``func`` for hold at each corner
``fabric_router_shift_{SS,TT,FF}_setup.lib``   Timing view of mode ``shift`` (clock ``scan_clk``) for setup at each corner
``fabric_router_shift_{SS,TT,FF}_hold.lib``    Timing view of mode ``shift`` for hold at each corner
============================================== ==========================================================================

Your technology LEF must define an ``OVERLAP`` layer, or the outline is dropped when the abstract is read.

Timing views
~~~~~~~~~~~~

Each mode has two timing views at each corner. You time setup with the setup view and hold with the hold view, at the same corner and in the same mode:

============ ============================================= =================
View         Clock-to-output arcs                          Serves
============ ============================================= =================
``_setup``   Latest arrival at the port, late derates      Setup at the top
``_hold``    Earliest arrival at the port, early derates   Hold at the top
============ ============================================= =================

Both views of a mode and corner carry the same input constraints. The ``setup_rising`` arc of an input is the largest setup requirement over all paths from it, and its ``hold_rising`` arc the largest hold requirement, each for a rising and a falling input. A clock-to-output arc is a table over the load at the port, at 1.44, 2.88, 5 (the budgets' load), 11.52, 23.04 and 46.08 fF, and each output's ``max_capacitance`` is the last of these. The clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the earliest and the latest insertion delay at the registers. Ports held by case analysis in the mode, unloaded inputs and the constant outputs ``ahb_hrdata[31:16]`` have no arc.

The arcs hold the block's derates as sign-off applies them: 5% on cells and nets, and 10% on the macros. You must therefore set a derate of 1.0 on the ``fabric_router`` cell at the top (``set_timing_derate -cell_delay`` on its library cell), or its paths are derated twice. The views rest on the macro's typical-only view, so each one says in its title that it is an estimate.

Each view is written in a session of its own for its corner and mode, because with several corners loaded the fast view gets the slow corner's clock arrivals. The views are not written with ``write_timing_model``. That command sets the derates aside while it times, and gives each clock-to-output arc one table, taken from the latest path, which made the earlier views up to 54 ps optimistic for hold at the outputs at SS. The flow instead times the block with the hand-off constraints less the port drivers, the budgets and the clock uncertainty (the top applies its own), and every data input at the clock edge. An input's setup requirement is then the period less its worst setup slack, and its hold requirement is its worst hold slack negated. The clock-to-output tables are the latest and the earliest arrival at the port with that load set on every output. A load set after the extraction is read is timed with the reduced network of the earlier load, so the output nets' extraction is read again after each load. Every delay and constraint is rounded away from the optimistic side, to 1 fs.

The views are timed with no driver at any port, as the top adds its own. Your driver's delay counts on top of the arcs, but the edge rate at ``clk`` or at a data input does not change them. Note that a slow clock edge lengthens the block's insertion delay at the top without the views showing it.

Read-back of the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each mode and corner, the read-back times the block as sign-off does, with the hand-off constraints and their derates, less the port drivers, and every port at the clock edge with no budget. It records the setup and hold slack of every port, for a rising and a falling edge. The pin slacks of 42 sampled ports (the first, middle and last input and output of each interface and of the scan ports) must agree with the worst paths within 0.01 ps. A wrapper then instantiates each view, and is timed with the same constraints less the derates. The setup view is compared with the block in setup and the hold view in hold, at every port edge. The check fails where a view shows more than 1 ps more slack than the block, or where an edge is timed in one of them only. ``make views-check-fault`` lowers the rising hold requirement of ``ll0_rx_data[0]`` by 5 ps in ``fabric_router_SS_hold.lib``, and passes only when the read-back fails on it.

The figures below come from ``make views views-check`` on layout run 25, within ``make signoff``. Model minus block is the view's slack less the block's at each port edge, so a positive figure is optimism.

====== ====== ========== ============================= =============================
Mode   Corner Port edges Setup view, model minus block Hold view, model minus block
====== ====== ========== ============================= =============================
func   SS     2,976      -0.001 to 0.000 ps            -0.001 to 0.000 ps
func   TT     2,976      -0.001 to 0.000 ps            -0.001 to 0.000 ps
func   FF     2,976      -0.001 to 0.000 ps            -0.001 to 0.000 ps
shift  SS     2,936      -0.002 to +0.001 ps           -0.001 to 0.000 ps
shift  TT     2,936      -0.002 to +0.001 ps           -0.001 to 0.000 ps
shift  FF     2,936      -0.002 to 0.000 ps            -0.001 to 0.000 ps
====== ====== ========== ============================= =============================

The read-back times the outputs at the budgets' load, which is a point of every table. Between the points, the top interpolates. To see how far that moves, the read-back of mode ``func`` at SS was run once by hand with the budgets' load in the constraints changed to 8 and to 30 fF:

====== ============================= =============================
Load   Setup view, model minus block Hold view, model minus block
====== ============================= =============================
8 fF   -0.25 to +0.32 ps             -0.25 to +0.24 ps
30 fF  -0.63 to +0.68 ps             -0.62 to +0.57 ps
====== ============================= =============================

On the same layout, ``make views-check-fault`` saw the read-back fail with ``ll0_rx_data[0]`` 5.00 ps optimistic in hold.

Each timing session takes 3 to 4 minutes and each block session of the read-back 1 to 3. The sessions of different modes and corners are independent, and ``make signoff`` runs three at a time: ``make views views-check views-check-fault -j3`` took 14 minutes on run 22's layout.

Outline and pins
----------------

The outline is an L of 234.01 um by 146.26 um whose northeast notch, 93.60 um wide and 65.82 um high, belongs to the link-layer block. No cell, wire or pin of the router lies in it.

============== =============================== ======= ======
Edge           Ports                           Layer   Pins
============== =============================== ======= ======
Notch, south   ``ll0``                         M5      282
Notch, west    ``ll1``                         M4      282
West           ``tw``                          M4      282
South, west    ``mc0``                         M5      282
South, east    ``mc1``                         M5      282
North          AHB, clocks, reset, scan, test  M5      123
============== =============================== ======= ======

The supply is fed from the chip grid through the router's M8 and M9 mesh, whose M9 straps are the ``VDD`` and ``VSS`` pins. Signals use M1 to M7.

Port budgets
------------

Each budget is counted from the mean clock arrival at the router's registers. A neighbour must drive each input so that it arrives within the budget after that edge, and may take the budget of the cycle to capture each output. Every input's minimum delay is 0.

====================================== ================
Ports                                  Budget (ps)
====================================== ================
``ll0``, ``ll1`` (link layer)          390
``mc0``, ``mc1`` (media controllers)   500
``tw`` (twin router)                   610
AHB-Lite, ``rst_n``, test pins         555
====================================== ================

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with 5 fF of load.

Clocks, test pins and reset
---------------------------

=========== ======================= =========================== ============================
Mode        Clock                   ``test_mode``, ``scan_en``  Port budgets
=========== ======================= =========================== ============================
``func``    ``clk``, 1.111 ns       0, 0                        as above
``shift``   ``scan_clk``, 10 ns     1, 1                        3,000 ps on every pin
=========== ======================= =========================== ============================

The two clocks never run together. The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 919 or 920 flip-flops each. The chain inverts, as the scan flip-flop has only an inverted output.

The router and its five neighbours are reset together. ``rst_n`` must be low for at least 21 cycles, and every linked block must be in reset at the same time before any of them leaves it. The interface specification gives the reset timing at the pins.

Power
-----

At the workload of the bench's run ``workload`` (mode ``func``, TT, ``clk`` at 1.112 ns), the block draws 91.5 mW, of which the ten macros take 70.1 mW with 2.0 mW added for each, the clock tree 7.7 mW and leakage 1.4 mW. The static drop at that power, fed at the 23 M9 straps of each rail, is 1.06% on ``VDD`` and 1.03% on ``VSS``, worst at (180.3, 75.3) um. That leaves the chip's grid 0.94% and 0.97% of the supply within the 2% limit per rail.

Flow for the next block
-----------------------

The technology set-up (``flow/platform.tcl``) is generated from the installed kit at build time and only narrows it: layer range, tracks, don't-use and Vt lists, and lists of clock-tree, hold, tie and filler cells. The hooks in ``flow/scripts`` find their objects by query (macros by master, ports by name patterns, clock nets by tracing), so a new block takes them as they are and sets its own values in ``flow/config.mk``.

=============================================== ===================================================================
Variables                                       What a new block sets
=============================================== ===================================================================
``DESIGN_NAME``, ``SDC_FILE``                   Its name and constraints
``FLOORPLAN_WIDTH``, ``FLOORPLAN_HEIGHT``,      The outline, the notch's shares of the bounding box, and the
``NOTCH_WIDTH_SHARE``, ``NOTCH_HEIGHT_SHARE``,  target the outline report sizes it for
``TARGET_UTILIZATION``, ``OUTLINE_ASPECT``
``BUFFER_MACRO``, ``MACRO_CHANNEL``,            Its macro, the channel between facing macros, and the halo
``MACRO_HALO_X``, ``MACRO_HALO_Y``
``TILE_PLACES``, ``PIN_EDGES``,                 Where each tile sits, and which ports go on which edge and layer
``PIN_ORDER_NORTH``, ``PIN_ORDER_PORT``         in which order
``SCAN_CHAINS``                                 The number of chains
``*_SETUP_MARGIN``, ``HOLD_SLACK_MARGIN``       Margins, measured again with ``make stage-margins`` on its layout
``flow/scripts/layer_rc.tcl``                   Layer values, measured again with ``make rc-correlation``
=============================================== ===================================================================

A late functional change goes in as revision 1 did. ``scripts/eco_patch.py`` compares the final netlist with the new RTL's synthesis, register by register, and writes the smallest patch at the points where the change enters (``eco/revision_1.patch``, 4 cells), which the equivalence checker proves. ``flow/revision_1.mk`` applies it to the final database in saved steps: patch, placement of the new cells beside their loads with every other cell locked, routing of the changed nets only, fill, and the flow's own ECO stage, followed by a check that nothing else moved or was rewired (``doc/revision_1_layout.rst``). A new revision copies the two revision make files and its own sign-off configuration with ``[frozen]``.

The hooks that a new block takes unchanged are the scan swap, stitch and order, the scan-enable tree, the tap and grid scripts, the clock tree with its macro clock hook, the global-route set-up, the ECO stage, the views and the measurements. The values of this block that they read (scan port names, grid strap sizes, the macro strap count) are set in ``flow/config.mk``, and the macro clock hook takes the number of macro clock pins from the macro's Liberty view. The view scripts still name the design ``fabric_router``. Everything that names the synthesis, place-and-route and equivalence tools is in ``tools/``.
