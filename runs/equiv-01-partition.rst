===============================================
equiv-01: partition equivalence after placement
===============================================

1 Cause
=======

The equivalence check compares the partition's netlist after detailed
placement (``build/partition/6_dpl.v``) with its RTL at the synthesis
parameters, with ``scan_en`` held low and ``scan_out`` taken off both sides.
The first job named no reset. The checker could then pair no registers,
because the netlist may start in states that the RTL never reaches, and it
gave no answer.

2 Fix
=====

The second job held ``rst_n`` low for two clock cycles at the start. It ran
out of its 854 s search budget on an older netlist in which 36 RTL registers
had been merged away as constants. The third job, on the current netlist
with the same settings, proved the two equal.

3 Results
=========

The outcome of each job is listed below.

===  ===========================  ==========  =======
Job  Settings                     Result      Time
===  ===========================  ==========  =======
1    no reset                     no answer   33 s
2    ``rst_n`` low, 2 cycles      no answer   14 min
3    as 2, current netlist        equivalent  5 s
===  ===========================  ==========  =======

4 Open
======

All three jobs ran without the synthesis stage hints, so a netlist that
synthesis restructures more deeply may again exhaust the budget. The flow's
own equivalence step does not hold the reset yet, which job 1 showed can
leave the check without an answer. The top level was not checked.
