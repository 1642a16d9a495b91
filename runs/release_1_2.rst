Release 1.2
===========

Release 1.2 is revision 1. It was given by ``signoff run signoff/fabric_router_rev1.toml --release`` on commit ``8b6435d``, with the build of layout run 26 and its sign-off run 27 (``make signoff-rev1 SIGNOFF_ARGS=--record`` of commit ``763155f``). The record check compared all 16 figures with the ``fabric_router-rev1`` rows of ``signoff.csv``. The verdict lines of that run:

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  macros       7 of 7 items passed, 80 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  bench        15 of 15 items passed, 116 s
   PASS  crossings    2 of 2 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  frozen       6 of 6 items passed, 324 s
   PASS  parasitics   3 of 3 items passed, 343 s
   PASS  electrical   13 of 13 items passed, 343 s
   PASS  corners      11 of 11 items passed, 350 s
   PASS  slack        36 of 36 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  routing      6 of 6 items passed, 657 s
   PASS  mutants      2 of 2 items passed, 662 s
   PASS  gatesim      22 of 22 items passed, 689 s
   PASS  drc          3 of 3 items passed, 803 s
   PASS  power        3 of 3 items passed, 841 s
   PASS  rtl          7 of 7 items passed, 932 s
   PASS  ir           2 of 2 items passed, 953 s
   PASS  exceptions   3 of 3 items passed, 3372 s
   PASS  clocks       10 of 10 items passed, 3372 s
   PASS  constrained  19 of 19 items passed, 3372 s
   PASS  sdc          21 of 21 items passed, 3373 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s

   SIGNOFF PASS fabric_router-rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check compared the final DEF with release 1.1's (run 25's) and kept ports, pins, pin order, outline, placement and clock tree. It counted 4 cells added, 0 removed, 7 resized, 0 moved and 34 nets rerouted. Its ``except`` list is empty.
