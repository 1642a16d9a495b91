Release 2.0
===========

Release 2.0 is revision 1 laid out afresh on the L die with spare cells. It was given by ``signoff run signoff/fabric_router_2_0.toml --release --out build/signoff/release-2.0`` on commit ``98af037`` (run 32), with the build of run 31 (``make signoff-2.0 SIGNOFF_ARGS=--record`` of commit ``ee1913c`` from a clean checkout). The run took 90 minutes; the one-thread timing audit ended 89 minutes in, against the 160 minutes allowed. The frozen check compared ``ports``, ``pins`` and ``pin_order`` with release 1.1's final DEF, and the record check compared all 16 figures with the ``fabric_router-2.0`` rows of ``signoff.csv``. The verdict lines of that run, with the figures line:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  macros       7 of 7 items passed, 140 s
   PASS  bench        15 of 15 items passed, 153 s
   PASS  crossings    2 of 2 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  frozen       3 of 3 items passed, 407 s
   PASS  parasitics   3 of 3 items passed, 471 s
   PASS  electrical   13 of 13 items passed, 472 s
   PASS  mutants      2 of 2 items passed, 477 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  corners      11 of 11 items passed, 485 s
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  routing      6 of 6 items passed, 787 s
   PASS  gatesim      22 of 22 items passed, 925 s
   PASS  drc          3 of 3 items passed, 1078 s
   PASS  rtl          7 of 7 items passed, 1105 s
   PASS  power        3 of 3 items passed, 1163 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  exceptions   3 of 3 items passed, 5365 s
   PASS  clocks       10 of 10 items passed, 5367 s
   PASS  constrained  19 of 19 items passed, 5367 s
   PASS  sdc          21 of 21 items passed, 5370 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_latency_cycles=7 bench_port_slots_per_cycle=1 synth_cells=65846 die_area_um2=34226 core_area_um2=33362 cell_area_um2=12163 wire_length_um=5.9704e+05 power_mw=91.506 period_ns=1.111 setup_slack_ns=0.030899 hold_slack_ns=0.012271 timed_endpoints=63512 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS fabric_router-2.0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutants check caught 28 of 30 and 20 of 20, as in run 31; its two survivors are the same two mutants, one in the admission unit's scaled pool use (``rtl/rtr_admission.sv`` line 117) and one in the age matrix's head gate (``rtl/rtr_switch_age.sv`` line 43), and the README lists them as open.

The project's own path-correlation measurement still misses its bar on this layout (56 of the 100 worst setup paths at global route over 15 ps, worst 36.4 ps, ``signoff/pending``), so the block is not signed off as a whole.
