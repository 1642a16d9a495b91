Spacing faults at two macros
============================

With the pins on tracks, detailed routing stopped after four rounds with 484
violations, all on M4 and V4 at the pin edges of two macros: the low macro of
the ``ll0`` tile and the high macro of the ``mc1`` tile. The other eight
macros routed clean.

::

   Violations left: 157 Metal Spacing on M4, 144 Lef58SpacingEndOfLine on M4,
   66 Lef58EolKeepOut on M4, 53 Corner Spacing on M4, 26 Short on M4, 24 Cut Spacing on V4 ...
   violation type: Corner Spacing  srcs: net:_014824_ net:VDD
     bbox = (183.3260, 50.3280) - (183.3490, 50.3520) on Layer M4

The macro's M4 supply stripes end 24 nm from its signal pins, so an access wire
that lands on a pin from the wrong side of an M5 track breaks spacing to them.
The two tiles were the only ones whose pin centres sat about three quarters of an M5 pitch
past a track. ``macros.tcl`` now snaps every tile's x to a grid of 8 sites
(0.432 um, a whole number of sites and of M5 pitches) from the core edge, so
that each tile has the west tile's pin position against the tracks. Tiles moved
by at most 0.38 um.

========= ========== ============
Run       DRC        Shorts
========= ========== ============
before    484        26
after     0          0
========= ========== ============

The rule was found by comparing the pin positions of clean and faulty macros,
not from the kit's rules; a later macro at another pitch should be checked again.
