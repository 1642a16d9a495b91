Release 3.1's sign-off, run 43
==============================

Run 43 is ``make signoff-3.1 SIGNOFF_ARGS=--record`` of commit ``75b8344`` in the clean clone of run 42, with 8 threads, started at 16:22 (UTC, on the day of the run), right after run 42. Its layouts had been built in that clone at commit ``3847364``, whose stage keys are the same, and equal the main build's byte for byte: release 2.2's final DEF, which is the frozen check's start, and release 3.1's. It compared the abstract LEF with release 2.2's (identical) and ran ``signoff run signoff/fabric_router_3_1.toml --record`` beside the views, pictures, own measurements and their faults. Sign-off took 92 minutes. These are its verdict lines, in the order in which the checks ended:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  macros       7 of 7 items passed, 132 s
   PASS  bench        16 of 16 items passed, 164 s
   PASS  crossings    2 of 2 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  frozen       4 of 4 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  electrical   13 of 13 items passed, 369 s
   PASS  corners      11 of 11 items passed, 378 s
   PASS  slack        36 of 36 items passed, 379 s
   PASS  lvs          7 of 7 items passed, 439 s
   PASS  routing      6 of 6 items passed, 599 s
   PASS  gatesim      24 of 24 items passed, 644 s
   PASS  drc          3 of 3 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 841 s
   PASS  power        3 of 3 items passed, 859 s
   PASS  rtl          7 of 7 items passed, 867 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  exceptions   3 of 3 items passed, 5110 s
   PASS  clocks       10 of 10 items passed, 5111 s
   PASS  constrained  19 of 19 items passed, 5111 s
   PASS  sdc          21 of 21 items passed, 5113 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fabric_router-3.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against release 2.2's final DEF passed ``ports``, ``pins``, ``pin_order`` and ``outline`` with 0 changes. The mutants check caught 28 of 30 over all modules and 20 of 20 in control logic, with the two survivors of the earlier revisions.

=============================== ========================= ========================= ========================
Figure                          Release 3.1               Release 3.0 (run 41)      Target
=============================== ========================= ========================= ========================
Clock ``clk``                   1.0 ns                    1.0 ns                    the 1 GHz limits
Setup, func SS / TT / FF        +43.8 / +154.7 / +206.8   +42.7 / +146.4 / +201.9   at least 0
                                ps                        ps
Hold, SS / TT / FF, both modes  +27.6 / +20.6 / +13.8 ps  +29.9 / +19.3 / +13.2 ps  at least 0
Setup, shift SS                 +6.61 ns                  +6.60 ns                  at least 0
IR drop VDD / VSS               0.90 / 1.24 %             0.98 / 1.16 %             at most 2 % each
Power (TT, workload)            99.95 mW                  99.59 mW                  recorded
Clock tree, leakage, macros     8.96, 1.49, 75.55 mW      8.56, 1.51, 75.58 mW      recorded
Throughput, latency             1 slot, 7 cycles          1 slot, 7 cycles          at least 1, at most 7
Timed endpoints                 63,772                    63,516                    recorded
Cell area                       12,468.4 um2              12,289.6 um2              recorded
=============================== ========================= ========================= ========================

The make call ended with "failed: rc-correlation", whose layer step failed its own test of the measurement on M7 and stopped the target before the path step (``revision_3.rst``). Every other own check and each of their faults passed: the cell check on the final netlist (SLVT 8.5%, 6,885 of 81,394) and DEF, the stage margins (largest losses 6.1, 2.3 and -6.0 ps against 70, 20 and 10 ps), clock skew 24.4 ps at SS, the scan shift through 14,771 flops in 16 chains, the views read back within 0.00 ps, the spares at every stage, the ECO stage on a spoiled copy and the router's markers.
