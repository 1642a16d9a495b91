Release 3.0's first layout, run 38
==================================

Run 38 laid out revision 2 afresh at 1.0 ns on release 2.0's L die with spare cells (``make r30-final``, 8 threads, tree of commit ``d40aead``), the flow unchanged but for the clock's period, which now reaches synthesis, every stage's repair and the final timing through ``CLK_PERIOD_PS``. It decided the release: this one change closed the 80 ps deficit that release 2.1 shows at 1.0 ns, so no RTL edit, clock-gate flavour, useful skew or floorplan change was tried.

Release 2.1 at 1.0 ns
---------------------

Release 2.1's routed layout, timed at 1.0 ns with sign-off's extraction and propagated clocks in a session of its own, failed on 1,751 endpoints, worst -80.3 ps (``deficit_2_1.rst``). The cells carry the deficit: 26 to 34 levels and about 990 ps on the admission loop, against 7 to 32 ps of wire on every group. Synthesis at 1.0 ns estimated -82.0 ps, on ``ahb_hwdata[0]`` to ``vc_reserve``, before placement's repair.

The layout
----------

Placement's repair ended at +2.5 ps against its 70 ps margin, the tree's at +24.0 ps, and global route overflowed nothing at 24.0% of the tracks. The flow's final timing on the extracted layout read +37.3 ps of setup at SS and +13.3 ps of hold at FF. In a session of its own, as sign-off times, the same layout has no endpoint below +40.4 ps (``deficit_3_0.rst``).

::

   Final: corner slow, worst setup slack 37.3 ps, hold 31.8 ps
   Final: corner fast, worst setup slack 198.8 ps, hold 13.3 ps

Sign-off's own checks on this build (``signoff run signoff/fabric_router_1g.toml --only slack,frozen`` and ``--only power,ir``, each with its own ``--out``):

::

   PASS  frozen       4 of 4 items passed, 176 s
   PASS  slack        36 of 36 items passed, 786 s
   figures: period_ns=1 setup_slack_ns=0.040422 hold_slack_ns=0.01342
   PASS  power        3 of 3 items passed, 635 s
   PASS  ir           2 of 2 items passed
   figures: power_mw=99.594

The project's measurements on the same build:

===================================== ============================================ ====================
Measurement                           Figure                                       Bar
===================================== ============================================ ====================
Stage margin, placement               worst endpoint gained 1.8 ps to sign-off     70 ps
Stage margin, tree                    lost at most 3.3 ps                          20 ps
Stage margin, global route            gained 5.4 ps on its 100 worst endpoints     10 ps
Per-layer R and C, M2 to M7           within 1.2%                                  5%
Path correlation at global route      47 of 100 over 15 ps, worst 52.8 ps          15 ps (fails, listed)
Clock skew, SS and FF                 25.7 and 21.6 ps                             50 ps
Spares at five stages, and 4 faults   unchanged and marked; each fault fails       n/a
SLVT share                            9,163 of 79,551 instances, 11.5%             28%
Hold buffers                          5,339 (release 2.0: 5,175)                   n/a
===================================== ============================================ ====================

The same make call, run again after the read-back change of commit ``8e7b380`` changed the routing stage's key, gave the same final DEF byte for byte (MD5 ``4046a702...``), so the thread count of 8 repeats it exactly.
