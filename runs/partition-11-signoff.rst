.. ----------------------------------------------------------------------------
.. partition-11-signoff.rst : whole partition sign-off after the mutant tests
.. ----------------------------------------------------------------------------

==================================================
partition-11: whole sign-off run with eight runs
==================================================

The run repeated partition-10 on the same layout after the partition bench
gained its power-range run and the late starts before every ``bin_last``,
and after the stale coverage row was removed. It took 14 minutes on six
cores. The verdict was ``SIGNOFF OPEN``, with 28 groups passed and only the
mutant bar open:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
           note: survivor 13 (all): rtl/rx_farrow.sv:214: u_chirp.start inverted as the condition of 'end else if (start) begin', in the logic of u_farrow.lane_q
           note: survivor 14 (all): rtl/rx_fft_ctrl.sv:190: u_fft.in_cq is never reset
           note: survivor 18 (all): rtl/rx_twiddle.sv:95: u_fft.u_twiddle.exponent_reg is never reset
           note: survivor 30 (all): rtl/rx_fft_ctrl.sv:412: u_fft.result_valid is never reset
           note: survivor 33 (all): rtl/rx_pass_ctrl.sv:121: bit 1 of the value after 'bins_q <= bins_q + 5'd1;' inverted
   SIGNOFF OPEN rx_partition (not signed off): 28 passed; open: mutants

Each survivor was traced through the RTL. The lane register follows a lane
select that is stable from before ``pass_start`` to after ``pass_done``; the
three registers that lose their reset are rewritten in the first clock of
reset, before any reset reader can see them; and the counter bit changes only
while the sequencer is idle, where a start clears it. A random differential
run with writes into the buffer being read, dense starts and resets gave
identical outputs for all five. They stay listed, and the design was not
changed to remove them.

The figures equal those of partition-10: setup +0.328 ns, hold +0.084 ns,
pass 2,907 and symbol 46,437 cycles, 26.3 mW and 17,357 synthesized cells.
