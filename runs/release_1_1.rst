Release 1.1
===========

Release 1.1 was given by ``signoff run signoff/fabric_router.toml --release`` on commit ``bac1dea``, with the build of layout run 25 (``make signoff SIGNOFF_ARGS=--record`` of commit ``76c0ae8`` from a clean checkout). The record check compared all 16 figures with ``signoff.csv``. The verdict lines of that run:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  bench        14 of 14 items passed, 85 s
   PASS  macros       7 of 7 items passed, 88 s
   PASS  crossings    2 of 2 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  parasitics   3 of 3 items passed, 299 s
   PASS  electrical   13 of 13 items passed, 299 s
   PASS  corners      11 of 11 items passed, 301 s
   PASS  slack        36 of 36 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 321 s
   PASS  gatesim      20 of 20 items passed, 566 s
   PASS  power        3 of 3 items passed, 625 s
   PASS  routing      6 of 6 items passed, 636 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 732 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  rtl          7 of 7 items passed, 754 s
   PASS  exceptions   3 of 3 items passed, 3601 s
   PASS  clocks       10 of 10 items passed, 3601 s
   PASS  constrained  19 of 19 items passed, 3602 s
   PASS  sdc          21 of 21 items passed, 3603 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fabric_router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own path-correlation measurement still misses its bar on the same layout (``signoff/pending``), so the block is not signed off as a whole.

Release 1.1 after revision 1
----------------------------

Revision 1's RTL change left release 1.1 buildable from the same checkout. Release 1.1 is now described by ``designs/fabric_router_1_1.json``, whose file list takes ``rtl/release_1_1/rtr_revision.sv`` (revision 0), and ``signoff/fabric_router.toml`` names that description. ``make final`` on it (run 25r) gave run 25's synthesized netlist, final netlist and final DEF byte for byte. The checks that read the RTL and the testbench were run again with ``signoff run signoff/fabric_router.toml -j 4 --only lock,design,bench,coverage,mutants,equiv,rtl`` on commit ``f627d9b``, with the revision-aware testbench:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  bench        14 of 14 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  mutants      2 of 2 items passed, 386 s
   PASS  rtl          7 of 7 items passed, 609 s

The layout checks were not run again on it, since the files that they read are run 25's. The new input-order check of the bench run ``dwrr`` catches the two allocator mutants on release 1.1's RTL too (93.3% of the general draw, 100% of the control draw).
