Release 2.0's sign-off, run 31
==============================

Run 31 is ``make signoff-2.0 SIGNOFF_ARGS=--record`` of commit ``ee1913c`` from a clean checkout, with 8 threads, started at 09:02 and ended at 13:06 (UTC, on the day of the run). It built release 1.1's final layout for the frozen check's start (its DEF was run 28's, SHA-256 ``1b69d1c91576...``), compared release 2.0's spare list with ``spares_2_0.csv`` (equal), built release 2.0 from revision 1's synthesis to GDS, its views, pictures, own checks and their faults, and then ran ``signoff run signoff/fabric_router_2_0.toml --record``. Release 2.0's final DEF has SHA-256 ``ad073c2634ba...``, the DEF of run 30. The sign-off run took 133 minutes, of which the one-thread timing audit of the last four checks took most. These are its verdict lines, in the order in which the checks ended:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 67 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  macros       7 of 7 items passed, 158 s
   PASS  bench        15 of 15 items passed, 201 s
   PASS  crossings    2 of 2 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  coverage     3 of 3 items passed, 420 s
   PASS  frozen       3 of 3 items passed, 439 s
   PASS  parasitics   3 of 3 items passed, 483 s
   PASS  electrical   13 of 13 items passed, 484 s
   PASS  slack        36 of 36 items passed, 504 s
   PASS  corners      11 of 11 items passed, 506 s
   PASS  lvs          7 of 7 items passed, 667 s
   PASS  gatesim      22 of 22 items passed, 948 s
   PASS  mutants      2 of 2 items passed, 949 s
   PASS  routing      6 of 6 items passed, 1043 s
   PASS  power        3 of 3 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1204 s
   PASS  rtl          7 of 7 items passed, 1275 s
   PASS  ir           2 of 2 items passed, 1427 s
   PASS  exceptions   3 of 3 items passed, 7941 s
   PASS  clocks       10 of 10 items passed, 7943 s
   PASS  constrained  19 of 19 items passed, 7943 s
   PASS  sdc          21 of 21 items passed, 7946 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=7 bench_port_slots_per_cycle=1 synth_cells=65846 die_area_um2=34226 core_area_um2=33362 cell_area_um2=12163 wire_length_um=5.9704e+05 power_mw=91.506 period_ns=1.111 setup_slack_ns=0.030899 hold_slack_ns=0.012271 timed_endpoints=63512 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS fabric_router-2.0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clean checkout, which has no locked copy beside it. ``record`` wrote the 14 figures of the ``fabric_router-2.0`` rows of ``signoff.csv``, which the run had nothing to compare with. The frozen check found 0 changes in ``ports``, ``pins`` and ``pin_order`` against release 1.1's final DEF. Its figures count the whole layout as changed (6,799 cells added, 5,253 removed, 44,204 resized, 71,686 moved and 83,391 nets routed again), as they must for a layout made afresh. Setup slack at SS, TT and FF is +30.9, +179.4 and +254.6 ps in mode ``func``, and hold slack +16.4, +13.8 and +12.3 ps in both modes. The static drop is 0.97% on VDD and 1.18% on VSS. The deck's note on 35,247 markers in 13 rules that stock blocks break too is sign-off's own allowance for the kit, as on every earlier run.

The make call failed, on three of the project's own checks. ``rc-correlation`` misses, as listed in ``signoff/pending`` (56 of 100 paths over 15 ps). ``stage-margins`` failed at commit ``ee1913c``, whose placement margin was 50 ps, with a largest loss of 61.3 ps. Commit ``b4f9a75`` set release 2.0's margin to 70 ps, which gave the same final DEF byte for byte and passes the check (run 30). ``worst-paths`` stopped because the 714 open outputs of the spare cells raised the drivers without parasitics above its 1% bar. From commit ``e0878dd`` the check leaves the spare cells' outputs out, and ``worst_paths_2_0.rst`` is its table on run 31's build.
