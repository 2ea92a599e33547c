.. ----------------------------------------------------------------------------
.. release-1.1.rst : release build of release 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
release-1.1: release build from a clean checkout
=========================================================

1 Run
=====

Commit 14493df was cloned into an empty folder with an empty build folder
and built with one ``make signoff`` on 12 cores (1,922 s, exit 0). The
sign-off command was then run with the release bars at both levels, one
after the other (``make release`` runs the same two commands).

.. code-block:: text

   make signoff THREADS=12
   signoff run signoff/rx_partition.toml --release --out build/signoff/rx_partition.release -j 7
   signoff run signoff/rx_top.toml --release --out build/signoff/rx_top.release -j 7

2 Verdicts
==========

The whole runs of ``make signoff`` compared their figures with
``runs/signoff.csv``, which whole runs of the same commit had written with
``--record``, and ended as follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 279 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_partition: 31 passed; not applicable: frozen, levels, faults
   PASS  power        4 of 4 items passed, 351 s
   PASS  mutants      2 of 2 items passed, 797 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_top: 32 passed; not applicable: frozen, faults

The release runs, which admit no open item and also compare their figures
with the record, ended as follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 470 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_partition: 31 passed; not applicable: frozen, levels, faults     474 s
   PASS  mutants      2 of 2 items passed, 1242 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_top: 32 passed; not applicable: frozen, faults                   1,248 s

The project's own checks of ``make signoff`` passed: floorplan and scan
targets at both levels (utilization 53.6%, 8 and 9 chains, 2,749 and 3,594
scan flops), reset (41 samples, no unknown control output, RTL and netlist
of both levels), scan shift through every chain, grade, flat timing in every
mode and corner, clock layers, interface rules (10 and 12 runs), pin order
(239 and 351 pins, 0 differences) and 25 of 25 bad inputs seen to fail.

3 Figures
=========

The figures against release 1.0 are given in ``doc/release.rst`` 1.4. The
main ones are given below.

=================================== ============== ==============
Figure                              rx_partition   rx_top
=================================== ============== ==============
Power on the workload (mW)          22.457         94.560
Setup slack, worst (ns)             +0.221         +0.392
Hold slack, worst (ns)              +0.088         +0.091
Cells after synthesis               17,145         16,733
Placed cells                        21,452         25,315
Cell area (um2)                     353,775        449,576
Clock skew, flat (ns)               0.500          0.527
Static IR drop (%)                  0.02           0.37
Mutants, all and control            27/30, 18/20   26/30, 17/20
=================================== ============== ==============

4 Worst paths
=============

The worst setup path at the slow corner and the worst hold path at the fast
corner of each level are given below, from the sign-off timing reports.

.. code-block:: text

   rx_partition func slow setup
   Startpoint: u_fft.u_butterfly.b_i[1]$_DFF_PN0_
   Endpoint: u_fft.u_butterfly.low_q[24]$_DFF_PN0_
                                        8.7375   data arrival time
                             -0.3356    8.9590   library setup time
                                        0.2214   slack (MET)

   rx_partition func fast hold
   Startpoint: u_fft.wk0_men$_DFF_PN0_
   Endpoint: u_work0.u_mem (rising edge-triggered flip-flop clocked by clk)
                                        0.7088   data arrival time
                              0.1845    0.6207   library hold time
                                        0.0881   slack (MET)

   rx_top func slow setup
   Startpoint: u_comb.u_mem (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_combiner.stored_q[29]$_DFF_PP0_
                                       10.0247   data arrival time
                             -0.3024   10.4171   library setup time
                                        0.3924   slack (MET)

   rx_top func fast hold
   Startpoint: u_profile.prof_men$_DFF_PP0_
   Endpoint: u_prof.u_mem (rising edge-triggered flip-flop clocked by clk)
                                        1.2869   data arrival time
                              0.2162    1.1964   library hold time
                                        0.0905   slack (MET)

The partition's setup path is the butterfly's twiddle multiply in one cycle
under the aging derate. A register between the partial products and their
sum would be tried next, at about one cycle in each of the nine stages of a
pass, which its margin of 93 cycles can carry. The top's setup path is the
combiner memory's clock to output at the slow corner, which only an earlier
memory clock or a later read register would ease. Both hold paths end at a
memory's enable pin, whose hold time (0.18 ns and 0.22 ns) the hold repair
meets with delay cells.

5 Not run
=========

The kit's extra DRC rules were not run, because the sign-off command leaves
them out of a design of over 10,000 cells, and density was not checked at
either level. The stricter copy of the kit's antenna deck, in which a diode
counts only on its own net, was run once by hand on the top's merged GDS of
the same commit (KLayout, 912 s on one core) and found no marker. It is not
part of ``make signoff``.
