Release 2.1's sign-off, run 36
==============================

Run 36 is ``make signoff-2.1 SIGNOFF_ARGS=--record`` of commit ``77ea436`` from a clean checkout, with 8 threads, started at 19:56 and ended at 22:07 (UTC, on the day of the run). It built release 2.0 from synthesis to GDS (final DEF SHA-256 ``ad073c2634ba...``, run 30's), synthesized revision 2, regenerated ``eco/revision_2.patch`` and ``runs/spares_2_1.csv`` identically, proved the patch, saw its faults fail, ran the metal-only stage and its faults, compared the abstract LEF with release 2.0's (identical), and ran ``signoff run signoff/fabric_router_2_1.toml --record`` beside the views, the picture, the scan shift and clock reports and their faults. Release 2.1's final DEF has SHA-256 ``36adc5a6361c...``, that of run 35's build. The sign-off run took 99 minutes, most of it the one-thread timing audit of the last four checks, part of which shared the machine with a CI run. These are its verdict lines, in the order in which the checks ended:

::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  macros       7 of 7 items passed, 238 s
   PASS  bench        16 of 16 items passed, 306 s
   PASS  crossings    2 of 2 items passed, 319 s
   PASS  coverage     3 of 3 items passed, 474 s
   PASS  frozen       15 of 15 items passed, 569 s
   PASS  equiv        6 of 6 items passed, 626 s
   PASS  parasitics   3 of 3 items passed, 658 s
   PASS  electrical   13 of 13 items passed, 661 s
   PASS  slack        36 of 36 items passed, 691 s
   PASS  corners      11 of 11 items passed, 698 s
   PASS  lvs          7 of 7 items passed, 869 s
   PASS  routing      6 of 6 items passed, 1236 s
   PASS  gatesim      24 of 24 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  power        3 of 3 items passed, 1678 s
   PASS  rtl          7 of 7 items passed, 1809 s
   PASS  ir           2 of 2 items passed, 1875 s
   PASS  exceptions   3 of 3 items passed, 5946 s
   PASS  clocks       10 of 10 items passed, 5947 s
   PASS  constrained  19 of 19 items passed, 5948 s
   PASS  sdc          21 of 21 items passed, 5950 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fabric_router-2.1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check against release 2.0's final DEF passed every item with 0 changes: ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers``, ``clock_tree`` and the layers V5, M6, V6, M7, V7, M8, V8, M9 and V9. Its figures are 0 cells added, removed, resized and moved, and 59 nets routed again, as the stage's own check counts them. The equiv check paired revision 2's lock register with ``spare_c29_sdfh_0`` by itself.

========================== =============== =============== =================================
Figure                     Release 2.1     Release 2.0     Target
========================== =============== =============== =================================
Setup, func SS             +30.7 ps        +30.9 ps        at least 0
Hold, func SS / TT / FF    +16.4 / +13.8 / +16.4 / +13.8 /  at least 0
                           +12.3 ps        +12.3 ps
Hold, shift SS / TT / FF   +16.4 / +13.8 / the same        at least 0
                           +12.3 ps
Setup, shift SS            +6.48 ns        +6.48 ns        at least 0
IR drop VDD / VSS          0.97 / 1.18 %   0.97 / 1.18 %   at most 2 % each
Power (TT, workload)       91.51 mW        91.51 mW        recorded
Throughput, latency        1 slot, 7 cycles 1 slot, 7 cycles at least 1, at most 7
Timed endpoints            63,516          63,512          recorded
========================== =============== =============== =================================

The lock register's inputs, which release 2.0 tied low, are timed endpoints now. Worst paths through the 23 spares in use, from ``scripts/worst_paths.tcl`` on sign-off's parasitics (``build/r21/worst_paths/*_through.rpt``):

::

   func SS setup   +135.6 ps  rst_n -> _068953_ (INV) -> spare_c34_or2_0 -> _107932_ (OR3) -> _107933_ -> _107934_
                              -> hold8122 -> hold8123 -> u_ahb_regs.ready D
   func SS setup   +198.0 ps  ahb_hwdata[0] -> input691 -> rebuffer6775 -> rebuffer2436 -> rebuffer6782
                              -> spare_c29_aoi21_0 -> spare_c29_nor2_0 -> spare_c29_sdfh_0 D (the lock register)
   func FF hold    +21.3 ps   spare_c29_sdfh_0 QN -> g_port[4].u_admission.class_applied[2][0] SI (the new scan link)

``scripts/worst_paths.tcl`` of commit ``77ea436`` printed these slacks in its log 10^12 times too large, because it scaled the path's slack as if it were in seconds; the report files have them right, and the script is mended in commit ``fdbc4f5``.
