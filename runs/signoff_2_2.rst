Release 2.2's sign-off, run 42
==============================

Run 42 is ``make signoff-2.2 SIGNOFF_ARGS=--record`` of commit ``75b8344`` in a clean clone, with 8 threads, started at 15:17 (UTC, on the day of the run). Its layouts had been built in that clone at commit ``3847364``, whose stage keys are the same, and equal the main build's byte for byte: release 3.0's final DEF, which is the frozen check's start, and release 2.2's. It compared the abstract LEF with release 3.0's (identical) and ran ``signoff run signoff/fabric_router_2_2.toml --record`` beside the views, pictures, own measurements and their faults. Sign-off took 64 minutes. These are its verdict lines, in the order in which the checks ended:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  macros       7 of 7 items passed, 143 s
   PASS  bench        16 of 16 items passed, 189 s
   PASS  crossings    2 of 2 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  frozen       4 of 4 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  parasitics   3 of 3 items passed, 371 s
   PASS  electrical   13 of 13 items passed, 372 s
   PASS  corners      11 of 11 items passed, 384 s
   PASS  slack        36 of 36 items passed, 386 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  routing      6 of 6 items passed, 672 s
   PASS  gatesim      24 of 24 items passed, 809 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  rtl          7 of 7 items passed, 967 s
   PASS  mutants      2 of 2 items passed, 985 s
   PASS  power        3 of 3 items passed, 1017 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  exceptions   3 of 3 items passed, 3418 s
   PASS  clocks       10 of 10 items passed, 3419 s
   PASS  constrained  19 of 19 items passed, 3419 s
   PASS  sdc          21 of 21 items passed, 3420 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fabric_router-2.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against release 3.0's final DEF passed ``ports``, ``pins``, ``pin_order`` and ``outline`` with 0 changes. The mutants check caught 28 of 30 over all modules and 20 of 20 in control logic, with the two survivors of the earlier revisions.

=============================== ========================= ========================= ========================
Figure                          Release 2.2               Release 2.1 (run 36)      Target
=============================== ========================= ========================= ========================
Clock ``clk``                   1.111 ns                  1.111 ns                  the 900 MHz limits
Setup, func SS / TT / FF        +37.0 / +193.1 / +265.3   +30.7 / +180.4 / +254.6   at least 0
                                ps                        ps
Hold, SS / TT / FF, both modes  +24.9 / +20.7 / +14.2 ps  +16.4 / +13.8 / +12.3 ps  at least 0
Setup, shift SS                 +6.50 ns                  +6.48 ns                  at least 0
IR drop VDD / VSS               0.86 / 1.12 %             0.97 / 1.18 %             at most 2 % each
Power (TT, workload)            91.73 mW                  91.51 mW                  recorded
Clock tree, leakage, macros     7.88, 1.43, 70.08 mW      7.71, 1.43, 70.07 mW      recorded
Throughput, latency             1 slot, 7 cycles          1 slot, 7 cycles          at least 1, at most 7
Timed endpoints                 63,772                    63,516                    recorded
Cell area                       12,243.0 um2              12,162.7 um2              recorded
=============================== ========================= ========================= ========================

The make call ended with "failed: rc-correlation", on the path correlation at global route (55 of the 100 worst paths over 15 ps, worst 39.4 ps), which stays listed in ``signoff/pending``. Every other own check and each of their faults passed: the cell check on the final netlist (SLVT 2.7%, 2,121 of 78,319) and DEF, per-layer R and C within 1.4% on M2 to M7, the stage margins (largest losses 53.3, 4.5 and -3.8 ps against 70, 20 and 10 ps), clock skew 25.6 ps at SS, the scan shift through 14,771 flops in 16 chains, the views read back within 0.00 ps, the spares at every stage, the ECO stage on a spoiled copy and the router's markers.
