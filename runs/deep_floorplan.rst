Deep derivative: floorplans A and B at placement and global route
=================================================================

``serpens_cpb_deep`` holds nine ``fakeram7_256x256`` (33.25 x 84.0 um, pins
on the west edge on M4, read data in the lower 37 um of that edge, write data
above it, address, enables and clock in the top 5 um). A column of three is
253.9 um tall, so two floorplans were placed from the same synthesis and
routed globally: A, three sides, and B, four columns. Timing is at SS in
func with ideal clocks and the flow's placement estimates (global-route
estimates where named), so it is the placed figure that the plan holds to
5% of the period, before any repair. The clock tree on these databases is
the clock trial's, and insertion is not in this record.

Synthesis
---------

Both candidates use one netlist (sha256 ``b7420c02...``): 103,647 cells,
27,974 registers, 41,274 um2 with the SRAMs, from release 3.0's sources with
the sixteen-slot patches as they stood during the trial. The patches changed
twice while the trial ran (102,912 and 103,731 cells), and each change
rebuilt both candidates. The figures below are all from the last netlist.
Each candidate was placed twice, with the placer's own draw and with
``PLACE_SEED=7``, because the placed WNS moved by up to 150 ps between
netlists and draws.

Outline
-------

The core is sized for about 60% final utilization over cells and SRAMs.
Candidate A places 20,135 um2 of cells (spares included), and release 3.0
grew 13% from placement (18,417 um2) to its final cell area (20,815 um2),
which gives about 22,800 um2 at the end. With 25,137 um2 of SRAMs that needs
about 79,900 um2 of core. Both candidates take that core area, so the
comparison is of the arrangement alone. The RTL's remaining changes are
small against this estimate, since the sixteen slots are already in the
netlist.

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
   * - expected final utilization
     - about 60%
     - about 60%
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
under the inner east column at the south end of the center channel.

Pins keep release 1.0's edges, layers, order, pitches and places in
``flow/pin_order_deep.tsv``. Its stream span (98.8 to 197.7 um) lies in the
middle of either die's height.

Placement and global route
--------------------------

The table gives the placer's own draw, with the draw of seed 7 after the
slash where it was run. Every global route ended without overflow. The usage of the center channel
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
     - -78.1 / -143.5 ps
     - -194.9 / -149.8 ps
   * - placed TNS
     - -6,786 ps
     - -13,866 / -24,739 ps
     - -14,580 / -23,115 ps
   * - WNS on global routes
     - -124.3 ps
     - -86.7 / -106.1 ps
     - -133.2 / -159.0 ps
   * - overflow of the first routes (tracks)
     - 43,625
     - 36,054 / 24,723
     - 52,082 / 62,989
   * - final overflow
     - 0
     - 0
     - 0
   * - router's usage, M2 to M7
     - 23.0%
     - 20.9 / 20.9%
     - 21.7 / 21.9%
   * - die above 100% of what detailed routing can fill
     - 5.5%
     - 7.0 / 5.0%
     - 8.1 / 8.9%
   * - wire length (um)
     - 1,590,107
     - 1,844,918 / 1,846,091
     - 1,917,063 / 1,935,823
   * - center channel usage, guide count
     -
     - 34.1 / 34.3%
     - 26.0 / 29.4%
   * - center channel M4 usage
     -
     - 46.9 / 47.3%
     - 35.6 / 35.8%
   * - center gcells with a layer over 90%
     -
     - 1.2 / 1.4%
     - 1.1 / 2.6%

A's center is busier than B's because it holds the crossbar, scheduler,
bounds and fetch in one channel that six banks and the pair face directly.
B spreads the same logic into its 101 um south band, at the cost of 72,000
to 90,000 um more wire and a fuller die outside the center. The tightest gcells are at
the east column's pin edge in A (198.4, 217.7 um, 123%) and at the inner east
column's south corner in B (174.4, 111.7 um, 122%).

SRAM paths
----------

``make route-trial`` reports, for each SRAM, the worst path from the
scheduler (or any register) into its address and enable pins, and the worst
path from its read data pins to the crossbar's operand registers, with the
Manhattan distance between the SRAM pin and the register at the other end.
The worst of the eight banks, for the placer's own draw and then for seed 7:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 3.0
     - A
     - B
   * - address, placed
     - 24.7 ps (VB4, 294 um)
     - 52.8 ps (VB0, 366 um) / 72.2 ps (VB6, 263 um)
     - 61.3 ps (VB6, 266 um) / 13.6 ps (VB0, 373 um)
   * - address, global route
     - 65.2 ps (VB4, 301 um)
     - 68.6 ps (VB1, 271 um) / 122.6 ps (VB3, 289 um)
     - 71.8 ps (VB6, 266 um) / 50.4 ps (VB0, 369 um)
   * - read to operands, placed
     - 144.3 ps (VB3, 248 um)
     - 92.4 ps (VB2, 313 um) / 154.3 ps (VB0, 221 um)
     - 62.2 ps (VB4, 296 um) / 123.2 ps (VB4, 270 um)
   * - read to operands, global route
     - 103.9 ps (VB4, 279 um)
     - 88.8 ps (VB1, 293 um) / 115.1 ps (VB0, 221 um)
     - 94.8 ps (VB6, 338 um) / 56.1 ps (VB6, 282 um)

The start of every address path is a scheduler register
(``u_gather.u_scheduler.pending``) that feeds all eight banks, so the
farthest bank's pin is up to 373 um of wire from it. A keeps at least 52 ps
on the address paths and 88 ps on the read paths in both draws. B's outer
columns cost it in the second draw, with 13.6 ps to VB0's address at
placement and 56.1 ps on VB6's read data on the global routes. In B a read from VB4 into the vertex coder has 18.4 ps, the
nearest SRAM path of either candidate to failing, because the coder sits in
the east strip behind the outer column.

Path classes
------------

``make path-classes STAGE=place``, worst slack and failing endpoints by
class, for the placer's own draw:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 3.0
     - A
     - B
   * - bounds
     - -103.0 ps (122)
     - -78.1 ps (145)
     - -87.7 ps (221)
   * - fill box reduction
     - 12.8 ps
     - -57.5 ps (342)
     - -194.9 ps (281)
   * - exponent coder
     - 41.9 ps
     - -76.4 ps (80)
     - -30.3 ps (43)
   * - plane coder
     - 10.5 ps
     - -28.6 ps (26)
     - -40.3 ps (15)
   * - vertex coder
     - -5.3 ps (1)
     - 8.3 ps
     - 49.6 ps
   * - SRAM reads and writes
     - -88.0 ps (22)
     - -29.2 ps (5)
     - 18.4 ps
   * - crossbar operands
     - 51.8 ps
     - 15.2 ps
     - 5.7 ps
   * - scheduler
     - 30.1 ps
     - 36.0 ps
     - -14.1 ps (4)
   * - event counters
     - 44.8 ps
     - -25.2 ps (7)
     - 59.8 ps
   * - clock gates
     - 94.1 ps
     - 145.2 ps
     - 197.7 ps

Worst paths of A and what would fix them:

* Bounds, -78.1 ps: ``u_bounds.g_info[1].held[98]`` to
  ``u_tree.pair_max[160]``, the reduction tree that release 3.0 also failed at
  placement (-103.0 ps) and that repair mended after the tree. A floorplan
  change does not reach it. If it is still short after the tree, the RTL
  should register the tree's first compare.
* Exponent coder, -76.4 ps: ``u_quant.u_exponent.slot[1]`` to
  ``s1_align``. The slot select in front of the alignment is new in this
  netlist (41.9 ps in release 3.0), so it is an RTL path. The working entry's
  exponent should be registered once when gather starts the slot, instead of
  being selected on the path.
* Fill, -57.5 ps with 342 endpoints: ``u_fill.in_data[234]`` to
  ``slot_error[0]``. The index range check now writes a sixteen-way slot
  error register from the input register in the same cycle. The RTL should
  register the check's result and write the slot's error flag one cycle
  later. In B the same check reaches -194.9 ps, because fill is spread into
  the south band there.
* Plane coder (-28.6 ps), counters (-25.2 ps), the write into VB3 from fill's
  odd pool (-29.2 ps) and the fetch's ``next_triangle`` (-16.4 ps) are within
  what repair usually mends. The write into VB3 crosses the west column to the
  pair and could gain from moving the pair west, which has not been tried.

With seed 7 A's worst classes are the bounds accumulator (-143.5 ps,
``u_accumulator.open`` to ``first_max``), fill's writes into VB2 (-77.8 ps)
and fill's box reduction (-39.5 ps). B's are fill (-149.8 ps, 783
endpoints), the plane coder (-86.1 ps) and fill's writes into VB1 (-60.5 ps).
The accumulator's ``open`` flag fans out to every group box register. That
path needs a registered copy of the flag in the RTL, as any placement that
puts the accumulator apart from its loads shows it.

Neither candidate meets the plan's placed bar of about -44 ps (5% of the
period) in either draw. A misses it by 34 ps and 100 ps, and B by 151 ps and
106 ps.

Pictures
--------

Placement pictures and congestion maps are 600 px PNG8 files in
``/var/cache/deep_fp``: ``a_place.png``, ``b_place.png``,
``a_congestion.png`` and ``b_congestion.png``. A map shows, for each gcell,
the highest usage over M2 to M7 from the guide count, from dark blue at 0 to
red at 120%, averaged over blocks of four gcells. B's picture shows its pin
channels and the strips beside its outer columns left empty, and fill and the
bounds stretched along the south band.

Clock trial
-----------

``make clock-tree-trial TRIAL=stock`` on both placed databases (the first
draw), with the trial script as it stood during this run, gave insertion and
skew at SS by placement estimates of 406.6 and 36.5 ps for A and 423.8 and
52.7 ps for B. Both are far over 350 ps, with trunks of 103.7 and 113.0 ps
against 85 ps. A is 17 ps shorter, as the plan's estimate expects. These
figures are of the old tree structure. The outline is taken only on the new
tree's insertion at SS.

Choice
------

A is taken. On the same netlist it routes with 4 to 5% less wire, fewer
crowded gcells (5.0 to 7.0% of the die against 8.1 to 8.9%) and a better WNS
on the global routes in both draws (-86.7 and -106.1 ps against -133.2 and
-159.0 ps). Its address and read paths keep at least 52 and 88 ps, where B's
fall to 13.6 and 56.1 ps in one draw, and its clock trial is 17 ps shorter.
Its center channel is busier (34% against 26 to 29%), but no more than 1.4%
of the channel's gcells have a layer over 90%. The placed WNS does not
separate the candidates, because it moved by 65 ps (A) and 45 ps (B) between
two draws. A is taken only on the condition that the new tree leaves at
least 10 ps of insertion to spare at SS.

Not checked
-----------

* Insertion and skew. They come from the clock trial on these databases.
* Static drop. The grid is release 2.0's (M7 straps at 10 um, M8 and M9 mesh
  with M9 straps as pins) over a larger core with 11 mW SRAMs. No drop
  analysis was run on either candidate.
* Detailed routing. Only global routes were made.
* Two draws of one netlist a candidate. Over the three netlists of the
  trial the placer's own draw gave A -59.9, -74.5 and -78.1 ps and B -94.4,
  -45.4 and -194.9 ps, so B was the better placement once.
* The bank orientations were chosen by reasoning and were not varied. A
  second orientation set (address pins near the middle instead of the read
  data) has not been placed.
* In A, VB2 is R180. The tree step places an SRAM gate on the east side only
  for MY, so it needs R180 treated in the same way.
