Pin order
=========

Until commit 1eb87b5 the floorplan placed the ports by edge region and let
the pin placer pick their order. On the layout of f39367d the 512-bit buses
left their edges in the order that the internal wiring preferred, over
86 um (``leaf_data``, y = 80.1 to 166.4 um) and 109 um (``ret_data``,
y = 96.3 to 205.2 um). Integration abuts the L2 slice on the west and the
leaf consumer on the east, and needs each bus in bit order along its edge.

Change
------

``flow/pin_order.tsv`` now gives every port its edge, layer and position,
with one pitch for each bus, and the floorplan places the pins from it and
stops on a port that it leaves out. The order and the pitches are derived in
the specification (Floorplan and clocking): both buses in bit order from the
south at 0.192 um (four M4 tracks), centered on the die's mid-height, each
stream's control pins just south of its data, and the south pins at 0.336 um
(seven M5 tracks) from ``clk`` at 2.076 um, with an empty place on each side
of both clocks. The floorplan check compares every placed pin with the file
(layer, edge and position within 1 nm). Its self-test moves ``ret_data[0]``
onto the place of ``ret_data[1]`` in the placed DEF, and the check fails with

::

   MISS: ret_data[0] is at (0.042, 99.420), not at 99.228 um on the west edge

On the placed and the final layout of 1eb87b5 the check finds no miss among
the 1,245 ports. The layout was built with ``make final gds views THREADS=8``.

Port paths
----------

``make port-paths`` times the stream ports in OpenROAD from the final DEF and
sign-off's own SPEF of each layout, with the func constraints. The figures
are the worst slack over each group of ports.

.. list-table:: Worst port slack, in ps (f39367d, then 1eb87b5)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``ret_data``, to the fill unit's input flops
     - 200.6, 201.4
     - 86.4, 43.3
     - 323.4, 318.9
     - 33.7, 11.0
   * - ``ret_valid`` and ``ret_ready``
     - 65.5, 131.1
     - 95.6, 55.4
     - 239.2, 262.9
     - 44.2, 24.7
   * - ``leaf_data``, from the packer's output flops
     - 347.0, 304.6
     - 74.6, 93.4
     - 429.9, 402.6
     - 35.6, 45.4
   * - ``leaf_ready``, ``leaf_valid`` and ``leaf_last``
     - 162.3, 159.7
     - 66.0, 49.4
     - 315.3, 300.9
     - 29.4, 21.7

The bit order costs the leaf stream 42 ps of setup slack at SS, since the
packer's output flops no longer sit in the order that the pin placer had
chosen and some bits now run farther along the edge. The return stream keeps
its setup slack, and its data ports lose hold slack, 43 ps of it at SS and
23 ps at FF, where 11.0 ps are left at ``u_fill.in_data[74]``. The cause was
not traced further. Every port path keeps at least 11 ps of slack at both
corners.

Congestion at the edges
-----------------------

``scripts/edge_wiring.py`` adds up the routed signal wire in the 20 um
strips along the west and east edges of the final DEF, as a share of each
layer's track length in the strip.

.. list-table:: Signal wire in the edge strips, share of the tracks
   :header-rows: 1

   * - Layer
     - West, f39367d
     - West, 1eb87b5
     - East, f39367d
     - East, 1eb87b5
   * - M2
     - 3.4%
     - 2.2%
     - 4.8%
     - 5.8%
   * - M3
     - 4.8%
     - 4.5%
     - 7.3%
     - 13.3%
   * - M4
     - 7.9%
     - 7.1%
     - 8.2%
     - 10.3%
   * - M5
     - 4.1%
     - 6.6%
     - 3.2%
     - 13.6%
   * - M6
     - 1.9%
     - 2.0%
     - 1.6%
     - 3.4%
   * - M7
     - 2.2%
     - 2.2%
     - 2.2%
     - 10.7%

The west strip carries about as much wire as before. The east strip carries
more on the vertical layers M3, M5 and M7, where bits run north and south
to reach their places in order, and at most 13.6% of a layer's tracks. Global
routing had no overflow on either layout, and detailed routing ended with no
marker.

Not checked
-----------

The pin order holds each pin's center. The pin shapes are the router's
default for each layer (0.024 x 0.084 um), which the abstract LEF gives.
