.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and reset behaviour
.. ----------------------------------------------------------------------------

==============================
Dardanelles-RX interface
==============================

1 Top-level ports
=================

``rx_top`` takes eight hydrophone channels on a 256-bit sample stream and
gives one 64-bit result beat a symbol. It is configured over a serial
register ring in its own clock. The ports are listed by interface in the
following table. Input and output budgets are the specification's limits.

================ ===== ===== ========== ======= ===================================================
Port             Dir   Width Clock      Edge    Function
================ ===== ===== ========== ======= ===================================================
``clk``          in    1                west    main clock, 125 MHz, at the southwest corner
``rst_n``        in    1     async      west    main reset, active low
``smp_valid``    in    1     clk        north   a beat is on smp_data (input delay 3.3 ns)
``smp_data``     in    256   clk        north   hydrophone h at bits 32h+31:32h, I in the upper 16
``res_valid``    out   1     clk        west    a result beat is on res_data (output delay 4.2 ns)
``res_data``     out   64    clk        west    decision and soft metric, specification 3.8
``res_ready``    in    1     clk        west    the SoC takes the beat (input delay 4.2 ns)
``ring_clk``     in    1                west    register ring clock, 25 MHz
``ring_rst_n``   in    1     async      west    ring reset, active low
``ring_si``      in    1     ring_clk   west    ring serial input (input delay 18 ns)
``ring_en``      in    1     ring_clk   west    shift enable
``ring_upd``     in    1     ring_clk   west    start an access with the word shifted in
``ring_so``      out   1     ring_clk   west    ring serial output (output delay 18 ns)
``scan_en``      in    1                west    scan shift enable
``scan_mode``    in    1                west    test mode, bypasses the reset synchronizers
``scan_in``      in    9     see below  west    chain inputs, 0 to 7 in clk, 8 in ring_clk
``scan_out``     out   9     see below  west    chain outputs, 0 to 7 in clk, 8 in ring_clk
================ ===== ===== ========== ======= ===================================================

A beat is taken in every cycle in which ``smp_valid`` is high. Beats must
arrive at most once every 96 cycles. Faster beats are counted in the
``OVERRUNS`` register (section 3.1). ``res_valid`` and ``res_data`` follow the usual valid/ready
rules: a beat is transferred in a cycle in which both are high, and
``res_data`` holds while ``res_valid`` is high and ``res_ready`` low.

Release 1.2 gives bits 9:7 of the result beat and of ``LAST_LOW`` a
reliability class (specification 3.8). Ports, timing and every other field
are those of release 1.1. The fields that differ are given in the following
table.

================== ========== ============================ ============================
Field              Bits       Release 1.1                  Release 1.2
================== ========== ============================ ============================
``res_data``       9:7        zero                         min(Q(4) >> 7, 7)
``res_data``       6:4        lost, overrun, dropped       unchanged
``LAST_LOW``       9:7        zero                         class of the last beat offered
``LAST_LOW``       6:4        zero                         zero
================== ========== ============================ ============================

Release 2.2 adds the hold bit of the Doppler loop (specification 3.6) and
raises the design revision in ``ID``. It changes the top's metal and via
layers alone, and ports, timing, cycle counts and every other register and
field are those of release 2.1. The register fields that differ are given
in the following table.

================== ========== ============================ ============================
Field              Bits       Release 2.1                  Release 2.2
================== ========== ============================ ============================
``ID``             31:0       0x52580001                   0x52580002
``CONTROL``        1          reads zero, ignores writes   hold, read/write, 0 after reset
``STATUS``         5          zero                         hold, as ``CONTROL`` bit 1
================== ========== ============================ ============================

Release 2.3 raises the design revision in ``ID`` to 0x52580003. It changes
the top's metal and via layers alone, and ports, timing, cycle counts and
every other register and field are those of release 2.2.

2 Partition ports
=================

``rx_partition`` serves two hydrophones, A and B. Every input and output is
registered at its edge. The ports are listed in the following table.

=================== ===== ===== ============ ============================================================
Port                Dir   Width Edge         Function
=================== ===== ===== ============ ============================================================
``clk``             in    1     south        main clock
``rst_n``           in    1     south        reset from the top's synchronizer, timed as a clk input
``smp_data``        in    64    north        one beat as {A_I, A_Q, B_I, B_Q}, taken every cycle
``ctl_wr_en``       in    2     south        bit b writes the beat of two cycles earlier into buffer b
``ctl_wr_addr0``    in    9     south        word address in buffer 0
``ctl_wr_addr1``    in    9     south        word address in buffer 1
``ctl_start``       in    1     south        one-cycle pulse that starts a symbol of 16 passes
``ctl_rbuf``        in    1     south        buffer that the symbol reads, with ctl_start
``ctl_phase``       in    16    south        starting phase (UQ0.16), with ctl_start
``ctl_ratio``       in    18    south        common ratio (UQ2.16), a level taken at ctl_start
``cfg_step``        in    9     south        hypothesis step (2^-16 units), taken at ctl_start
``cfg_chirp_freq``  in    24    south        chirp start frequency, taken at ctl_start
``cfg_chirp_rate``  in    18    south        chirp rate, taken at ctl_start
``cfg_shift``       in    5     south        energy right shift, taken at ctl_start
``bin_valid``       out   1     south        a bin energy is on bin_energy
``bin_energy``      out   32    south        energy, bits 31:26 zero
``bin_index``       out   9     south        bin number, 0 to 511 in natural order
``bin_last``        out   1     south        with bin 511 of the sixteenth pass
``scan_en``         in    1     south        scan shift enable
``scan_mode``       in    1     south        test mode
``scan_in``         in    8     west         chain inputs
``scan_out``        out   8     east         chain outputs
=================== ===== ===== ============ ============================================================

The write command ``ctl_wr_*`` of cycle t belongs to the beat that was on
``smp_data`` in cycle t - 2. A symbol reads every word whose write command is
on the port in the cycle of its ``ctl_start`` or earlier, unless rule 5.7.3
lost the write. ``ctl_ratio`` passes through two registers, the port
register and the resampler's ratio register, and a symbol takes the ratio
register's value at ``ctl_start``. This is the value that was on
``ctl_ratio`` in the cycle before ``ctl_start``, or 65536, the reset value
of both registers, if that cycle was in reset. Each pass emits bins 0 to
511 in order, and the passes come in the order hypothesis 0 A, 0 B, 1 A and
so on to 7 B. A ``ctl_start`` that arrives while a symbol runs is ignored. The
partition is idle after reset and after ``bin_last``. ``bin_energy`` and
``bin_index`` change only in a cycle in which ``bin_valid`` is high, and
hold their values between bins, so the top may clock its input words on
``bin_valid`` alone.

.. include:: spec/registers.rst

.. include:: spec/ring.rst

5 Contention
============

The outcome of every case in which two requests meet on one register,
memory, buffer or port is given in this section. Where the order of the two
is free, the rule says so. Cycles are ``clk`` cycles unless the rule names
``ring_clk``. ``rx_regs`` takes an access in the cycle in which ``acc_valid``
is high while it is idle, and a write takes effect at the clock edge that
ends that cycle. A symbol start is decided in one cycle (the start decision)
and loaded in the next (``load``, specification 3.2).

Each rule is checked by an assertion of the same number, bound into the RTL
unit that it concerns (``tb/rx_top_rules.sv`` and ``tb/rx_partition_rules.sv``).
The assertion fails the run on a violation and prints at the end of the run
how often its case occurred.

5.1 Register accesses
---------------------

The rules for register accesses that meet the core's own updates are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Rule
     - Case
     - Outcome
   * - 5.1.1
     - Configuration write in the cycle of ``load``
     - The shadows take the value from before the write, and the written
       value is used from the next symbol start. A write taken in the cycle
       of the start decision or earlier is in the shadows of that symbol.
   * - 5.1.2
     - ``RATIO`` write in the cycle of ``load``
     - The pending bit stays set, and ``RATIO`` holds the written value,
       which the next symbol start applies. The load applies the value that
       was pending before the write, if there was one.
   * - 5.1.3
     - ``RATIO`` write in the cycle of the start decision
     - The load in the next cycle applies the written value to the loop, and
       the symbol is marked first, because the mark takes the pending bit in
       the cycle of ``load``. Its result beat has flag 2 high, and the loop
       does not update from it.
   * - 5.1.4
     - ``RATIO`` write against a loop update
     - The order is free. The write changes only ``RATIO`` and the pending
       bit, and the update only the loop's ratio (``CUR_RATIO``) and
       integrator. At the next symbol start the written value replaces both.
       A load never falls in the cycle of a loop update, because the next
       load comes in cycle 14 of the loop (specification 3.7) at the
       earliest.
   * - 5.1.5
     - Read of a status or counter register that the core updates in the
       same cycle
     - The read returns the register as it stood in the cycle in which
       ``rx_regs`` took the access. The update shows in the next read.
       ``LAST_LOW`` and ``LAST_SUM`` change together with each result, so
       two reads belong to one result only while the freeze bit is set and
       ``STATUS`` bit 0 is low.
   * - 5.1.6
     - Write to a read-only register that the core updates
     - The write completes without effect, and the core's update takes
       place as if there were no write.
   * - 5.1.7
     - Result offered to the queue, taken or lost
     - ``LAST_LOW`` and ``LAST_SUM`` take the beat's fields in the cycle in
       which it is offered, also when the queue is full and the beat is
       lost. ``LAST_LOW`` bits 6:4 read as zero, and in release 1.2 bits
       9:7 carry the beat's class.
   * - 5.1.8
     - ``CONTROL`` write against the loop's hold sample (release 2.2)
     - The loop takes hold at the edge of its cycle 8 (specification 3.7),
       the edge that ends the cycle in which ``u_loop.result_valid`` is
       high. A write taken in that cycle takes effect at the same edge, so
       the symbol's loop acts with hold as it stood before the write, and the
       written value acts from the next symbol's loop. A write taken one
       cycle earlier acts on the symbol's own loop. The freeze bit takes
       the same write at the same edge.

5.2 Memory read-back
--------------------

A ``MEM_DATA`` read takes its memory only in a cycle in which the pipeline
leaves it free (specification 3.11). The rules are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Rule
     - Case
     - Outcome
   * - 5.2.1
     - ``MEM_DATA`` read of ``u_comb`` while bins pass
     - The read waits while a bin is in the combiner and from the end of an
       A pass to the end of its B pass. The pipeline never waits. No read
       or write of the pipeline falls in the cycle of the read, and the word
       returned is the memory's content in that cycle.
   * - 5.2.2
     - ``MEM_DATA`` read of ``u_prof`` while bins pass
     - The read waits while a bin is in the combiner or the profile and
       while wrapped windows are written. The pipeline never waits, and the
       word returned is the memory's content in the cycle of the read.
   * - 5.2.3
     - Read withdrawn while it waits
     - When ``acc_valid`` falls before the read is done, ``rx_regs`` returns
       to idle without ``acc_done`` and without reading the memory.

5.3 Sample buffers and symbol starts
------------------------------------

The sequencer owns both sample buffers (specification 3.1). The rules for
frames and symbol starts that meet are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Rule
     - Case
     - Outcome
   * - 5.3.1
     - First beat of a frame in the cycle in which the loop frees a buffer
     - The freed buffer is not yet free for the frame. The frame takes the
       other buffer if it is free, and is otherwise dropped whole and
       counted in ``DROPPED``. A frame gets the freed buffer if its first
       beat is sampled at the ``clk`` edge of loop cycle 13 (specification
       3.7) or later.
   * - 5.3.2
     - Frame completion while no symbol runs
     - The start decision sees the frame two cycles after its last beat is
       on ``smp_valid``, so ``load`` follows that beat by three cycles at the
       earliest.
   * - 5.3.3
     - Freeze write in the cycle of a start decision
     - The symbol starts and runs to its end, and the freeze bit holds off
       the next start. A freeze write taken one cycle earlier holds off
       this one. ``load`` follows every start decision and nothing else.
   * - 5.3.4
     - Both buffers full at a start decision
     - The frame that became full first starts first, in either buffer.
   * - 5.3.5
     - Write command to the buffer that a symbol reads
     - Never issued. The sequencer writes only buffers that are filling,
       and a buffer that a symbol reads is free again only after the loop.

5.4 Result queue
----------------

The rules for results that meet a full queue or an event are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Rule
     - Case
     - Outcome
   * - 5.4.1
     - Result offered to a full queue
     - The result is discarded and counted in ``LOST``, and the next beat
       that enters the queue carries the lost flag. The queue and
       ``res_data`` do not change.
   * - 5.4.2
     - Result offered to a full queue in the cycle in which its head is
       transferred
     - The result is kept behind the other three and is not counted as
       lost.
   * - 5.4.3
     - Dropped frame or overrun in the cycle in which a beat enters the
       queue
     - The flag goes to the next beat that enters, not to the one entering.

5.5 Register ring
-----------------

The rules of the handshake that concern two requests are given in the
following table. The handshake itself is specified in section 4.3.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Rule
     - Case
     - Outcome
   * - 5.5.1
     - Update while an access is pending, while a report waits or while the
       synchronized acknowledge is high
     - The update is refused. Its status field reads refused, nothing is
       started and the held word keeps its value. An update with
       ``ring_en`` high is ignored, and the shift takes place.
   * - 5.5.2
     - Held word or read data while the other side copies it
     - The held word does not change while ``ring_req`` or ``core_ack`` is
       high, and ``core_rdata`` does not change while ``core_ack`` is high.
   * - 5.5.3
     - Request withdrawn in the cycle in which ``rx_regs`` completes the
       access
     - The core lowers ``acc_valid`` and raises no acknowledge. A write
       taken before has taken effect. ``rx_regs`` changes nothing in a cycle
       without ``acc_valid``.

5.6 Resets at the top
---------------------

The reset outcomes are given in section 4.5 and in specification 3.9. The
rules for requests that meet a reset are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Rule
     - Case
     - Outcome
   * - 5.6.1
     - Beat during the core reset, and in the cycle in which the
       synchronized reset rises
     - A beat during the reset is not taken and gets no write command. A
       beat in the cycle in which the synchronized reset rises is taken.
   * - 5.6.2
     - Update during a core reset, or an access that a core reset overlaps
     - The ring side learns of a core reset through ``core_in_reset``, up to
       three ``ring_clk`` edges after ``rst_n`` falls. An update at those
       first edges may be accepted and is then reported aborted, with no
       effect. A later update is refused. An access that a core reset
       overlaps is reported aborted, and an access that none overlaps is
       reported done.

5.7 Partition
-------------

The rules at the partition's ports are given in the following table. They
hold for any input, including inputs that the top never gives.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Rule
     - Case
     - Outcome
   * - 5.7.1
     - ``ctl_start`` while a symbol runs
     - The start is ignored. A start on the port in the cycle of
       ``bin_last`` or later is taken, because the port register delays it
       by one cycle and the sequencer is idle from the cycle after
       ``bin_last``.
   * - 5.7.2
     - ``ctl_`` and ``cfg_`` inputs that change while a symbol runs
     - The running symbol does not see the change. The symbol settings
       change only when a start is taken.
   * - 5.7.3
     - Write command to the buffer that a symbol reads
     - A write in a cycle in which the symbol reads that buffer is lost,
       and one in any other cycle is taken, so later passes read the new
       word. A write to the other buffer in the same cycle takes place.
   * - 5.7.4
     - Write command at the end of reset
     - Nothing is written while ``rst_n`` is low. A write command on the
       port in the first or second cycle after reset belongs to a beat that
       was on ``smp_data`` during reset, where the port register is held
       clear, so it writes a word of zeros.
   * - 5.7.5
     - Reset while a symbol runs, and starts during reset
     - The symbol is abandoned, and ``bin_valid`` and ``bin_last`` fall at
       once. A start during reset is not taken, and no pass begins until a
       start is taken after reset. The sample buffers keep their contents.
