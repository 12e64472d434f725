.. ===========================================================================
.. s03.rst: make signoff from a clean checkout
.. ===========================================================================

===========================================
Run s03: make signoff from a Clean Checkout
===========================================

``make signoff`` was run in a fresh clone of commit dbee208 with an empty
build folder. It ran synthesis, floorplan, placement, clock trees, routing,
GDS, the whole sign-off and the own checks in about 50 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 763 s
   PASS  lvs          7 of 7 items passed, 1025 s
   PASS  ir           2 of 2 items passed, 1895 s
   PASS  drc          3 of 3 items passed, 2444 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rmsc: run once with --record, and commit it
   SIGNOFF FAIL rmsc (not signed off): 28 passed; failed: record; ...

Every check but ``record`` passed, and every figure equals that of run
s02, so the flow rebuilds the signed-off layout exactly from its committed
files. The main figures of both runs are compared below.

=================  =============  =============
Figure             s02            s03
=================  =============  =============
setup slack        0.096271 ns    0.096271 ns
hold slack         0.005213 ns    0.005213 ns
power              123.45 mW      123.45 mW
wire length        770,311 um     770,311 um
cell area          13,266 um2     13,266 um2
=================  =============  =============

The ``record`` check failed only
because ``runs/signoff.csv`` was committed after dbee208 (in 1d9ba35). The
own checks passed. The record check against the committed file was not run
again in this clone.
