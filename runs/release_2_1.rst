Release 2.1
===========

Release 2.1 is revision 2, the route-table lock, made in metal alone on release 2.0's routed layout with 23 of its spare cells. It was given by ``signoff run signoff/fabric_router_2_1.toml --release --out build/signoff/release-2.1`` on commit ``1a1c28e`` (run 37), with the build of run 36 (``make signoff-2.1 SIGNOFF_ARGS=--record`` of commit ``77ea436`` from a clean checkout). The run took 88 minutes, from its 30th minute on beside a CI run. The lock check compared the project with the locked limits, the frozen check compared ports, pins, pin order, outline, base layers, clock tree and the layers V5 to V9 and M6 to M9 with release 2.0's final DEF, and the record check compared the figures with the ``fabric_router-2.1`` rows of ``signoff.csv``. The verdict lines of that run, with the figures line:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 74 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  macros       7 of 7 items passed, 174 s
   PASS  bench        16 of 16 items passed, 191 s
   PASS  crossings    2 of 2 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  frozen       15 of 15 items passed, 521 s
   PASS  parasitics   3 of 3 items passed, 541 s
   PASS  electrical   13 of 13 items passed, 542 s
   PASS  slack        36 of 36 items passed, 551 s
   PASS  corners      11 of 11 items passed, 553 s
   PASS  lvs          7 of 7 items passed, 708 s
   PASS  routing      6 of 6 items passed, 934 s
   PASS  gatesim      24 of 24 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 1146 s
   PASS  mutants      2 of 2 items passed, 1170 s
   PASS  power        3 of 3 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 1361 s
   PASS  rtl          7 of 7 items passed, 1361 s
   PASS  exceptions   3 of 3 items passed, 5264 s
   PASS  constrained  19 of 19 items passed, 5265 s
   PASS  clocks       10 of 10 items passed, 5265 s
   PASS  sdc          21 of 21 items passed, 5267 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_latency_cycles=7 bench_port_slots_per_cycle=1 synth_cells=66195 die_area_um2=34226 core_area_um2=33362 cell_area_um2=12163 wire_length_um=5.9783e+05 power_mw=91.512 period_ns=1.111 setup_slack_ns=0.030683 hold_slack_ns=0.012271 timed_endpoints=63516 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS fabric_router-2.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
