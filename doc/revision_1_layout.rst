Revision 1 layout
=================

Revision 1 is a late functional change, and it is made as an ECO on release 1.1's final routed database rather than in a new layout. The change comes as a patch file, ``eco/revision_1.patch``, which lists new nets and cells, the pins to connect and the cells to remove. The layout stage in ``flow/revision_1.mk`` applies such a patch to ``6_final.odb`` of release 1.1, places and routes only what the patch changes, and then runs the flow's own ECO stage on the result to repair timing. Every cell and wire that the patch does not touch stays where it was, and so do the clock tree, the scan chains, the die, the ports and the rows.

Running the stage
-----------------

You build release 1.1 first (``make final``), then run the stage with the patch at its default place or with your own:

.. code-block:: sh

   make rev1-eco
   make rev1-eco REV1_PATCH=$PWD/tests/cases/eco_patch_buffers.patch

Each step saves its database in ``build/rev1/eco``, so that a step can be redone alone. A step is redone when the content of its inputs changes (release 1.1's database and constraints, the patch, the step's script or an earlier step), not their dates. The logs are in ``build/rev1/logs``.

============================ ===================== ==================================================================
Target                       Result                What it does
============================ ===================== ==================================================================
``rev1-eco-patch``           ``1_patch.odb``       Applies the patch with odb and joins the new cells' supply pins
``rev1-eco-place``           ``2_place.odb``       Takes the fillers out and places the new cells, every other cell locked
``rev1-eco-route``           ``3_route.odb``       Routes the nets whose pins changed, and only those
``rev1-eco-fill``            ``4_fill.odb``        Fills the rows again with the flow's fillers
``rev1-eco-repair``          ``5_repair.odb``      The flow's ECO stage (``flow/scripts/eco.tcl``), called as ``make eco`` calls it
``rev1-eco-check``           logs                  The check of ``4_fill`` and ``5_repair`` against release 1.1
``rev1-eco``                 all of the above      Steps 1 to 5 and the check
``rev1-eco-test``            ``build/rev1_test``   The stage on each test patch, in builds of their own
``rev1-eco-fault``           logs                  The check on deliberately wrong patches, where it must fail
============================ ===================== ==================================================================

``5_repair.sdc`` is a copy of release 1.1's ``6_final.sdc``, because the patch changes no constraint.

Patch file
----------

A patch holds one change a line, and ``#`` starts a comment:

======================================= =================================================================
Line                                    Meaning
======================================= =================================================================
``net NET_NAME``                        A new net
``cell INST_NAME MASTER``               A new cell, unplaced until step 2
``pin INST_NAME PIN NET_NAME``          Connects a pin of a new or existing cell, replacing its old connection
``drop INST_NAME``                      Removes an existing cell, disconnected first
======================================= =================================================================

Names are written as the final Verilog netlist writes them, without the escape. The database stores some hierarchical names with escaped brackets (``g_port\[4\]``), so each name is looked up as given and then in escaped form. A name found in neither form fails the step, as does a line that does not parse, a master outside the flow's cell lists (logic, tie, scan, hold and clock gate cells) or a supply pin on a ``pin`` line. The lines are applied in this order: new nets, new cells, pins, then drops. Nets that the drops leave without pins are removed.

Steps
-----

Step 1 leaves no new input open, and it fails on a touched net that has loads without exactly one driver. Its list of touched nets, ``1_patch_nets.txt``, is what step 3 routes again.

Step 2 starts each new cell at the centroid of the pins it connects to. A new cell that connects only to other new cells waits until they have a start, so a chain of new buffers is placed from its ends inwards. Every other placed cell is then set ``LOCKED`` for ``detailed_placement`` and set back to its former status after it. The step fails if any cell of the routed design moved or if ``check_placement`` finds a fault.

Step 3 opens an incremental global route, takes the wires off the touched nets with ``odb::dbWire_destroy``, closes it and routes in detail. The router can stop on a pin without access (DRT-1231) on a net that was not touched. The step then takes the wires off the nets of the cells it names and routes once more, as ``eco.tcl`` does. It fails on any routing or antenna violation, and on a touched net left without wires.

Step 4 runs ``filler_placement`` with the list in the platform's ``lists/filler.txt`` and ``global_connect``, then ``check_placement``.

Step 5 extracts the layout as sign-off does and repairs slew, capacitance, setup and hold where they miss. When nothing misses, it copies ``4_fill.odb`` through unchanged. Its report, with the slack before and after and the cells that it added, resized, removed or moved, is ``build/rev1/eco/repair/eco_report.txt``.

The check
---------

``flow/scripts/eco_patch_check.py`` compares the DEF of a result with the DEF of release 1.1, reading pin directions from the cell LEFs. It prints its progress and its counts on lines that begin with ``Patch check:``, and it ends with ``PASS`` or with one ``FAIL`` line for each finding and exit 1. It checks the following:

* Every ``pin`` line's pin is on its net, each new cell exists with its master (and is placed after step 2), and each dropped cell is gone. After step 5 a patched pin may instead reach its net through cells that the repair added, and a new cell may have the master that the repair gave it. The check names those cells.
* No cell of release 1.1 moved, changed master or was removed, except the dropped cells and the cells that the repair report lists, which the check names with their reason. Fillers are not counted.
* Every net has exactly the pins of release 1.1 with the patch's lines applied in order and the dropped cells' pins taken off, ports included. Only the nets that the repair touched may differ.
* Clock nets (``USE CLOCK``, or with a register's clock pin) keep exactly their pins. Scan nets (with an ``SI`` or ``SE`` pin) keep their scan pins, their driver and their ports, and may gain or lose other loads. A new net may reach no clock or scan pin.
* The wires of every net that neither the patch nor the repair touched are exactly those of release 1.1. The nets routed again are counted and listed, and they must stay under 1% of the design's nets (``--reroute-share``).
* The die, the rows and the ports are unchanged.

A missing or unreadable file, or a patch line that does not parse, fails the check.

Test patches
------------

The test patches and the wrong patches are in ``tests/cases``. ``make rev1-eco-test`` runs the whole stage on each test patch. ``make rev1-eco-fault`` runs the apply and the check on each wrong one, and the stage up to step 5 on the overload, and passes only where each fails with the message given here.

=============================== ====== ===================================================================
Patch                           Kind   Contents, and the message expected
=============================== ====== ===================================================================
``eco_patch_buffers``           test   Two buffers in front of a register's D pin, an AND gate with both inputs on one net in front of another load, and a hold buffer dropped
``eco_patch_hold_drop``         test   The delay cell in front of an input register's D pin dropped, which the repair must mend
``eco_patch_setup_delay``       test   A delay cell in front of the worst setup endpoint, which the repair must mend
``eco_patch_setup_overload``    fault  Three delay cells there, 200 ps late, which the repair cannot mend: ``ECO: FAIL the repairs left setup``
``eco_patch_clock_pin``         fault  A register's clock pin moved behind a new buffer: ``clock net clknet_leaf_307__016533_ has other pins``
``eco_patch_pin_conflict``      fault  A later line takes a pin back to its old net: ``is not on net eco1_net_1``
``eco_patch_scan_pin``          fault  A scan input moved behind a new buffer: ``scan net _011015_ has other scan pins``
``eco_patch_gate_left_out``     fault  The buffers patch without its gate, checked on the buffers layout: ``net eco1_net_3 routed again, and neither the patch nor the repair names it``
=============================== ====== ===================================================================

The figures of these runs are in ``runs/revision_1_eco.rst``.
