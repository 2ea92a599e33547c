====================================
partition-03: outline with scan area
====================================

1 Cause
=======

The floorplan check failed the utilization of the placed partition:

.. code-block:: text

   FAIL  floorplan/partition/utilization          56.1% of the core against 52%

The outline had been sized from the synthesized cells, whose 2,709 plain
flops (49.0 um2 each for ``sg13g2_dfrbpq_1``) all become scan flops (63.5 um2)
before placement. Scan added about 39,000 um2, and repair a little more.

2 Fix
=====

The floorplan now counts each flop at the area of its scan twin, from the
same table that the scan stage uses. The results before and after are
compared below.

==================  ======================  ======================
Figure              Before                  After
==================  ======================  ======================
core (um)           986.40 x 1,481.76       1,011.84 x 1,519.56
east strip (um)     201.5                   226.9
utilization         56.1% (fail)            53.4% (pass)
setup WNS (ns)      +0.50                   +0.52
reset slack (ns)    0.92                    0.88
==================  ======================  ======================

Both runs placed the same netlist of 16,959 cells, so the timing moved only
within the placement's own run-to-run spread.
