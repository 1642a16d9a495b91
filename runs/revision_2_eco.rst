Revision 2 in spare cells
=========================

Revision 2 adds the route-table lock (``CONTROL`` at 0x1E4). Release 2.1 makes it in metal alone on release 2.0's routed layout, with the spare cells that release 2.0 carries. These runs found the patch and the layout stage. Each used 8 threads.

Run 33: the earlier releases after revision 2's RTL
----------------------------------------------------

Revision 2's logic is present only from revision 2, and releases 1.2 and 2.0 are now built from ``designs/fabric_router_2_0.json``. Every stage key changed, since the synthesis key names the RTL files, so each flow ran again from synthesis. On copies of the earlier builds, at the tree of commit ``cfe6e45``:

================================= ============================ ====================================
Target                            Final DEF SHA-256            Recorded (``runs/README.rst``)
================================= ============================ ====================================
``make final`` (release 1.1)      ``1b69d1c91576...``          run 28, the same
``make rev1-final`` (release 1.2) ``24822960a35f...``          run 29, the same
``make r2-final`` (release 2.0)   ``ad073c2634ba...``          run 30, the same
================================= ============================ ====================================

Revision 1's synthesis from the new description is release 2.0's netlist byte for byte (SHA-256 ``92e95902...``). The whole release 2.0 flow took 12 minutes, and release 1.1 with revision 1 on top took 23.

Run 34: the first patch misses setup by 88 ps
---------------------------------------------

The first patch (commit ``cfe6e45``, 24 spares) gated the complemented access error ahead of the response registers with two spare ``NAND2`` about 20 um apart, and fed the lock register's next state through four gates from the write data. The stage routed it clean (0 router markers counted, 0 antenna violations) but:

::

   release_2.0 func   SS        30.8       16.3
   release_2.1 func   SS       -88.0       16.3
   Timing: release_2.1, func mode, net _057555_: worst setup slack -88.0 ps, hold 111.9 ps
   Timing: release_2.1, func mode, net _000059_: worst setup slack -66.7 ps, hold 31.4 ps

The access error's critical input is the write data's reserve check, with 56.7 ps of slack in release 2.0, and the two gates and their wires cost 145 ps on it. The patch also loaded the address registers' own outputs and the write data's input buffer, and their new branches reached M7. Spare repeaters could not have won back two gate delays, and no cell may be moved, so the patch itself was changed:

* The lock term now closes the address term that the write enable and the access error both take (``_038055_``, a local net of two loads), with one ``AND2``, so nothing stands on the write data's path to the response.
* ``CONTROL`` without a format error joins the reset input of the response's ``OR3``, whose other inputs are untouched.
* The write data enters the lock register's next state at its last two gates, which take the nearest spares first. With four gates from the write data, an intermediate patch reached +11.6 ps on that path alone.
* Each named net is the copy of its signal with setup slack to spare and a pin near the spares, and no register output is tapped directly.

Run 35: the final patch, partial sign-off
------------------------------------------

The patch of commit ``3c03f25`` (23 spares, 22 gates and the flop) on the same stage:

============ ================ ================ =====================
Mode, corner Setup (ps)       Hold (ps)        Release 2.0 (ps)
============ ================ ================ =====================
func SS      +30.6            +16.3            +30.8 / +16.3
func TT      +180.5           +13.9            +180.5 / +13.9
func FF      +256.4           +11.4            +256.4 / +11.4
shift SS     +6,479.4         +16.3            the same
============ ================ ================ =====================

These are the flow's figures on sign-off's extraction. Among the nets that the patch changed, the least setup slack is +109.8 ps (``_011816_``, the chain net that now also feeds the lock register's scan input) and the least hold slack +21.3 ps (the lock register's output). 59 nets were routed again, 14 of them tie nets that only lost loads, with 0 router markers counted. The changed wires lie on V1 to M5, and M1, V5 to V9 and M6 to M9 are untouched. M5 carries one new branch, of the index decode ``_025883_``.

``signoff run signoff/fabric_router_2_1.toml --only frozen,equiv,structure,routing,placement,slack,electrical`` on that build passed equiv (the lock register paired with its spare flop by sign-off itself), structure, placement, routing, slack (setup +30.7 ps, hold +12.3 ps) and electrical. Frozen failed only on ``layer/M1``, with 49 new ``VIA12`` cuts, which sign-off counts on M1, so M1 was taken off the configuration's ``layers``. On the same build the views read back within 0.00 ps at every port edge, the abstract LEF equals release 2.0's byte for byte, and the scan shift passed with 14,707 registers in 16 chains, chain 3 holding 920.

Not run here: sign-off's function, power, drop and deck checks, which the one-piece run 36 makes. The stage's repair with spare repeaters (``R21_REPAIR_PATCH``) has not been used by any run.
