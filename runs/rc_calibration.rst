Wire RC calibration and correlation
===================================

The platform's per-layer values (``setRC.tcl``) were compared with extraction
of this block's routed signal nets. ``scripts/rc_correlation.tcl`` fits each
net's extracted total capacitance and resistance against its routed length on
M2 to M7 and its via count, over about 90,000 nets, by least squares.

============ ============ ============ ============ ============
Layer        C kit        C fitted     R kit        R fitted
             (fF/um)      (fF/um)      (ohm/um)     (ohm/um)
============ ============ ============ ============ ============
M2           0.1845       0.2171       46.2         32.0
M3           0.1540       0.1430       36.3         33.4
M4           0.1894       0.1811       20.3         17.1
M5           0.1716       0.1562       19.3         17.8
M6           0.1761       0.1588       11.9         10.7
M7           0.1470       0.1449       12.5         10.4
============ ============ ============ ============ ============

The kit's values were 1.5 to 45% off. The fitted values went into
``flow/scripts/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``). After one more round,
in which M7 capacitance moved from 0.145 to 0.127 fF/um as M7 carried less wire,
run 11 holds every layer within 1%:

::

   RC correlation: M2      0.2168    0.2157    0.5%     32.90     32.90    0.0%     84967
   RC correlation: M7      0.1266    0.1260    0.5%     10.60     10.55    0.5%     27211
   RC correlation: PASS

The 100 worst setup paths at global route do not yet fall within 15 ps of
their extracted delays: 99 of 100 are over, the worst by 32.3 ps. On average
the arrival is 24.6 ps later at global route, but the slack only 7.3 ps lower,
so most of the gap lies in the clock network, which the global-route estimate
makes about 17 ps slower on both the launch and the capture side. This is open.

Stage margins on run 11 (``scripts/stage_margins.tcl``), worst slack of each
stage's own estimate against the extracted worst slack of 25.7 ps:

========= ========== ========== ========== ========
Stage     WNS (ps)   Lost (ps)  Margin     Result
========= ========== ========== ========== ========
place     45.0       19.4       30         covered
cts       27.4       1.7        20         covered
grt       23.4       -2.3       10         covered
========= ========== ========== ========== ========

Over the 100 worst extracted endpoints the loss from placement reaches 180 ps
at single endpoints, which later repairs take back, so the margins are judged
on the worst slack only.
