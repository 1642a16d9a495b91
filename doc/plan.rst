Fabric router specification
===========================

The fabric router is a five-port, input-buffered packet switch for the memory-semantic fabric expander. Two of them sit in the expander, one per die half, joined through their twin ports. Each port moves one 128-bit slot per cycle in each direction at 900 MHz, which is 14.4 GB/s per direction per port. Requests and responses form two virtual networks of four traffic classes each, so every link has eight VCs, and both networks share the links and one 5x5 crossbar. The block is ``fabric_router``, built flat in ASAP7 with ten 128x64 two-port register-file macros.

What is seen at the ports and in the registers is given in the interface specification (``interface.rst``). This document gives the design behind it: the pipeline, the two one-cycle loops, the credit round trip and the buffer depth, the clocks and resets, the floorplan and the budgets.

Units
-----

=========================== ====== =====================================================================
Unit                        Copies Job
=========================== ====== =====================================================================
``rtr_input_unit``          5      Receive register at the pins, header decode, route lookup, discard
``rtr_revision_pkg``        1      Design revision that ``INFO`` reads
``rtr_buffer_manager``      5      Per-VC linked lists, free list, per-slot bits, macro write and read
``rtr_admission``           5      Reserve, class and pool accounting, dynamic threshold, credit return
``rtr_switch_allocator``    1      Separable allocator with DWRR and the age order
``rtr_output_unit``         5      Credit counts, output VC ownership, DWRR deficits, transmit register
``rtr_crossbar``            1      5x5 by 128 bits
``rtr_ahb_regs``            1      AHB-Lite slave, configuration, route table, counters
``rtr_switch``              1      Structure that joins the allocator, output units and crossbar
``rtr_sram_2p``             10     Wrapper of one ``fakeregfile_128x64`` macro
``rtr_clock_gate``          many   Wrapper of the ICG cell
``rtr_clock_mux``           1      Selects ``scan_clk`` in test mode
``rtr_reset_pipe``          1      Two registers from ``rst_n`` to the internal reset
=========================== ====== =====================================================================

Revisions
---------

Release 1.1's netlist is revision 0. Revision 1 changes two things in the function and nothing at the pins. A header that arrives on the ``tw`` port and whose route entry is 2 is unrouted, so a destination that both twins send across is discarded at the second router instead of circulating between them. ``INFO`` bits 15:8 read the revision. The input unit of port 2 computes the loop as a compare of the looked-up route with 2, in the RC stage beside the existing check for entries 5 to 7, so the discard keeps its timing, its count and its credit path. The revision comes from ``rtl/rtr_revision.sv``, and release 1.1 is built with ``rtl/release_1_1/rtr_revision.sv`` in its place (``designs/fabric_router_1_1.json``).

Revision 1 is made as an ECO on release 1.1's routed layout. The patch adds the compare and the gating of the routed bit in port 2's input unit, and changes the constant read data of ``INFO``. Placement, the clock tree, the scan chains and every other wire stay as release 1.1 left them.

Revision 2 adds the route-table lock. Firmware loads ``ROUTE`` after reset and then sets ``ROUTE_LOCK`` in the new ``CONTROL`` register at 0x1E4, after which a ``ROUTE`` write gets ERROR and is not applied, so that a stray write cannot join ports that the table keeps apart. Only reset clears the lock. ``INFO`` bits 15:8 read 2. The lock register is decoded with the waiting access, beside the other static errors, so a locked ``ROUTE`` write never raises its entry's write enable, and the transfer right after the ``CONTROL`` write already sees the lock. The logic is present only from revision 2 (``HAS_CONTROL`` in the register block), so revisions 0 and 1 synthesize as before, and release 2.0 is built with ``rtl/release_2_0/rtr_revision.sv`` (``designs/fabric_router_2_0.json``).

Revision 2 is made in metal alone on release 2.0's routed layout, with its spare cells (release 2.1). ``eco/revision_2.recipe`` states the change on release 2.0's nets, and ``scripts/spare_patch.py`` maps each gate onto the nearest free spare of its function and writes ``eco/revision_2.patch``:

======================================== ====================================================================
Change                                   Gates of the patch
======================================== ====================================================================
``CONTROL`` hit with no format error     ``NAND2``, ``NAND3`` and ``NOR2`` on the waiting access's decode
Lock register                            A spare ``SDFHx1``. Its next state sets on a pending write to
                                         ``CONTROL`` with bit 0 set and clears on reset: ``NAND2``,
                                         ``INV``, ``NOR2``, an ``INV`` of the register's output, then
                                         ``AOI21`` and ``NOR2``, the last two taking the late write data
``ROUTE`` write enable and access error  An ``AND2`` closes, with a ``NAND3`` of write, route hit and lock,
                                         the address term that both the write enable and the access error
                                         take, so a locked ``ROUTE`` write is not applied and errs
``CONTROL`` response                     An ``OR2`` joins the ``CONTROL`` hit to the reset input of the
                                         response registers' ``OR3``, so ``CONTROL`` gets OKAY
Read data of group 7                     ``INFO`` bit 8 cleared and bit 9 set, bits 6:4 cleared and bit 0 the
                                         lock when ``CONTROL`` is read: ``NAND2`` and ``NOR2`` for the group,
                                         ``NAND2`` and ``NOR2`` for index 1, then ``OR2``, ``XOR2``, three
                                         ``XNOR2`` and ``AO21`` on the read data registers' inputs
======================================== ====================================================================

Every change stays off the paths that limit the clock: the access error's own critical input comes from the write data's reserve check, so the lock enters at inputs with setup slack to spare. Each patched net keeps its loads: its old driver moves to a new net that feeds the spare gate, which then drives the old net. The lock register takes the spare flop nearest its logic (``spare_c29_sdfh_0``) and keeps that name in the layout, and the project's equivalence proof pairs it with revision 2's ``route_lock`` register by a name map. Because the requirements ask for full scan, the flop is stitched into the chain of the register beside it on the same clock leaf. No cell is added, removed, resized or moved, so the base layers stay as release 2.0 has them.

Pipeline
--------

A slot passes seven register stages when there is no contention. Latency is counted from the cycle in which the slot is valid at the input pins to the cycle in which it is valid at the output pins, so one register between the pins counts as one cycle.

===== ===== ====== ========================================================================================
Edge  Cycle Stage  Work
===== ===== ====== ========================================================================================
E0    1     RX     Receive register at the pins
E1    2     RC     Header decode, route table read, free slot taken, write command registered beside the macros
E2    3     BW     Macro write, list append; the VC is visible to the allocator
E3    4     SA     Input and output arbitration, grant registered, list popped, old head registered as read address
E4    5     BR     Read address captured by the macros
E5    6     RD     Read data registered beside the macros
E6    7     TX     Crossbar and transmit register at the output pins
===== ===== ====== ========================================================================================

A slot valid at an input in cycle 0 is valid at its output in cycle 7, which is the limit. There is no spare stage, so the path from an RD register beside one tile's macros through the crossbar to another port's TX register closes in one cycle. The floorplan keeps it short by placing the crossbar at the elbow of the L.

Buffers and lists
-----------------

Each input has a buffer of ``BUFFER_DEPTH`` slots held in a pair of macros, one for bits 63:0 and one for bits 127:64. The macros stay 128x64 at any depth. The slots are managed as linked lists: one free list and one list per VC, with next pointers, end-of-packet bits and route bits for every slot in registers. The input unit stamps the route of a packet's header onto every slot of the packet.

The list of a VC is popped at the grant edge. The head and its successor, with their route and end-of-packet bits, are kept in registers beside the allocator, so one VC can be granted in consecutive cycles without a stale head. The successor's successor is looked up in the cycle after the grant, with a bypass for a slot appended in that cycle. When the popped head has no successor and a slot of the same VC is appended on that edge, the appended slot becomes the head. Each link entry holds the next slot together with its route and end-of-packet bits, so one read of up to 128 ways gives a whole new successor.

The free list is a stack linked through the same link entries, with a count of slots never used since reset, so the link entries need no reset. A slot freed at grant edge *g* goes straight to an arrival at RC in that cycle or onto the stack at edge *g* + 1. Its read is captured at edge *g* + 1, and it is written again at edge *g* + 2 at the earliest.

The link entries are read at two places, each indexed by a 7-bit slot pointer, so at a depth of 112 either pointer could name an entry past the end of the array. Neither read is used with such a pointer. The top of the free stack (``stack_top``) is read only when a store takes a slot from a non-empty stack. A push makes the freed slot the top and writes the previous top into its link, so a non-empty stack holds only slots that were read at a grant. The head of the VC popped at the last edge (``lookup_head``) is read in the next cycle, and the result is taken only when that VC still has a valid head that is not its tail. A valid head or successor holds a slot that was written, and each written slot is a slot freed at the grant, the top of the stack or the next never-used slot. Because every arrival is backed by a free slot, a store finds the stack empty only while the never-used count is below ``BUFFER_DEPTH``.

The reads that are discarded can point past the end. When a pop empties a list, the head register takes the link of the write command. Where no store came in the cycle before, that link can name the never-used count, which equals ``BUFFER_DEPTH`` once every slot has been used. After reset the stack top is unknown until the first push. Reads during reset are discarded too, because reset clears the valid bits and the stack count. The testbench runs of ``make bench`` check both reads under exactly these conditions with ``rtr_link_read_check``, which the bench's file lists bind into every buffer manager (``stack_read_within_depth`` and ``lookup_read_within_depth``). The sign-off command's own runs of the bench leave this check out, because there the bench may not reach inside the design.

Admission and credits
---------------------

Every input keeps, for each VC *v*, the slots it holds in the buffer (*occ*), the credits held by the sender (*out*) and the credits granted but not yet sent (*owed*). Their sum is the VC's holding *h*\ :sub:`v`. The reserve of VC *v* is *R*\ :sub:`v` = ``VC_RESERVE[v]`` + 1, and class *c* has a shared reserve *C*\ :sub:`c` = ``CLASS_RESERVE[c]``. The register check keeps Σ\ *R* + Σ\ *C* ≤ ``BUFFER_DEPTH``.

From the state at the start of each cycle the unit derives:

* the physically free slots, *D* - Σ\ *h*, which is never negative,
* each VC's use beyond its reserve, *s*\ :sub:`v` = max(0, *h*\ :sub:`v` - *R*\ :sub:`v`), and each class's use *X*\ :sub:`c` = *s*\ :sub:`c` + *s*\ :sub:`c+4`,
* the pool's free count *F* = max(0, *P* - Σ max(0, *X*\ :sub:`c` - *C*\ :sub:`c`)), with pool size *P* = *D* - Σ\ *R* - Σ\ *C*,
* the threshold *T* = *F* shifted left by *k* (right by -*k* when *k* is negative).

A VC may take a pool credit when no VC is below its reserve, a physical slot is free, and either its class has room or *F* ≥ 1 and *s*\ :sub:`v` < *T*. The events of a cycle are then applied together.

* An arrival on *v* moves a credit from *out* to *occ*. An unrouted slot is not written, and its credit is owed at once. If *v* may take a pool credit, the arrival earns one more.
* A departure on *v* frees the slot. Its credit is owed back to *v* if, at the start of the cycle, *v* holds no more than its reserve, or its class no more than its class reserve, or no VC is below its reserve and the use of *v* beyond its reserves is at most 2\ :sup:`k` times the pool's free slots. Otherwise the slot returns to the pool.
* Every VC below its reserve is topped up by one owed credit, if the free slots cover all of them; otherwise only the lowest-numbered one is, if a slot is free.
* Every VC with an owed credit sends one on its sideband bit.

Every rule is evaluated on the state at the start of the cycle, also when an arrival and a departure fall on one VC in the same cycle, and ``rx_credit`` is driven from the owed count at the start of the cycle. Free slots therefore go to unmet reserves before any pool credit: while any VC of an input is below its reserve, that input grants no pool credit at all. A raised reserve is issued as slots free up, and a lowered one is released only as its VC sends. Class reserves are never topped up, they only widen the allowance of their two VCs. A raised reserve waits for free slots as long as the buffer is held, by VCs whose outputs are stalled or by credits that idle VCs keep, and its VC keeps its old reserve meanwhile. The loop from the free count through the threshold, the compare and the grant back to the free count closes in one cycle.

Credit round trip
~~~~~~~~~~~~~~~~~

The round trip is counted from the cycle in which a slot arrives at an input to the cycle in which a slot sent on the credit that it frees arrives at the same input. Between two routers it is built as follows.

===== ==========================================================================
Cycle Step
===== ==========================================================================
0     Slot valid at the input pins of router B
3     Allocation in B; the list is popped and the credit is owed at edge 4
4     B's credit register is loaded at edge 5
5     Credit valid at B's ``rx_credit`` pins and at A's ``tx_credit`` pins
6     A's credit pin register is loaded at edge 6, and A's count at edge 7
7     Allocation in A on the new count, grant at edge 8
11    The slot that used the credit is valid at A's ``tx`` pins and B's ``rx`` pins
===== ==========================================================================

So a VC that runs alone needs 11 credits to carry one slot per cycle. The bench's neighbor models return credits with the same delay as a twin router, and the two-router bench measures the round trip directly.

Throughput cases and the buffer depth
-------------------------------------

A VC carries one slot per cycle when it holds at least 11 credits. Four cases decide the depth.

1. Every VC of an input is active. The input accepts one slot per cycle in total, so 11 credits shared by the active VCs are enough, and every case below needs more.
2. One VC alone from reset. It holds its reserve *R* and grows into the pool.
3. One VC alone after every VC has held its full pool share. Idle VCs keep the credits they hold, so the lone VC may get only its reserve.
4. VCs active one at a time, each going idle before the next starts. Each keeps what it grew to, and the last one again may get only its reserve.

Cases 3 and 4 hold at every *k* only if each VC's own reserve covers the round trip, that is *R* ≥ 11. The reset value of ``VC_RESERVE`` is 13, so *R* = 14 with three credits of margin for a neighbor that is slower by a register. The register check then needs Σ ``VC_RESERVE`` = 104 ≤ ``BUFFER_DEPTH`` - 8, which gives a depth of at least 112. At depth 64 no setting of the reserves passes case 3: the largest legal reserve is 8 slots per VC.

``BUFFER_DEPTH`` is the depth nearest 52,000 cells among those that keep one slot per cycle in all four cases at the reset values. The cell counts and the choice are in ``runs/README.rst``.

Allocation
----------

The allocator is separable and input-first, with one iteration in the SA cycle. Each input picks one VC whose head has a credit at its output VC and whose output VC is free or already owned by this input. Each output then picks one of the inputs that chose it. The grant pops the list at the edge, decrements the credit count, and takes or releases the output VC's ownership at a header or an end-of-packet slot.

Each output runs DWRR over its VCs, counting slots with the weight as the quantum. It serves its current VC while that VC has a request and a positive deficit, and then moves to the next requesting VC and refills its deficit. The state of every output is visible to the inputs, so an input prefers the VC that its target output favors, and the weights act between VCs of one input as well as between inputs.

Ages override DWRR. The past-limit flags are computed a cycle ahead, and the relative age of the 40 heads is kept as an age matrix that changes only when a head changes, so the SA cycle only combines bits.

Clocks, modes and resets
------------------------

============ ============ ========= ==========
Clock        Pin          Period    Mode
============ ============ ========= ==========
``clk``      clk          1.111 ns  ``func``
``scan_clk`` scan_clk     10 ns     ``shift``
============ ============ ========= ==========

``rtr_clock_mux`` selects ``scan_clk`` when ``test_mode`` is 1. The two clocks never run together, so there is no functional crossing. Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0, and mode ``shift`` holds both at 1. Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes.

``rst_n`` is synchronous to ``clk`` and passes two registers to become the internal reset, which resets the control state and the transmit registers. Slot data in the buffers, write commands and read data are not reset, and every use of them is qualified by a reset valid bit. The internal reset is part of every clock gate's enable, so gated registers see an edge while reset is asserted. The AHB front end is reset by ``rst_n`` directly, which lets it take an access in the first cycle after release and hold it until the internal reset ends. The reset timing at the pins is given in the interface specification.

The minimum reset length is 21 cycles. A router alone needs only the two reset stages and one gated edge, but a router and its neighbors must all be in reset together before any of them leaves it. Otherwise a router that leaves first can take a body slot of an old packet from a neighbor that is still running as a header. The expander's reset controller skews the routers' resets by at most 16 cycles, and two link registers can still hold old traffic, so 16 + 2 + 2 + 1 = 21.

All registers are scan flip-flops in 16 chains of 919 or 920. The chains are stitched by location after a first placement and ordered again once the clock tree stands, leaf by leaf, so that most shift hops stay between registers of one clock leaf and need no hold buffer. The chain ends keep the scan ports' buffers. The clock gates take ``scan_en`` as their test enable.

Floorplan
---------

The outline is an L. The bounding box is *W* x *H* with *W* = 1.6 *H*, and its northeast corner, 0.4 *W* by 0.45 *H*, is cut out for the link-layer block. No cell, wire or pin of the router lies in the notch. The L's area is *W* *H* (1 - 0.4 x 0.45) = 0.82 *W* *H*.

The outline is fixed at *W* = 234.01 um and *H* = 146.26 um, a bounding box of 34,226.3 um2 (the locked goal is 34,227 um2). It was derived from the frozen scan netlist, whose 10,815.6 um2 of cells and 2,809.0 um2 of macros fill 50.1% of the L's 27,196.3 um2 core at the floorplan. From release 2.0 on, the die is the L itself, a six-point ``DIEAREA``, and so is the GDS boundary. Nothing keeps the notch free but the die, apart from a placement blockage over it that steers global placement, which spreads cells over the bounding box. Releases 1.1 and 1.2 draw the die as the bounding box, with routing obstructions on every layer over the notch, and the abstract LEF of every release carries the L. The detailed router marks each of the 564 pins on the notch's edges against the notch, which it takes for an obstruction, and the flow counts every marker but those (``runs/l_die_flow_router.rst``).

Each port has a buffer tile of two macros that face each other across a 15 um channel, with the macros' pins facing the channel. The channel holds the write command and read data registers. Rows shorter than 14 um beside a macro get no tap cells, so the channel is never narrower than 15 um.

========= ================================================
Tile      Place (origin at the southwest corner)
========= ================================================
``tw``    West edge, centered near 0.45 *H*
``mc0``   South edge, near 0.2 *W*
``mc1``   South edge, near 0.6 *W*
``ll0``   Just south of the notch's horizontal edge, near 0.8 *W*
``ll1``   Just west of the notch's vertical edge, near 0.75 *H*
========= ================================================

The crossbar, the allocator and the output units sit at the elbow, near (0.4 *W*, 0.35 *H*), southwest of the notch's inside corner. The read paths of all ten macros converge there, and the paths to ``ll0``, ``ll1`` and ``mc1`` leave from there around the corner. A partial placement blockage keeps the density low within about 15 um of the corner to leave routing room. The AHB slave sits under the north pins of the western leg.

Pins: one link port on each inner edge of the notch (``ll0`` on the horizontal edge, ``ll1`` on the vertical one), ``tw`` on the west edge, ``mc0`` and ``mc1`` on the south edge (western and eastern half), and the AHB port, clocks, reset and test pins on the north edge of the western leg.

Spare cells
-----------

Release 2.0 carries spare cells, so that a late change can be made in metal alone. They stand in 42 clusters of 16 gates and one scan flop, about 28 um apart, so that every row location is within 20 um of a cluster. The 714 spares and their 210 tie cells are about 1% of the block's cells. Each cluster holds these kinds, all of the low-Vt flavour:

=================== ===== ==================================================================
Cell                Count Why
=================== ===== ==================================================================
``INVx1``           2     The netlist's most used logic cell (11,402 of 65,846)
``NAND2x1``         2     Revision 1's patch used one; 923 in the netlist
``NOR2x1``          2     The NAND2's dual; 1,265 in the netlist
``AND2x2``          1     Revision 1's patch used two; 2,351 in the netlist
``OR2x2``           1     The netlist's second most used logic gate (3,070)
``NAND3x1``         1     Revision 1's patch used one
``NOR3x1``          1     The NAND3's dual
``AOI21x1``         1     A gated term in one inverting stage; 482 in the netlist
``OAI21x1``         1     Its dual; 524 in the netlist
``AO21x1``          1     The same term without inversion; 1,896 in the netlist
``XOR2x2``          1     Compares and parity; 472 in the netlist
``XNOR2x2``         1     Its complement; 288 in the netlist
``BUFx2``           1     A repeater or a delay on a changed net
``SDFHx1``          1     The scan register that 14,688 of the 14,706 registers become
=================== ===== ==================================================================

The wide AND-OR cells that the netlist uses most after the inverter (AO32, OA331, OA22, OA332) are left out, because a late change seldom fits one exactly, and two or three of the small gates make any of them.

Every input is tied low through ``TIELOx1`` cells of at most eight loads each, and every output is open. The gates, tie cells and tie nets are set dont_touch, and the spares are placed legally as soon as they are made, right after global placement, and fixed there, so that no later repair removes, resizes or moves them. The spare flops are not dont_touch, because the tree builder would stop on them. They are clocked by the main clock net ahead of the clock gates, with D, SI and SE tied low, and the tree builder hangs them on its leaves. They stay off the scan chains: a change that uses one then rewires no chain, and the chains keep the order and length that their shift test was run with. A spare flop is therefore not scan-tested until a change stitches it in.

The spares are named ``spare_CLUSTER_KIND_N``, such as ``spare_c07_nand2_1``, with tie cells ``spare_CLUSTER_tielo_N``. ``flow/scripts/spare_cells.tcl`` makes them and writes their list with kind and place, which is committed as ``runs/spares_2_0.csv``. ``scripts/check_spares.tcl`` compares every later stage with that list.

Power grid
----------

Signals use M1 to M7, and the power grid uses M8 and M9. The grid has M1 and M2 rails, narrow M5 straps that also cross the macros' M4 supply pins, and an M8 and M9 mesh joined to M5 by via stacks. The block's supply pins are its M9 straps, fed from above as the chip grid does. The static drop limit is 2% of the supply per rail, with 2.0 mW for each macro.

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C, and hold is checked at FF too. OCV is 5% early and late on cells and nets, and the macros, which have only a typical view, are derated by 10%.

============================ ============ ===============================================
Interface                    Budget       Path inside
============================ ============ ===============================================
Link-layer ports             390 ps       Pin to receive register, transmit register to pin
Media-controller ports       500 ps       As above
Twin port                    610 ps       As above
AHB-Lite inputs              555 ps       Address decode into the address-phase registers
AHB-Lite outputs             555 ps       From registers
============================ ============ ===============================================

The AHB inputs leave 1,111 - 555 - 35 = 521 ps for the decode into the address-phase registers. The long paths inside are the admission loop, the SA cycle with the grant and the list pop, the successor lookup (a read of up to 128 ways), the route lookup (64 ways) and the crossbar path across the elbow. Before the outline is frozen, the worst placed slack at SS, with scan flip-flops, clock gates, OCV and uncertainty, must be within 5% of the period (-55 ps).

Layout flow
-----------

The flow extracts the routed block exactly as sign-off does, with OpenROAD's extractor, the kit's rules file and the kit's via resistance on each cut layer (``flow/scripts/extract.tcl``). The ECO stage, the final timing report, the measurements below and the hand-off SPEF all use that one extraction, so the ECO repairs what sign-off times.

Wire estimates before detailed routing use one resistance and capacitance per routing layer (``flow/scripts/layer_rc.tcl``). Each value is measured on that extraction of the routed block. The routed DEF is extracted again and must reproduce the flow's SPEF within 0.5%. Then the rules of one layer at a time are raised by 10% and the block is extracted once more. The change of each net's total capacitance and resistance, divided by 0.1, is the part that comes from wires on that layer. Summed over every routed signal net of default width and divided by the layer's routed length, it gives the layer's value in fF/um and ohm/um. Every wire counts, so no fit splits a net between layers, and the layers must account for the whole extracted capacitance and, with the vias, the whole resistance within 1%. ``scripts/rc_layers.tcl`` makes this measurement on the final layout and fails where a layer on M2 to M7 is more than 5% off. The values were measured on layout run 21 and were within 0.7% in capacitance and 0.2% in resistance on run 22.

The global router is told to route the clock nets above the register leaves on M6 and M7, where the detailed router lays the trunks. On the kit's M4 and up, it put them on M4 and M5, and the estimate then clocked the registers 14 ps later than extraction.

Each stage from placement through global route repairs setup against a margin of its own (``flow/config.mk``). The loss of an endpoint is its slack at the stage less its slack on the extracted layout. The margin must cover the largest loss over the stage's own 100 worst endpoints, which are the endpoints that the stage's repair works on. An endpoint that the stage sees with ample slack, such as a clock gate's enable under ideal clocks at placement, is no work for that stage, and the repair after the tree takes its loss back, so it is reported but not judged. ``scripts/stage_margins.tcl`` makes this check. The margins are 50 ps at placement (70 ps for release 2.0), 20 ps after the tree and 10 ps at global route. Lower margins at the later stages left the extracted slack lower, which raised the measured losses of the earlier ones. Placement itself has no setup repair: its margin is the target of the repair at the floorplan, and on release 2.0 nothing there came within 70 ps, so the layout is the same at 50 and at 70 ps.

Hold is repaired after the tree and again at global route with a margin of 10 ps on top of the 8 ps hold uncertainty. On run 12, the endpoints within 30 ps of the repair target lost at most 9.8 ps of hold slack between the last repair and sign-off's extraction at FF.

After detailed routing, an ECO stage (``flow/scripts/eco.tcl``) extracts the routed database, times both corners, and repairs slew, capacitance, setup and hold where any misses, routes the touched nets again and extracts once more. Where nothing misses, it copies the database through unchanged. The database from before it is kept, so that the stage can be redone alone.

Protocol models
---------------

The credit protocol and the buffer pipeline were model-checked in Murphi before their RTL was written, at the smallest size at which requests collide. ``make model`` runs both with rumur, together with edited copies under ``tests/cases`` that must fail.

================ ============================================================ ============================================================
Model            Covers                                                       Leaves out
================ ============================================================ ============================================================
``credit.m``     One sender and one input at depth 4, a request and a         The allocator and the pipeline stages (a slot may leave in any
                 response VC, two-register links each way, reserves, class    cycle), routes per packet, rejected writes, skewed reset
                 reserve, pool with *k* from -3 to +3, writes in mid-traffic, assertion. ``CREDIT_INIT_DELAY`` is 3 and the skew at most 3.
                 reset of both sides with skewed release
``buffer.m``     One input cycle by cycle from RX to the read: free list,     The second input's own buffer (with both, the run passed five
                 per-VC lists, head and successor registers, lookup and       minutes), routing and discard, admission, DWRR, downstream
                 bypass, pop at the grant edge; a second input competes for   credits, the RD and TX stages
                 the output and its VC ownership
================ ============================================================ ============================================================

The models check occupancy plus outstanding credits within the depth (DR-4), credit conservation, progress of every VC whose downstream moves (DR-9), one owner per output VC from header to end of packet, no slot lost, duplicated or rewritten before its read, and FIFO order per VC. They found two faults in the first rules, both fixed above: a slot appended on the edge that pops a one-slot list was lost (MC-1), and a raised reserve was never issued while a stalled VC held the buffer (MC-4), which is now stated as a wait. Each counterexample is a case in ``tests/cases/model_cases.rst`` and a directed test of the bench.
