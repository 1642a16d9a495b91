Revision 1 stage on its patch and the test patches
==================================================

These runs tried the revision 1 layout stage (``doc/revision_1_layout.rst``) on the test patches under ``tests/cases``, and then on revision 1's own patch, ``eco/revision_1.patch``. Both started from release 1.1's ``6_final.odb``, built by ``make final`` at eight threads (79,850 signal nets, setup +43.6 ps at the slow corner and hold +13.2 ps at the fast one in the flow's extraction). The runs were made with ``make rev1-eco`` and ``make rev1-eco-test`` at eight threads. The buffers and hold drop patches took 4 minutes 2 seconds together.

Revision 1's patch
------------------

The patch adds 4 cells at two points (``slot_routed`` of port 2 and bit 8 of the INFO register's read data), connects 15 pins and changes the pins of 11 nets. It was made on release 1.1's final netlist with the same SHA-256 as this build's ``6_final.v``. The new cells were placed as follows:

========= ===================== ================== ===========================
Cell      Master                Location (um)      Distance from its start (um)
========= ===================== ================== ===========================
eco1_1    NAND2x1_ASAP7_75t_L   (33.372, 65.610)   5.125
eco1_2    AND2x2_ASAP7_75t_L    (44.874, 64.800)   0.915
eco1_3    NAND3x1_ASAP7_75t_L   (51.300, 88.830)   0.111
eco1_4    AND2x2_ASAP7_75t_L    (47.412, 96.390)   0.377
========= ===================== ================== ===========================

``eco1_1`` starts at the centroid of the loads of its two input nets and found its nearest free site 5.1 um away. The route step routed the 11 nets with no routing or antenna violation. The patched layout then missed setup at the slow corner by 74.1 ps (TNS -730.2 ps). The ECO resized 8 cells, the patch's ``eco1_1`` (to SLVT) and 7 cells of release 1.1 (5 to SLVT, 2 to a larger drive), moved none, routed 36 nets again and ended at +11.7 ps with no routing, antenna or design rule violation. The check passed after step 4 and after step 5 and named each resized cell with the report's reason:

::

   Patch check: new cell eco1_1 resized by the repair (NAND2x1_ASAP7_75t_L -> NAND2x1_ASAP7_75t_SL)
   Patch check: cell _095104_ resized by the repair (INVx1_ASAP7_75t_L -> INVx3_ASAP7_75t_L)
   Patch check: cells resized 8
   Patch check: nets routed again 34 of 79850, 0 outside the patch and the repair

The report lists 36 nets that lost their wires, and 34 of them came back with other wires than at the start. Setup at the slow corner is 11.7 ps against release 1.1's 43.6 ps, in the flow's extraction. The steps took 1, 1, 2, 0 and 119 seconds, and the whole stage with both checks 2 minutes 34 seconds.

Buffers patch
-------------

The patch puts two buffers in front of the D pin of ``g_port[4].u_admission.class_applied[0][0]``, an AND gate with both inputs on net ``_022790_`` in front of ``_099108_/B3``, and drops the hold buffer ``hold12760`` with its load moved to the buffer's input net. The new cells were placed within half a micron of their starts:

========= ===================== ================== ===========================
Cell      Master                Location (um)      Distance from its start (um)
========= ===================== ================== ===========================
eco1_1    BUFx2_ASAP7_75t_L     (38.772, 48.060)   0.310
eco1_2    BUFx2_ASAP7_75t_L     (55.890, 42.660)   0.025
eco1_3    AND2x2_ASAP7_75t_L    (39.312, 48.330)   0.136
========= ===================== ================== ===========================

The route step routed 5 nets. Its first three iterations left one cut-spacing violation (on V3 or V4), and the fourth left none. No antenna violation was found. The ECO stage found nothing to repair and copied the database through.

Hold drop patch
---------------

The patch drops the delay cell ``hold11920`` (HB4xp67) in front of ``g_port[0].u_input.receive_data[4]`` and connects the register's D pin to the cell's input net. The route step routed that one net clean. The ECO stage then found hold missed at both corners, added one delay cell (``hold13900``, HB4xp67) between the net and the register, and routed 2 nets again with no routing, antenna or design rule violation. The check found the patched pin behind that cell and passed it with the cell named.

Setup delay patches
-------------------

The first try put three delay cells (HB4xp67) in front of the D pin of ``g_port[4].u_admission.free_slots[5]``, the end of the worst setup path. Setup then missed by 200.2 ps. The ECO set that end apart as one that lies far behind all others (RSZ-9934), changed nothing and failed with ``ECO: FAIL the repairs left setup at slow``. The patch is kept as ``eco_patch_setup_overload``, and ``make rev1-eco-fault`` expects that failure.

With one delay cell (``eco_patch_setup_delay``), setup missed by 35.6 ps. The ECO resized the patch's own cell from HB4xp67 to BUFx2 and ended at +22.0 ps, routing 2 nets again. The check first failed that result, because the new cell no longer had the patch's master, although the repair report lists the resize. It now accepts a patch cell that the report lists as resized and names it, and the run passes. Note that the repair treats the patch's cells as its own and may resize them.

Figures
-------

The slack is the worst of the design, from the ECO report of each run.

================================= ========== ========== ========== ========== ========== ==========
Figure                            Buffers    Buffers    Hold drop  Hold drop  Setup      Setup
                                  before     after      before     after      delay      delay
                                  ECO        ECO        ECO        ECO        before ECO after ECO
================================= ========== ========== ========== ========== ========== ==========
Setup slack, slow (ps)            43.6       43.6       43.6       43.6       -35.6      22.0
Hold slack, slow (ps)             30.6       30.6       -16.4      30.6       30.6       30.6
Hold slack, fast (ps)             13.2       13.2       -20.8      13.2       13.2       13.2
Setup TNS (ps)                    0.0        0.0        0.0        0.0        -35.6      0.0
Hold TNS (ps)                     0.0        0.0        -20.8      0.0        0.0        0.0
Cells added, patch and repair     3          3          0          1          1          1
Cells resized                     0          0          0          0          0          1
Cells removed                     1          1          1          1          0          0
Cells of release 1.1 moved        0          0          0          0          0          0
Nets routed again                 5          5          1          2          2          2
Nets routed again, others         0          0          0          0          0          0
Routing violations                0          0          0          0          0          0
================================= ========== ========== ========== ========== ========== ==========

The buffers patch does not change the design's worst paths. On the ECO's own extraction, the setup slack at the patched D pin went from 862.0 to 781.4 ps and its hold slack from 45.9 to 84.8 ps, and the worst setup path through ``_099108_/B3`` from 847.9 to 817.8 ps.

The setup delay patch's cell was placed at (76.356, 20.790) um, 0.419 um from its start.

======================= ============ ============== ==============
Step                    Buffers (s)  Hold drop (s)  Setup delay (s)
======================= ============ ============== ==============
1, patch                1            1              1
2, place                1            0              1
3, route                3            2              2
4, fill                 1            1              1
5, ECO                  54           112            115
Each check              about 13     about 13       about 13
======================= ============ ============== ==============

The check failed on each of the four wrong patches of ``make rev1-eco-fault`` with the message that the target expects, and ``make rev1-eco-fault`` took 2 minutes 45 seconds with the overload. For example:

::

   Patch check: FAIL clock net clknet_leaf_307__016533_ has other pins than at the start
   Patch check: FAIL scan net _011015_ has other scan pins, driver or ports than at the start
   Patch check: FAIL net _022790_ differs from the patch, lacks _099108_/B3, also has eco1_3/A, eco1_3/B
   Patch check: FAIL net eco1_net_3 routed again, and neither the patch nor the repair names it

Not checked
-----------

The functional effect of a patch is not checked here. The patch's own targets prove the patched netlist equal to revision 1's synthesis, but the netlist of ``5_repair.odb`` has not been written out and proven so after the repair's resizes. Revision 1's patch is the only run in which the repair resized cells of release 1.1. No run has the repair move or remove one, so the check's handling of those has not run. The first run of the hold drop patch failed the check after step 5, because a patched pin that the repair had put behind a delay cell was read as not connected. The check now follows the chain of repair cells back to the patched net, and that run passed.
