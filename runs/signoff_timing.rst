Sign-off timing of the first routed layout
==========================================

Run 9 was the first layout with no overflow and no router violations. The
sign-off command ran its timing groups on it (``--only slack, electrical,
clocks, parasitics, corners, sdc, constrained, exceptions``).

::

   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  parasitics   0 of 3 items passed
         fail SS: 674 of 92374 loaded nets have no or partial parasitics: scan_enable_port, scan_enable_tree_0_0, ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 81.192 ps (at most 60), ...class_applied[2][2]$_DFF_P_/CLK; 92 of 14661 pins over
   figures: setup_slack_ns=0.032702 hold_slack_ns=0.007587

Causes and fixes, all in run 11:

- The scan enable tree gave each buffer's output net the buffer's own name.
  The extraction file then names the net's inner nodes like pins of that
  buffer, and the timer drops them. ``scan_enable_tree.tcl`` now names the nets
  ``<buffer>_net``.
- ``scan_clk`` is held at 0 in the functional mode, so the tree builder left it
  unbuffered in front of the clock mux. ``cts.tcl`` puts a tree cell on it.
- 92 register clock pins on long leaf nets had slow edges at the typical corner
  under extraction, although the tree aimed at 36 ps at the slow corner on
  placement wires. Clusters were cut from 24 sinks in 40 um to 16 in 20 um.

The sign-off run of the audit groups (sdc, constrained, exceptions, clocks)
took 56 minutes, the rest five.

Full sign-off on run 11
-----------------------

The whole run on run 11 fixed the parasitics and port-buffer items and kept
setup and hold in both modes (setup +33.8 ps at SS, hold +12.3 ps at FF). These
groups failed before the audit groups (sdc, constrained, exceptions, clocks)
had finished:

::

   FAIL  electrical  fail slew/func/SS: 25 pins over; worst scan_enable_tree_1_0/A 0.3945 ns (at most 0.32)
   FAIL  drc         fail rule/M6.W.2: 134 of 'Max. vertical width of M6 : 640nm' at (103.98, 63.08) ...
   FAIL  ir          fail drop/VDD: 3.9323 % (at most 2), 27.5 mV at g_port[1].u_buffer.u_sram_high.u_macro
                     fail drop/VSS: 4.3439 % (at most 2), 30.4 mV at g_port[1].u_buffer.u_sram_high.u_macro
   FAIL  rtl         fail registers: 354 of 14666 registers' next states differ from the RTL
   FAIL  structure   16 constant outputs and 25 unread inputs not listed under [[allow]]

The scan enable's first level drives about 25 buffers across the die from one
BUFx4, and the net is constant in both modes, so no repair looks at its slew.
The M6 markers lie on the grid's M5-to-M8 via stacks, whose M6 landing takes
the 1.6 um height of the M8 strap. The drop comes from the same grid, worst at
the ``ll1`` tile under the notch. The rtl item follows RTL edits made after
this layout was synthesized. These are open.
