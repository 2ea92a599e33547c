====================================
partition-07: routing and the trunk
====================================

.. image:: partition-07-route.png
   :width: 320

The picture shows the routed clock nets alone, with the Metal5 trunk in the
lane east of the macro column.

1 Global routing
================

With the capacity adjustments that the kit's notes give for a large IHP
block (0.65 on Metal2, 0.5 on Metal3, 0.15 above), global routing left
overflow in the east strip, where the north-south buses run, and along the
south pins:

.. code-block:: text

   GRT-9010  68 gcell edges exceed the adjusted capacity by 77 tracks; all have free tracks.
   violation type: Vertical congestion
       comment: capacity:13 usage:14 congestion:1
       bbox = (957.6000, 396.0000) - (964.8000, 403.2000)

The overflow is on the vertical layers, so the adjustments of Metal2 and
Metal4 were lowered until it cleared. The stage now stops when the router
writes a congestion report.

=====================================  =====================  ============
Adjustment (Metal2, 3, 4, 5)           Edges over capacity    Tightest
=====================================  =====================  ============
0.65, 0.5, 0.15, 0.15                  68                     84%
0.3, 0.3, 0.1, 0.1                     2                      93%
0.2, 0.3, 0.0, 0.1                     0                      92%
=====================================  =====================  ============

2 Pins over the grid's vias
===========================

The first detailed route left 36 markers, all between south or north pins
on Metal4 and VSS:

.. code-block:: text

   violation type: Short
       srcs: net:bin_energy[5] net:VSS
       bbox = (831.2600, 0.0000) - (831.4600, 0.1450) on Layer Metal4

The grid is built after the pins, and the via stacks where the TopMetal1
straps cross the edge rails carry 2.75 um pads on Metal2 to Metal4 right
under the pins. The routing stage now takes out the 24 stacks that come
within 0.42 um of a pin, and each edge rail keeps its stacks west of the
pins. Every supply pin is checked again afterwards. The detailed route then
closed with no marker. The grid stage should keep these stacks out itself.

3 Trunk on Metal5
=================

Routed by the router, the trunk net took Metal4 at single width, because
Metal5 runs east to west and the router keeps each layer to its direction.
The routing stage now draws the trunk itself before global routing: a
Metal5 wire of double width (0.40 um) runs north in the middle of the lane,
and a Metal5 stub and a via stack with a patch on each middle layer lead to
the root's output and each tap's input. The router keeps wires drawn by
script, and the route stayed clean. The clock nets' layers and widths after
routing are given below.

=======  ==========  =========  ===========
Nets     Layer       Width um   Length um
=======  ==========  =========  ===========
Trunk    Metal5      0.40       1,220
Trunk    Metal2-4    0.20       37
Tree     Metal1      0.16       2,201
Tree     Metal2      0.20       17,970
Tree     Metal3      0.20       19,166
Tree     Metal4      0.20       17,269
Tree     Metal5      0.20       17,136
=======  ==========  =========  ===========

The tree's own nets keep the default width. Sign-off's routing check held
the trunk to the layer's own spacing rather than the rule's double spacing
(its note), so the double spacing rests on the lane, which holds no other
Metal5 wire within 3 um of the trunk.

4 Result
========

The routed and filled layout, extracted with the platform's rules, reads as
follows at the two corners.

==============================  ==========  ==========
Figure                          Slow        Fast
==============================  ==========  ==========
Setup WNS (ns)                  +0.500      +2.747
Setup TNS (ns)                  0.000       0.000
Hold WNS (ns)                   +0.212      +0.105
Insertion (ns)                  1.538       n/a
Skew, registers (ns)            0.372       n/a
Skew, with memories (ns)        0.567       n/a
==============================  ==========  ==========

Global routing had no overflow, the router left no marker, and the antenna
check found no violation after the router's own repair (one diode). Each
stage check was seen to fail on a bad input: the overflow check on the first
adjustments, the marker check on the first route (36 markers), the supply
check on trunk cells left unconnected, the antenna check on a route made
without the router's repair (59 violations), and the GDS merge without the
memories' layouts. The ECO
stage on the extracted layout added 253 hold buffers to reach 0.05 ns at
both corners. Cell area without fill is 840,356 um2.
