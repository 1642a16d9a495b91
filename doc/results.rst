The figures come from layout run 12, made from the files of commit ``69ae5f8``, and its full sign-off run (``runs/signoff.csv``, ``runs/signoff_grid.rst``), unless the source column names another run. That run gave **SIGNOFF PASS** with 28 checks passed. The flow deliverable 2 items below are the project's own measurements and are open.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Fabric clock, setup at SS (0.63 V, 100 C), 35 ps uncertainty, 5% OCV
     - 1.111 ns, slack at least 0
     - +42.4 ps, TNS 0 (TT +196.2, FF +267.4)
     - run 12, sign-off
   * - Hold at SS, TT and FF, 8 ps uncertainty
     - at least 0
     - +26.9 / +20.0 / +12.7 ps
     - run 12, sign-off
   * - Scan shift clock, mode ``shift``
     - 10 ns
     - setup over +6.5 ns at every corner
     - run 12, sign-off
   * - Port budgets (390, 500, 610 and 555 ps)
     - as locked
     - sdc and constrained checks pass in both modes
     - run 12, sign-off
   * - Throughput, every input saturated
     - at least 1.0 slot per cycle per port
     - 1.0
     - bench run ``workload``
   * - Zero-load latency, every input, output and VC
     - at most 7 cycles
     - 7
     - bench run ``workload``
   * - SLVT share
     - at most 28% of instances
     - 2.2% of the final instances
     - run 12, ``scripts/check_cells.tcl``
   * - Static IR drop, 2.0 mW per macro
     - 2% per rail
     - VDD 0.66%, VSS 0.87% at 91.5 mW
     - run 12, sign-off
   * - DRC, LVS, routing, antennas
     - no marker
     - pass (0 router markers, 0 deck markers)
     - run 12, sign-off
   * - Outline
     - L, box 1.6:1, notch 0.4 W by 0.45 H
     - 238.59 x 149.12 um, notch 95.44 x 67.10 um, nothing in it
     - floorplan check
   * - Starting utilization of the L
     - 50%
     - 48.1% at floorplan, open (the outline predates the last RTL timing changes)
     - run 12, floorplan report
   * - Size
     - about 52,000 placed cells (estimate)
     - 65,712 synthesized at ``BUFFER_DEPTH`` 112, 82,814 at the end without taps and fill
     - run 12; ``runs/sizing.rst``
   * - Scan
     - 16 chains
     - 16 chains of 919 and 920 flops, shift simulated through all of them
     - run 12, ``make scan-shift``
   * - Placed timing before freeze
     - at least -55 ps at SS
     - +7.7 ps
     - run 12, placement stage
   * - Flow deliverable 2, per-layer R and C
     - within 5% on M2 to M7
     - R within 1.1%; C off by 22.2% (M2), -6.8% (M3), -5.8% (M5), -8.5% (M7)
     - run 12, open
   * - Flow deliverable 2, 100 worst paths at global route
     - within 15 ps of extracted
     - 96 of 100 over, worst 42.0 ps
     - run 12, open
   * - Flow deliverable 3, stage margins
     - each margin covers the slack lost
     - 30 / 20 / 10 ps against -24.8 / -8.7 / -5.4 ps lost
     - run 12
