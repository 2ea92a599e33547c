=============================================
partition-02: first placement and early check
=============================================

1 Run
=====

The partition at two taps was placed through detailed placement with the
outline taken from the synthesized area (17,592 cells, core 991.20 um by
1,489.32 um). Timing at the slow corner with the grade, scan flops and ideal
clocks read +0.47 ns of setup slack with no failing path, and 0 gcells
overflowed at global routing.

2 Early sign-off
================

The early sign-off run on the placed DEF could not read the layout:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The flow had read the kit's technology LEF, whose TopVia1 generate rule is
called ``viaTop1Array``. Sign-off reads the flow platform's technology LEF,
where the same rule is ``viagen56`` and the TopMetal1 pitch is 2.28 um. The
flow now reads the platform's technology and cell views, and makes its
TopMetal1 tracks at 2.28 um.

The next run failed only the driver of the clock port:

.. code-block:: text

   fail driver/func: clk: driven by sg13g2_buf_8, and the specification has sg13g2_buf_4

The partition's clock pin is fed by a leaf buffer of the top's tree, so
every input, the clock included, now takes ``sg13g2_buf_4``.

The checks before and after are compared below.

==============  ======================  ======================
Check           Before                  After
==============  ======================  ======================
sdc             error (DEF unread)      22 of 22 passed
constrained     error (DEF unread)      19 of 19 passed
exceptions      error (DEF unread)      3 of 3 passed
verdict         FAIL                    PARTIAL
==============  ======================  ======================
