Runs
====

Each row is a run that decided something. The records beside this file give the cause, the fix and the figures before and after. Figures name the commit whose files they were made from.

================ =========================== ================== ======== ======== ======== ========= ========= =========
Run              Stage reached               Commit             WNS (ps) TNS (ps) Hold (ps) Overflow DRC       Cell area
================ =========================== ================== ======== ======== ======== ========= ========= =========
sizing           synthesis at 64, 112, 128   ``e832b4f``        n/a      n/a      n/a      n/a       n/a       see below
place-1          detailed placement, SS      ``41db5ec``        -4.5     -4.7     +10.8    n/a       n/a       12,972 um2
================ =========================== ================== ======== ======== ======== ========= ========= =========

Sizing
------

The buffer depth was chosen from syntheses of the full RTL at the slow corner (``make sizing``), before any outline was derived from a netlist. See ``sizing.rst``.
