Clock figures against sign-off
==============================

On the layout of commit f39367d the clock report gave 212.5 ps of insertion
at SS for the latest clock pin, while sign-off gave 281.2 ps of clock latency
on ``clk`` as the mean over the port registers. A maximum cannot lie below a
mean of the same delays, so the two measured different things.

Causes
------

Three differences were found by timing the same layout three ways in probe
sessions (the DEF of ``build/final``, the func constraints, the SS corner).

* The report's extraction never reached the timer. ``extract_parasitics``
  hands its result to the timer only through a SPEF that is written and read
  back, which the flow's stages do and the clock report did not. Its arrivals
  were those of pin loads with no wire at all: 179.9 ps at
  ``u_gather.u_fetch.word_a[83]`` against 290.3 ps with the SPEF read back.
  ``report_parasitic_annotation`` after the extraction alone listed all
  143,703 drivers as unannotated.
* Sign-off quotes the arrival midway between the early and the late one, as
  its port budgets count from it, and averages it over the port registers.
  The report gives the late arrival, and its insertion is the latest pin.
* Sign-off extracts with OpenROAD, whose extraction gives the trunk's 0.16 um
  non-default wires on M6 and M7 the resistance of default-width wires: 1,517
  ohm on the trunk's first net, against 441 ohm from the router's extraction
  and about 430 ohm worked out by hand from its 109 um of wire. The router's
  SPEF therefore times the latest pin 3.2 ps earlier (322.9 against 326.1 ps
  at SS).

The report's parasitics, driver and derates now follow sign-off's set-up. It
reads the DEF and the constraints of the func mode (the BUFx2 driver on the
``clk`` port, 5% late and early derates, 10% on the SRAMs), extracts with the
kit's via resistances in OpenROAD, writes the SPEF and reads it back, and
takes the late rise arrival at every flop and SRAM clock pin. The insertion is
the latest of these, and the skew their spread.

Agreement with sign-off
-----------------------

The corrected report prints the late, early and midway arrivals of named
pins. On the f39367d layout the midway arrivals equal the arrivals that the
sign-off run at 7a7076d printed in its port skew items.

.. list-table:: Midway clock arrival on the f39367d layout, in ps
   :header-rows: 1

   * - Pin, corner
     - Sign-off
     - Clock report (late, early, midway)
   * - ``u_gather.u_fetch.word_a[83]``, SS
     - 270.8
     - 290.3, 251.4, 270.8
   * - ``u_bounds.g_info[1].held[50]``, TT
     - 212.0
     - 227.2, 196.8, 212.0
   * - ``u_bounds.u_triangle.triangle_max[125]``, FF
     - 195.1
     - 208.8, 181.5, 195.1
   * - ``u_csr_bridge.csr_rdata[3]`` on ``cfg_clk``, SS
     - 76.0
     - 83.3, 68.8, 76.0

Figures
-------

The tree runs from the root's input to the clock pins, with the gate and the
leaf wire, as the corrected specification splits the insertion. The gate and
the leaf wire are the largest of each over all pins. The f39367d figures
before the correction are those of ``make own-checks`` at 7a7076d.

.. list-table:: Clock report on ``clk``, f39367d layout, in ps
   :header-rows: 1

   * - Corner
     - Insertion, before
     - Skew, before
     - Insertion, corrected
     - Skew, corrected
     - Trunk
     - Tree
     - Gate
     - Leaf wire
   * - SS
     - 212.5
     - 48.7
     - 326.1
     - 39.7
     - 74.9
     - 251.2
     - 41.0
     - 7.0
   * - TT
     - 160.2
     - 36.0
     - 253.0
     - 30.3
     - 61.3
     - 191.7
     - 28.5
     - 6.8
   * - FF
     - 132.3
     - 29.5
     - 219.7
     - 32.8
     - 54.3
     - 165.4
     - 21.6
     - 6.5

The layout with the pin order (commit 1eb87b5, ``make final gds views
THREADS=8``) was judged by the corrected report (``make clock-report``)
against the corrected budgets.

.. list-table:: Clock report on ``clk``, 1eb87b5 layout, in ps
   :header-rows: 1

   * - Corner
     - Insertion (limit 350)
     - Skew (limit 80)
     - Trunk (budget 85)
     - Tree (budget 265)
     - Gate
     - Leaf wire
   * - SS
     - 341.9
     - 52.8
     - 80.1
     - 261.8
     - 49.4
     - 6.9
   * - TT
     - 262.6
     - 38.8
     - 66.2
     - 196.5
     - 33.4
     - 6.7
   * - FF
     - 223.0
     - 34.5
     - 59.0
     - 164.0
     - 24.4
     - 6.5

The latest pin at SS is ``u_quant.u_vertex_coder.g_lane[3].g_axis[2].
u_difference.s2_large[13]``, behind a BUFx6f leaf buffer (38.7 ps), its
ICGx5 gate (40.6 ps) and a BUFx4 leaf buffer (38.4 ps). The new placement
left the insertion 15.8 ps longer than on f39367d, and 8.1 ps under the limit.
``cfg_clk`` reaches its 86 flops in 86.4 ps at SS.

The earlier tree share miss (167.6 ps against 150) had set the ungated
branches against the gated ones on arrivals without wires. With the wires in,
every branch takes 209 to 262 ps from the root at SS, gated or not, and the
150 ps share does not describe the tree at all. The split is corrected in the
specification (Floorplan and clocking) to the tree that the tree builder
makes: the gate, or the balancing buffers on an ungated branch, are part of
the tree.

The earlier clock tree trials were judged with placement estimates, which the
timer does take directly. Their figures stand, and the ratio of 1.5 between
them and the routed figures that the trials record came from the missing
wires.

Not checked
-----------

The report covers rising edges only, which is the active edge of every flop
and SRAM in the block. Its insertion includes the port's driving cell, so it
is 8 to 10 ps above the latency that the timing models give, which are
written without the driver.
