Release 3.1's release run, run 45
=================================

Run 45 is ``signoff run signoff/fabric_router_3_1.toml --release --out build/signoff/release-3.1`` on commit ``bcfc728`` in a clean clone, with run 43's build, started at 20:19 (UTC, on the day of the run) beside a CI run. It took 91 minutes. It gave **SIGNOFF PASS** with 30 checks, the lock, frozen (against release 2.2's final DEF) and record checks included, and its record check passed 16 of 16 items against run 43's rows of ``signoff.csv``. Release 3.1 is therefore given. These are its verdict lines:

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  macros       7 of 7 items passed, 133 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  crossings    2 of 2 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  frozen       4 of 4 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  parasitics   3 of 3 items passed, 338 s
   PASS  electrical   13 of 13 items passed, 339 s
   PASS  slack        36 of 36 items passed, 349 s
   PASS  corners      11 of 11 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 404 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 742 s
   PASS  drc          3 of 3 items passed, 774 s
   PASS  rtl          7 of 7 items passed, 800 s
   PASS  power        3 of 3 items passed, 828 s
   PASS  ir           2 of 2 items passed, 955 s
   PASS  exceptions   3 of 3 items passed, 5447 s
   PASS  clocks       10 of 10 items passed, 5448 s
   PASS  constrained  19 of 19 items passed, 5448 s
   PASS  sdc          21 of 21 items passed, 5450 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fabric_router-3.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
