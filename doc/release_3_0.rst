Release 3.0
===========

Release 3.0 is the 1 GHz speed grade of revision 2. It has the function, pins, outline and spare-cell mix of release 2.1, so the chip can take either part's abstract, and it runs the fabric clock at 1.0 ns at the slow corner (SS, 0.63 V, 100 C) instead of 1.111 ns. The speed comes from the implementation alone. The RTL is revision 2's, unchanged, and the layout is made afresh on release 2.0's L die with the clock at 1.0 ns in every stage. What the chip's team sees change is in ``doc/integration.rst``, section Release 3.0.

``make signoff-3.0 SIGNOFF_ARGS=--record`` of commit ``6b41ff8`` from a clean checkout, one make call that builds releases 2.0 and 2.1 and then the grade, gave **SIGNOFF PASS** with 28 checks at 1.0 ns (run 41, ``runs/signoff_3_0.rst``): setup +42.7 ps at SS at 1.0 ns, hold +29.9 / +19.3 / +13.2 ps at SS / TT / FF in both modes, IR drop 0.98% and 1.16%, and 99.6 mW at the TT workload. Its figures are the ``fabric_router-3.0`` rows of ``runs/signoff.csv``. The make call reported only the project's own path-correlation check as failed, which is listed. Release 3.0 is signed off at 1 GHz but was never given. Revision 3 mends two faults of the output units that release 3.0 keeps, and release 3.1 is the 1 GHz part of revision 3 (``doc/revision_3.rst``).

The grade's limits
------------------

``signoff/fabric_router_1g.limits.toml`` holds the grade's limits as the specification locks them. Every bar is the 900 MHz block's except ``clk``, which is 1.0 ns in mode ``func``. The port budgets stay in picoseconds, so every port path has exactly 111 ps less inside the block. The sign-off configuration ``signoff/fabric_router_1g.toml`` (name ``fabric_router-3.0``) includes these limits unchanged. It takes the grade's design file ``designs/fabric_router_3_0.json`` and freezes ``ports``, ``pins``, ``pin_order`` and ``outline`` against release 2.1's final DEF. Both modes read the constraints with ``CLK_PERIOD_PS = 1000``, which ``constraints/fabric_router.sdc`` takes as the clock's period (1111 ps when unset). The configurations of releases 1.1 to 2.1 keep the 900 MHz limits.

Where the time lay
------------------

Before the layout, release 2.1's routed layout was timed at 1.0 ns with sign-off's extraction and propagated clocks, in a timing session of its own (``make r30-deficit``, ``scripts/deficit.tcl``). The clock-gate library condition is dropped there as in the worst-path tables, so that the gated registers are timed. 1,751 endpoints failed, worst -80.3 ps, in 25 groups by unit and path kind. ``runs/deficit_2_1.rst`` gives each group's worst path split into cells, wire, clock, check and port budget, and the parts add up to the slack. The main groups were:

=================================================== ========= ========= ======= ========= ========
Group (ending at, kind)                             Endpoints Worst, ps Cells   Clock     Check
=================================================== ========= ========= ======= ========= ========
Admission ``surplus_vc`` from ``surplus_vc``        360       -80.3     987.4   22.8      60.8
Admission ``free_slots`` from ``surplus_vc``        40        -78.3     986.6   25.7      58.8
``class_reserve`` from ``ahb_hwdata``               28        -75.3     401.1   58.7      52.8
Admission ``owed_vc`` from ``class_applied``        319       -74.3     989.2   22.0      56.2
Buffer ``successor_vc`` from the output's ``live``  385       -64.3     943.4   34.5      60.9
``vc_reserve`` from ``ahb_hwdata``                  56        -62.0     381.2   58.5      59.7
Output's ``u_owner_gate`` enable                    5         -59.1     843.9   115.6     88.4
Admission ``u_vc_gate`` enable                      39        -54.5     799.8   112.6     117.0
=================================================== ========= ========= ======= ========= ========

The admission loop's surplus-to-surplus paths run from a VC's registers back to registers of the same unit through the pool margin, on gated clocks of the same depth, so their clock part is only 20 to 26 ps and useful skew cannot help them. Their deficit is in the cells (26 to 34 levels, about 990 ps). The AHB write paths start 555 ps into the cycle at ``ahb_hwdata`` and lost the whole 111 ps. The clock-gate enables pay about 115 ps of clock, because the gate's clock pin sits a branch above its registers, and the RVT ``ICGx1``'s enable setup (57 ps against 41 ps for LVT at a sharp edge). Wire is under 33 ps on every group.

What closed it
--------------

Placement, the tree and global route each repair setup at 1.0 ns, with SLVT among the cells that the repair may take, and the flow's stage margins unchanged from release 2.0 (70, 20 and 10 ps). This one change closed every group, so no RTL edit, clock-gate flavour, useful skew, floorplan change or fence was needed. ``runs/deficit_3_0.rst`` reads the grade's own endpoints below 60 ps the same way (``make r30-near``), 98 of them in 9 groups:

====================================== =================== =========== ==================
Group (ending at, kind)                Release 2.1 at 1 ns Release 3.0 Cells, SLVT levels
====================================== =================== =========== ==================
``vc_reserve`` from ``ahb_hwdata``     -62.0 ps            +42.7 ps    263 ps, 10 of 14
``ready`` from ``ahb_hwdata``          -53.2 ps            +44.0 ps    255 ps, 14 of 15
Admission ``surplus_vc``               -80.3 ps            +44.0 ps    864 ps, 25 of 32
Admission ``owed_vc``                  -74.3 ps            +47.9 ps    856 ps, 21 of 28
Admission ``free_slots``               -78.3 ps            +48.0 ps    862 ps, 25 of 30
Admission ``occupancy``                -59.9 ps            +52.1 ps    845 ps, 31 of 32
Output's ``u_owner_gate`` enable       -59.1 ps            +53.8 ps    731 ps, 21 of 23
``error_response`` from ``ahb_hwdata`` -42.2 ps            +54.6 ps    250 ps, 14 of 14
Output's ``spent``                     -58.4 ps            +55.3 ps    831 ps, 25 of 28
====================================== =================== =========== ==================

Every other group of release 2.1's list has more than 60 ps in release 3.0. On each loop the cells lost 105 to 133 ps, most of it to SLVT on the loop's own levels and to sizing, with the logic rebuilt in places. The AHB write path lost 111 to 121 ps of cells the same way: the write data's input buffer and the reserve compare are SLVT, and the repair rebuilt the compare into a chain of ``OAI21`` stages. It is the grade's worst path, at +42.7 ps, so the reserve registers did not need to move nearer the north pins. Two hold buffers (29.6 and 28.1 ps) stand on it, which the hold repair put there for the fast corner; which shorter paths through the same pins they serve was not traced. Useful skew was not used, so there is no hold cost at FF to state for it.

The function
------------

``INFO`` reads revision 2 and the depth, latency stays 7 cycles and the admission loop one cycle. No RTL edit was made for timing, so there is nothing to prove equal and no equivalence fault case for this release. ``designs/fabric_router_3_0.json`` lists exactly revision 2's files, with the clock at 1.0 ns. The locked bench passes on it (``make bench-3.0``, 20 of 20 runs), and sign-off's bench, coverage, mutants and gatesim run on the grade's configuration. Releases 1.1 to 2.1 keep their RTL and their limits.

The layout
----------

The floorplan, macros, pins and grid are release 2.0's on the L die, and sign-off's frozen check finds ``ports``, ``pins``, ``pin_order`` and ``outline`` unchanged against release 2.1 (4 of 4 items, 0 changes). The macros and floorplan did not change, because no group's worst path was in wire or crossed between tiles. The start utilization is 50.3% of the L's core.

Spares are placed as release 2.0 places them: 714 spares in 42 clusters with 210 tie cells, 0.94% of the cells at global placement, the farthest row location 19.9 um from a cluster (``runs/spares_3_0.csv``, ``make r30-spares-list``). The spare gates, tie cells and tie nets are dont_touch from their creation, and every DEF read-back now marks them again (``flow/scripts/spare_marks.tcl``). The spare flops stay free of dont_touch, since the tree builder stops at a dont_touch sink. ``make r30-spares-check`` checks after placement, the tree, global route, routing and the final step that every spare is in place with its master, that the gates, tie cells and tie nets are dont_touch, and that each spare flop is unmarked, has D, SI and SE tied and is on no scan chain. ``make r30-spares-check-fault`` shows it failing on a lost spare, a moved spare, a spare gate without its mark and a marked spare flop.

The scan enable tree is kept as built in release 3.0 (the setting ``SCAN_ENABLE_DONT_TOUCH``). The enable is held constant in both modes, so the routed layout's own slew checks skip its nets, while sign-off's electrical check does not. In run 40 the repair at global route had sized the tree's port buffer down from ``BUFx12f`` to ``BUFx2`` on an estimate, and sign-off found two pins of its 259 um net at 356.8 and 321.3 ps against the 320 ps limit. The tree's 785 cells are now set dont_touch once they are placed, so the port buffer stays ``BUFx12f``. Their nets stay free, so the repair may still buffer a long one, as it did once here. Releases 1.1 to 2.1 build their trees as before.

SLVT holds 9,264 of the 79,715 placed instances, 11.6% against the requirements' ceiling of 28% (release 2.1: 1,832 of 78,700, 2.3%). It sits where the repair needed it (``make r30-vt-share``, ``runs/vt_3_0.rst``):

==================== ========= ===== =====
Kind                 Instances SLVT  Share
==================== ========= ===== =====
Logic                50,324    7,907 15.7%
Repair buffers       2,899     868   29.9%
Registers            14,707    450   3.1%
Port buffers         1,487     39    2.6%
Hold buffers         5,344     0     0
Clock tree and gates 2,579     0     0
Scan enable tree     785       0     0
Spares and tie cells 1,580     0     0
==================== ========= ===== =====

On the near-critical paths above, 12 to 28 of each path's levels are SLVT. Leakage at TT is 1.51 mW against release 2.1's 1.43 mW (run 41), so a recovery of SLVT where slack allows could save under 0.1 mW, and none was run.

Hold is repaired at the fast and slow corners with release 2.0's margin of 10 ps. The hold buffers stand at their cause, on the pins whose short paths need them, and ``make r30-hold-buffers`` counts them by the pin they end on (``runs/hold_3_0.rst``):

============= =========== ===========
Ending on     Release 2.0 Release 3.0
============= =========== ===========
Scan inputs   2,198       2,172
Register data 1,613       1,763
Macro inputs  1,347       1,377
Other logic   17          32
All           5,175       5,344
============= =========== ===========

Scan hops within a clock leaf take most of them, since a scan flop's clock-to-output and a short wire fall under its scan-input hold with the uncertainty and the margin. The macros' inputs need about 50 ps of hold at every corner. The 150 more on register data come from short paths that SLVT made faster.

Flow deliverables on this layout:

* Per-layer R and C: within 1.4% of the extraction on M2 to M7, against the 5% bar (``make r30-rc-correlation``, its layer step).
* Path correlation at global route: 66 of the 100 worst setup paths differ from extraction by more than 15 ps, worst 27.6 ps. This misses its bar as on release 2.0 (56 over, worst 36.4 ps), for the causes in ``doc/flow_note.rst``, and stays listed in ``signoff/pending``. Global route was judged with the stage margin, which covers the loss on its own worst endpoints.
* Stage margins: on each stage's own 100 worst endpoints, placement gained at least 2.7 ps to the extracted layout against its 70 ps margin, the tree lost at most 5.1 ps against 20 ps and global route gained at least 4.3 ps against 10 ps (``make r30-stage-margins``). Placement's repair ended at +2.5 ps, short of its margin, and the tree's at +24.2 ps.
* Clock skew: 25.9 ps at SS and 21.9 ps at FF, within the plan's 50 ps, with insertion 339 to 364 ps at SS (``make r30-clock-report``).

Sign-off
--------

The sign-off configuration passes every check that it runs on the grade's layout (``runs/signoff_3_0.rst``). The ten worst setup paths at SS are in ``runs/worst_paths_3_0.rst`` beside release 2.1's.

============================== ============================= ============================
Figure                         Release 3.0 (run 41)          Release 2.1 (run 36)
============================== ============================= ============================
Clock ``clk`` at SS            1.0 ns                        1.111 ns
Setup, SS, func                +42.7 ps                      +30.7 ps
Setup, TT and FF, func         +146.4 and +201.9 ps          +180.4 and +254.6 ps
Hold, SS / TT / FF, both modes +29.9 / +19.3 / +13.2 ps      +16.4 / +13.8 / +12.3 ps
Setup, shift, SS               +6.60 ns                      +6.48 ns
IR drop, VDD / VSS             0.98 / 1.16 %                 0.97 / 1.18 %
Power, TT workload             99.6 mW                       91.5 mW
Clock tree, leakage, macros    8.6, 1.51, 75.6 mW            7.7, 1.43, 70.1 mW
SLVT share                     11.6%                         2.3%
Throughput, latency            1 slot, 7 cycles              1 slot, 7 cycles
Abstract LEF                   release 2.1's, byte for byte  release 2.0's, byte for byte
============================== ============================= ============================

The hand-off views were made at 1.0 ns and read back in fresh sessions (``make r30-views-check``), and the abstract LEF equals release 2.1's byte for byte (``make r30-abstract-compare``). The scan shift test finds 14,707 registers in the 16 chains.

Building it
-----------

``make r30-final`` builds release 3.0 in ``build/r30``, from revision 2's synthesis at 1.0 ns to GDS on the L die with spare cells, and ``make r30-TARGET`` runs any other flow target on that build. The period is the setting ``CLK_PERIOD_PS``, which ``flow/release_3_0.mk`` sets to 1000 and which counts into every stage's key. ``make signoff-3.0`` runs from a clean checkout to sign-off in one call. It builds release 2.0 and release 2.1's stage first, because release 2.1's final DEF is where the frozen check starts, then the grade, its views, checks and tables beside sign-off. ``make bench-3.0`` runs the bench on the grade's design file.

The earlier releases still rebuild to their recorded final DEFs after the period became a setting: ``make final``, ``make rev1-final``, ``make r2-final`` and release 2.1's stage gave 1b69d1c91576..., 24822960a35f..., ad073c2634ba... and 36adc5a6361c... (run 39, and releases 2.0 and 2.1 again inside run 40).

Still open
----------

* Path correlation at global route misses its 15 ps bar (66 of 100 paths over, worst 27.6 ps), as on every earlier layout, and stays listed in ``signoff/pending``.
* The worst setup path carries two hold buffers (57.7 ps) that the hold repair put there for the fast corner. Which shorter paths they serve was not traced, and moving that delay onto those paths alone was not tried.
* The routed layout's own slew checks skip nets that the modes hold constant. Sign-off's electrical check found the scan enable's port net that way in run 40, and release 3.0 keeps the tree as built, but no own check covers such nets.
* No leakage recovery of SLVT where slack allows was run. It could save under 0.1 mW.
* As for the earlier releases: two surviving mutants, typical-only macro views, and the spare flops, which stay off the scan chains.
