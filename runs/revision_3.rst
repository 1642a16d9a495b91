Revision 3: runs 42 and 43
==========================

Revision 3 was laid out twice from its own synthesis, as release 2.2 at 1.111 ns and as release 3.1 at 1.0 ns, each with the flow of release 3.0 (``make r22-final``, ``make r31-final``, 8 threads). Both reached GDS in the first run with no change to the flow's settings.

Layouts
-------

=========================== ======================= =======================
Figure                      Release 2.2             Release 3.1
=========================== ======================= =======================
Synthesized cells           65,602                  67,034
Registers                   14,771                  14,771
Start utilization of the L  50.2%                   50.7%
Setup after the tree (flow) +34.2 ps                +28.6 ps
Overflow at global route    0, 23.98% of tracks     0, 24.30% of tracks
Setup, SS (flow)            +36.5 ps                +43.7 ps
Hold, FF (flow)             +14.2 ps                +12.3 ps
ECO stage                   nothing to change       nothing to change
=========================== ======================= =======================

The 64 more registers than revision 2's 14,707 are the switch's copy of the weights. The spare cells are release 3.0's 714 in 42 clusters with 210 tie cells, and both lists equal ``spares_3_0.csv``. Sign-off's slack, electrical and frozen checks, run alone on each build with an output folder of their own, passed: setup +37.0 ps and hold +14.2 ps on release 2.2, +43.8 ps and +13.8 ps on release 3.1, and 4 of 4 frozen items on each.

The cell lists were split by role after these layouts (``flow/platform.tcl``), which changes the technology set-up's key, so every stage ran again. Both final DEFs came out the same byte for byte, and so did release 3.0's, which is release 2.2's frozen start. A clean clone gave the same three DEFs.

On release 2.2's placed design, CI's floorplan check failed: "the chains hold 14771 of 14813 scan flops". The 42 spare flops are scan flops by their master but stay off the chains by design. The check now counts them apart and still fails on the spoiled copy. CI's early sign-off passed on the placed DEF (lock, placement, exceptions, constrained and sdc).

The bench
---------

The first CI run on revision 3 failed sign-off's design check with "bench/runs: 14 runs (at most 12)", after the two runs of the mended faults had been added to the twelve. They now follow the ``reset`` and ``dwrr`` runs from revision 3 on. The same run's mutants check found a new survivor: "rtl/rtr_switch.sv:60: u_switch.weight_last[40] stuck at 0", bit 0 of VC 5's delayed weight. The bench used weights 1 and 4 on VC 5, which read the same with that bit lost. ``weight_edge`` now gives VC 5 weight 3 after a new weight of 1 or 0, and the mutants check on release 2.2's configuration then caught 28 of 30 (93.3%), with the two survivors that earlier revisions had too.

Sign-off
--------

Run 42 is ``make signoff-2.2 SIGNOFF_ARGS=--record`` and run 43 ``make signoff-3.1 SIGNOFF_ARGS=--record``, one after the other, of commit ``75b8344`` in a clean clone whose layouts had been built there at ``3847364`` with the same stage keys. Each gave **SIGNOFF PASS** with 29 checks, the lock and the frozen check included (``signoff_2_2.rst``, ``signoff_3_1.rst``). Sign-off took 64 minutes for release 2.2 and 92 minutes for release 3.1, most of the difference in the one-thread timing audit.

======================== =========================== ===========================
Figure                   Release 2.2                 Release 3.1
======================== =========================== ===========================
Setup, SS, func          +37.0 ps at 1.111 ns        +43.8 ps at 1.0 ns
Hold, FF                 +14.2 ps                    +13.8 ps
IR drop, VDD / VSS       0.86 / 1.12 %               0.90 / 1.24 %
Power, TT workload       91.7 mW                     100.0 mW
SLVT, final netlist      2.7%                        8.5%
Clock skew, SS           25.6 ps                     24.4 ps
Stage margins, largest   53.3, 4.5, -3.8 ps          6.1, 2.3, -6.0 ps
loss
======================== =========================== ===========================

Both make calls failed on the project's own RC check, for different reasons. On release 2.2 the layer step passed (within 1.4% on M2 to M7) and the path step failed on the listed path correlation, 55 of the 100 worst paths over 15 ps, worst 39.4 ps. On release 3.1 the layer step failed its own test of the measurement:

::

   RC layers: FAIL M7 differs between the even/odd halves by +2.9% in C and -0.0% in R

The measured M7 value is within 1.7% of the flow's, and every layer within 1.7%, so the 5% bar is met, but the test holds the two halves of each layer's nets, split by name, to 2.5%. M7 carries 2,113 nets on release 3.1, and the other layers' halves agree to 0.2%. The failure is listed in the README.

Run 46 traced its cause to chance. The layer step now writes each net's share of each layer (``layer_nets.csv``), and ``scripts/rc_split.py`` (``make r31-rc-split``, ``make r22-rc-split``) reports for each layer the spread between nets and the spread of 1,000 random halves, with a fixed seed. Run 46 ran ``rc-correlation`` again on the builds of runs 42 and 43 (the tree of commit ``f500f60``, which adds them), and then the statistics. The layer step gave the same figures as before on both, so it failed again on release 3.1 and that call ended before its path step; release 2.2's path step gave 55 of 100 over 15 ps and 39.4 ps again. On M7 these were:

::

   RC split: M7 2113 nets (822 effective), 26363 um, C 0.1384 fF/um with a length-weighted spread of 24.2% between nets; by name C +2.93% R -0.01%; random halves C sd 1.66%, 12.9% of 1000 beyond 2.5%
   RC split: M7 strongest pulls on the split by name: ll1_tx_data[9] 40.4 um at 0.265 fF/um (even, +5.10 fF), ll1_tx_data[113] 51.2 um at 0.232 fF/um (odd, -4.80 fF), ll1_tx_data[34] 37.0 um at 0.264 fF/um (odd, -4.66 fF), ll1_tx_data[90] 52.3 um at 0.218 fF/um (odd, -4.15 fF), scan_out[13] 66.3 um at 0.198 fF/um (even, +3.95 fF)

Release 2.2's M7 is alike (2,197 nets, 876 effective, 25.6% between nets, random halves 1.49% with 10.4% beyond 2.5%), and its split by name gave -0.7%. M2 to M5 hold thousands of effective nets, and no random half of them misses 2.5%; M6 misses it in 0.5 and 1.1% of halves. M7's few long nets, with capacitance per length from 0.08 fF/um on lone wires to 0.27 on output buses in bundles, make the halves differ by chance, and release 3.1's split by name, at 1.8 standard deviations, is within that spread. The test's fixed bar is too tight for a layer with so few nets, and it is kept as it is, so the miss stays listed. Since the layer step stopped the target, the path step was run on the same build with ``make -i r31-rc-correlation``: 94 of the 100 worst paths over 15 ps, worst 44.5 ps, against 66 and 27.6 ps on release 3.0. It is listed in ``signoff/pending``.

Every other own measurement and each fault passed on both parts: the cell check on the final netlist and DEF, the stage margins, the clock report, the scan shift through 14,771 flops, the views read back within 0.00 ps, the spares at five stages, the ECO stage on a spoiled copy and the router's markers. The abstract LEFs of releases 3.0, 2.2 and 3.1 are identical. A CI run of ``75b8344`` passed 17 of 17 steps in 35 minutes beside run 42.
