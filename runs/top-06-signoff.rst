.. ----------------------------------------------------------------------------
.. top-06-signoff.rst : whole top sign-off with test mode held in shift
.. ----------------------------------------------------------------------------

=====================================================
top-06: whole sign-off run with test mode held in shift
=====================================================

1 Cause and fix
===============

In top-05 the shift mode missed recovery by 1.654 ns at 86 ring registers.
The shift constraints left ``scan_mode`` free, so its path through the ring's
reset bypass was timed as a crossing into ``ring_clk`` within 8.0 ns, counted
from the reference register's clock arrival (2.5 to 2.7 ns) plus its 4.0 ns
port budget. Test mode is set before shifting starts and held through it, so
the shift constraints now hold ``scan_mode`` at 1 by case analysis, with that
reason beside it. The layout was built again from the changed constraints;
the flow's shift-mode repair left it as it was.

2 Run
=====

The run read the top built at commit 5d38e56 on the partition of
partition-11, and took 19 minutes on six cores. Its verdict was
``SIGNOFF OPEN``, with 29 groups passed and only the levels check open,
because the partition's own run is open on its mutant bar:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
           fail rx_partition: build/signoff/rx_partition/report.json says OPEN
   SIGNOFF OPEN rx_top (not signed off): 29 passed; open: levels

The figures before and after are compared below.

=================================  ==============  ==============
Figure                             top-05          top-06
=================================  ==============  ==============
Setup slack, worst mode (ns)       -1.654          +0.414
Hold slack (ns)                    +0.087          +0.088
Power (mW)                         116.8           116.8
Groups passed                      28              29
=================================  ==============  ==============

3 Own checks on this layout
===========================

The flat timing check across both levels passes every mode and corner but
one. At the slow corner in the functional mode the result port misses by
0.198 ns against the clock pin, with the result registers clocked at
3.129 ns, while setup (+0.385 ns), hold (+0.209 ns), insertion (2.822 ns,
limit 5.1) and skew (0.473 ns, limit 0.7) meet their limits:

.. code-block:: text

   FAIL  flat/rx_top/func/slow  setup 0.385 (TNS 0.0), hold 0.2088, 14275 sinks, insertion 2.822, skew 0.473, result slack -0.198 with registers at 3.129
   PASS  flat/rx_top/shift/slow  setup 1.6051 (TNS 0.0), hold 0.2089, 14275 sinks, insertion 2.822, skew 0.473, result slack 31.469 with registers at 3.129

The clock layer check fails on the router's tapers where the trunk meets a
via or the clock pin (clk at 0.2 um on Metal5, the two arms at 1.64 um on
TopMetal1 for about 1 um each). Both misses stand in ``signoff/pending``.
