Release 2.2
~~~~~~~~~~~

Release 2.2 is revision 3 at 900 MHz, laid out afresh on the L die with spare cells and signed off against ``signoff/fabric_router.limits.toml``. Its figures come from run 42, ``make signoff-2.2`` of commit ``75b8344`` in a clean clone with ``--record`` (the ``fabric_router-2.2`` rows of ``runs/signoff.csv``, and ``runs/signoff_2_2.rst``). Sign-off gave **SIGNOFF PASS** with 29 checks passed, the lock and the frozen check against release 3.0's final DEF included. Release 2.2 was given by ``signoff run signoff/fabric_router_2_2.toml --release`` on commit ``7740f9c`` with run 42's build: **SIGNOFF PASS** with 30 checks, the lock, frozen and record checks included (run 44, ``runs/release_2_2.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup at SS, mode ``func``
     - slack at least 0
     - +37.0 ps (release 2.1 +30.7 ps), TT +193.1, FF +265.3
     - run 42, sign-off; ``runs/worst_paths_2_2.rst``
   * - Hold at SS, TT and FF, both modes
     - at least 0
     - +24.9 / +20.7 / +14.2 ps
     - run 42, sign-off
   * - Shift clock, 100 MHz
     - setup and hold at least 0
     - setup +6.50 ns at SS, hold as above
     - run 42, sign-off
   * - ``P_tx_eop``, ``P_tx_vc``, ``P_tx_data`` 0 while ``P_tx_valid`` is 0, reset included
     - every cycle
     - 0 port-cycles over six resets in mid-traffic, and in every run of both benches
     - bench runs ``reset`` and ``reset_sideband``
   * - Deficit assertion under a ``WEIGHT`` write on the grant edge
     - never fails
     - holds on every output for 8 weight pairs
     - bench runs ``dwrr`` and ``weight_edge``
   * - Pins, pin order, outline
     - unchanged against release 3.0, whose pins are release 2.1's
     - 0 changes in each
     - run 42, sign-off's frozen check
   * - Abstract LEF
     - identical to release 3.0's, or each difference shown
     - identical, byte for byte
     - run 42, ``make r22-abstract-compare``
   * - SLVT share, cell lists
     - at most 28% of instances, every instance within its role's list
     - 2.7% of the final netlist (2,121 of 78,319), every instance within its list
     - run 42, ``make r22-check-cells-final``
   * - Clock skew
     - within 50 ps
     - 25.6 ps at SS, 19.4 ps at FF
     - run 42, ``make r22-clock-report``
   * - Spares
     - release 2.0's mix, about 1%, every row location within about 20 um; gates, ties and tie nets dont_touch
     - 714 in 42 clusters, 0.95%, farthest 19.9 um; marks checked at five stages
     - run 42, ``make r22-spares-check``; ``runs/spares_2_2.csv``
   * - Routing, DRC, LVS
     - no marker
     - pass
     - run 42, sign-off
   * - Static IR drop
     - 2% per rail
     - VDD 0.86%, VSS 1.12%
     - run 42, sign-off
   * - Throughput and latency
     - 1.0 slot per port per cycle, 7 cycles
     - 1 and 7
     - run 42, sign-off's goals
   * - Power at the workload, TT
     - none
     - 91.7 mW; clock tree 7.9 mW, leakage 1.43 mW, macros 70.1 mW
     - run 42, sign-off
   * - Per-layer R and C, M2 to M7
     - within 5%
     - within 1.4%
     - run 42, ``make r22-rc-correlation``
   * - 100 worst setup paths at global route against extraction
     - within 15 ps
     - 55 over, worst 39.4 ps (listed in ``signoff/pending``)
     - run 42, ``make r22-rc-correlation``
   * - Stage margins
     - each covers the slack lost from its stage
     - placement 70 ps (largest loss 53.3 ps), tree 20 ps (4.5 ps), global route 10 ps (-3.8 ps)
     - run 42, ``make r22-stage-margins``

Release 3.1
~~~~~~~~~~~

Release 3.1 is revision 3 at 1 GHz, laid out afresh on the L die with spare cells and signed off against ``signoff/fabric_router_1g.limits.toml``. Its figures come from run 43, ``make signoff-3.1`` of commit ``75b8344`` in a clean clone with ``--record`` (the ``fabric_router-3.1`` rows of ``runs/signoff.csv``, and ``runs/signoff_3_1.rst``). Sign-off gave **SIGNOFF PASS** with 29 checks passed, the lock and the frozen check against release 2.2's final DEF included. Release 3.1 was given by ``signoff run signoff/fabric_router_3_1.toml --release`` on commit ``bcfc728`` with run 43's build: **SIGNOFF PASS** with 30 checks, the lock, frozen and record checks included (run 45, ``runs/release_3_1.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup at SS, mode ``func``, at 1.0 ns
     - slack at least 0
     - +43.8 ps (release 3.0 +42.7 ps), TT +154.7, FF +206.8
     - run 43, sign-off; ``runs/worst_paths_3_1.rst``
   * - Hold at SS, TT and FF, both modes
     - at least 0
     - +27.6 / +20.6 / +13.8 ps
     - run 43, sign-off
   * - Shift clock, 100 MHz
     - setup and hold at least 0
     - setup +6.61 ns at SS, hold as above
     - run 43, sign-off
   * - ``P_tx_eop``, ``P_tx_vc``, ``P_tx_data`` 0 while ``P_tx_valid`` is 0, reset included; deficit assertion under a ``WEIGHT`` write on the grant edge
     - every cycle; never fails
     - as release 2.2, the same RTL
     - bench runs ``reset`` and ``dwrr`` on ``designs/fabric_router_3_1.json``, in sign-off's bench
   * - Pins, pin order, outline
     - unchanged against release 2.2
     - 0 changes in each
     - run 43, sign-off's frozen check
   * - Abstract LEF
     - identical to release 2.2's, or each difference shown
     - identical, byte for byte
     - run 43, ``make r31-abstract-compare``
   * - SLVT share, cell lists
     - at most 28% of instances, every instance within its role's list
     - 8.5% of the final netlist (6,885 of 81,394), every instance within its list
     - run 43, ``make r31-check-cells-final``
   * - Clock skew
     - within 50 ps
     - 24.4 ps at SS, 21.5 ps at FF
     - run 43, ``make r31-clock-report``
   * - Routing, DRC, LVS
     - no marker
     - pass
     - run 43, sign-off
   * - Static IR drop
     - 2% per rail
     - VDD 0.90%, VSS 1.24%
     - run 43, sign-off
   * - Throughput and latency
     - 1.0 slot per port per cycle, 7 cycles
     - 1 and 7
     - run 43, sign-off's goals
   * - Power at the workload, TT, 1.0 ns
     - none
     - 100.0 mW; clock tree 9.0 mW, leakage 1.49 mW, macros 75.5 mW
     - run 43, sign-off
   * - Per-layer R and C, M2 to M7
     - within 5%
     - within 1.7%; the check's own test of the measurement fails on M7 (2.9% between halves of its nets, against 2.5%)
     - run 43, ``make r31-rc-correlation``
   * - 100 worst setup paths at global route against extraction
     - within 15 ps
     - 94 over, worst 44.5 ps (listed in ``signoff/pending``)
     - ``make -i r31-rc-correlation`` on run 43's layout
   * - Stage margins
     - each covers the slack lost from its stage
     - placement 70 ps (largest loss 6.1 ps), tree 20 ps (2.3 ps), global route 10 ps (-6.0 ps)
     - run 43, ``make r31-stage-margins``

Release 3.0
~~~~~~~~~~~

Release 3.0 is the 1 GHz speed grade of revision 2, laid out afresh on the L die with spare cells and signed off against ``signoff/fabric_router_1g.limits.toml``, whose only change from the 900 MHz limits is ``clk`` at 1.0 ns. Its figures come from run 41, ``make signoff-3.0`` of commit ``4a70c78`` from a clean checkout with ``--record`` (the ``fabric_router-3.0`` rows of ``runs/signoff.csv``, and ``runs/signoff_3_0.rst``). Sign-off gave **SIGNOFF PASS** with 28 checks passed, the frozen check against release 2.1's final DEF included. Release 3.0 was never given, since revision 3 replaces it with release 3.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup at SS, mode ``func``, at 1.0 ns
     - slack at least 0
     - +42.7 ps (release 2.1 at 1.0 ns: -80.3 ps), TT +146.4, FF +201.9
     - run 41, sign-off; ``runs/worst_paths_3_0.rst``, ``runs/deficit_2_1.rst``
   * - Hold at SS, TT and FF, both modes
     - at least 0
     - +29.9 / +19.3 / +13.2 ps
     - run 41, sign-off
   * - Shift clock, 100 MHz
     - setup and hold at least 0
     - setup +6.60 ns at SS, hold as above
     - run 41, sign-off
   * - Pins, pin order, outline
     - unchanged against release 2.1
     - 0 changes in each
     - run 41, sign-off's frozen check
   * - Abstract LEF
     - identical to release 2.1's, or each difference shown
     - identical, byte for byte
     - run 41, ``make r30-abstract-compare``
   * - SLVT share
     - at most 28% of instances
     - 11.6% (9,264 of 79,715), 15.7% of the logic
     - run 41, ``make r30-vt-share``; ``runs/vt_3_0.rst``
   * - Clock skew
     - within 50 ps
     - 25.9 ps at SS, 21.9 ps at FF
     - run 41, ``make r30-clock-report``
   * - Spares
     - release 2.0's mix, about 1%, every row location within about 20 um; gates, ties and tie nets dont_touch
     - 714 in 42 clusters, 0.94%, farthest 19.9 um; marks checked at five stages
     - run 41, ``make r30-spares-check``; ``runs/spares_3_0.csv``
   * - Routing, DRC, LVS
     - no marker
     - pass
     - run 41, sign-off
   * - Static IR drop
     - 2% per rail
     - VDD 0.98%, VSS 1.16%
     - run 41, sign-off
   * - Throughput and latency
     - 1.0 slot per port per cycle, 7 cycles
     - 1 and 7
     - run 41, sign-off's goals
   * - Power at the workload, TT, 1.0 ns
     - none
     - 99.6 mW (release 2.1 91.5 mW); clock tree 8.6 mW (7.7), leakage 1.51 mW (1.43), macros 75.6 mW (70.1)
     - run 41, sign-off
   * - Per-layer R and C, M2 to M7
     - within 5%
     - within 1.4%
     - run 41, ``make r30-rc-correlation``
   * - 100 worst setup paths at global route against extraction
     - within 15 ps
     - 66 over, worst 27.6 ps (listed in ``signoff/pending``)
     - run 41, ``make r30-rc-correlation``
   * - Stage margins
     - each covers the slack lost from its stage
     - placement 70 ps (largest loss -2.7 ps), tree 20 ps (5.1 ps), global route 10 ps (-4.3 ps)
     - run 41, ``make r30-stage-margins``
   * - Hold buffers
     - at their cause
     - 5,344 (release 2.0: 5,175): 2,172 on scan inputs, 1,763 on register data, 1,377 on macro inputs
     - run 41, ``make r30-hold-buffers``; ``runs/hold_3_0.rst``

Release 2.1
~~~~~~~~~~~

Release 2.1 is revision 2, the route-table lock, made in metal alone on release 2.0's routed layout with 23 of its spare cells. Its figures come from run 36, ``make signoff-2.1`` of commit ``77ea436`` from a clean checkout with ``--record`` (the ``fabric_router-2.1`` rows of ``runs/signoff.csv``, and ``runs/signoff_2_1.rst``). Sign-off gave **SIGNOFF PASS** with 28 checks passed, the frozen check against release 2.0's final DEF included. Release 2.1 was given by ``signoff run signoff/fabric_router_2_1.toml --release`` on commit ``1a1c28e`` with run 36's build: **SIGNOFF PASS** with 30 checks, the lock, frozen and record checks included (run 37, ``runs/release_2_1.rst``). Every limit and goal of release 1.1 holds, since the configuration includes the same locked limits.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup at SS, mode ``func``
     - slack at least 0
     - +30.7 ps (release 2.0 +30.9 ps), TT +180.4, FF +254.6; through the spares in use +135.6 ps
     - run 36, sign-off; ``runs/worst_paths_2_1.rst``
   * - Hold at SS, TT and FF, both modes
     - at least 0
     - +16.4 / +13.8 / +12.3 ps, as release 2.0; through the spares in use +21.3 ps at FF
     - run 36, sign-off
   * - Metal alone
     - no cell added, removed, resized or moved; M8, M9 and their vias kept
     - 0 cells added, removed, resized or moved; base layers, clock tree, pins and outline unchanged; V5 to V9 and M6 to M9 unchanged; 59 nets routed again
     - run 36, sign-off's frozen check
   * - Spares
     - only spare cells for the change
     - 22 gates and 1 flop in clusters c20, c28, c29 and c34, at most 23.8 um from their nets' middle; 691 left
     - run 36, ``make r21-patch``; ``runs/spares_2_1.csv``
   * - Patch equal to revision 2
     - proved
     - equal, register by register, with the lock register paired to its spare flop; the unpatched and a wrong patch differ
     - run 36, ``make r21-patch-check``, ``make r21-patch-fault``
   * - Scan
     - full scan, shift hold met
     - 16 chains, 14,707 flops shifted through, chain 3 with 920; hold in mode shift +12.3 ps or more
     - run 36, ``make r21-scan-shift``; sign-off
   * - Routing, DRC, LVS
     - no marker
     - pass; the stage counted 0 router markers besides the 1,128 at the notch
     - run 36, sign-off
   * - Static IR drop
     - 2% per rail
     - VDD 0.97%, VSS 1.18%
     - run 36, sign-off
   * - Throughput and latency
     - 1.0 slot per port per cycle, 7 cycles
     - 1 and 7
     - run 36, sign-off's goals
   * - Abstract LEF
     - identical to release 2.0's, or each difference shown
     - identical, byte for byte
     - run 36, ``make r21-abstract-compare``
   * - Power at the workload, TT
     - none
     - 91.5 mW (macros 70.1 mW)
     - run 36, sign-off

Release 2.0
~~~~~~~~~~~

Release 2.0 is revision 1 laid out afresh on the L die with spare cells. Its figures come from run 31, ``make signoff-2.0`` of commit ``ee1913c`` from a clean checkout with ``--record`` (the ``fabric_router-2.0`` rows of ``runs/signoff.csv``, and ``runs/signoff_2_0.rst``), and its flow figures from run 30, whose final DEF is run 31's byte for byte. Sign-off gave **SIGNOFF PASS** with 28 checks passed. Release 2.0 was given by ``signoff run signoff/fabric_router_2_0.toml --release`` on commit ``98af037`` with run 31's build (run 32, ``runs/release_2_0.rst``): **SIGNOFF PASS** with 30 checks, the frozen and record checks included, and the same 16 figures. Every limit and goal of release 1.1 holds, since the configuration includes the same locked limits.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup at SS, mode ``func``
     - slack at least 0
     - +30.9 ps (release 1.1 +47.0 ps, release 1.2 +11.7 ps), TT +179.4, FF +254.6
     - run 31, sign-off
   * - Hold at SS, TT and FF, both modes
     - at least 0
     - +16.4 / +13.8 / +12.3 ps (releases 1.1 and 1.2 +30.6 / +21.5 / +14.1 ps)
     - run 31, sign-off
   * - Scan shift clock, mode ``shift``
     - 10 ns
     - setup +6.48 ns at SS; 16 chains, 14,706 flops shifted through
     - run 31, sign-off; ``make scan-shift``
   * - Die
     - the L, pins where release 1.1 has them
     - six-point ``DIEAREA`` and GDS boundary, nothing over the notch; frozen ports, pins and pin order unchanged
     - run 31, sign-off; ``runs/l_die_flow_router.rst``
   * - Routing, DRC, LVS
     - no marker
     - pass (0 router markers in sign-off's check; 1,128 of the flow's router between notch pins and the notch, set aside)
     - run 31, sign-off
   * - ECO on a spoiled copy of the routed L
     - repaired, 0 violations
     - setup -139.5 to +4.7 ps, hold -29.7 to +11.5 ps, 107 slew violations to 0, 105 nets routed again, 0 markers counted
     - run 31, ``make eco-spoil``
   * - Spare cells
     - about 1% of the cells, every row location within about 20 um of a cluster
     - 714 spares and 210 tie cells in 42 clusters, farthest row location 19.9 um; unchanged after every stage
     - run 31, ``make r2-spares-check``
   * - Starting utilization of the L
     - 50% without the spares
     - 50.2% without, 50.5% with them
     - run 31, outline report; ``runs/spares_2_0.csv``
   * - Static IR drop
     - 2% per rail
     - VDD 0.97%, VSS 1.18%
     - run 31, sign-off
   * - SLVT share
     - at most 28% of instances
     - 1.8% of the final instances, fill included
     - run 30, ``scripts/check_cells.tcl``
   * - Clock tree at SS, mode ``func``
     - skew at most 50 ps
     - skew 29.6 ps, insertion 341.3 to 370.9 ps, 14,748 register clock pins (42 of them spare flops)
     - run 31, ``scripts/clock_report.tcl``
   * - Power at the workload, TT
     - none
     - 91.5 mW (macros 70.1 mW)
     - run 31, sign-off
   * - Size
     - about 66,000 synthesized cells
     - 65,846 synthesized, 78,690 placed in sign-off's count
     - run 31, sign-off
   * - Flow deliverable 2, per-layer R and C
     - within 5% on M2 to M7
     - C within 2.5%, R within 0.4%
     - run 31, ``scripts/rc_layers.tcl``
   * - Flow deliverable 2, 100 worst paths at global route
     - within 15 ps of extracted
     - 56 of 100 over, worst 36.4 ps: open
     - run 31, ``scripts/rc_correlation.tcl``
   * - Flow deliverable 3, stage margins
     - each margin covers the largest loss on its stage's own worst endpoints
     - 70 / 20 / 10 ps against largest losses of 61.3 / 17.9 / -6.8 ps
     - run 30 at commit ``b4f9a75``, ``scripts/stage_margins.tcl``
   * - Hand-off views
     - read back, never over 1 ps optimistic
     - 12 timing views, every port edge within 0.00 ps; abstract LEF differs from release 1.1's in the M9 straps east of the notch and the obstructions, not in pins or outline
     - run 31, ``make r2-views-check``, ``make r2-abstract-compare``
   * - Bench, coverage and mutants
     - every run passes; 90% lines and branches
     - every run; 99.1% lines, 98.0% branches; 28 of 30 and 20 of 20 mutants
     - run 31, sign-off

Revision 1, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The figures of revision 1 come from layout run 26, revision 1's patch applied to release 1.1's routed layout by ``make rev1-eco``, and its sign-off run 27 (``make signoff-rev1`` with ``--record``, the ``fabric_router-rev1`` rows of ``runs/signoff.csv``). Sign-off gave **SIGNOFF PASS** with 29 checks passed. Every limit and goal of release 1.1 holds, since the configuration includes the same locked limits. Where a figure is not listed here, it is release 1.1's within 0.1%.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup at SS, mode ``func``
     - slack at least 0
     - +11.7 ps (release 1.1: +47.0 ps), TT +195.3, FF +270.0
     - run 27, sign-off
   * - Hold at SS, TT and FF, both modes
     - at least 0
     - +30.6 / +21.5 / +14.1 ps, as release 1.1
     - run 27, sign-off
   * - Start cells moved, clock tree, scan chains
     - none moved, both unchanged
     - 0 moved; the frozen check passes ports, pins, pin order, outline, placement and clock tree; 16 chains shifted through
     - run 27, sign-off; ``make scan-shift``
   * - Patch and repair
     - the smallest patch
     - 4 cells added, 0 removed, 2 pins of existing cells reconnected; the repair resized 7 cells of release 1.1 and 1 of the patch
     - ``eco/revision_1.patch``, run 26
   * - Nets routed again
     - under 1% (about 800)
     - 34 of 79,850
     - run 27, sign-off frozen check
   * - Equivalence
     - final netlist equal to revision 1's synthesis and RTL
     - equiv and rtl pass; the patch alone is proved equal by ``make rev1-patch-check``
     - run 27, sign-off
   * - Abstract LEF
     - identical to release 1.1's
     - identical
     - run 27, ``make rev1-abstract-same``
   * - Clock tree at SS, mode ``func``
     - skew at most 50 ps
     - skew 24.1 ps, insertion 322.8 to 346.8 ps
     - run 27, ``scripts/clock_report.tcl``
   * - Power, IR drop, DRC, LVS
     - as release 1.1
     - 91.5 mW; VDD 1.06%; 0 router and 0 deck markers; LVS pass
     - run 27, sign-off
   * - Bench, coverage and mutants
     - every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - 18 of 18 runs; 99.1% lines, 98.0% branches; 28 of 30 and 20 of 20
     - run 27, sign-off; ``make bench``

Release 1.1
~~~~~~~~~~~

The figures come from layout run 25, the one-piece ``make signoff`` of commit ``76c0ae8`` from a clean checkout, and its sign-off run (``runs/signoff.csv``, written by ``signoff run --record``), unless the source column names another run. That run gave **SIGNOFF PASS** with 28 checks passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Fabric clock, setup at SS (0.63 V, 100 C), 35 ps uncertainty, 5% OCV
     - 1.111 ns, slack at least 0
     - +47.0 ps, TNS 0 (TT +197.1, FF +270.2)
     - run 25, sign-off
   * - Hold at SS, TT and FF, 8 ps uncertainty
     - at least 0
     - +30.6 / +21.5 / +14.1 ps, the same in both modes
     - run 25, sign-off
   * - Scan shift clock, mode ``shift``
     - 10 ns
     - setup +6.50 ns at SS
     - run 25, sign-off
   * - Port budgets (390, 500, 610 and 555 ps)
     - as locked
     - sdc, constrained and clocks checks pass in both modes; port skew 15.1 ps
     - run 25, sign-off
   * - Throughput, every input saturated
     - at least 1.0 slot per cycle per port
     - 1.0
     - run 25, sign-off bench run ``workload``
   * - Zero-load latency, every input, output and VC
     - at most 7 cycles
     - 7
     - run 25, sign-off bench run ``workload``
   * - Clock tree at SS, mode ``func``
     - skew at most 50 ps
     - skew 24.1 ps, insertion 322.8 to 346.8 ps
     - run 25, ``scripts/clock_report.tcl``
   * - SLVT share
     - at most 28% of instances
     - 3.2% of the final instances, fill included
     - run 25, ``scripts/check_cells.tcl``
   * - Power at the workload, TT, 2.0 mW added for each macro
     - none
     - 91.5 mW (macros 70.1 mW)
     - run 25, sign-off
   * - Static IR drop
     - 2% per rail
     - VDD 1.06%, VSS 1.03%
     - run 25, sign-off
   * - DRC, LVS, routing
     - no marker
     - pass (0 router markers, 0 deck markers)
     - run 25, sign-off
   * - Outline
     - L, box 1.6:1, notch 0.4 W by 0.45 H, box at most 34,227 um2
     - 234.01 x 146.26 um (34,226.3 um2), notch 93.60 x 65.82 um, nothing in it
     - run 25, sign-off goal and floorplan check
   * - Starting utilization of the L
     - 50%, within half a point
     - 50.1% at floorplan
     - run 25, outline report
   * - Size
     - about 66,000 synthesized cells at ``BUFFER_DEPTH`` 112 (estimate corrected from 52,000 placed)
     - 65,712 synthesized, 77,144 placed in sign-off's count
     - run 25, sign-off; ``runs/sizing.rst``
   * - Hold buffers
     - none
     - 4,936 inserted by the repairs, against 10,753 on run 12
     - run 25, the repair steps of the flow; run 12 in ``runs/closure.rst``
   * - Scan
     - 16 chains
     - 16 chains of 919 and 920 flops, shift simulated through all of them
     - run 25, ``make scan-shift``
   * - Flow deliverable 2, per-layer R and C
     - within 5% on M2 to M7
     - C within 0.7%, R within 0.4%
     - run 25, ``scripts/rc_layers.tcl``
   * - Flow deliverable 2, 100 worst paths at global route
     - within 15 ps of extracted
     - 97 of 100 over, worst 44.7 ps: open
     - run 25, ``scripts/rc_correlation.tcl``
   * - Flow deliverable 3, stage margins
     - each margin covers the largest loss on its stage's own worst endpoints
     - 50 / 20 / 10 ps against largest losses of 38.8 / 3.7 / -7.5 ps
     - run 25, ``scripts/stage_margins.tcl``
