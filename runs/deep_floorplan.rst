Deep derivative: floorplans A and B
===================================

``serpens_cpb_deep`` holds nine ``fakeram7_256x256`` (33.25 x 84.0 um, pins
on the west edge on M4, read data in the lower 37 um of that edge, write data
above it, address, enables and clock in the top 5 um). A column of three is
253.9 um tall, so two floorplans were built from the same synthesis: A, three
sides, and B, four columns. Each was placed, routed globally and then taken
through the whole layout flow to a final database with the released clock
tree. Timing is at SS in func. At placement and on the global routes it is
taken with ideal clocks and the flow's estimates, so the placed figure is the
one that the plan holds to 5% of the period, before any repair.

Runs
----

Every figure is from commit 56557ce. Each candidate was built with four
threads in a build folder of its own (``BUILD_DIR``), and B with
``FLOORPLAN=four_columns`` in the environment. Release 3.0 was placed and
routed globally from the same commit in a third folder, with
``OUTLINE=compact VARIANT=lp`` in place of ``OUTLINE=deep``. The placement
pictures are the flow's own, reduced to 600 px as PNG8, and the usage maps
are the route trial's as written. The picture target's final picture of A is
stored under the name ``deep_a_final_trial.png``.

.. list-table::
   :header-rows: 1

   * - Command
     - Figures
   * - ``make place OUTLINE=deep``
     - placed WNS and TNS, utilization, placement picture
   * - ``make route-trial OUTLINE=deep``
     - global route, SRAM paths, center channel usage, usage map
   * - ``make path-classes OUTLINE=deep STAGE=place``
     - path classes at placement
   * - ``make clock-tree-trial OUTLINE=deep TRIAL=stage``
     - the released tree's insertion and skew by placement estimate
   * - ``make final OUTLINE=deep``
     - routed setup and hold, cells, wire length
   * - ``make clock-report OUTLINE=deep``
     - routed insertion and skew
   * - ``make path-classes OUTLINE=deep STAGE=final``
     - path classes on the routed layout
   * - ``make check-sram-gates OUTLINE=deep``
     - one clock gate in front of each SRAM
   * - ``make picture OUTLINE=deep``
     - final layout picture (A only)
   * - ``make place``, ``make route-trial`` and ``make path-classes STAGE=place``
     - release 3.0's column

Synthesis
---------

Both candidates use one netlist (sha256 ``b7420c02...``): 103,647 cells,
27,974 registers, 41,274 um2 with the SRAMs. Each build synthesized it anew,
and the two netlists are identical. Every placement is the placer's own draw
(no ``PLACE_SEED``). Its figures at placement and on the global routes are
equal to those of the first draw in the trial of f512072, so that draw is
reproduced exactly.

Outline
-------

The core is sized for about 60% final utilization over cells and SRAMs.
Candidate A places 20,135 um2 of cells (spares included), and release 3.0
grew 13% from placement (18,417 um2) to its final cell area (20,815 um2),
which gives about 22,800 um2 at the end. With 25,137 um2 of SRAMs that needs
about 79,900 um2 of core. Both candidates take that core area, so the
comparison is of the arrangement alone. Both final layouts came out 2 to 5%
over the cell area estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, three sides
     - B, four columns
   * - die (um)
     - 277.992 x 291.870
     - 298.512 x 272.160
   * - die area (um2, limit 85,500)
     - 81,138
     - 81,243
   * - core (um)
     - 275.832 x 289.710
     - 296.352 x 270.000
   * - core area (um2)
     - 79,911
     - 80,015
   * - longer side over shorter (limit 1.2)
     - 1.050
     - 1.097
   * - width plus height (um)
     - 569.9
     - 570.7
   * - expected utilization (floorplan step)
     - 58.1%
     - 58.1%
   * - placed utilization (floorplan check)
     - 56.7%
     - 56.9%
   * - cell area at placement (um2)
     - 20,135
     - 20,404
   * - cell area, final (um2)
     - 23,855
     - 23,358
   * - final utilization
     - 61.3%
     - 60.6%
   * - spare groups (pitch 15 um)
     - 147, 1,803 cells, 0.81% of cell area
     - 182, 2,233 cells, 0.99%

The outline, the bank places and orientations, and the crossbar channel used
for the usage figures are in ``flow/outline_deep.tcl``. ``FLOORPLAN`` picks
the candidate (``three_sides`` by default, or ``four_columns``).

A places VB0 to VB2 in the west column (MY, MY, R180 from the north) and
VB5 to VB7 in the east column (R0, R0, MX), each column flush with the north
edge, with a 24 um west strip and a 45 um east strip. VB3 (MY) and VB4 (R0)
face each other at the north end of the 140.3 um center channel across a
25 um gap (two 10 um keep-outs and a 5 um channel), and TB (R0) stands at the
south end of the channel with its pins 36.6 um east of the south pins' end.
Each bank is turned so that its 256 read data pins are nearest the middle of
the channel (y about 150 um), because the read path carries 256 wires a bank
and the scheduler's address and enable only ten. The top and middle banks
therefore keep their address pins at their north ends, and the bottom banks
(VB2, VB7) are mirrored so that their read data rises to 84 to 121 um.

B places two banks in each of four columns flush with the north edge: VB0,
VB1 (outer west) and VB2, VB3 (inner west) as MY, VB4, VB5 (inner east) and
VB6, VB7 (outer east) as R0, a 15 um pin channel between each outer column
and the back of its inner one, a 72 um center channel and strips of 20 and
41.4 um. Every bank is unmirrored in y, so its read data sits low. TB stands
at the south edge below the east half of the center channel.

Pins keep release 1.0's edges, layers, order, pitches and places in
``flow/pin_order_deep.tsv``. Its stream span (98.8 to 197.7 um) lies in the
middle of either die's height.

Placement and global route
--------------------------

Every global route ended without overflow. The usage of the center channel
counts each net's wire segments in the router's guides over the gcells, with
the tracks of M2 to M7 as capacity and M2 to M4 taken out over the SRAMs. It
leaves the supply straps in the capacity, so it reads low against the
router's own totals, and it serves to compare the candidates. Release 3.0's
usage is the router's total only, because the guide count needs the bank
places.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - A
     - B
   * - placed WNS
     - -103.0 ps
     - -78.1 ps
     - -194.9 ps
   * - placed TNS
     - -6,786 ps
     - -13,866 ps
     - -14,580 ps
   * - WNS on global routes
     - -124.3 ps
     - -86.7 ps
     - -133.2 ps
   * - TNS on global routes
     - -4,619 ps
     - -15,356 ps
     - -33,590 ps
   * - overflow of the first routes (tracks)
     - 43,625
     - 36,054
     - 52,082
   * - final overflow
     - 0
     - 0
     - 0
   * - router's usage, M2 to M7
     - 23.0%
     - 20.9%
     - 21.7%
   * - die above 100% of what detailed routing can fill
     - 5.5%
     - 7.0%
     - 8.1%
   * - wire length (um)
     - 1,590,107
     - 1,844,918
     - 1,917,063
   * - die gcells with a layer over 90%
     -
     - 1.3%
     - 1.8%
   * - center channel usage, guide count
     -
     - 34.1%
     - 26.0%
   * - center channel M4 usage
     -
     - 46.9%
     - 35.6%
   * - center gcells with a layer over 90%
     -
     - 1.2%
     - 1.1%

A's center is busier than B's because the crossbar's operand registers sit in
it. Two thirds of them lie inside A's channel, with 39% of the bounds'
registers and about half of the vertex and exponent coders', and six banks and
the pair face it directly. B has none of the crossbar, bounds or plane coder
registers in its channel, which holds half of fill's registers instead. The
crossbar lies in B's 101 um south band, with 70% of its operand registers
under the west columns. The scheduler and fetch sit at the south edge in both
candidates, beside the triangle buffer. B pays for its emptier center with
72,145 um more wire and a fuller die outside the center. The tightest gcells
are at VB5's read data pins in both, at (198.4, 217.7) um with 123% in A and
at (174.4, 111.7) um with 122% in B.

.. figure:: ../doc/images/deep_a_place.png

   A placed. Cells fill the center channel, the ring around the triangle
   buffer and both strips. The top of the west strip beside VB0 and the pair's
   gap stay empty, and a few small pockets stay empty in the channel's west
   half.

.. figure:: ../doc/images/deep_b_place.png

   B placed. The two pin channels between the outer and inner columns and the
   top of both strips stay nearly empty. The center channel is full from the
   north edge down, and the south band is filled across the die. By the
   register places fill stretches up the center, and the crossbar and bounds
   lie along the south band.

The usage maps show, for each gcell, the highest usage over M2 to M7 from the
guide count, from dark blue at 0 to full green at 120%, averaged over blocks
of four gcells. The striped areas over the columns are the upper layers that
cross the banks, since the banks block M2 to M4. In blocks of about 9 um the
busiest area of A reaches 93%, in the 24 um gap
between the west column's pin edge and the back of VB3 (x about 78 um, y 197
to 233 um), where VB0's read data leaves for the channel. A band along y
206 um under the top row of banks follows at about 80%. B's busiest area is a
band along y 86 to 104 um, from x 68 to 178 um, along the south edge of the
lower banks next to their read data pins, where the crossbar in the south band
meets them (up to 89%).

.. figure:: ../doc/images/deep_a_congestion.png

   A, global-route usage.

.. figure:: ../doc/images/deep_b_congestion.png

   B, global-route usage.

SRAM paths
----------

``make route-trial`` reports, for each SRAM, the worst path from the
scheduler (or any register) into its address and enable pins, and the worst
path from its read data pins to the crossbar's operand registers, with the
Manhattan distance between the SRAM pin and the register at the other end.
The worst of the eight banks:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 3.0
     - A
     - B
   * - address, placed
     - 24.7 ps (VB4, 294 um)
     - 52.8 ps (VB0, 366 um)
     - 61.3 ps (VB6, 266 um)
   * - address, global route
     - 65.2 ps (VB4, 301 um)
     - 68.6 ps (VB1, 271 um)
     - 71.8 ps (VB6, 266 um)
   * - read to operands, placed
     - 144.3 ps (VB3, 248 um)
     - 92.4 ps (VB2, 313 um)
     - 62.2 ps (VB4, 296 um)
   * - read to operands, global route
     - 103.9 ps (VB4, 279 um)
     - 88.8 ps (VB1, 293 um)
     - 94.8 ps (VB6, 338 um)

The start of nearly every address path is a scheduler register
(``u_gather.u_scheduler.pending``) that feeds all eight banks. From the
scheduler at the south edge the farthest address pin is VB0's in both
candidates, 366 um away in A with 52.8 ps placed and 91.1 ps on the global
routes, and 385 um away in B with 76.2 ps and 98.5 ps. The farthest read data
pin from its operand register is VB2's in A (313 um, 92.4 and 92.5 ps) and
VB6's in B (339 um, 99.9 and 94.8 ps). Both candidates keep more than 50 ps
on every address path and on every read path into the operand registers at
both stages. Other SRAM paths are closer at placement (see Path classes): in
A fill's odd pool writes into VB3 with -29.2 ps, and in B a read from VB4 into
the vertex coder has 18.4 ps. On the routed layouts the worst SRAM path has
80.6 ps in A (the scheduler into VB0's address) and 82.8 ps in B (VB1's read
data into the crossbar).

Path classes
------------

``make path-classes``, worst slack and failing endpoints by class, at
placement and on the routed layout (final database with its own parasitics,
``scan_en`` held low):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 3.0, placed
     - A, placed
     - B, placed
     - A, routed
     - B, routed
   * - bounds
     - -103.0 ps (122)
     - -78.1 ps (145)
     - -87.7 ps (221)
     - 53.3 ps
     - 37.0 ps
   * - fill box reduction
     - 12.8 ps
     - -57.5 ps (342)
     - -194.9 ps (281)
     - 38.8 ps
     - 44.2 ps
   * - exponent coder
     - 41.9 ps
     - -76.4 ps (80)
     - -30.3 ps (43)
     - 27.5 ps
     - 28.7 ps
   * - plane coder
     - 10.5 ps
     - -28.6 ps (26)
     - -40.3 ps (15)
     - 9.4 ps
     - 48.5 ps
   * - vertex coder
     - -5.3 ps (1)
     - 8.3 ps
     - 49.6 ps
     - 39.3 ps
     - 27.7 ps
   * - SRAM reads and writes
     - -88.0 ps (22)
     - -29.2 ps (5)
     - 18.4 ps
     - 80.6 ps
     - 82.8 ps
   * - crossbar operands
     - 51.8 ps
     - 15.2 ps
     - 5.7 ps
     - 100.4 ps
     - 101.6 ps
   * - scheduler
     - 30.1 ps
     - 36.0 ps
     - -14.1 ps (4)
     - 88.2 ps
     - 76.3 ps
   * - event counters
     - 44.8 ps
     - -25.2 ps (7)
     - 59.8 ps
     - 40.2 ps
     - 53.6 ps
   * - clock gates
     - 94.1 ps
     - 145.2 ps
     - 197.7 ps
     - 64.4 ps
     - 60.1 ps

Against release 3.0 at placement, the exponent coder loses 118 ps in A and
72 ps in B, and the plane coder 39 and 51 ps. A's worst exponent path runs
from ``u_quant.u_exponent.slot[1]`` to ``g_axis[2].u_difference.s1_align[0]``,
the same start and end as release 3.0's worst exponent path, which had
41.9 ps. B's worst plane coder path starts at the bounds accumulator
(``first_max``), as A's does (``first_slot``). Fill's index check
(``in_data`` to ``slot_error`` in A, to ``event_index_error`` in B) has the
most failing endpoints at placement, and it is 137 ps worse in B, where half
of fill's registers lie in the center channel. Every one of these classes is
met on both routed layouts, so repair after the tree mends what the placement
leaves. On the routed layouts the worst class is A's plane coder (9.4 ps,
from ``u_quant.u_exponent.g_copy[1].copy[89]``, one of the late clock sinks
described under Clock tree) and B's vertex coder (27.7 ps).

Neither candidate meets the plan's placed bar of about -44 ps (5% of the
period). A misses it by 34 ps and B by 151 ps.

Clock tree
----------

The released tree was built twice on each candidate. ``make clock-tree-trial
TRIAL=stage`` builds it on the placed database and judges it by placement
estimates, without the SRAM clock pins. The flow's clock tree stage builds it
for the final layout, which the clock report extracts as sign-off does. The
report's limits at SS are 350 ps of insertion, 80 ps of skew, 85 ps of trunk
and 265 ps of tree.

.. list-table:: Insertion / skew on clk, in ps
   :header-rows: 1

   * - Corner
     - A, estimate
     - B, estimate
     - A, routed
     - B, routed
   * - SS
     - 406.6 / 36.5
     - 423.8 / 52.7
     - 385.0 / 90.6
     - 353.5 / 65.3
   * - TT
     - 330.1 / 39.1
     - 347.2 / 57.4
     - 300.0 / 64.2
     - 278.4 / 47.1
   * - FF
     - 290.3 / 41.7
     - 306.8 / 61.0
     - 254.9 / 50.8
     - 242.0 / 45.8
   * - SS trunk / tree
     - 103.7 / 302.9
     - 113.0 / 310.7
     - 83.5 / 301.5
     - 79.5 / 274.0
   * - latest pin at SS
     - ``u_fill.g_slot[0].maximum[94]``
     - ``u_fill.u_even_pool.head_addr[1]``
     - ``u_quant.u_exponent.g_copy[1].copy[95]``
     - ``u_gather.u_crossbar.operand[216]``

The routed report's figures for A::

  FIGURE clock_insertion_ss_ps 385.0
  FIGURE clock_skew_ss_ps 90.6
  FIGURE clock_insertion_tt_ps 300.0
  FIGURE clock_skew_tt_ps 64.2
  FIGURE clock_insertion_ff_ps 254.9
  FIGURE clock_skew_ff_ps 50.8

and for B::

  FIGURE clock_insertion_ss_ps 353.5
  FIGURE clock_skew_ss_ps 65.3
  FIGURE clock_insertion_tt_ps 278.4
  FIGURE clock_skew_tt_ps 47.1
  FIGURE clock_insertion_ff_ps 242.0
  FIGURE clock_skew_ff_ps 45.8

By estimate A is 17 ps shorter than B. Routed, the order turns, and B is
31.5 ps shorter with 25 ps less skew at SS. A's late end is one branch. Its
96 latest sinks (374.9 to 385.0 ps) are the exponent coder's copy registers
behind ``g_copy[1]``, and the next sink comes at 353.6 ps, level with B's
latest. The gate stands in the center channel at (143.9, 140.9) um, and its
registers spread from x 88 to 247 um into the east strip, so they arrive
145 ps after the gate's clock pin on average. In B the same registers lie
between x 149 and 269 um and arrive 113 ps after their gate. Release 3.0's
released tree came out at 331.8 ps at SS after routing, against an estimate
of 351.9 ps (record "Deep derivative clock tree", section Trials on release 3.0's
placement).

Routed layouts
--------------

Both layouts reached the final database with no router markers, and the
SRAM gate check passes on both (each of the nine SRAMs behind exactly one
clock gate). The flow's own figure times ``scan_en`` at the clk period, which
sign-off times only in shift. Every failing path in A's setup report starts
at ``scan_en``, the worst into ``u_vb5.u_gate.u_icg/SE``. With ``scan_en``
held low, A's worst path has 9.4 ps (see Path classes).

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - setup WNS at SS, flow's figure
     - -15.11 ps
     - 27.67 ps
   * - setup TNS at SS, flow's figure
     - -148.9 ps
     - 0
   * - setup WNS at SS in func
     - 9.4 ps
     - 27.7 ps
   * - hold WNS at FF
     - 10.58 ps
     - 13.37 ps
   * - setup WNS after the clock tree
     - -99.35 ps
     - -75.80 ps
   * - setup WNS after repair on global routes
     - -57.45 ps
     - 0.02 ps
   * - cells
     - 163,437
     - 153,846
   * - routed wire length (um)
     - 1,623,431
     - 1,640,499
   * - detailed route time (four threads)
     - 92 s
     - 197 s

The last line of the flow log, for A and then for B::

  final: setup wns -15.11 ps at SS, tns -148.9 ps, hold wns 10.58 ps at FF, 31.37 ps at SS, 163437 cells, 16 s
  final: setup wns 27.67 ps at SS, tns 0.0 ps, hold wns 13.37 ps at FF, 29.7 ps at SS, 153846 cells, 19 s

A leaves the clock tree stage with 24 ps more setup to mend than B and ends
with 9,591 more cells. B meets setup after the repair on global routes, and
A is still 57 ps short there.

.. figure:: ../doc/images/deep_a_final_trial.png

   A routed, at the scale of release 1.0's picture. Vertical wiring is densest
   over the center channel, the pair and the triangle buffer, from the top
   banks to the south edge. Horizontal wiring crosses the west and east
   columns to tie their read data pins to the channel, and the north ends of
   VB0 and VB5 and the top corners of the strips carry little wire.

Comparison
----------

Usage in the center is higher in A (34.1% against 26.0% by guide count,
46.9% against 35.6% on M4) because the crossbar sits in it, but no more than
1.2% of its gcells have a layer over 90%, about as in B. A starts its global
route with less overflow (36,054 against 52,082 tracks) and ends both global
and detailed routing with less wire (4% and 1%). The scheduler's path to the
farthest address pin (VB0 in both) keeps 52.8 ps placed and 91.1 ps on the
global routes in A, and 76.2 ps and 98.5 ps in B. The farthest read data pin
to the crossbar's operand registers keeps 92.4 ps and 92.5 ps in A (VB2),
and 99.9 ps and 94.8 ps in B (VB6). Neither SRAM path is near failing in
either candidate. At placement the exponent and plane coders fall from
release 3.0's 41.9 and 10.5 ps to -76.4 and -28.6 ps in A and to -30.3 and
-40.3 ps in B, while the vertex coder gains (-5.3 ps in release 3.0, 8.3 ps in
A, 49.6 ps in B). All three are met on both routed layouts. At SS the released
tree's routed insertion is 385.0 ps in A and 353.5 ps in B, both over 350 ps
(406.6 and 423.8 ps by estimate).

Choice
------

The trial of f512072 took A on its placement and global-route figures: less
wire, fewer crowded gcells, a better WNS on the global routes and a shorter
tree by estimate. Those figures are reproduced here, but the routed layouts
do not bear the timing part out. B meets setup with 27.7 ps, needs 9,591
fewer cells, and its routed tree is 31.5 ps shorter with skew inside the
limit, where A's skew is 10.6 ps over it. A keeps a lead only in wire length
and in the global route's overflow and crowded gcells, and neither candidate
has a routing fault. On these figures B is the better floorplan, and the
derivative takes it (``four_columns``, the default from e754f37). Neither candidate leaves the 10 ps of
insertion to spare at SS on which the outline was to be taken, so the work
on the tree (record "Deep derivative clock tree") is needed with either
floorplan.

Not checked
-----------

* A second placement draw. The trial of f512072 also placed both candidates
  with ``PLACE_SEED=7``, and its placed WNS moved by 65 ps (A) and 45 ps (B)
  between the two draws. That draw was not repeated on 56557ce, and only the
  placer's own draw was routed.
* Sign-off. Neither layout was taken through sign-off, so setup and hold are
  the flow's figures and the path class script's on the final parasitics.
* Static drop. The grid is release 2.0's (M7 straps at 10 um, M8 and M9 mesh
  with M9 straps as pins) over a larger core with 11 mW SRAMs. No drop
  analysis was run on either candidate.
* The bank orientations were chosen by reasoning and were not varied. A
  second orientation set (address pins near the middle instead of the read
  data) has not been placed.
* The module places given with the pictures and the clock tree come from the
  registers' places in the placed and final DEFs, read by instance name
  outside the flow. Combinational cells were not counted.
* Release 3.0's column stops at the global route. Its routed insertion is
  taken from its own record and was not rebuilt.
