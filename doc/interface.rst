Fabric router interface
=======================

The fabric router has five network ports, an AHB-Lite slave port for configuration and status, one functional clock, one scan clock and a synchronous reset. This document gives everything that is seen at those ports and in the registers, so that you can verify the block from it alone. The cycle numbers below count rising edges of ``clk``: cycle *n* is the time between edge *n* and edge *n* + 1, and a signal "in cycle *n*" is the value sampled at edge *n* + 1.

Parameters
----------

========================= ======= ==========================================================
Name                      Value   Meaning
========================= ======= ==========================================================
``BUFFER_DEPTH``          112     Slots in each input buffer (112 to 128 are legal)
``CREDIT_INIT_DELAY``     16      Cycles from the end of the internal reset to the first credit
``RESET_STAGES``          2       Registers between ``rst_n`` and the internal reset
Minimum reset length      21      Cycles for which ``rst_n`` must be low (see Reset)
Zero-load latency         7       Cycles from a slot valid at an input to the same slot valid at an output
========================= ======= ==========================================================

Network ports
-------------

Every network port *P* carries one 128-bit slot per cycle in each direction. ``rx`` is the direction into the router and ``tx`` the direction out of it.

=============== ==== ===== ==================================================================
Signal          Dir  Width Meaning
=============== ==== ===== ==================================================================
``P_rx_valid``  in   1     A slot is present
``P_rx_eop``    in   1     The slot is the last of its packet
``P_rx_vc``     in   3     VC of the slot
``P_rx_data``   in   128   The slot
``P_rx_credit`` out  8     Bit *v* returns one credit for VC *v* to the sender
``P_tx_valid``  out  1     A slot is present
``P_tx_eop``    out  1     The slot is the last of its packet
``P_tx_vc``     out  3     VC of the slot
``P_tx_data``   out  128   The slot
``P_tx_credit`` in   8     Bit *v* gives the router one credit for VC *v*
=============== ==== ===== ==================================================================

``P_tx_eop``, ``P_tx_vc`` and ``P_tx_data`` are 0 in every cycle in which ``P_tx_valid`` is 0. The router ignores ``P_rx_eop``, ``P_rx_vc`` and ``P_rx_data`` in every cycle in which ``P_rx_valid`` is 0. A credit that is valid at ``P_tx_credit`` in cycle *c* can be used by the allocator in cycle *c* + 2.

The ports and their indices are fixed. The route table and the per-port registers use the index.

===== ========== =============================== ===================
Index Prefix     Faces                           External delay
===== ========== =============================== ===================
0     ``ll0_``   Link-layer block                390 ps
1     ``ll1_``   Link-layer block                390 ps
2     ``tw_``    Twin router, across the die     610 ps
3     ``mc0_``   Media controller                500 ps
4     ``mc1_``   Media controller                500 ps
===== ========== =============================== ===================

Every input and output of a network port is registered at the pins. All of them are timed to ``clk``.

Slots, packets and VCs
~~~~~~~~~~~~~~~~~~~~~~

The first slot of a packet is its header, and bits 5:0 of the header hold the destination ID. A packet can be a single slot, which is then both header and end of packet. The router reads no other field and forwards every slot unchanged, with its VC and end-of-packet bit. The VC number is ``{network, class}``. Bit 2 is 0 for requests and 1 for responses, and bits 1:0 are the traffic class. A packet keeps its VC through the router.

The sender must obey two rules. It sends a slot on VC *v* only while it holds a credit for *v*, and each slot uses one credit. It never interleaves two packets on one VC, while slots of different VCs may interleave freely. The router obeys the same rules on its ``tx`` side.

Routing and discard
~~~~~~~~~~~~~~~~~~~

The header's destination ID selects one of the 64 entries of the route table (``ROUTE``). An entry of 0 to 4 names the output port, and every slot of the packet goes there on the same VC. An entry of 5 to 7 means unrouted. Every slot of an unrouted packet is discarded at the input, counted in ``DISCARDED`` and never sent, and its credit is owed back to the sender at once. For a slot that is valid at an ``rx`` pin in cycle *n*, that credit is at the ``rx_credit`` pin in cycle *n* + 3, unless earlier credits of its VC are still waiting. A packet may be routed back to the port it came from, with one exception from revision 1.

From revision 1, a header that arrives on port 2 (``tw``) and whose entry is 2 is unrouted, exactly as for an entry of 5 to 7. Every slot of its packet is discarded at the input, counted in ``DISCARDED[2]``, and its credit is owed back at once. Without this rule, a destination that both twins' tables send across would circulate between them without end and hold twin-link credits and buffer slots in both. The other four ports keep their U-turns. Release 1.1's netlist is revision 0, on which a ``tw`` header with entry 2 is sent back out of ``tw``. ``INFO`` tells the two apart.

The table is read only for the header, so a route change never splits a packet. A write to an entry whose address phase is in cycle *a* is applied at edge *a* + 2. A header looked up in cycle *a* + 2 or later uses the new entry, and one looked up earlier uses the old entry. A header that is valid at an ``rx`` pin in cycle *n* is looked up in cycle *n* + 1.

Ordering
~~~~~~~~

Slots of one VC from one input leave in the order in which they arrived. Each packet leaves as a contiguous sequence on its output VC, because an output VC is owned by one input from the header to the end-of-packet slot. When two inputs want the same free output VC, the allocator decides which packet goes first, and the order between them is free.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each input accepts one slot per cycle and each output sends one slot per cycle. With every input saturated and each output fed by exactly one input, every output delivers one slot per cycle in steady state, provided the downstream side returns credits. With no contention, a slot that is valid at an input in cycle *n* is valid at its output in cycle *n* + 7.

Credits
-------

The router owns the credit count of each of its inputs. It grants credits on ``P_rx_credit`` as follows, and the sender must count them.

* Each VC *v* has a reserve of ``VC_RESERVE[v]`` + 1 slots. The extra hard-wired slot keeps requests from blocking responses even when every register is 0.
* Each class *c* has a reserve of ``CLASS_RESERVE[c]`` slots that its two VCs (*c* and *c* + 4) share.
* The rest of the buffer is the shared pool. A VC may hold pool slots only while its use beyond its reserves stays below 2\ :sup:`k` times the pool's free slots, with *k* from ``THRESHOLD``.
* After reset, and whenever a reserve is raised, the router issues the reserve credits. While any VC is below its reserve, no pool credit is granted, so free slots go to unmet reserves first.
* Pool credits go only to VCs that are sending. Each arrival on a VC that is within its allowance earns it one more credit, at most one for each input in a cycle.
* When a slot leaves the buffer, its credit goes back to its VC if, at the start of the cycle, the VC holds no more than its reserve, or its class no more than its class reserve, or no VC is below its reserve and the VC's use beyond its reserves is at most 2\ :sup:`k` times the pool's free slots. Otherwise the slot returns to the pool.
* The router sends at most one credit per VC per cycle. Credits that fall due in the same cycle, for example a departure and a discard on one VC, are kept and sent in later cycles, so no credit is lost.
* Every credit is backed by a free slot. The slots in the buffer plus the credits held by the sender and those not yet sent never exceed ``BUFFER_DEPTH``.
* A lowered reserve is released only as its VC sends.

At the outputs the router counts the credits that arrive on ``P_tx_credit``, one per set bit, and sends a slot on VC *v* only while its count for *v* is above 0. The counts are 0 after reset until the neighbor returns its credits. Each count holds up to 255, so a neighbor must never have more than 255 credits of one VC given and not yet used.

The specification derives the credit round trip and the throughput cases in the plan. With the reset values, each VC's own reserve covers the round trip of the twin link, so any VC alone runs at one slot per cycle.

Allocation and quality of service
---------------------------------

Each output serves its VCs by deficit-weighted round robin (DWRR) that counts slots, with the weight ``WEIGHT[v]`` as the quantum of VC *v*. The weights act between VCs of one input as well as between inputs. When two VCs *a* and *b* are both backlogged toward one output, and credits do not limit them, the output sends slots of *a* and *b* in the ratio ``WEIGHT[a]`` : ``WEIGHT[b]`` over every window of whole rounds. A weight change takes effect the next time that VC's deficit is refilled. The first slot that an output sends after it was idle, or after its current VC emptied, may go uncharged, so the ratio is exact under sustained backlog and may be off by one slot in the first round after an idle spell. An output takes its requesting VCs in turn in index order, from 7 back to 0. After reset VC 0 comes first. Ties between inputs for one output go round robin in least-recently-served order: the input that this output served longest ago wins, and inputs that it has not served since reset rank by index, lowest first. Under sustained contention of a fixed set of inputs, each input is therefore served once per round, in index order from the last one served. When an input joins the contention, it ranks by when the output last served it, not by its index relative to the last one served.

The age of a head slot is the number of cycles it has waited at the head of its VC's queue, saturating at 255. A new head is always the youngest. A head whose age is greater than ``AGE_LIMIT[v]`` of its VC is past its limit. Heads past their limit go before all others, at the input and at the output, and among them the oldest goes first. The order is the order in which they became heads, so it holds after their ages saturate. The order of heads that became heads in the same cycle is free. Each head that passes its limit adds 1 to ``STARVED`` of its input, once.

AHB-Lite port
-------------

==================== ==== ===== ========================================
Signal               Dir  Width Meaning
==================== ==== ===== ========================================
``ahb_hsel``         in   1     Slave select
``ahb_haddr``        in   12    Byte address
``ahb_htrans``       in   2     IDLE, BUSY, NONSEQ or SEQ
``ahb_hwrite``       in   1     Write
``ahb_hsize``        in   3     Transfer size
``ahb_hwdata``       in   32    Write data
``ahb_hready``       in   1     The previous transfer on the bus ends
``ahb_hrdata``       out  32    Read data
``ahb_hreadyout``    out  1     This slave's transfer ends
``ahb_hresp``        out  1     ERROR when 1
==================== ==== ===== ========================================

The port is timed to ``clk``. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 at an edge. Every output comes from a register.

* IDLE and BUSY get a zero-wait OKAY.
* Every read and every write takes exactly one wait state. For an address phase in cycle *a*, ``ahb_hreadyout`` is 0 in cycle *a* + 1 and 1 in cycle *a* + 2, with the read data and OKAY. The next address phase may be in cycle *a* + 2.
* A write's data is taken in cycle *a* + 1 and applied at the end of that cycle, so the register holds the new value from cycle *a* + 2.
* An error takes the usual two cycles. ``ahb_hresp`` is 1 in cycles *a* + 2 and *a* + 3, with ``ahb_hreadyout`` 0 and then 1. A write that gets an error is not applied.
* Errors are: an address that is not in the map, a size other than 32 bits, an address not aligned to 4 bytes, a write to a read-only register, a reserve write that would make the reserves add up to more than ``BUFFER_DEPTH`` - 8, a ``THRESHOLD`` write of -4, and from revision 2 a ``ROUTE`` write while ``ROUTE_LOCK`` is 1.

Register map
~~~~~~~~~~~~

All registers are 32 bits wide. Bits that the table does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Name
     - Address
     - Bits
     - Type
     - Reset
     - Meaning
   * - ``ROUTE[d]``
     - 0x000 + 4 *d*, *d* < 64
     - 2:0
     - RW
     - 7
     - Output port for destination *d*; 5 to 7 discard
   * - ``WEIGHT[v]``
     - 0x100 + 4 *v*, *v* < 8
     - 7:0
     - RW
     - 1
     - DWRR quantum of VC *v* in slots; 0 acts as 1
   * - ``AGE_LIMIT[v]``
     - 0x120 + 4 *v*
     - 7:0
     - RW
     - 255
     - Age above which a head of VC *v* goes first; 255 never
   * - ``VC_RESERVE[v]``
     - 0x140 + 4 *v*
     - 6:0
     - RW
     - 13
     - Reserved slots of VC *v*, beyond the hard-wired one
   * - ``CLASS_RESERVE[c]``
     - 0x160 + 4 *c*, *c* < 4
     - 6:0
     - RW
     - 0
     - Reserved slots shared by VCs *c* and *c* + 4
   * - ``THRESHOLD``
     - 0x170
     - 2:0
     - RW
     - 0
     - *k*, two's complement, -3 to +3
   * - ``OCCUPANCY[p]``
     - 0x180 + 4 *p*, *p* < 5
     - 7:0
     - RO
     - 0
     - Slots of input *p* now in its buffer
   * - ``STARVED[p]``
     - 0x1A0 + 4 *p*
     - 15:0
     - RC
     - 0
     - Heads of input *p* that passed their age limit, saturating
   * - ``DISCARDED[p]``
     - 0x1C0 + 4 *p*
     - 15:0
     - RC
     - 0
     - Slots of input *p* discarded as unrouted, saturating
   * - ``INFO``
     - 0x1E0
     - 15:0
     - RO
     - see meaning
     - Bits 15:8 the design revision (0 for release 1.1, 1 for releases 1.2 and 2.0, 2 for releases 2.1 and 3.0, 3 for releases 2.2 and 3.1), bits 7:0 ``BUFFER_DEPTH``
   * - ``CONTROL``
     - 0x1E4
     - 0
     - RW1S
     - 0
     - ``ROUTE_LOCK``, from revision 2: a write with bit 0 set sets it, a write with bit 0 clear leaves it, and only reset clears it. While it is 1, ``ROUTE`` writes get ERROR and are not applied

A read whose address phase is in cycle *a* returns the counters as they stand in cycle *a* + 1. RC registers are cleared by a write of any value, applied at edge *a* + 2, and a read leaves them unchanged. When a clear and an increment fall on the same edge, the clear wins and that increment is lost. A discarded slot that is valid at an ``rx`` pin in cycle *n* is counted at edge *n* + 3.

A routed slot that is valid at an ``rx`` pin in cycle *n* and at a ``tx`` pin in cycle *m* is in ``OCCUPANCY`` from cycle *n* + 2 to cycle *m* - 4. It becomes a head in cycle *n* + 3, or in cycle *m'* - 3 if that is later, where *m'* is the cycle in which the slot ahead of it on its VC is at a ``tx`` pin. Its age is 0 in that cycle, and ``STARVED`` counts it at the end of its first cycle past its limit.

Up to revision 1, 0x1E4 is not in the map, so an access to it gets ERROR.

Route-table lock
~~~~~~~~~~~~~~~~

Firmware loads ``ROUTE`` after reset and then writes ``CONTROL`` with bit 0 set, so that a later stray write cannot send traffic between ports that the table keeps apart. ``CONTROL`` follows the rules of every register: an access of another size than 32 bits, or at an unaligned address, gets ERROR, and a write with an error is not applied. A read returns ``ROUTE_LOCK`` in bit 0 and 0 in bits 31:1.

For a ``CONTROL`` write whose address phase is in cycle *a*, ``ROUTE_LOCK`` is 1 from cycle *a* + 2. A transfer is checked against the lock in the cycle after its address phase, so every ``ROUTE`` write whose address phase is in cycle *a* + 2 or later is refused. With back-to-back transfers this is the very next transfer after the ``CONTROL`` write. A refused write gets the two-cycle ERROR response in cycles *a'* + 2 and *a'* + 3 of its own address phase *a'*, and changes nothing: the entry keeps its old value, and headers looked up in mid-traffic go on using it. ``ROUTE`` reads, and every access to the other registers, behave as without the lock.

The reset value of the reserves is chosen so that each VC's reserve covers the credit round trip of the twin link. The eight reserves then add up to 104, which needs ``BUFFER_DEPTH`` of at least 112 to pass the check. ``THRESHOLD`` reads back as written in bits 2:0, without sign extension.

Changes in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~

Every configuration register may be written while traffic flows. A new value takes effect from the cycle after the write is applied, with these outcomes.

* ``ROUTE``: headers looked up from then on use the new entry. Packets already past their header keep their route. This holds for a write that makes port 2's entry 2 too. A ``tw`` header looked up in the cycle after the write is applied is discarded, and a packet whose header was looked up before keeps its old route to the end.
* ``WEIGHT``: as stated under allocation.
* ``AGE_LIMIT``: heads are compared with the new limit from then on. A head that was counted as starved is not counted again.
* ``VC_RESERVE``, ``CLASS_RESERVE`` and ``THRESHOLD``: the credit decisions use the new values from cycle *a* + 3. A raised reserve is issued as free slots allow, ahead of any pool credit. A lowered one is released as its VC sends. The pool's free count is clamped at 0 while credits issued under the old values are still held. A raised reserve waits for free slots as long as the buffer is held, by VCs whose outputs are stalled or by credits that idle VCs keep, and its VC keeps its old reserve meanwhile.

Clocks, modes and test
----------------------

=============== ==== ============================================================================
Signal          Dir  Meaning
=============== ==== ============================================================================
``clk``         in   Fabric clock, 1.111 ns
``rst_n``       in   Reset, active low, synchronous to ``clk``
``scan_clk``    in   Scan shift clock, 10 ns, asynchronous to ``clk``
``test_mode``   in   Selects ``scan_clk`` for every register; 0 in functional mode
``scan_en``     in   Shift enable of the scan chains and test enable of the clock gates
``scan_in``     in   16 scan chain inputs
``scan_out``    out  16 scan chain outputs
=============== ==== ============================================================================

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are 1 and only ``scan_clk`` runs. The two clocks never run together. After shift mode, hold ``rst_n`` low for the minimum reset length before functional use.

Reset
-----

``rst_n`` passes through ``RESET_STAGES`` = 2 registers to become the internal reset. Let ``rst_n`` be low from cycle 0 to cycle *L* - 1 and high from cycle *L*.

================================================================ ==========================
Event                                                            Cycle
================================================================ ==========================
Every ``_valid`` output and every ``_credit`` output is 0        3 to *L* + 2, at least
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0                    1 to *L*
The internal reset ends (first cycle of normal operation)        *L* + 2
First slot accepted (valid at an ``rx`` pin in this cycle)       *L* + 2
Slots at ``rx`` pins in cycles 0 to *L* + 1 are ignored          
First credit at an ``rx_credit`` pin                             *L* + 3 + 16
First address phase that is taken                                *L*
================================================================ ==========================

An AHB access whose address phase is in cycle *L*, the first cycle after release, is held with wait states until the internal reset has ended, and it is never lost. Its data phase ends in cycle *L* + 3, and a write is applied. An access in cycle *L* that gets ERROR has ``ahb_hresp`` 1 in cycles *L* + 3 and *L* + 4.

Reset clears the route table to unrouted, the configuration registers to the values in the register map, every counter, every list and every credit count. The outputs' credit counts are 0 until the neighbor returns credits.

The router and its five neighbors are reset together. ``rst_n`` must be low for at least 21 cycles, and every linked block must be in reset at the same time before any of them leaves it. The 21 cycles cover a reset skew of up to 16 cycles between linked blocks, the 2 reset stages, the 2 link registers and one gated clock edge. The first credit leaves 16 cycles after the internal reset ends, so a neighbor whose reset ends up to 16 cycles later still counts every credit.
