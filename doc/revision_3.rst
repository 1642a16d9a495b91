Revision 3
==========

Revision 3 mends two faults of the output units and is delivered as two parts: release 2.2 at 900 MHz and release 3.1 at 1 GHz. Both parts are laid out afresh from revision 3's synthesis on the L die of releases 2.0 to 3.0, with the same flow settings, spare-cell mix, pins and outline, so the chip can take either part's abstract in place of release 2.1's or 3.0's. ``INFO`` reads revision 3.

The mends
---------

========================================================= ==================================================================
Rule                                                      Revision 3
========================================================= ==================================================================
``P_tx_eop``, ``P_tx_vc`` and ``P_tx_data`` are 0 in      The internal reset clears the output unit's sideband stages and
every cycle in which ``P_tx_valid`` is 0 (interface       ``tx_data`` together with the select pipeline, so nothing granted
specification, network ports), reset cycles included      before the reset reaches the pins after it
A ``WEIGHT`` write while traffic flows takes effect at    The refill that follows a move to a VC reads a copy of the weights
that VC's next refill, and the deficit assertion holds    that is one cycle old, which is the value that the move's
                                                          single-slot test read, so a write applied between the two cannot
                                                          split the decision
========================================================= ==================================================================

The weight copy is 64 flops, held once in the switch for the five outputs. Both mends are selected by ``REVISION >= 3``, so the earlier revisions still build from the same files with their own revision file (``rtl/release_1_1``, ``rtl/release_2_0``, ``rtl/release_2_1``). Releases 1.1 to 3.0 therefore keep both faults. On them, ``P_tx_vc`` and ``P_tx_eop`` can carry the last grants for four cycles and ``P_tx_data`` the last slot for one cycle after ``P_tx_valid`` falls in a reset, and a ``WEIGHT`` write from above 1 to 1 or 0, applied on the edge that grants a VC's first slot after idle, breaks the output unit's deficit assertion.

On revision 3 both benches check the first rule in every cycle at every port, reset cycles included. On the earlier revisions they leave out cycles 3 to 6 after ``rst_n`` falls, where those revisions are known to break it. Two runs reproduce the faults (``tb/fabric_router_tb.sv``):

================== ==================================================================================================
Run                What it does
================== ==================================================================================================
``reset_sideband`` Random packets of 1 to 6 slots from every input to routed destinations, then ``rst_n`` low for 21
                   cycles in mid-traffic, six times, with the transmit fields checked in every cycle
``weight_edge``    A single slot on VC 2 after 20 idle cycles, with a ``WEIGHT[2]`` write applied on the edge that grants
                   it, on each output and for several old and new weights, then a DWRR check under backlog
================== ==================================================================================================

From revision 3 they run at the end of the ``reset`` and ``dwrr`` runs, since sign-off takes twelve runs of the main bench at most, and either can also be named alone (``tb/run_bench.sh main:weight_edge``). The benches are built with the design's assertions enabled, so ``weight_edge`` fails on revision 2 at the output unit's deficit assertion. ``make bench-revision-faults`` runs both on revision 2's design file and passes only when each is stopped by its own check, and CI runs it.

The parts
---------

======================= ========================================== ==========================================
                        Release 2.2                                Release 3.1
======================= ========================================== ==========================================
Clock ``clk`` at SS     1.111 ns (900 MHz)                         1.0 ns (1 GHz)
Limits                  ``signoff/fabric_router.limits.toml``      ``signoff/fabric_router_1g.limits.toml``
Sign-off configuration  ``signoff/fabric_router_2_2.toml``         ``signoff/fabric_router_3_1.toml``
Design file             ``design.json``                            ``designs/fabric_router_3_1.json``
Build                   ``make r22-final``, in ``build/r22``       ``make r31-final``, in ``build/r31``
Frozen against          release 3.0 (ports, pins, order, outline)  release 2.2 (ports, pins, order, outline)
Spare cells             ``runs/spares_2_2.csv``                    ``runs/spares_3_1.csv``
======================= ========================================== ==========================================

Both parts take the flow of release 3.0: every stage repairs at the part's period with SLVT among the cells that the repair may take, the stage margins are 70, 20 and 10 ps, and the scan enable tree is kept as built. The spare lists of both parts equal release 3.0's. Release 3.0's pins are release 2.1's, so both parts keep release 2.1's pins too.

``make signoff`` builds and signs off both parts from a clean checkout, one sign-off run at a time. ``make signoff-2.2`` builds release 3.0's layout first, where 2.2's frozen check starts, and ``make signoff-3.1`` builds release 2.2's. Each then runs sign-off beside the part's views and own measurements, the cell check on its final netlist and DEF among them.

Results
-------

Both parts were signed off with ``--record`` in clean clones (``runs/revision_3.rst``), release 2.2 in run 42 and release 3.1 in run 43, and their figures are the ``fabric_router-2.2`` and ``fabric_router-3.1`` rows of ``runs/signoff.csv``. Release 2.2 was given by a release run with ``--release`` on run 42's build (run 44, SIGNOFF PASS with 30 checks). Release 3.1 was given by one on run 43's build (run 45, SIGNOFF PASS with 30 checks).

============================== ============================= =============================
Figure                         Release 2.2 (run 42)          Release 3.1 (run 43)
============================== ============================= =============================
Sign-off                       SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks
Setup, SS, func                +37.0 ps                      +43.8 ps at 1.0 ns
Setup, TT and FF, func         +193.1 and +265.3 ps          +154.7 and +206.8 ps
Hold, SS / TT / FF, both modes +24.9 / +20.7 / +14.2 ps      +27.6 / +20.6 / +13.8 ps
Setup, shift, SS               +6.50 ns                      +6.61 ns
IR drop, VDD / VSS             0.86 / 1.12 %                 0.90 / 1.24 %
Power, TT workload             91.7 mW                       100.0 mW
Clock tree, leakage, macros    7.9, 1.43, 70.1 mW            9.0, 1.49, 75.5 mW
SLVT share, final netlist      2.7% (2,121 of 78,319)        8.5% (6,885 of 81,394)
Clock skew, SS                 25.6 ps                       24.4 ps
Path correlation at global     55 of 100 over 15 ps, worst   94 of 100 over 15 ps, worst
route                          39.4 ps                       44.5 ps
Throughput, latency            1 slot, 7 cycles              1 slot, 7 cycles
Abstract LEF                   release 3.0's, byte for byte  release 2.2's, byte for byte
============================== ============================= =============================

The path correlation misses its bar on both parts, as on every earlier layout, and stays listed in ``signoff/pending``. On release 3.1 the layer RC check also fails its own test of the measurement on M7 (the README lists it). Every other own measurement and each of its faults passed on both parts.

Earlier releases
----------------

The layout and ECO targets of releases 1.1 to 3.0 stay in the tree with their patches and scripts, outside CI and outside the build of revision 3: ``make final``, ``signoff-1.1``, the ``rev1-`` targets, ``signoff-rev1``, ``r2-final``, ``signoff-2.0``, the ``r21-`` targets, ``signoff-2.1``, ``r30-final``, ``signoff-3.0`` and the tables of release 3.0. They last ran in full at commit ``b4ede8b`` (runs 39 to 41), where they rebuilt the recorded final DEFs of releases 1.1 to 2.1 byte for byte. Release 3.0's layout is the one target among them that revision 3 uses, as release 2.2's frozen start, and with the mends switched off by its revision file it rebuilds to run 41's final DEF byte for byte (MD5 ``09723b47...``).
