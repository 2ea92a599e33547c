.. ----------------------------------------------------------------------------
.. power-02-gating.rst : clock gating of rarely loading register groups
.. ----------------------------------------------------------------------------

===============================================================
power-02-gating: clock gating of rarely loading register groups
===============================================================

1 Cause and fix
===============

Run power-01-baseline showed that the flops, not the logic, took the power
that the workload does not need: in the partition 977 free-running flops
changed in fewer than 10% of cycles and took 4.45 mW, and at the top 1,562
changed in fewer than 1% and took 6.96 mW. A flop's clock pin costs about
4.6 uW at 120 MHz whether its value changes or not, against 1.6 uW for a
flop behind a gate.

The word groups were gated by the rule of specification 4.6, on their own
load conditions or on a change of D, through ``rx_clock_gate`` with
``scan_en`` as its test enable. The partition gained 18 gates over 886 flops
(2,042 of 2,749 flops gated, against 1,156), the top 26 gates over about
1,300 flops. Strobes, pulses, valid pipelines, synchronizers, reset-release
flags and the registers that read a memory in every cycle stay
free-running. The top's combiner reads word 0 of ``u_comb`` at the edge that
ends the A pass instead of in every idle cycle before the B pass. Every
work-memory access of the partition was counted over the 48 passes of the
workload (1,408 reads and 1,152 writes of ``u_work0``, 1,024 and 1,024 of
``u_work1`` a pass), and each is one that the transform needs (128 partner
reads and 384 writes in the load, 256 reads and 256 writes in each of
stages 1 to 7, 512 reads in stage 8), so no partition memory enable was
changed. ``make check-memory-access`` repeats the count with a monitor bound
into the transform's controller and holds every pass to these figures. On
the gated RTL it finds 48 passes with exactly these counts and no access
outside a pass. The gated RTL was also compared with release 1.0's in every
cycle of the ten bench runs, once, from a trace that is not part of the
project. That comparison is not repeated by make.

2 Steps
=======

Each step was measured by the sign-off command's power check on the routed
level (``--only power,slack,electrical,clocks``), and the whole runs of the
last step with ``--record``. The top's own logic is given without its
partitions.

=============================================== =========== ============ =========== ===========
Step                                            Partition   Top own      Setup (ns)  Hold (ns)
                                                (mW)        logic (mW)   part., top  part., top
=============================================== =========== ============ =========== ===========
Release 1.0 (power-01-baseline)                 26.334      13.017       0.328 0.262 0.084 0.097
Partition gated, release 1.0 flow               22.728      n/a          0.408 n/a   0.114 n/a
Both levels gated, planned control trees        22.457      4.734        0.221 0.392 0.088 0.091
=============================================== =========== ============ =========== ===========

The top with its four partitions went from 118.354 mW to 94.560 mW, against
the goal of 104.0 mW, and the partition to 22.457 mW against 23.5 mW.

3 Breakdown after
=================

The partition's power by class is given below (``make power-report``).

==================== =============== =============== ============== ==============
Class                Cells before    Cells after     mW before      mW after
==================== =============== =============== ============== ==============
Gated flops          1,156           2,042           1.823          3.157
Free-running flops   1,591           707             9.007          4.638
Memories             4               4               8.033          8.002
Clock tree           497             542             3.044          2.313
Other logic          18,659          18,161          4.428          4.346
==================== =============== =============== ============== ==============

The top's own logic is given below.

==================== =============== =============== ============== ==============
Class                Cells before    Cells after     mW before      mW after
==================== =============== =============== ============== ==============
Gated flops          1,883           3,186           0.359          0.642
Free-running flops   1,708           408             7.635          1.528
Memories             2               2               0.809          0.170
Clock tree           743             774             3.872          2.065
Other logic          23,106          20,947          0.342          0.329
==================== =============== =============== ============== ==============

Of the partition's power, the two working memories now take 7.8 mW of 22.5,
and the transform's busy registers (butterfly, counters, addresses) most of
the 4.6 mW of free-running flops. Neither changes without a change of the
transform. The partition's remaining low-activity flops are 298 (1.39 mW),
chiefly the sample buffer's read registers (128 flops, 0.6 mW), which stay
on the memories' own leaves (finding P4).

4 Notes
=======

Both benches hold ``smp_data`` between beats, which the interface does not
promise. The sample word and the two beat delay registers of the partition
(192 flops) are gated on a change of their input and load in 1.1% of cycles
on the bench, so in an SoC that changes ``smp_data`` between beats they save
up to about 0.9 mW less for each partition. The partition's memory data
registers (``wk0_din``, ``wk1_din``) now hold between writes instead of
loading in every cycle, so they differ from release 1.0's in cycles in which
the memory ignores them. The partition's worst setup slack went from +0.328
ns to +0.221 ns. Its worst path is no longer the reset's recovery through
repair buffers but the butterfly's twiddle multiply, from
``u_fft.u_butterfly.b_i[1]`` to ``low_q[24]`` (arrival 8.738 ns against
8.959 ns required at the slow corner), as the sign-off timing of the release
build shows (run release-1.1, section 4). The gates' enables are timed as
clock-gating checks in every mode and corner by the sign-off timing. The
gates were placed by the placer beside their registers, and their distance
to them was not measured.
