Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below was shown with a failing case and has been fixed in the plan without easing a requirement. A second review of the plan added cases R2-1 to R2-4. The state column says whether the covering test or run exists and passes on the design as it stands. See ``runs/README.rst`` for the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 26 21 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - Latency counted from the sampling edge to the launch edge reads seven stages as six cycles with a spare stage. Spending that spare gives eight cycles, valid to valid.
     - high
     - Latency is counted from the cycle a slot is valid at the input to the cycle it is valid at the output. Seven stages, no spare, so the crossbar path closes in one cycle.
     - Bench run ``workload``: zero-load latency over every input, output and VC, one monitor sampling both sides on the same edge. ``latency_cycles`` at most 7.
     - Passes: 7 cycles on all 200 combinations.
   * - DR-2
     - The list was popped one edge after the grant, so a VC with one slot looked non-empty for a cycle. The slot is sent twice, or masking the VC halves its rate.
     - medium
     - The list is popped at the grant edge. Head and successor route and end-of-packet bits are registers beside the allocator.
     - Bench run ``single``: one-slot packets on one VC at full rate with no duplicate, and a packet, a gap, then a packet so that append and pop meet on one edge. Murphi model of the buffer pipeline.
     - Passes, and the model holds.
   * - DR-3
     - One input sends VC 0 and VC 3 to one output with weights 1 and 4. The input picked its VC without the output's deficits, so the split followed the input's rule.
     - high
     - Each output's DWRR state is visible to the inputs, so weights act between VCs of one input too.
     - Bench run ``dwrr``: one input, two VCs to one output, weights 1:4, a 20/80 split over whole rounds.
     - Passes: exact 1:4 and 3:2.
   * - DR-4
     - With two pool slots free and all eight VCs under the threshold, eight compares pass in one cycle and eight credits go out. The buffer overflows later.
     - high
     - At most one pool credit per input per cycle, earned by an arrival, and every credit backed by a free slot.
     - Assertion in the admission unit and the bench, property in the credit model, bench run ``admission`` with the pool nearly empty and random *k* and reserves.
     - Passes, and the model holds.
   * - DR-5
     - Credits handed to idle VCs stay there. At depth 64 a lone VC gets about 8 credits against a twin-link round trip of about 12 cycles and runs at two thirds of the rate.
     - high
     - Pool credits go only to VCs that are sending. The plan derives the round trip and three throughput cases, and the depth is chosen among those that keep one slot per cycle in all of them.
     - Bench run ``throughput`` with neighbors that model the twin's round trip, and the two-router bench with one VC alone over the twin link.
     - Passes at depth 112: 11 credits carry 1.0 over the twin link.
   * - DR-6
     - Reset in mid-packet clears the grant, but the closed clock gate of the VC state keeps the ownership flop from seeing an edge, so the output VC hangs after reset.
     - high
     - The internal reset is part of every clock gate's enable, and the minimum reset length covers the reset pipeline plus one gated edge.
     - Bench run ``reset``: reset in mid-packet, then traffic on the same output VC from another input. Four-state simulation from X with no control output unknown after reset.
     - Passes, and the four-state reset bench finds no unknown control output from cycle 3.
   * - DR-7
     - The twin's reset ends one cycle after this router's, and the reserve credits sent in the first cycle are lost while the twin's counters are still held.
     - high
     - The router and its neighbors are reset together, and credits start ``CREDIT_INIT_DELAY`` (16) cycles after the internal reset ends.
     - Two-router bench with the twin's release 1, 2 and 15 cycles late and a reset in mid-traffic. Credits on every VC of every link are conserved.
     - Passes for skews of 1, 2 and 15 cycles.
   * - DR-8
     - An AHB write in the first cycle after release is cleared inside the slave and lost while the master sees OKAY. The valid outputs stay active for several cycles after reset is asserted.
     - medium
     - Reset timing at the pins is given in cycles. The first access after release is held with wait states until the internal reset has ended.
     - Bench run ``reset``: an AHB write in the first cycle after release, read back, and the valid and credit outputs checked in every cycle from the one that samples ``rst_n`` low.
     - Passes.
   * - DR-9
     - With every reserve at 0, or reserves adding up to more than the depth, requests fill the twin inputs of both routers and responses wait behind them.
     - medium
     - One hard-wired reserved slot per VC beyond its register. A reserve write whose total exceeds the depth minus 8 gets an AHB error and is not applied.
     - Two-router bench with crossing reads, reserves at 0 and a media model with a finite response queue: progress within 10,000 cycles. Bench run ``ahb`` for the error response.
     - Passes.
   * - DR-10
     - With AHB inputs registered at the pins, a read's HREADYOUT cannot be made in the data phase within the 555 ps budget.
     - high
     - AHB inputs pass through the decode into the address-phase registers, outputs are registered, every access takes one wait state and IDLE gets a zero-wait OKAY.
     - Bench run ``ahb`` under a protocol checker, and placed timing from ``ahb_hsel`` to the HREADYOUT register.
     - Bench passes. Routed sign-off setup slack at SS is positive on every path.
   * - DR-11
     - The first cell estimate was low, so the depth will be cut after synthesis, and an outline sized before that cut lands near 45% utilization.
     - medium
     - The depth is chosen from syntheses at 128 and 64, the design is synthesized again, and the outline is derived from that netlist before RTL freeze.
     - Cell counts at 128 and 64 in the run records, and the floorplan check of utilization on the placed L.
     - Done: 57,930 cells at 64, 66,384 at 112, 68,931 at 128. The frozen netlist starts at 50.1% of the L's core at the floorplan of the 234.01 by 146.26 um outline (outline report, runs 13 to 21), and the floorplan check finds 52.1% on the placed L after the repairs of placement.
   * - DR-12
     - An 11 um channel in each tile has rows under 14 um beside the macros, which get no tap cells.
     - medium
     - The channel is 15 um wide and the halos are set explicitly.
     - ``signoff run --early`` on the placed DEF (tap rule) and the floorplan check.
     - Passes: the early run's tap rule and the floorplan check.
   * - DR-13
     - Oldest-first selection as a comparator tree over 8 VCs and then 5 inputs is about six compare levels, 450 ps over the SA cycle.
     - medium
     - Age is the wait at the head, so a new head is always the youngest. Past-limit flags are registered a cycle ahead and the order of the 40 heads is an age matrix.
     - Placed timing of the allocator at SS with OCV, and bench run ``age``: several heads past the limit leave oldest first.
     - Passes. Routed sign-off setup slack at SS is positive on every path.
   * - R2-1
     - The minimum reset length ignored the reset skew between linked blocks. One router leaves reset while its twin still sends old traffic, takes a body slot as a header and owns an output VC for good.
     - high
     - ``rst_n`` is low for at least 21 cycles and every linked block is in reset together before any leaves it: 16 cycles of skew, 2 reset stages, 2 link registers and one gated edge.
     - Two-router bench with assertion and release skewed at exactly the minimum length.
     - Passes: 15 and 16 cycles of assertion skew at 21 cycles each.
   * - R2-2
     - VCs that become active one after another keep their pool credits, and the last one cannot reach full rate.
     - high
     - Each VC's own reset reserve covers the credit round trip, and one-at-a-time activation is a throughput case that sets the depth.
     - Bench run ``throughput``, fourth case.
     - Passes.
   * - R2-3
     - A departure, a discard and an earned credit can fall due for one VC in one cycle, but the sideband carries one.
     - high
     - A count of owed credits per VC. Every cause adds to it and one credit is sent per cycle.
     - Bench run ``admission``: discards behind a draining backlog on one VC, every owed credit arrives.
     - Passes.
   * - R2-4
     - Reserve writes ignore credits already issued, so the pool's free count goes negative and an accepted reserve is not available.
     - medium
     - The pool's free count is clamped at 0, unmet reserves get free slots before any pool credit, a raised reserve is issued as slots free up and a lowered one is released as its VC sends.
     - Bench run ``admission``: reserves lowered on five VCs and raised on one while their credits are out. Credit model with reserve writes.
     - Passes. The credit model holds where no VC is stalled; a stalled VC can delay a raise (MC-4), as the specification now states.
   * - REV1-1
     - Both twins' tables send one destination across, after a table written in mid-traffic or for a destination that neither half owns. Its packets circulate between the twins without end and hold twin-link credits and buffer slots in both.
     - high
     - Revision 1: a header that arrives on ``tw`` with route entry 2 is unrouted. Every slot of its packet is discarded at the input, counted in ``DISCARDED[2]``, and its credit is owed back at once. The other ports keep their U-turns.
     - Bench run ``twin_loop``: single- and multi-slot packets to entry 2 on ``tw``, the other VCs of port 2 alongside, U-turns on the other four ports, and a route write on both sides of its edge. Two-router bench run ``twin_loop``: both tables send one destination across, and the packet ends discarded at the second router with both routers' credits whole.
     - Passes on revision 1. On release 1.1's RTL the same runs check the revision-0 outcome, a U-turn on ``tw`` that circulates between the twins, and pass.
   * - REV1-2
     - Software cannot tell release 1.1's netlist from revision 1, whose routing differs on ``tw``.
     - low
     - ``INFO`` bits 15:8 read the design revision, 0 for release 1.1 and 1 from revision 1. Bits 7:0 stay ``BUFFER_DEPTH``.
     - Bench run ``ahb``: ``INFO`` reads exactly the revision and the depth.
     - Passes on revision 1 (1 and 112) and on release 1.1's RTL (0 and 112).
   * - REV2-1
     - Once firmware has loaded the route table, a stray ``ROUTE`` write can still send traffic between the link, twin and media ports that the table keeps apart.
     - high
     - Revision 2: ``CONTROL`` at 0x1E4 with ``ROUTE_LOCK`` in bit 0, set by a write with bit 0 set and cleared only by reset. While it is 1, a ``ROUTE`` write gets ERROR and is not applied, from the transfer right after the ``CONTROL`` write. ``INFO`` bits 15:8 read 2.
     - Bench run ``route_lock``: the lock set, writes to ``ROUTE[0]`` and ``ROUTE[63]`` refused with the table unchanged and traffic still routed by the old entries, a write of 0 leaving the lock set, reset clearing it, the other registers written while it is set, and a ``ROUTE`` write right after the ``CONTROL`` write. Two-router run ``twin_lock``. ``make bench-faults``: the lock ignored, cleared by a write of 0, a refused write applied, and four more edits.
     - Passes on revision 2, and on revisions 1 and 0, where 0x1E4 gets ERROR and the ``ROUTE`` writes are applied. The seven lock faults are caught.
   * - REV2-2
     - The project's equivalence proof pairs registers by name. Revision 2's lock register lives in a spare flop, ``spare_c29_sdfh_0``, which keeps its name in the layout, so the proof would find an unpaired register on each side and could not show the patch right.
     - medium
     - The patch states the register map in its header, and the proof's copy of the patched netlist takes the register's name from it. The layout keeps the spare's name, which the spare-cell check looks up.
     - ``make r21-patch-check``: the patched netlist proved equal to revision 2's synthesis, register by register, with the map; the unpatched netlist proved different. ``make r21-patch-fault``: a wrong reset input to the lock register fails the proof. Sign-off's equiv check pairs the renamed register by itself.
     - Passes (runs 35 and 36): equal with the map, different without the patch, and the wrong patch fails.
   * - REV2-3
     - A spare flop's D, SI and SE share a tie net with other spares' inputs. A check that fails on any changed scan net would stop the patch, and one that ignores tie nets would miss a scan pin moved onto one.
     - medium
     - The stage's check allows a tie net that only loses loads, and fails on a tie net that gains one, on any other scan net changed in pins or wires that neither the patch nor the repair names, and on a clock net changed.
     - ``make r21-check``: 16 tie nets that lost loads pass, and the scan nets that the patch names (``_011816_``, ``scan_enable_tree_1_30_net`` and the flop's output) pass. ``make r21-check-fault``: a scan pin moved and a scan wire changed each fail.
     - Passes (runs 35 and 36), and each fault fails the check with its own message.
   * - REV2-4
     - ``CONTROL`` is a new address, and its decode could drop the size and alignment errors that every register has, or disturb ``INFO`` and the registers beside it.
     - medium
     - ``CONTROL`` errs, like every register, on a size other than 32 bits or an unaligned address, and a write with an error is not applied. ``INFO`` reads the revision and the depth, and only ``INFO`` changes among the existing registers.
     - Bench run ``route_lock``: byte and halfword accesses and unaligned addresses at ``CONTROL`` get ERROR and do not set the lock, ``INFO`` reads 2 and 112, and every other register reads its reset value. Bench run ``ahb`` on each revision. ``make bench-faults``: a byte write that sets the lock is caught.
     - Passes on revision 2, and on revisions 1 and 0 with 0x1E4 unmapped. The bench catches the ``info_hit`` and write-allowed mutants of the register block.
   * - REV2-5
     - The lock register is a spare flop, which release 2.0 left off the scan chains, so the requirements' full scan would miss it, and a stitched flop could miss shift-mode hold on its new scan path.
     - medium
     - The patch stitches the flop into the chain of the register beside it on the same clock leaf: its scan enable on that register's enable net, its scan input from that register's old scan input, and its output to that register's scan input. Chain 3 grows from 919 to 920 registers and its output changes polarity.
     - ``make r21-scan-shift``: 14,707 registers shift through the 16 chains, chain 3 with 920. Shift-mode hold at SS, TT and FF in the stage's timing and in sign-off's slack check.
     - Passes (runs 35 and 36): chain 3 holds 920 registers, and hold in mode shift is +11.9 ps or more at every corner.
   * - REV2-6
     - A changed net that runs from a spare far from its loads can miss setup, and no cell may be placed or resized to mend it.
     - medium
     - Repair may only use further spares, such as a spare buffer as a repeater, as repair lines that pass the same apply step and check. The patch is first put on inputs with setup slack to spare, so that no spare gate stands on a critical path.
     - Run 34: the first patch put two spare ``NAND2`` on the access error's critical input and missed setup by 88 ps. Repeaters could not win back two gate delays, so the patch was moved to inputs with slack, and run 35 met setup at +30.6 ps with no repair.
     - Handled by the patch's placement, not by a repeater. The repair path (``R21_REPAIR_PATCH``) goes through the same apply step and check, but no run has used it, and this is listed as open.
   * - REL3-1
     - The spares lose dont_touch through a DEF read-back, so a later repair could resize or remove one. Marking the spare flops as well would stop the tree builder, which refuses a dont_touch sink, and leave them unclocked.
     - high
     - The spare gates, tie cells and tie nets are marked when they are made, and every DEF read-back marks them again. The spare flops stay unmarked, and the check holds their master, place, tied D, SI and SE, and that they are on no scan chain.
     - ``make r30-spares-check`` after placement, the tree, global route, routing and the final step. ``make r30-spares-check-fault``: a spare gate without its mark, a marked spare flop, a lost spare and a moved spare each fail.
     - Passes (runs 38 and 41): 882 gates and tie cells and 210 tie nets marked and 42 flops free at every stage; each of the four faults fails. Release 2.1's stage, built again, keeps the marks too.
   * - REL3-2
     - At 1.0 ns, release 2.1's admission loop misses by 80 ps on its surplus-to-surplus paths. These run from a VC's registers back to registers of the same unit through the pool margin, on gated clocks of the same depth, so skew that helps one register hurts the next.
     - high
     - The loop is closed in its cells: every stage repairs setup at 1.0 ns with SLVT among the cells it may take, and sizes the loop's cells together. No skew is used on it, and no register changes.
     - ``runs/deficit_2_1.rst`` against ``runs/deficit_3_0.rst`` (``make r30-deficit``, ``make r30-near``), and sign-off's slack check.
     - Passes (run 41): release 2.1's -80.3 ps on ``surplus_vc`` is +44.0 ps, ``free_slots`` +48.0 ps and ``owed_vc`` +47.9 ps, with the clock part 22 to 31 ps and no skew used.
   * - REL3-3
     - Placement times ideal clocks and lost up to 147 ps to sign-off on release 2.0, more than the deficit, and the clock gate's library condition leaves gated registers untimed. A reading at placement, or with the stock library, would put the deficit in the wrong place and miss the gate enables.
     - medium
     - The deficit is read on release 2.1's routed layout with sign-off's extraction and propagated clocks, one corner in a session of its own, with the gate's condition dropped. Each group's worst path is split into cells, wire, clock, check and port budget, and the parts must add up to its slack.
     - ``make r30-deficit`` (``runs/deficit_2_1.rst``). ``make r30-deficit-fault``: a report that lost a clock latency fails the table.
     - Passes (runs 38 and 41): 1,751 endpoints in 25 groups, three of them clock-gate enables (-59.1, -54.5 and -34.8 ps), and both faults fail the table.
   * - REL3-4
     - The AHB write path from ``ahb_hwdata`` to the reserve registers keeps its 555 ps input budget, so it has 111 ps less inside the block, and missed by 75 ps at 1.0 ns. No register may be added to it.
     - high
     - Vt and sizing of the write data's buffer and the reserve compare, with the reserve registers moved nearer the north pins only if that is not enough.
     - Sign-off's slack check, and the group in ``runs/deficit_3_0.rst``.
     - Passes (run 41): +42.7 ps to ``vc_reserve`` and +44.0 ps to ``ready``, the grade's worst paths, with the registers where release 2.0 placed them. Two hold buffers (57.7 ps) on the path are listed as open.
   * - REL3-5
     - If 1.0 ns were missed, a release given with ``--release`` or at a relaxed period would read as a signed-off 1 GHz part.
     - high
     - The grade's configuration includes the 1 GHz limits unchanged. ``--release`` is used only after SIGNOFF PASS. A miss would stay listed in ``signoff/pending`` with its best slack and cause, the release would be given from an ordinary run reading SIGNOFF OPEN, and the README would say that the grade is not signed off.
     - Run 41 (``make signoff-3.0 SIGNOFF_ARGS=--record``), then run 42 (``signoff run signoff/fabric_router_1g.toml --release``).
     - Did not arise: run 41 gave SIGNOFF PASS at 1.0 ns. The release run with ``--release`` has not been made yet, so release 3.0 is listed as signed off and not given.
   * - REV3-1
     - After ``rst_n`` falls in mid-traffic, ``P_tx_vc`` and ``P_tx_eop`` carry the last grants in cycles 3 to 6 and ``P_tx_data`` the last slot in cycle 3, while ``P_tx_valid`` is 0. The output unit's sideband stages and ``tx_data`` had no reset and shifted out the grants made before the internal reset.
     - medium
     - From revision 3 the internal reset clears the sideband stages and ``tx_data`` with the select pipeline.
     - Both benches check the rule in every cycle at every port, reset cycles included. Bench run ``reset_sideband``: six resets of 21 cycles in random traffic. ``make bench-revision-faults``: the run fails on revision 2.
     - Passes on revision 3 (``make bench``). Releases 1.1 to 3.0 keep the fault.
   * - REV3-2
     - A ``WEIGHT`` write from above 1 to 1 or 0 that is applied on the edge granting a VC's first slot after idle breaks the output unit's deficit assertion in every output. The move read the old weight for its single-slot test, and the refill one cycle later took the new weight as the quantum.
     - medium
     - From revision 3 the refill reads a copy of the weights one cycle old, so the move and its refill use the weights of the move cycle.
     - Bench run ``weight_edge`` on every output, with the design's assertions enabled in the bench. ``make bench-revision-faults``: the run fails on revision 2 at the deficit assertion.
     - Passes on revision 3 (``make bench``). Releases 1.1 to 3.0 keep the fault.
