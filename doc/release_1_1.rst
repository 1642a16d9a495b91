Release 1.1
===========

Release 1.1 is revision 0 of the design, laid out from synthesis to GDS with the bounding box of the L as its die. It stands on layout run 25, which is ``make signoff SIGNOFF_ARGS=--record`` of commit ``76c0ae8`` from a clean checkout. That run gave SIGNOFF PASS with 28 checks, with setup +47.0 ps at SS and hold +14.1 ps at FF. Its figures are the ``fabric_router`` rows of ``runs/signoff.csv``, and ``doc/results.rst`` lists them against their limits.

Release
-------

Release 1.1 was given by ``signoff run signoff/fabric_router.toml --release`` on commit ``bac1dea`` with the build of run 25. It passed 29 checks, and its record check compared all 16 figures with ``runs/signoff.csv``. The verdict lines are in ``runs/release_1_1.rst``.

Building it
-----------

Release 1.1 stays buildable and signed off from the same checkout as the later releases. It is built from ``designs/fabric_router_1_1.json``, which takes ``rtl/release_1_1/rtr_revision.sv`` (revision 0), and ``signoff/fabric_router.toml`` names that description. You can rebuild it with ``make final``, which gives run 25's final DEF byte for byte (run 25r), and run it from a clean checkout to sign-off with ``make signoff``. ``make bench-1.1`` runs both testbenches on its RTL. The sign-off checks that read the RTL and the testbench passed again on commit ``f627d9b`` with the revision-aware testbench (``runs/release_1_1.rst``).

Releases 1.1 and 1.2 keep the bounding box as their die, so that they rebuild byte for byte. Release 2.0 draws the L. The rebuilds after revision 1 and after release 2.0's flow changes, and the run of release 1.1 on a replaced machine (runs 28 and 28t), are described in ``doc/release_1_2.rst`` and ``doc/release_2_0.rst``.

Open
----

The project's own path-correlation measurement misses its bar on run 25. At global route, 97 of the 100 worst setup paths differ from extraction by more than 15 ps (worst 44.7 ps). The item stays in ``signoff/pending`` with its cause and four attempts, and release 1.1 is not signed off as a whole while it misses. The other open items are listed in the README.
