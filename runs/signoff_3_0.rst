Release 3.0's sign-off, run 41
==============================

Run 41 is ``make signoff-3.0 SIGNOFF_ARGS=--record`` of commit ``6b41ff8`` from a clean checkout, with 8 threads, started at 02:25 (UTC, on the day of the run). It built release 2.0 from synthesis to GDS (final DEF SHA-256 ``ad073c2634ba...``), ran release 2.1's metal-only stage (``36adc5a6361c...``), built release 3.0 at 1.0 ns (MD5 ``09723b47...``), compared the abstract LEF with release 2.1's (identical), and ran ``signoff run signoff/fabric_router_1g.toml --record`` beside the views, pictures, own measurements and their faults. Sign-off took 168 minutes, most of it the one-thread timing audit of the last four checks. These are its verdict lines, in the order in which the checks ended:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 73 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  macros       7 of 7 items passed, 241 s
   PASS  crossings    2 of 2 items passed, 381 s
   PASS  bench        16 of 16 items passed, 514 s
   PASS  frozen       4 of 4 items passed, 602 s
   PASS  coverage     3 of 3 items passed, 609 s
   PASS  equiv        6 of 6 items passed, 680 s
   PASS  lvs          7 of 7 items passed, 866 s
   PASS  electrical   13 of 13 items passed, 1157 s
   PASS  parasitics   3 of 3 items passed, 1168 s
   PASS  slack        36 of 36 items passed, 1175 s
   PASS  corners      11 of 11 items passed, 1176 s
   PASS  gatesim      24 of 24 items passed, 1551 s
   PASS  routing      6 of 6 items passed, 1689 s
   PASS  drc          3 of 3 items passed, 1823 s
   PASS  mutants      2 of 2 items passed, 1884 s
   PASS  power        3 of 3 items passed, 1963 s
   PASS  rtl          7 of 7 items passed, 2020 s
   PASS  ir           2 of 2 items passed, 2154 s
   PASS  exceptions   3 of 3 items passed, 10344 s
   PASS  constrained  19 of 19 items passed, 10352 s
   PASS  clocks       10 of 10 items passed, 10352 s
   PASS  sdc          21 of 21 items passed, 10354 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fabric_router-3.0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check against release 2.1's final DEF passed ``ports``, ``pins``, ``pin_order`` and ``outline`` with 0 changes. The electrical check, which failed in run 40 on the scan enable's port net, passed 13 of 13 items.

=============================== ======================== ========================= ========================
Figure                          Release 3.0              Release 2.1               Target
=============================== ======================== ========================= ========================
Clock ``clk``                   1.0 ns                   1.111 ns                  the grade's limits
Setup, func SS / TT / FF        +42.7 / +146.4 / +201.9  +30.7 / +180.4 / +254.6   at least 0
                                ps                       ps
Hold, SS / TT / FF, both modes  +29.9 / +19.3 / +13.2 ps +16.4 / +13.8 / +12.3 ps  at least 0
Setup, shift SS                 +6.60 ns                 +6.48 ns                  at least 0
IR drop VDD / VSS               0.98 / 1.16 %            0.97 / 1.18 %             at most 2 % each
Power (TT, workload)            99.59 mW                 91.51 mW                  recorded
Clock tree, leakage, macros     8.56, 1.51, 75.58 mW     7.71, 1.43, 70.07 mW      recorded
Throughput, latency             1 slot, 7 cycles         1 slot, 7 cycles          at least 1, at most 7
Timed endpoints                 63,516                   63,516                    recorded
Cell area                       12,289.6 um2             12,162.7 um2              recorded
=============================== ======================== ========================= ========================
