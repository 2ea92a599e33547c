.. ----------------------------------------------------------------------------
.. rtl-01-butterfly.rst : butterfly and resampler paths at 8.0 ns
.. ----------------------------------------------------------------------------

===============================================================
rtl-01: butterfly and resampler paths closed at 8.0 ns
===============================================================

1 Cause and fix
===============

The timing plan (run timing-01-plan) put the partition's worst paths in the
butterfly. The twiddle multiply formed each 16 by 9 bit partial product and
added it to its partner in one cycle, and missed by 0.114 ns at 8.0 ns. The
butterfly's sum stage, which joined the halves and added the base and the
rounding constant, missed by 0.004 ns. Both lie inside the stage pipeline
of ``rx_butterfly`` (specification 2.5.6).

The first attempt (commit 5062ada) registered the six partial products
before their sums and added one register stage, one cycle a stage. It met
8.0 ns with 0.41 ns to spare at placement, and the pass grew to 2,916 cycles
and the symbol to 46,581 cycles in the partition bench, both inside their
limits. The locked top bench then failed its ``reset_core`` run in the
project's interface rule check:

.. code-block:: text

   ERROR: tb/rx_top_tb.sv:118: at 4803013.0 ns: the last write before the
   late cut is outside words 253 to 259

That run cuts a symbol with a core reset 2,652 cycles after its last beat
and expects the last ``u_comb`` write of the first A pass within a window of
seven words. Nine more cycles a pass move the write out of the window, so
the pipeline must keep release 1.2's depth.

The second attempt (commit f1ecff4) keeps the depth. The six partial
products are registered in the first multiplier stage, and each of the four
butterfly outputs is one sum of the base, the rounding constant and the
four partial products of its product, formed in the second stage. Written
as one expression, synthesis built a sum of 38 logic levels, which routed
with 0.051 ns to spare. The third (commit 101a49e) reduces each output's
six terms to two words with carry-save adders and joins them with one
carry-propagate adder. A subtracted term enters inverted, and its carry of
one goes into the rounding constant. The stage decode that selects every
operand bit (``stage_first``, ``stage_final``) is registered as well.

The transform unit test gives the same exponents, cycle counts and pass
figure (2,901) as release 1.2's RTL, and the benches give release 1.2's
cycles exactly. The resampler multiply (``u_farrow.mu_q`` to ``high_q``)
was then the partition's worst path, at +0.56 ns placed but +0.085 ns in the
routed flow and -0.004 ns at sign-off. Its loss lies in routing and the
sign-off extraction, which reads about 0.09 ns below the flow's own, so the
flow's last repair on extracted wires now keeps 0.15 ns of setup in hand
(commit 0bd1254) in place of an RTL change.

2 Results
=========

The figures are given in the following table. Timing is at the slow corner
with the aging derate, scan flops, clock gates, OCV and uncertainty at
8.0 ns. Placed figures use ideal clocks. 

=========================================== ========== ========== ========== ==========
Figure                                      Release    Register   One        Carry-save
                                            1.2 at 8.0 stage      expression tree
=========================================== ========== ========== ========== ==========
Worst logic path, placed (ns)               n/a        +0.41      +0.223     +0.279
Partition setup, routed in the flow (ns)    n/a        +0.168     +0.051     +0.160
Partition setup at sign-off (ns)            -0.114     n/a        n/a        +0.084
Pass cycles (partition bench)               2,907      2,916      2,907      2,907
Symbol cycles (partition bench)             46,437     46,581     46,437     46,437
Synthesized cells                           17,145     17,116     17,437     17,673
=========================================== ========== ========== ========== ==========

The release 1.2 column is the timing plan on release 1.2's layout. The
register stage was not routed to sign-off, because it fails the locked
bench. The worst placed path of the last two columns is the butterfly sum,
and the twiddle multiply has more than 0.58 ns to spare there. The last
column's routed and sign-off figures are those of commit 0bd1254, with the
partition's pins at release 1.2's places and the resampler multiply as the
worst path (sign-off run of ``--only slack``).

3 Notes
=======

The carry-save tree adds 236 synthesized cells over the single expression
and about 1 mW of partition power with the other changes of release 2.0
(section 4 of run release-2.0). The resampler multiply keeps its RTL. An
RTL fix at its cause (a copy of ``mu_q`` for each row, to halve the fan-out
of the launching register) was not made, because it adds 48 registers to a
partition that is within 0.06 mW of its power goal.
