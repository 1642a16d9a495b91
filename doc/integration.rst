Integration notes
=================

These notes are for the chip team that places the router and for the next block that takes over its flow. They give the views that the block hands over, how it connects, its power, and what a new block changes in the flow. Figures come from layout run 21, the one-piece ``make signoff`` of commit ``df1ae92``, unless they name another run. The wire models, stage margins and correlation figures are in ``flow_note.rst``.

Views
-----

``make views`` writes the hand-off views from the final routed database into ``build/flow/handoff``, and ``make views-check`` reads each one back in a fresh session. ``make signoff`` runs both.

======================================= ==========================================================================
File                                    Contents
======================================= ==========================================================================
``fabric_router.gds``                   The block merged with the kit's cells. The kit has no GDS for ``fakeregfile_128x64``, so its ten instances stay black boxes that you fill.
``fabric_router.def``                   The routed layout. Its ``DIEAREA`` is the bounding box, and a placement blockage covers the notch.
``fabric_router.lef``                   Abstract: SIZE of the bounding box, the L as an ``OVERLAP`` polygon, obstructions only inside the L, every pin on its edge
``fabric_router.v``                     Routed netlist with the scan chains stitched
``fabric_router_{SS,TT,FF}.spef``       Sign-off's extraction, which the flow runs, with the kit's single rules file, the same file at each corner
``fabric_router_{func,shift}.sdc``      Stand-alone constraints of each mode, every port budget a number
``fabric_router_{SS,TT,FF}.lib``        Timing model of mode ``func`` at each corner, written one corner a session
======================================= ==========================================================================

The Liberty views rest on the macro's typical-only view, so each one says in its title that it is an estimate. They hold no derates: apply your own 5% OCV to the block's cell. Your technology LEF must define an ``OVERLAP`` layer, or the outline is dropped when the abstract is read.

The read-back reads the abstract together with the technology and the final DEF, and finds the same 1,535 pins with the same 1,579 shapes in both, and no shape in the notch on any layer. It then times 36 port paths against each Liberty view at its corner. Without derates, the models give the same input setup and hold as the block's own timing, output setup within 6 ps, and output hold up to 32 ps optimistic at SS and 16 ps at FF (54 and 29 ps with derates), because each clock-to-output arc has a single table. Check hold at the outputs with flat timing, using the netlist and the SPEF. ``ahb_hrdata[31:16]`` are constant 0 and have no arc. Shift mode has no Liberty view.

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

At the workload of the bench's run ``workload`` (mode ``func``, TT, ``clk`` at 1.112 ns), the block draws 91.6 mW, of which the ten macros take 70.1 mW with 2.0 mW added for each, the clock tree 7.8 mW and leakage 1.4 mW. The static drop at that power, fed at the 23 M9 straps of each rail, is 0.91% on ``VDD`` and 0.79% on ``VSS``, worst near the ``ll0`` tile. That leaves the chip's grid 1.09% and 1.21% of the supply within the 2% limit per rail.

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

The hooks that a new block takes unchanged are the scan swap, stitch and order, the scan-enable tree, the tap and grid scripts, the clock tree with its macro clock hook, the global-route set-up, the ECO stage, the views and the measurements. The values of this block that they read (scan port names, grid strap sizes, the macro strap count) are set in ``flow/config.mk``, and the macro clock hook takes the number of macro clock pins from the macro's Liberty view. The view scripts still name the design ``fabric_router``. Everything that names the synthesis, place-and-route and equivalence tools is in ``tools/``.
