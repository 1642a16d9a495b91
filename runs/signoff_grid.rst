Power grid, scan enable and hold cells
======================================

Run 12 takes the committed RTL from synthesis to GDS with the fixes for the
items that failed sign-off on run 11. The flow ran from synthesis to global
route, again from the clock tree with the hold change, on to GDS, and once
more from the clock tree after a clock-pin slew fault was found on that first
routed layout (see below). Sign-off ran on the last layout.

Causes and fixes
----------------

The static IR drop was 3.9% on VDD and 4.3% on VSS, worst at the high macro of
the ``ll1`` tile. Each macro drew its 2 mW through one or two 0.12 um M5
straps, fed from an M8 strap every 20 um, so the drop was mostly along the M5
straps over the macros. ``pdn.tcl`` now gives each macro three pairs of
0.312 um M5 straps of its own, clear of the pin edge and joined to M8, and the
M8 and M9 mesh pitch is 10 um (``PDN_MESH_PITCH``). The core's M5 straps stay
at 5.4 um.

The kit deck found 134 markers of M6.W.2 (M6 at most 0.64 um across its run)
on the M5-to-M8 via stacks, whose M6 landing took the full 1.6 um height of
the M8 strap. The stacks are now limited to five rows of cuts
(``PDN_STACK_ROWS``), which gives a 0.51 um landing.

The scan enable tree drove about 25 level-1 buffers across half the die from
one BUFx4 (0.39 ns slew, limit 0.32). The enable is constant in both modes, so
no repair looks at it. ``scan_enable_tree.tcl`` keeps BUFx4 at the leaves (24
loads each) and builds the levels above them from BUFx12f with six loads each,
the port buffer included: 650 leaves, then 110, 20 and 4 buffers.

The first layout of this run had 24 register clock pins over 60 ps of slew at
TT (worst 116 ps). They sat on two leaf nets that had each taken four macro
clock pins after the tree was built. ``post_cts.tcl`` now hangs one macro
clock pin on each leaf, the nearest free one. The worst clock-pin slew at TT
is then 45.4 ps.

Hold repair after the tree found about 7,700 failing endpoints with the 15 ps
margin. Of the ends that the inserted cells feed, 6,251 were scan inputs of
the shift hops between neighbouring registers and 768 were data inputs; the
macro inputs took about 120. The kit's BUFx4 adds a few ps a cell, so
repair put in 15,207 cells. ``post_cts.tcl`` now repairs setup first, then
hold with the kit's delay cells (``HOLD_DELAY_CELLS``, on the project's hold
list) freed for that step only. The tree step then inserts 9,181 cells, and the
final netlist holds 10,753 hold cells, against 17,400 on run 11. The 1,572
that repair at global route adds are buffers (BUFx2 mostly). The layout was
made with the delay cells also freed in ``pre_global_route.tcl``, which the
repair there did not use, so that line was taken out afterwards. Its stage key
has changed, and the next run redoes global routing.

The rtl item failed on run 11 because the RTL had changed after that layout
was synthesized. This run starts from synthesis of the committed RTL.

A scan shift simulation of the routed netlist was added (``make scan-shift``).
It shifts random bits through all 16 chains in the shift mode, finds the one
depth at which each chain returns its input (inverted for an odd length, as the
scan flops have an inverting output), and requires the depths to add up to the
netlist's scan flops. On a copy with one scan input tied to 0
(``make scan-shift-fault``) it fails as it must.

Results
-------

========================== ================ ================
Figure                     Run 11           Run 12
========================== ================ ================
Setup, func SS (sign-off)  +33.8 ps         +42.4 ps
Hold, FF (sign-off)        +12.3 ps         +12.7 ps
Setup / hold, flow's SPEF  +25.7 / +12.8 ps +32.5 / +13.6 ps
Global route overflow      0                0
Router violations          0                0
Kit DRC markers            134 (M6.W.2)     0
IR drop VDD / VSS          3.93 / 4.34 %    0.66 / 0.87 %
Worst slew, SS             0.394 ns         0.237 ns (limit 0.32)
Clock-pin slew, TT         81 ps (run 9)    45.4 ps
Clock skew, SS / FF        35.3 / 26.0 ps   25.0 / 22.7 ps
Hold cells                 17,400           10,753
Cells (no taps or fill)    89,913           82,814
Cell and macro area        15,975 um2, 46%  15,363 um2, 44%
========================== ================ ================

Lines from the reports::

   Final: corner slow, worst setup slack 32.5 ps, hold 27.6 ps
   Final: corner fast, worst setup slack 266.5 ps, hold 13.6 ps
   Clock report: func slow insertion 330.9 to 355.9 ps, mean 337.8 ps, skew 25.0 ps
   Clock report: func slow macros 14.6 to 18.9 ps from the registers' mean
   Overflow check: 0 tracks of overflow, 23.12% of the tracks used
   Scan shift: PASS, 14706 flops in 16 chains
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed

Open items
----------

The path half of the RC correlation still fails: 96 of the 100 worst setup
paths at global route differ from their extracted arrival by more than 15 ps
(worst 42.0 ps). The layer half fails too on this layout (M2 capacitance 22%
off, M3, M5 and M7 6 to 9%), while the stage margins pass. About 14 ps of the
path error is the clock tree: the mean register clock arrival at global route
is 387.0 ps against 373.2 ps extracted. With the kit's extraction rules set
for the global-route estimate (``set_extraction_rules_file``) the mean came to
373.8 ps and 36 paths stayed over 15 ps (worst 40.0 ps). That was measured on
this run's database only, and the flow does not use it yet.

Of the hold cells left, most pad scan shift hops. Chains that follow the
clock tree's leaves, or a shift-mode margin of its own, would cut more, and
were not tried.
