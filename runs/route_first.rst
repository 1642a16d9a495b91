First routes
============

The placed design went through the clock tree and global routing at once, and
global routing stopped with DRT-0073: 1,391 pins of seven macros had no access
point.

::

   [ERROR DRT-0073] No access point for ...u_sram_low.u_macro/rdata_out[0] (fakeregfile_128x64).
   1391 pins of blocks lie on no track of their layer

Cause: the macro pins are 24 nm M4 rectangles on the left edge. The tiles were
placed on the row grid only, and at most rows the pins fall between M4 tracks.
Fix: ``flow/scripts/macros.tcl`` moves each tile to the nearest row at which
the pins lie on tracks (south tiles up, the tile under the notch down).

The next run routed, with 2,002 violations left after eight rounds: 1,533
``RightWayOnGridOnly`` on M4 and M5 at the block's own pins, the rest on M4
beside two macros (see ``route_macro_phase``). ``flow/scripts/pins.tcl`` spread
the pins by whole pitches but from an edge that is not on a track. It now puts
the first pin of each edge on a track. The filler step also stopped
(``DPL-0050 No fillers found for SLVTN``, then for RVTN): the technology set-up
now lists the fillers of every flavor in use.

Global routing then left overflow on M6 over the macro tiles under the notch
and at the crossbar, although every edge had free tracks:

========================================= ==================
Layer adjustment (M2-M5 / M6-M7)          Overflow (tracks)
========================================= ==================
0.25 / 0.25 (platform)                    35
0.2 / 0.2                                 23
0.2 / 0.1                                 3
0.2 / 0.05                                1
0.2 / 0                                   0
========================================= ==================

M6 and M7 carry few pins, so the detailed router needs no reserve there, and it
routed both later layouts to zero violations. The flow now stops before
detailed routing on any overflow (``scripts/route_overflow.tcl``).
