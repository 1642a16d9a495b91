Choice of the buffer depth
==========================

``make sizing`` synthesizes the full RTL at the slow corner at three depths, with the same constraints and libraries as the flow.

============ ======== ========= ==========
Depth        Cells    Registers Area (um2)
============ ======== ========= ==========
64           57,930   12,021    10,995
112          66,384   14,661    12,521
128          68,931   15,541    12,985
============ ======== ========= ==========

Only depths of 112 and more keep one slot per cycle in all four throughput cases at the reset values, because each VC's reserve of 14 credits must cover the 11-cycle round trip and the eight reserves must pass the check against ``BUFFER_DEPTH`` - 8. Of those, 112 is nearest to the planned 52,000 cells, so ``BUFFER_DEPTH`` is 112.

The count at 112 is 28% above the planned 52,000. The per-port units came out larger than the plan's estimates, mostly the admission unit (about 3,400 cells against 900, from the sixteen compares against the pool that a late-known departing VC needs) and the buffer manager (about 7,000 against 6,100, with a clock gate per link entry). The count is reported as it is. No function was cut and nothing was added to reach a size.

The testbench's ``throughput`` run and the two-router bench's ``single_vc`` run hold the four cases at depth 112. The ``single_vc`` run also measures the round trip: VC 5 over the twin link carries 440 slots in 440 cycles with 11 credits and 400 with 10.
