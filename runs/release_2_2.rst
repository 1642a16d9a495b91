Release 2.2's release run, run 44
=================================

Run 44 is ``signoff run signoff/fabric_router_2_2.toml --release --out build/signoff/release-2.2`` on commit ``7740f9c`` in the clone of runs 42 and 43, with run 42's build, started at 17:55 (UTC, on the day of the run) beside a CI run. It gave **SIGNOFF PASS** with 30 checks, the lock, frozen and record checks included, and its record check passed 16 of 16 items against run 42's rows of ``signoff.csv``. Release 2.2 is therefore given. These are its verdict lines:

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  macros       7 of 7 items passed, 136 s
   PASS  bench        16 of 16 items passed, 142 s
   PASS  crossings    2 of 2 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  frozen       4 of 4 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 346 s
   PASS  electrical   13 of 13 items passed, 347 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  corners      11 of 11 items passed, 357 s
   PASS  coverage     3 of 3 items passed, 360 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  routing      6 of 6 items passed, 707 s
   PASS  gatesim      24 of 24 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 827 s
   PASS  drc          3 of 3 items passed, 847 s
   PASS  power        3 of 3 items passed, 858 s
   PASS  rtl          7 of 7 items passed, 946 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  exceptions   3 of 3 items passed, 3917 s
   PASS  clocks       10 of 10 items passed, 3918 s
   PASS  constrained  19 of 19 items passed, 3918 s
   PASS  sdc          21 of 21 items passed, 3919 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fabric_router-2.2: 30 passed; not applicable: antenna, rebuilt, levels, faults
