========================================================
crossing-01: crossing and reset runs at a clk of 7.97 ns
========================================================

1 Cause
=======

At a clk period of 8.0 ns the bench's 40 ns ``ring_clk`` is exactly five clk
periods. Every ``ring_clk`` edge then falls at one clk phase (5.04 ns after a
clk edge in the bench), and clk edges fall at five fixed phases of the ring
period. The bench's crossing and reset sweeps step by one period, so at
8.0 ns they reach those phases alone. The held word into the core changed in
one sixteenth of the clk period in every run, and the request never came
nearer than 0.34 ns to a clk edge.

At 7.97 ns a ``ring_clk`` edge moves 40 - 5 x 7.97 = 0.15 ns later in the clk
period every ring cycle. It crosses the whole period in 53 ring cycles
(2.1 us) and repeats its exact phase only after 797 ring cycles, with 0.01 ns
between the phases that it takes. The period is 0.4% short of 8.0 ns.

2 Test
======

``make check-crossing`` runs every run of the top bench on the RTL at the
design's clk period (8.0 ns) and at 7.97 ns, with a monitor bound into
``rx_top``. All twelve runs are taken, not only ``reset_ring``,
``reset_core`` and ``config``, because every run writes its settings through
the ring and reads status back, so each drives both handshakes at phases of
its own. The nine other runs add one bin of ``core_rdata`` at 7.97 ns and
cost about 17 s.

The monitor watches the sources of the crossings listed below. Each change
is placed in one of 16 bins of the capturing clock's period, counted from
that clock's last rising edge (0.498 ns of clk at 7.97 ns, 2.5 ns of
``ring_clk``), and the nearest approach to a capturing edge is kept.

======================  =========================================================  ========
Crossing                Source                                                     Capture
======================  =========================================================  ========
``ring_req``            request into ``u_req_sync``                                clk
``ring_word``           held word (``ring_write``, ``ring_addr``, ``ring_wdata``)  clk
``core_ack``            acknowledge into the ring's synchronizer                   ring_clk
``core_in_reset``       core-in-reset flag                                         ring_clk
``core_rdata``          read word                                                  ring_clk
``rst_n_release``       rising ``rst_n`` into ``u_core_reset``                     clk
``ring_rst_n_release``  rising ``ring_rst_n`` into ``u_ring_reset``                ring_clk
======================  =========================================================  ========

3 Bars
======

The check fails when the runs at 7.97 ns, taken together, hit fewer bins of
a crossing than its bar. The 8.0 ns figures are printed as the commensurate
baseline and are not judged.

The request and the held word change at ``ring_clk`` edges, which sweep the
whole clk period every 53 ring cycles. The held word changes more than
1,700 times over several milliseconds of the runs, so both must hit every
bin (bar 16).

The acknowledge and the core-in-reset flag change at clk edges, and the five
clk edges of a ring period each drift 0.15 ns a ring cycle, so clocked
changes can reach every bin. The bench's core resets also clear the
acknowledge and raise the flag asynchronously at offsets of its own. Both
must hit every bin (bar 16).

The read word changes only at answer edges and at a core reset that finds a
nonzero word. An answer edge follows the request's ring edge by the access
time, in whole clk cycles, plus the clk phase of that ring edge, so each
access time covers one clk period (3.2 bins). The bar is half the period
(8 bins), above the five bins at which a clocked change can fall at 8.0 ns.

Both reset releases are placed by the bench in absolute time. ``rst_n`` is
released at offsets that reach every clk bin at either period (bar 16).
``ring_rst_n`` is captured by ``ring_clk``, whose period does not change, so
its figure is the same at both periods. Its bar is the 14 bins that the
bench's releases give.

4 Results
=========

Every run ended ``BENCH PASS`` at both periods, ``reset_core`` included, on
the RTL of commit f1ecff4 with the project's check simulator. The release
build of commit 472d7a7 ran the check again on release 2.0's RTL with the
same two lines (run release-2.0).

.. code-block:: text

   PASS  crossing/rx_top/runs  24 of 24 runs ended BENCH PASS
   PASS  crossing/rx_top/bins  7 of 7 crossings at their bar at 7.97 ns

The bins hit by the twelve runs at each period are given below, with the
events counted and the nearest approach (ns) after and before a capturing
edge.

======================  ====  ======  ======  ======  ======  =============  =============
Crossing                Bar   Events  Bins    Events  Bins    Nearest        Nearest
                              8.0     8.0     7.97    7.97    8.0            7.97
======================  ====  ======  ======  ======  ======  =============  =============
``ring_req``            16    3,588   8       3,500   16      0.341 / 0.659  0.006 / 0.004
``ring_word``           16    1,787   1       1,743   16      5.041 / 2.959  0.006 / 0.014
``core_ack``            16    3,512   12      3,428   16      0.300 / 5.041  0.300 / 0.006
``core_in_reset``       16    556     15      556     16      0.300 / 0.431  0.124 / 0.016
``core_rdata``          8     917     6       907     10      0.300 / 5.041  0.300 / 0.166
``rst_n_release``       16    284     16      284     16      0.172 / 0.460  0.026 / 0.100
``ring_rst_n_release``  14    292     14      292     14      0.300 / 0.067  0.300 / 0.067
======================  ====  ======  ======  ======  ======  =============  =============

The bin maps (bin 0 first) show where each period's changes fall.

.. code-block:: text

   8.0 ns   ring_req            x.x.x.x.x.x.x.x.
   8.0 ns   ring_word           ..........x.....
   8.0 ns   core_ack            xxxxx.xxxxx.xx..
   8.0 ns   core_rdata          x...x...xxx..x..
   7.97 ns  ring_req            xxxxxxxxxxxxxxxx
   7.97 ns  ring_word           xxxxxxxxxxxxxxxx
   7.97 ns  core_ack            xxxxxxxxxxxxxxxx
   7.97 ns  core_rdata          x....x..xxxxxxxx
   both     ring_rst_n_release  xxxxxxxxxx.xx.xx

At 8.0 ns the held word changes only in bin 10, and the handshake's own
acknowledge edges fall in bins 7 and 13. The other bins at 8.0 ns come from
the reset edges that the bench places. At 7.97 ns the request and the word
reach within 0.02 ns of a clk edge on both sides.

The bad input runs ``reset_ring``, ``reset_core`` and ``config`` at 8.0 ns
against the bars. It fails, as it must:

.. code-block:: text

   FAIL  crossing/rx_top/bins  2 of 7 crossings at their bar at 8 ns
         ring_req: 8 of 16 bins at 8 ns, bar 16
         ring_word: 1 of 16 bins at 8 ns, bar 16

5 Time
======

The target takes the following time on three cores, with three runs side by
side.

==================================================  ========
Run                                                 Time (s)
==================================================  ========
``check-crossing``, simulator at two threads a run  26 to 32
``check-crossing``, simulator at one thread a run   23
bad input, three runs one at a time                 8
==================================================  ========

6 Not run
=========

The runs at 7.97 ns were made on the RTL only, with the project's check
simulator. The netlists of either level and the sign-off's own simulator
were not run at 7.97 ns. The RTL has no delays, so the monitor gives the
phase at which a change reaches its synchronizer but no metastable outcome.
``ring_rst_n`` is never released in bins 10 and 13 (25.0 to 27.5 ns and 32.5
to 35.0 ns after a ``ring_clk`` edge), and the bench, which is fixed, gives
no other release points. No other period than 7.97 ns was run.
