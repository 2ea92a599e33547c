.. ----------------------------------------------------------------------------
.. top-07-closure.rst : drawn clock trunk, result path, revised loop, sign-off
.. ----------------------------------------------------------------------------

=====================================================================
top-07: drawn clock trunk, result path at the pin, revised loop RTL
=====================================================================

1 Cause and fix
===============

Three items were open after top-06. The router narrowed the trunk rule's
wires at every via onto a buffer pin (1.64 um of TopMetal1 on the arms,
0.2 um of Metal5 at the clock pin), so the clock layer check failed. The
result port missed by 0.198 ns when timed from the ``clk`` pin without
latency credit. The top was placed in CI on the budget view of the
partition and kept 0.998 ns into the partitions at placement.

The routing stage now draws ``clk``, the trunk hops, the hub and both halves
of the H at the rule's width (``flow/top/trunk_wires.tcl``). Runs go along
row middles, clear of the rails' via stacks under the straps, and climbs use
TopMetal1 in the gaps between straps. Trunk cells are held on rows before
legalizing. Two first tries were routed anew by the router: one landed its
stubs off the pins of mirrored cells, the other needed antenna cures that the
router cannot make on a drawn net. Each load of a drawn net now has a diode
on the same landing. The clock layer check passes with no taper:

.. code-block:: text

   clk_hub        Metal5     0.4 um     2121.2 um
   clk_hub        TopMetal1  3.28 um     287.3 um
   clk_half_west  Metal5     0.4 um     1073.4 um
   PASS  clock_layers/final.def  702 clock nets, 700 routed, 7 trunk nets

For the result path, the registers that drive the result pins are held in
their pins' rows on the west edge before the scan chains are stitched, each
drives its pin through a held ``sg13g2_buf_4``, and its scan neighbour hangs
behind a buffer of its own. The place stage takes out the buffers that
repair puts between register and pin buffer (66). A branch of the tree from
the clock pin for these registers was tried first and taken out: it shared
no clock path with the mean-arrival reference of the port budgets, so the
early and late derates on 2.4 ns of branch needed hold padding at the ports,
and the port missed by 0.448 ns from the pin.

CI now places the top on the committed views of the routed partition
(``views/rx_partition``), which carry its measured timing, and keeps
2.195 ns into the partitions at placement. The partition reset chain got a
repeater between partitions (0.813 ns of slew at ``partition_reset_3``
before), and the sample pins are 0.2 um wide, so that each sits over the
partition pin that it feeds (248 had moved up to 30 um).

The Doppler loop RTL follows the revised rule (run loop-01, commit 5b58e8d):
17,124 synthesized cells against 15,280 before.

2 Runs
======

The layout was built at commit 5b58e8d with the partition of partition-12.
The whole sign-off of the first attempt ran at commit e7f67e7 and took 13
minutes on ten cores. Every group passed except ``levels``, which takes the
partition's open verdict, and ``record``, because the revised loop moved
the cell count (17,118 against 15,274), the cell area, the wire length and
the timed and excepted endpoints. The run was repeated with ``--record``
(13 minutes on twelve cores), which ended ``SIGNOFF OPEN`` with 30 groups
passed and only ``levels`` open, and wrote ``runs/signoff.csv``. It reads
a static drop of 0.38% on VSS and 0.05% on VDD, catches 27 of 30 mutants and
16 of 20 in control logic, and gives a mean clock arrival of 2.581 ns at the
slow corner.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 747 s
   OPEN  levels       0 of 1 items passed
   FAIL  record       11 of 16 items passed
           fail synth_cells: 17118, recorded as 15274 (within 305)
   figures: bench_symbol_cycles=46289 synth_cells=17118 power_mw=118.18 setup_slack_ns=0.30322 hold_slack_ns=0.092229

The project's own checks on the routed layouts, at the slow corner with the
aging derate:

.. code-block:: text

   PASS  flat/rx_top/func/slow  setup 0.303, hold 0.195, 14468 sinks, insertion to flops 2.969,
         to memories 2.828, minimum 2.174, skew 0.442, result registers at 2.703,
         result port setup 0.352 and hold 2.721
   PASS  pin_order/rx_top  351 pins, 0 differences

3 Before and after
==================

The table compares top-06 with this run.

======================================== ================== ==================
Figure                                   top-06             top-07
======================================== ================== ==================
Result port setup from the clock pin     -0.198 ns          +0.352 ns
Insertion to flops (slow, flat)          2.822 ns           2.969 ns
Skew across the hierarchy (slow)         0.473 ns           0.442 ns
Trunk segments off the rule              3                  0
Setup and hold at sign-off               +0.414, +0.088 ns  +0.303, +0.092 ns
Top cells, own logic                     15,274             17,118
Power on the workload                    116.8 mW           118.2 mW
Into the partitions at placement (CI)    0.998 ns           2.195 ns
======================================== ================== ==================

The layout picture is ``top-07-closure.png`` and the trunk layers are in
``top-07-clock.png``.
