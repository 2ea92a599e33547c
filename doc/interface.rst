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
``clk``          in    1                west    main clock, 120 MHz, at the southwest corner
``rst_n``        in    1     async      west    main reset, active low
``smp_valid``    in    1     clk        north   a beat is on smp_data (input delay 3.3 ns)
``smp_data``     in    256   clk        north   hydrophone h at bits 32h+31:32h, I in the upper 16
``res_valid``    out   1     clk        west    a result beat is on res_data (output delay 4.2 ns)
``res_data``     out   64    clk        west    decision and soft metric, section 3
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
arrive at most once every 96 cycles. Faster beats are counted as overruns
(section 2). ``res_valid`` and ``res_data`` follow the usual valid/ready
rules: a beat is transferred in a cycle in which both are high, and
``res_data`` holds while ``res_valid`` is high and ``res_ready`` low.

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
``smp_data`` in cycle t - 2. ``ctl_ratio`` passes through two registers, the
port register and the resampler's ratio register, and a symbol takes the
ratio register's value at ``ctl_start``. Each pass emits bins 0 to 511 in
order, and the passes come in the order hypothesis 0 A, 0 B, 1 A and so on to
7 B. A ``ctl_start`` that arrives while a symbol runs is ignored. The
partition is idle after reset and after ``bin_last``.

.. include:: spec/registers.rst

.. include:: spec/ring.rst
