.. ----------------------------------------------------------------------------
.. build-01-clean.rst : both levels from a clean checkout with one make signoff
.. ----------------------------------------------------------------------------

==========================================================
build-01: both levels from a clean checkout, make signoff
==========================================================

A fresh clone of commit 6d6f491, with an empty build folder, ran one
``make signoff THREADS=6`` on seven cores. It built the partition and the
top to GDS and hand-off views, ran the sign-off of both levels and the
project's own checks, and ended with exit 0 after 32 minutes.

.. code-block:: text

   SIGNOFF OPEN rx_partition (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
   SIGNOFF OPEN rx_top (not signed off): 31 passed; open: levels; not applicable: frozen, faults
   PASS  flat/rx_top/func/slow  setup 0.303, hold 0.195, 14468 sinks, insertion to flops 2.969, ...
   PASS  clock_layers/final.def  702 clock nets, 700 routed, 7 trunk nets
   PASS  rules/rx_partition  10 of 10 runs passed with the rules bound
   PASS  rules/rx_top  12 of 12 runs passed with the rules bound
   BAD INPUTS PASS: 22 of 22 failures seen
   PASS  pin_order/rx_partition  239 pins, 0 differences
   PASS  pin_order/rx_top  351 pins, 0 differences

Both levels' ``rebuilt`` checks passed, so the committed views in ``views/``
equal the ones built from a clean checkout, and the top's ``record`` check
passed against ``runs/signoff.csv``. The figures equal those of
partition-12 and top-07. The two floorplan lines that fail in the log are
the check's own bad cases (a flipped memory and a cut chain), which must
fail. The partition's mutant bar (25 of 30 against 26) is the only item
open at either level; the top's ``levels`` check takes it over.

The release bars (``signoff run ... --release``) were not run, because they
admit no open item.
