.. ----------------------------------------------------------------------------
.. registers.rst : register map of the receiver
.. ----------------------------------------------------------------------------

3 Registers
===========

The registers are 32-bit words at 8-bit word addresses, reached one access
at a time over the register ring (section 4). Configuration registers take a
write at once and read back the written value, but the receiver uses them
only from the next symbol start, when they are copied into shadows. Status
and counter registers are read-only. A read of an unlisted address returns
zero, and a write to an unlisted or read-only address completes without
effect. Bits not listed read as zero and ignore writes.

3.1 Register map
----------------

The registers are listed in the following table.

======== ============== ====== ============ ============================================================
Address  Name           Access Reset        Fields
======== ============== ====== ============ ============================================================
0x00     ``ID``         RO     0x52580003   31:8 identification, 7:0 design revision
0x01     ``CONTROL``    RW     0x00000000   0 freeze, no new symbol starts while set,
                                            1 hold, the loop updates nothing while set
0x02     ``STEP``       RW     0x00000000   8:0 hypothesis step, units of 2^-16, used as min(step, 327)
0x03     ``CHIRP_FREQ`` RW     0x00000000   23:0 chirp start frequency, signed
0x04     ``CHIRP_RATE`` RW     0x00000000   17:0 chirp rate, signed
0x05     ``SHIFT``      RW     0x00000000   4:0 energy right shift of the power stage
0x06     ``WINDOW``     RW     0x00000001   3:0 profile window M, 0 counts as 1 and above 8 as 8
0x07     ``THRESHOLD``  RW     0x00000000   31:0 detection threshold on the window sum
0x08     ``LOOP_KP``    RW     0x00000000   15:0 proportional gain, signed, 2^-20 ratio per bin
0x09     ``LOOP_KI``    RW     0x00000000   15:0 integral gain, signed, 2^-20 ratio per bin
0x0A     ``RATIO``      RW     0x00010000   17:0 ratio to apply at the next symbol start, clamped on write
0x10     ``STATUS``     RO     0x00000000   0 running, 1 ratio pending, 2 freeze, 3 buffer 0 full,
                                            4 buffer 1 full, 5 hold
0x11     ``CUR_RATIO``  RO     0x00010000   17:0 ratio held by the loop
0x12     ``LAST_LOW``   RO     0x00000000   31:23 peak bin, 22:20 hypothesis, 19:13 decision,
                                            12:10 drift, 9:7 class, 3:0 result flags 3:0
0x13     ``LAST_SUM``   RO     0x00000000   31:0 window sum of the last result
0x14     ``SYMBOLS``    RO     0x00000000   15:0 results formed, modulo 2^16
0x15     ``DROPPED``    RO     0x00000000   15:0 frames dropped for lack of a buffer, modulo 2^16
0x16     ``OVERRUNS``   RO     0x00000000   15:0 beats less than 96 cycles apart, modulo 2^16
0x17     ``LOST``       RO     0x00000000   15:0 results lost to a full queue, modulo 2^16
0x20     ``MEM_ADDR``   RW     0x00000000   8:0 word address, 9 memory (0 ``u_comb``, 1 ``u_prof``)
0x21     ``MEM_DATA``   RO     \-           31:0 memory word at ``MEM_ADDR``
======== ============== ====== ============ ============================================================

The shadowed registers are ``STEP``, ``CHIRP_FREQ``, ``CHIRP_RATE``,
``SHIFT``, ``WINDOW``, ``THRESHOLD``, ``LOOP_KP`` and ``LOOP_KI``. A write to
``RATIO`` sets the ratio-pending bit, and the next symbol start applies the
value to the loop and clears the bit. The field layout of ``LAST_LOW`` and
``LAST_SUM`` matches the result beat (section 3.8 of the specification),
except that bits 6:4 of ``LAST_LOW`` read as zero. ``LAST_LOW`` and
``LAST_SUM`` are written in the cycle in which a beat is offered to the queue,
whether the queue takes it or not. In release 1.1 bits 9:7 of ``LAST_LOW``
read as zero too. The counters wrap.

The low byte of ``ID`` is the design revision. It reads 0x01 up to release
2.1, 0x02 in release 2.2 and 0x03 in release 2.3, which change the metal
layers alone, so that software can tell them apart. The hold bit (section 3.6 of the
specification) takes effect at the loop of the symbol that follows the write,
not at a symbol start, and is not shadowed.

3.2 Access timing
-----------------

A register access completes in the cycle after ``rx_regs`` takes it. A read of
``MEM_DATA`` first waits until the memory selected by ``MEM_ADDR`` is free of
the pipeline (section 3.11 of the specification) and then completes within
five cycles. While the receiver runs, a ``u_comb`` read can wait up to about
3,500 cycles (an A pass's bins and the whole B pass that follows) and a
``u_prof`` read up to about 550 cycles (the bins of a B pass). The word
returned is the memory's content at that time, so a consistent read of one
symbol needs the freeze bit set and ``STATUS`` bit 0 low first. An access
withdrawn by the ring side while it waits is abandoned without effect.
