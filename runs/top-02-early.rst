============================================
top-02: early sign-off run on the placed DEF
============================================

1 Cause
=======

The early run reads the placed DEF with the sign-off tool's own views. The
first attempt stopped before any check, because the flow had read the kit's
technology LEF while the sign-off tool reads the flow platform's copy, whose
generated via rules carry other names:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The second attempt failed the derate item, because the planned partition
views were equal at every corner and so counted as a typical view only.

2 Fix
=====

The common kit script now reads the technology and cell LEFs from the
platform, so the grid's vias carry the platform's rule names (viagen56,
viagen67). The abstract script scales the budgets at the typical and fast
corners, so that each corner has a view of its own.

3 Results
=========

The verdict of each attempt is listed below.

=======  ==============================  ====================
Attempt  Change                          Verdict
=======  ==============================  ====================
1        none                            FAIL (DEF unread)
2        platform technology LEF         FAIL (sdc: derate)
3        budget views per corner         PARTIAL, 4 passed
=======  ==============================  ====================

The third attempt passed sdc (23 items), constrained (19) and exceptions (3)
with ``-D partition_views=build/top_flow``.

4 Not checked
=============

Slack, reference pins and port budgets from the mean arrival are judged
only by a whole run, and the partition's paths only once its own Liberty
exists.
