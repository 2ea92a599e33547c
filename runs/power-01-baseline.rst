.. ----------------------------------------------------------------------------
.. power-01-baseline.rst : workload power of release 1.0 by unit and class
.. ----------------------------------------------------------------------------

==============================================================
power-01-baseline: workload power of release 1.0 by class
==============================================================

1 Run
=====

A clean checkout of 9bd457d (release 1.0's RTL and flow) was built with one
``make signoff`` on 12 cores, and the power reports of both sign-off runs
were split by ``scripts/power_breakdown.py`` (``make power-report``). The
workload is each level's own bench run (``+test=workload``), simulated on
the final netlist with extracted parasitics at the typical corner. A flop is
gated when its clock pin is reached through a clock gate, and low-activity
when its output changes in fewer than 10% (or 1%) of its clock's cycles.
The sign-off figures were 26.334 mW for the partition and 118.354 mW for
the top, of which 105.3 mW are the four partitions at their own run's
figure. The verdicts equalled release 1.0's (partition open on mutants, top
open on levels).

2 Partition
===========

The partition's power by class is given below.

==================== ======= =========
Class                Cells   mW
==================== ======= =========
Gated flops          1,156   1.823
Free-running flops   1,591   9.007
Memories             4       8.033
Clock tree           497     3.044
Other logic          18,659  4.428
==================== ======= =========

The flops by unit are given below. ``(level)`` holds the port registers
and every cell of the clock tree and repair.

================= ======== ======= ====== ========== ======= ========== ===== ========
Unit              mW       Gated   Free   Flops mW   < 10%   < 10% mW   < 1%  < 1% mW
================= ======== ======= ====== ========== ======= ========== ===== ========
(level)           8.443    0       219    0.993      218     0.988      195   0.877
u_fft             5.947    393     730    5.933      128     0.587      67    0.308
u_work0           4.664    0       0      0          0       0          0     0
u_work1           3.183    0       0      0          0       0          0     0
u_sample_buffer   1.269    64      281    1.267      280     1.251      144   0.603
u_farrow          1.266    486     111    1.263      105     0.453      78    0.330
u_power           1.011    0       206    1.011      202     0.987      85    0.424
u_chirp           0.187    122     2      0.184      2       0.009      2     0.009
u_pass_ctrl       0.180    91      42     0.178      42      0.177      42    0.177
u_sbuf0, u_sbuf1  0.186    0       0      0          0       0          0     0
All               26.334   1,156   1,591  10.830     977     4.452      613   2.727
================= ======== ======= ====== ========== ======= ========== ===== ========

A low-activity free-running flop takes about 4.6 uW, nearly all of it in
its clock pin, and a gated one 1.6 uW. The largest low-activity groups are
the sample path (``smp_data_q``, ``beat_d1_q``, ``beat_d2_q``, 192 flops
changing in 0.55% of cycles, 0.78 mW), the power stage's pipeline words
(0.99 mW), the port and setting words (``cfg_*_q``, ``ctl_*_q``, 0.5 mW),
and the ratio words of the resampler and pass sequencer (0.4 mW). The
sample buffer's read registers (``rd0_q``, ``rd1_q``, 0.61 mW) change in 3%
to 6% of cycles but read a memory in every cycle. The working memories are
enabled in 88% and 70% of cycles, with reads and writes adding up to the
enable in both.

3 Top
=====

The top's own logic, without its partitions, is given below.

==================== ======= =========
Class                Cells   mW
==================== ======= =========
Gated flops          1,883   0.359
Free-running flops   1,708   7.635
Memories             2       0.809
Clock tree           743     3.872
Other logic          23,106  0.342
Partitions           4       105.337
==================== ======= =========

================= ======== ======= ====== ========== ======= ========== ===== ========
Unit              mW       Gated   Free   Flops mW   < 10%   < 10% mW   < 1%  < 1% mW
================= ======== ======= ====== ========== ======= ========== ===== ========
(level)           4.651    0       92     0.465      92      0.465      92    0.465
u_loop            1.976    0       424    1.976      424     1.976      424   1.976
u_profile         1.694    1,379   293    1.677      292     1.315      271   1.223
u_combiner        1.545    0       322    1.545      317     1.518      207   1.020
u_regs            0.961    248     197    0.957      197     0.956      197   0.956
u_seq             0.790    0       164    0.790      160     0.761      155   0.738
u_comb            0.776    0       0      0          0       0          0     0
u_ring_cdc        0.398    0       78     0.398      78      0.398      78    0.398
u_ring            0.137    0       127    0.137      127     0.137      127   0.137
All own logic     13.017   1,883   1,708  7.994      1,698   7.575      1,562 6.962
================= ======== ======= ====== ========== ======= ========== ===== ========

Of the top's 1,708 free-running flops, 1,562 change in fewer than 1% of
cycles and take 6.96 mW. The largest are the combiner's input energies
(128 flops, 0.63 mW), the profile's candidate sums (96, 0.42 mW) and the
loop filter's words.

4 Notes
=======

The counts differ from the figures that started this work (1,102
partition flops under 10%) because a change is counted here as a
transition of the flop's output against its own clock's cycles. Both benches
hold ``smp_data`` between beats, which the interface does not promise, so
the sample path's activity is lower on the bench than it can be in the SoC.
