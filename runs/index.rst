Layout runs
===========

Each row is one run of the flow from the placed design onwards, at the slow
corner for setup and the fast corner for hold, on the flow's own extraction
(``6_final.spef``) unless the sign-off run is named. The RTL was still being
finished during these runs, so synthesis was redone between some of them.

====== ==================== ========= ======== ========= ========= ========== ====== ================
Run    Stage reached        WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC        Cells  Record
====== ==================== ========= ======== ========= ========= ========== ====== ================
1      global route         n/a       n/a      n/a       n/a       n/a        n/a    ``route_first``
2      detailed route       n/a       n/a      n/a       35        2,002      n/a    ``route_first``
3-6    global route         n/a       n/a      n/a       23, 3, 1  n/a        n/a    ``route_first``
7-8    detailed route       n/a       n/a      n/a       0         484        n/a    ``route_macro_phase``
9      GDS, sign-off timing +32.7     0        +7.6      0         0          n/a    ``signoff_timing``
11     GDS, full sign-off   +33.8     0        +12.3     0         0 (134)    89,913 ``signoff_timing``
12     GDS, full sign-off   +42.4     0        +12.7     0         0 (0)      82,814 ``signoff_grid``
====== ==================== ========= ======== ========= ========= ========== ====== ================

The WNS and hold of runs 9, 11 and 12 are sign-off's. The flow's own
extraction gave +25.7 and +12.8 ps on run 11, and +32.5 and +13.6 ps on run 12.
DRC counts the router's markers, and the kit deck's markers in brackets where
it ran. Cell counts leave out taps and fill. Run 11 has 15,975 um2 of cells and
macros, which the router counts as 46% of the core's bounding rectangle, and
run 12 has 15,363 um2 (44%).
