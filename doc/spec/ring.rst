.. ----------------------------------------------------------------------------
.. ring.rst : register ring and its clock-domain crossing
.. ----------------------------------------------------------------------------

4 Register ring
===============

The registers are reached over a serial ring in ``ring_clk`` (25 MHz,
asynchronous to ``clk``). ``rx_ring`` holds the ring's 43-bit shift register,
decodes the word and raises the request. ``rx_ring_cdc`` runs in ``clk``,
answers the request and presents one access at a time to ``rx_regs`` on the
``acc_`` interface. The two modules meet only through a four-phase
request/acknowledge handshake whose control bits pass through two-flop
synchronizers (``rx_sync_2ff``), and through the held word and the read data,
which are stable while they are read. Both modules sit at the west end of the
spine beside the ring pins.

4.1 Word format
---------------

A ring word is 43 bits long. Bit 0 leaves on ``ring_so`` first, and the first
bit that enters on ``ring_si`` ends in bit 0 after 43 shifts. The fields are
given in the following table.

======== ========== ===========================================================
Bits     Field      Meaning
======== ========== ===========================================================
42       write      1 writes the register, 0 reads it
41:34    addr       register word address
33:2     data       write data going in, write data or read data coming out
1:0      status     outcome of the last update, ignored going in
======== ========== ===========================================================

The status codes are listed below.

====== =========== ============================================================
Code   Name        Meaning
====== =========== ============================================================
00     busy        the update was accepted and the access has not finished
01     done        the access completed, and a read carries its data
10     refused     the update was not accepted, and nothing was started
11     aborted     the access overlapped a core reset
====== =========== ============================================================

The shift register is cleared by ``ring_rst_n``, so after a ring reset the
word reads as zero.

4.2 Operation
-------------

The ring pins are sampled on the rising edge of ``ring_clk``. Their use is
given in the following table.

============== ===============================================================
Pin            Use
============== ===============================================================
``ring_en``    when high, moves the shift register one bit toward ``ring_so``
``ring_si``    enters bit 42 in every cycle with ``ring_en`` high
``ring_upd``   when high with ``ring_en`` low, starts an access with the word
``ring_so``    bit 0 of the shift register, from a flop
============== ===============================================================

An update with ``ring_en`` high is ignored. An accepted update copies the
write, addr and data fields into the held word, raises the request and sets
the status field to busy. The other fields keep the word just shifted in. A
refused update sets the status field to refused and starts nothing.

When the access has finished, its report is loaded into the shift register at
the first edge with ``ring_en`` and ``ring_upd`` low. The report holds the
write bit and address of the access, the status done or aborted, and in the
data field the write data of a write, the read data of a completed read, or
zero for an aborted read. A report waits while the host shifts, and the ring
side accepts no update until the report has been loaded.

The ring is daisy-chained. ``ring_so`` of one block feeds ``ring_si`` of the
next, and all blocks share ``ring_clk``, ``ring_en`` and ``ring_upd``. With N
blocks the host shifts 43 x N bits, and the first word shifted in ends in the
block nearest the host's input. One update starts an access in every block.

4.3 Handshake
-------------

The crossing uses the four-phase (return-to-zero) protocol, as described in
"Asynchronous Circuit Design" (Chris J. Myers, 2001), section 1.3,
Communication Protocols, and section 3.3, Handshaking Expansion, and in the
lecture "Asynchronous Circuits Design" (Marc Renaudin, 2006), part
Asynchronous circuit design principles, slide Four Phase Protocol. Each
control bit is synchronized by the side that receives it. The crossing
signals are listed below.

================== =============== ======= =====================================================
Signal             From, to        Width   Meaning
================== =============== ======= =====================================================
``ring_req``       ring to core    1       request
``ring_write``     ring to core    1       held word, write bit
``ring_addr``      ring to core    8       held word, address
``ring_wdata``     ring to core    32      held word, write data
``core_ack``       core to ring    1       acknowledge
``core_rdata``     core to ring    32      read data, loaded when core_ack rises
``core_in_reset``  core to ring    1       set by rst_n, cleared by the first clk edge after release
================== =============== ======= =====================================================

An access passes through the phases in the following table.

=================== =================================================================
Phase               Action
=================== =================================================================
Request up          The ring side raises ``ring_req`` with the held word. The core side
                    sees the synchronized request, copies the held word into
                    ``acc_write``, ``acc_addr`` and ``acc_wdata`` and raises ``acc_valid``.
Acknowledge up      When ``rx_regs`` answers, ``acc_valid`` falls, ``core_rdata`` takes
                    ``acc_rdata`` and ``core_ack`` rises.
Request down        The ring side sees the synchronized acknowledge, captures
                    ``core_rdata`` and lowers ``ring_req``.
Acknowledge down    The core side sees the request fall and lowers ``core_ack``.
Hold                The ring side sees the acknowledge fall and waits three more
                    ``ring_clk`` edges. At the third the report is decided.
=================== =================================================================

The following rules hold in every phase:

* The ring side raises a request only in a cycle in which its synchronized
  acknowledge and its synchronized ``core_in_reset`` are low and no access
  is pending.
* The held word does not change while ``ring_req`` or ``core_ack`` is high.
  It changes only at an accepted update.
* ``core_rdata`` does not change while ``core_ack`` is high.
* An update while an access is pending, or before its report has been
  loaded, is refused.

The hold covers a core reset that begins just before the capture. That reset
clears ``core_rdata`` and ``core_ack`` at once, while the old acknowledge may
still be in the ring side's synchronizer. ``core_in_reset`` needs up to three
``ring_clk`` edges to arrive, and the hold gives them. The capture and the
decision are at least five edges apart. The access is reported done only if
the synchronized ``core_in_reset`` was low at every edge from the update to
the decision, and aborted otherwise.

The report is ready at most 14 + ceil(D x 8.0 / 40) ``ring_clk`` cycles
after the update, where D is the number of ``clk`` cycles from ``acc_valid``
rising to the cycle with ``acc_done``, that cycle included. The unit test
measured 11 to 15 cycles for D from 3 to 23.

4.4 Register access
-------------------

``rx_ring_cdc`` presents one access at a time on the signals below.

============== ===== ======= ===================================================
Signal         Dir   Width   Meaning
============== ===== ======= ===================================================
``acc_valid``  out   1       an access is pending, a level
``acc_write``  out   1       write (1) or read (0)
``acc_addr``   out   8       register word address
``acc_wdata``  out   32      write data
``acc_done``   in    1       one-cycle pulse, the access is complete
``acc_rdata``  in    32      read data, valid with acc_done
============== ===== ======= ===================================================

The access is complete in the cycle in which ``acc_valid`` and ``acc_done``
are both high. A write takes effect in that cycle, and ``rx_regs`` must
change nothing in a cycle in which ``acc_valid`` is low. ``acc_valid`` falls
in the next cycle. ``acc_write``, ``acc_addr`` and ``acc_wdata`` come from
registers and hold while ``acc_valid`` is high. If the synchronized request
falls first, ``acc_valid`` falls, no acknowledge is raised and the access is
abandoned. ``rx_regs`` may take any number of cycles to answer.

4.5 Resets
----------

Each side is reset by its own asynchronous active-low reset, and each
survives the other's reset. The outcomes are given in the following table.

=============== ==============================================================================
Reset           Outcome
=============== ==============================================================================
``ring_rst_n``  The shift register, the request, the synchronizers and the ring side's state
                are cleared. The held word keeps its value, because the core may still be
                copying it. An access in flight is forgotten and gives no report. If the
                core had not yet completed it, the core abandons it, and a write may or may
                not have taken effect.
``rst_n``       The core side and ``rx_regs`` are cleared, and ``core_in_reset`` is set at
                once. The ring side withdraws a pending request and reports the access as
                aborted. An aborted write either took effect before the reset, which then
                cleared it, or never takes effect, so the register holds its reset value.
Both            Each side behaves as it does alone. The next access after both resets
                reads reset values.
=============== ==============================================================================

The 41 flops of the held word have no reset, so that ``ring_rst_n`` cannot
change them. They are undefined until the first accepted update, and the core
copies them only behind a request.

An update at the first three ``ring_clk`` edges of a core reset may still be
accepted, before ``core_in_reset`` has reached the ring side, and is then
reported aborted with no effect. Later updates during the core reset are
refused. After the ``ring_rst_n`` pin rises, the ring side stays in reset
for two ``ring_clk`` edges, where an update starts nothing and the word
reads zero, and refuses updates at the next two, because the synchronizer
of ``core_in_reset`` restarts at 1. The first update after a ring reset
comes at the fifth edge or later. After the ``rst_n`` pin rises,
``core_in_reset`` falls at the third ``clk`` edge, behind the core's reset
synchronizer, and reaches the ring side two or three ``ring_clk`` edges
later. Updates are refused until then and
until the aborted access has been reported.

Each reset must stay asserted for at least four ``ring_clk`` periods
(160 ns) at the module's reset input. The length follows from the
synchronizer depths:

* A core reset reaches the ring side through two flops, in at most three
  ``ring_clk`` edges when the first flop goes metastable and resolves low.
  The request falls at the fourth edge. After 160 ns the request is
  therefore low before the core leaves reset, and the core's request
  synchronizer, which restarts at 0, never passes a withdrawn request.
* A ring reset lowers the request at once. The core needs at most three
  ``clk`` edges to see it fall and one more to lower ``acc_valid`` and
  ``core_ack``. Four ``ring_clk`` periods cover four ``clk`` edges even when
  ``clk`` runs as slow as ``ring_clk``, so the acknowledge is low before the
  ring side's synchronizer samples it again.

The reset synchronizers of the top only lengthen a reset, so the same length
applies at the ``ring_rst_n`` and ``rst_n`` pins.

4.6 Host procedure
------------------

A host uses the ring as follows:

1. Shift all words of the chain with ``ring_en`` high in consecutive cycles.
2. Assert ``ring_upd`` for one cycle directly after the last shift, with
   ``ring_en`` low. An idle cycle between the last shift and the update would
   let a pending report overwrite the new word.
3. Keep ``ring_en`` and ``ring_upd`` low for the access time of section 4.3,
   or poll by shifting the chain out without an update.
4. Shift the reports out, normally while shifting the next words in. A busy
   report means that the access has not finished, and the report will follow
   at a later idle edge. A refused update is repeated. After an aborted
   report the host waits for the core reset to end and repeats the access.

A report that is still waiting replaces the status of a refused update,
because the refused word has no access behind it. The write bit and address
in every report name the access it belongs to.

4.7 Crossing timing
-------------------

Apart from the crossings of section 4.3, no ``ring_clk`` signal reaches
``clk`` logic. The synchronizers are the first flops of the receiving side,
and no scan chain ends on their first stage. The held word is copied at the
third ``clk`` edge after the request reaches the core's first synchronizer
flop, and ``core_rdata`` is captured at the third ``ring_clk`` edge after the
acknowledge reaches the ring's. Both are bounded crossings. Every path from
the held word, ``core_rdata``, ``ring_req``, ``core_ack`` and
``core_in_reset`` to its receiving flop must be shorter than one ``clk``
period (8.0 ns). This leaves about one ``clk`` period of margin on the
held word and nearly two ``ring_clk`` periods on the read data.

4.8 Verification
----------------

The unit test in ``tests/unit/ring/`` runs ``rx_ring`` and ``rx_ring_cdc``
with a register-file responder that answers after a random delay.
``tests/unit/ring/run.sh`` lints both modules, builds the testbench and runs
it, and exits non-zero when a run fails. ``clk``
runs at 8.0 ns and ``ring_clk`` at 40 ns with a random jitter of up to
30 ps a half period, so the phase between them drifts. Resets are asserted
at any time and released just after an edge of their own clock, for the
minimum length. The runs are listed in the following table. Each run was
repeated with three seeds, and all passed. Every reset sweep hit each phase
of section 4.3 at least three times.

============== ===============================================================
Run            Content
============== ===============================================================
normal         78 reads and writes, access time measured
refused        an update during an access, a repeated update, ``ring_upd`` with
               ``ring_en``, and a check that the refused write did not land
ring_reset     updates at the first three edges after a ring reset, then
               ``ring_rst_n`` at 180 points of an access (18 ``ring_clk`` cycles,
               10 offsets in each), each followed by an update in the first cycle
               after release and a read of the same address
core_reset     the same with ``rst_n``
both           40 rounds with both resets from a random point of an access,
               up to 160 ns apart in either order
============== ===============================================================

Every report is checked against the resets that overlapped its access. A
done report fails if a core reset overlapped the access between the update
and the start of the hold, and an aborted report fails without a core
reset. Read data is checked
against a model of the registers. The testbench also fails when the held
word or ``core_rdata`` changes while the handshake holds it, when the word
that the core copies differs from the accepted word, when a request rises
over a high acknowledge, when the core keeps ``acc_valid`` or ``core_ack``
five ``clk`` cycles after a ring reset, and when a report comes later than
the access time of section 4.3.
