The figures come from layout run 21, the one-piece ``make signoff`` of commit ``df1ae92`` from a clean checkout, and its sign-off run (``runs/signoff.csv``, written by ``signoff run --record``), unless the source column names another run. That run gave **SIGNOFF PASS** with 28 checks passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Fabric clock, setup at SS (0.63 V, 100 C), 35 ps uncertainty, 5% OCV
     - 1.111 ns, slack at least 0
     - +43.0 ps, TNS 0 (TT +203.7, FF +268.2)
     - run 21, sign-off
   * - Hold at SS, TT and FF, 8 ps uncertainty
     - at least 0
     - +29.2 / +21.4 / +13.8 ps, the same in both modes
     - run 21, sign-off
   * - Scan shift clock, mode ``shift``
     - 10 ns
     - setup +6.53 ns at SS
     - run 21, sign-off
   * - Port budgets (390, 500, 610 and 555 ps)
     - as locked
     - sdc, constrained and clocks checks pass in both modes; port skew 19.1 ps
     - run 21, sign-off
   * - Throughput, every input saturated
     - at least 1.0 slot per cycle per port
     - 1.0
     - run 21, sign-off bench run ``workload``
   * - Zero-load latency, every input, output and VC
     - at most 7 cycles
     - 7
     - run 21, sign-off bench run ``workload``
   * - Clock tree at SS, mode ``func``
     - skew at most 50 ps
     - skew 27.9 ps, insertion 333.9 to 361.8 ps
     - run 21, ``scripts/clock_report.tcl``
   * - SLVT share
     - at most 28% of instances
     - 2.9% of the final instances, fill included
     - run 21, ``scripts/check_cells.tcl``
   * - Power at the workload, TT, 2.0 mW added for each macro
     - none
     - 91.6 mW (macros 70.1 mW)
     - run 21, sign-off
   * - Static IR drop
     - 2% per rail
     - VDD 0.91%, VSS 0.79%
     - run 21, sign-off
   * - DRC, LVS, routing
     - no marker
     - pass (0 router markers, 0 deck markers)
     - run 21, sign-off
   * - Outline
     - L, box 1.6:1, notch 0.4 W by 0.45 H, box at most 34,227 um2
     - 234.01 x 146.26 um (34,226.3 um2), notch 93.60 x 65.82 um, nothing in it
     - run 21, sign-off goal and floorplan check
   * - Starting utilization of the L
     - 50%, within half a point
     - 50.1% at floorplan
     - run 21, outline report
   * - Size
     - about 66,000 synthesized cells at ``BUFFER_DEPTH`` 112 (estimate corrected from 52,000 placed)
     - 65,712 synthesized, 77,787 placed at the end without taps and fill
     - run 21, sign-off; ``runs/sizing.rst``
   * - Hold buffers
     - none
     - 5,027 (407.0 um2), against 10,753 (769.1 um2) on run 12
     - run 21; ``runs/closure.rst``
   * - Scan
     - 16 chains
     - 16 chains of 919 and 920 flops, shift simulated through all of them
     - run 21, ``make scan-shift``
   * - Flow deliverable 2, per-layer R and C
     - within 5% on M2 to M7
     - C within 1.4%, R within 0.3%
     - run 21, ``scripts/rc_layers.tcl``
   * - Flow deliverable 2, 100 worst paths at global route
     - within 15 ps of extracted
     - 97 of 100 over, worst 40.1 ps: open
     - run 21, ``scripts/rc_correlation.tcl``
   * - Flow deliverable 3, stage margins
     - each margin covers the loss per endpoint
     - 50 / 20 / 10 ps against 95th percentile losses of 28.7 / 16.4 / -6.3 ps
     - run 21, ``scripts/stage_margins.tcl``
