Serpens-CPB integration notes
=============================

Serpens-CPB is delivered as one flat hard macro, ``serpens_cpb``, which the
GPU places eight times on a chip. Each copy takes the read-return stream of
one L2 slice on its west edge and hands leaf nodes to the leaf consumer on its
east edge. These notes give what the top needs to place, connect, power,
clock and test a copy. The figures are those of release 1.0, commit 6f48eaa,
on the layout that commit 1eb87b5 first built and release 1.0 rebuilt, and
each names the run that made it.

Views
-----

``make views THREADS=8`` builds every view from the final database into
``build/views/``. The flow has no other source for them, so a view is always
that of the layout in ``build/final``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``serpens_cpb.gds``
     - the merge of the final DEF with the kit's cell layouts
       (``scripts/stream_gds.py``). The nine SRAMs are black boxes, since the
       kit's ``fakeram7_64x256`` has no layout, and the top's merge must
       supply theirs.
   * - abstract
     - ``serpens_cpb.lef``
     - the final database, with the outline, every pin and the obstructions
       of M1 to M9
   * - netlist
     - ``serpens_cpb.v``
     - the final database, without fill and decap cells
   * - timing models
     - ``serpens_cpb_ss.lib``, ``serpens_cpb_ff.lib``
     - one session for each corner, from the func constraints without the
       driving cell on the inputs
   * - parasitics
     - ``serpens_cpb_ss.spef``, ``serpens_cpb_ff.spef``
     - the router's extraction of the final database, with the kit's via
       resistances
   * - constraints
     - ``serpens_cpb_func.sdc``, ``serpens_cpb_shift.sdc``
     - each mode's constraints as the timer resolved them on the final
       layout, without the driving cell
   * - pin order
     - ``serpens_cpb_pin_order.tsv``, ``serpens_cpb.pins``
     - the committed pin order, and every pin as placed in the final database

The views were compared once with the block (run record Hand-off views
against the final layout). The abstract, the pin list and the pin order agree with the final DEF pin by pin. On the
named ports of each interface the timing models agree with the block's own
timing within 0.3 ps at SS and FF, once the clock arrival of the register
that the budgets count from is taken off, since a model's arcs count from its
clock pin. The models' setup and hold values carry the block's 5% derates,
while their clock-to-output arcs and clock tree paths carry none, so a top
applies its own derates to the outputs only.

Outline and pins
----------------

The die is 251.208 x 296.190 um with its origin at the southwest corner. A
copy is placed R0, or MX where the floorplan needs it mirrored north to
south. MX keeps the return stream on the west and the leaf stream on the
east, but runs both buses from the north and puts the clock pin at the
northwest corner. MY and R180 put the streams on the wrong edges.

Every pin lies on the die edge, 0.024 um wide and 0.084 um deep. Buses run in
bit order, bit 0 at the south end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch
     - Span along the edge
   * - west
     - ``ret_valid``, ``ret_ready``, ``ret_data[0]`` to ``[511]``
     - M4
     - 0.192 um
     - 98.844 to 197.340 um
   * - east
     - ``leaf_valid``, ``leaf_last``, ``leaf_ready``, ``leaf_data[0]`` to
       ``[511]``
     - M4
     - 0.192 um
     - 98.748 to 197.436 um
   * - south
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, the register port,
       ``scan_en``, ``scan_in[0]`` to ``[63]``, ``scan_out[0]`` to ``[63]``
     - M5
     - 0.336 um
     - 2.076 to 75.324 um

``flow/pin_order.tsv`` gives the position of every pin. The L2 slice and the
leaf consumer must place their own pins at the same heights to abut without
a channel.

The block routes its signals on M1 to M7 and its supply mesh on M8 and M9.
The top must not route on M1 to M7 over the block. It may route on M8 and M9
in the gaps between the block's straps, which the abstract obstructs one by
one.

Power
-----

VDD and VSS are the block's M9 straps, 13 of each, 1.6 um wide and 20 um
apart, from y = 1.071 to 295.119 um. VDD straps are centered at
x = 8.68 + 20k um and VSS straps at x = 6.08 + 20k um (k = 0 to 12). The
top's grid joins them on M9 by straps over the same x positions, or from
above by vias onto them. Inside the block M9 meets M8, M7, M6, M5 and the
rails on M1 and M2.

The static drop inside the block in the closing run of release 1.0
(run record Closing run and release 1.0) is 1.28% on VDD and 1.39% on VSS, with
each supply fed over its 13 M9 straps as ideal sources. The statement of work
allows 3% from the bumps to the cells, and the drops of the levels add, so
the top's grid and bumps may take at most 1.61% of the supply at a copy.

The block draws 106.9 mW on the workload at TT in the same run: 23.7 mW in the standard
cells and 83.2 mW in the nine SRAMs. Of the SRAMs' share, 54.0 mW are the
6 mW per SRAM that the specification adds for the array, which the SRAM's
timing view does not model. The other 29.2 mW come from that view itself, as
the sign-off power report's instance table gives them: 27.3 mW of internal
power (the view's clock pin energy of 1.345 pJ on each edge, 3.03 mW per SRAM
at 1.125 GHz), 0.8 mW of switching power in the nets that the SRAMs drive,
and 1.2 mW of leakage (the view's 128.9 uW per SRAM). Both the drop and the
power are estimates.

Clocks
------

``clk`` enters at (2.076, 0) um on M5, 1 um east of the core's west edge, so
the clock spine drops at the southwest corner. The insertion delay below is
the late arrival at the block's flop and SRAM clock pins from the ``clk``
pin, with a BUFx2 driving the pin, the late derate of 5% and sign-off's
extraction. Skew is the spread of those arrivals.

.. list-table:: Clock insertion and skew on ``clk`` (closing run of release 1.0, ``make clock-report``)
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
     - Midway arrival at the port registers
   * - SS
     - 341.9 ps
     - 52.8 ps
     - 283.3 ps
   * - TT
     - 262.6 ps
     - 38.8 ps
     - 222.5 ps
   * - FF
     - 223.0 ps
     - 34.5 ps
     - 190.3 ps

The L2 slice's return flops and the leaf consumer's capture flops balance
against the midway arrival at the block's port registers, which is the mean
of the early and late arrivals over the registers that the stream ports
reach, as sign-off computes it. Every port budget counts from that arrival.
``cfg_clk`` enters at (3.420, 0) um and reaches only the cfg side of the
register bridge, 86.4 ps of insertion at SS.

Port budgets
~~~~~~~~~~~~

Each budget is the time outside the block, from the launching clock edge at
the mean arrival to the pin for an input, and from the pin to the capturing
edge for an output. The block meets its part with every input driven by a
BUFx2 and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, func
     - Outside the block, shift
   * - ``ret_valid``, ``ret_data``, ``ret_ready``, ``rst_n``
     - ``clk``
     - 400 ps
     - 4.0 ns
   * - ``leaf_ready``, ``leaf_valid``, ``leaf_last``, ``leaf_data``
     - ``clk``
     - 355 ps
     - 4.0 ns
   * - ``scan_in[0]`` to ``[62]``, ``scan_out[0]`` to ``[62]``
     - ``clk``
     - 400 ps
     - 4.0 ns
   * - ``csr_*``, ``cfg_rst_n``, ``scan_in[63]``, ``scan_out[63]``
     - ``cfg_clk``
     - 2.0 ns
     - 4.0 ns

Hold is held at zero outside the block, so a path that the top adds outside
must not be faster than the same edge.

Resets
------

Both resets are active low and synchronous, and each domain registers its
reset once. ``rst_n`` must therefore arrive synchronous to ``clk`` within its
400 ps budget, and ``cfg_rst_n`` synchronous to ``cfg_clk``.

A main reset (``rst_n`` low at a rising edge of ``clk``) drops ``ret_ready``
and ``leaf_valid`` after that edge and empties all four cluster slots one edge
later. The L2 slice must restart the return stream with a cluster header once
``ret_ready`` is high again. The first beat can be taken at the edge after
the first one at which ``rst_n`` is sampled high. The leaf consumer must drop a leaf that a main
reset cuts off before its ``leaf_last`` beat and expect a header beat next. A
main reset leaves the cfg side of the register bridge alone.

A configuration reset returns the cfg side of the bridge to idle with
``csr_ack`` low and leaves the datapath, the register file and the counters
alone. ``csr_ack`` is low after the first edge that samples ``cfg_rst_n``
low, and ``csr_req`` is ignored while ``cfg_rst_n`` is low and at the first
edge after it rises. A request still high at the second edge after
``cfg_rst_n`` rises is taken there as a new access once the bridge is idle,
which is a few cycles at most after the reset. An access withdrawn by the
reset is performed at most once, and only with the fields its requester
raised. The request fields and ``csr_rdata`` load only when a request is
captured and when one is answered, never during the reset.

Each release before 4.0 is delivered as its mended layout, which is built
from the release's sources with release 4.0's register bridge and replaces
the layout as first released. Release 1.1's is an ECO on its final layout,
so its clock tree and every other cell are release 1.1's. The levels are ``serpens_cpb_bridge`` (release
1.0), ``serpens_cpb_1200_bridge`` (release 1.1), ``serpens_cpb_eco1_bridge``
and ``serpens_cpb_1200_eco1_bridge`` (release 1.2),
``serpens_cpb_compact_bridge`` (release 2.0),
``serpens_cpb_compact_eco2_bridge`` (release 2.1) and
``serpens_cpb_compact_lp_bridge`` (release 3.0). Each keeps its release's
function, abstract and pins, and has views of its own. The README's Status
section says which of them are signed off.

At power-up and after a shift, both clocks run and both resets are applied.
``cfg_rst_n`` is sampled low at two ``cfg_clk`` edges, and ``rst_n`` stays low
until three ``clk`` edges after the second of them. After that ``cfg_clk`` may
be stopped, but only while the register port is idle. The datapath does not
use it.

Register port
-------------

``csr_req`` and ``csr_ack`` form a four-phase handshake on ``cfg_clk``. The
requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata``
held, the block raises ``csr_ack`` with ``csr_rdata`` valid, the requester
drops ``csr_req``, and the block drops ``csr_ack``. A new request may start
once ``csr_ack`` has been seen low. The request crosses to ``clk`` and the
acknowledge back to ``cfg_clk`` through two-flop synchronizers, and the
fields cross as data held stable while their level is high. A request made
during a main reset waits until the reset ends. The register map is in the
specification (Register port).

Scan
----

Every flop is a mux-D scan flop on one of 64 chains, from ``scan_in[k]`` to
``scan_out[k]``. In shift mode ``scan_en`` is high and both clocks run at
100 MHz, and capture runs in func with ``scan_en`` low. A shift leaves the cfg
side of the register bridge at any value, which a main reset alone does not
clear, so both resets are applied after a shift as at power-up (section
Resets).

.. list-table:: Scan chains (closing run of release 1.0, ``make scan-shift``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Data at ``scan_out``
   * - 0 to 61
     - ``clk``
     - 391 each
     - inverted
   * - 62
     - ``clk``
     - 343
     - inverted
   * - 63
     - ``cfg_clk``
     - 86
     - as shifted in

The scan flops have only an inverted output, and each chain's polarity is
set by its length and by any inverter that repair put in it. ``make
scan-shift`` prints both for each chain. Neither mode's constraints time
``scan_en``, which each holds constant, so it must settle before the first
edge of a shift or a capture. The layout timed it as a ``clk`` input with
400 ps outside the block, which gave it a buffer tree and hold repair.

The 1.2 GHz grade
-----------------

``serpens_cpb_1200`` is the same block closed at 833 ps (1.2 GHz) at SS, so
that the return port takes a 64-byte beat each cycle behind a 76.8 GB/s
channel. It is a drop-in for release 1.0: the RTL, the SRAMs, the outline,
every pin and pin shape, the pin order and the supply straps on M8 and M9
are release 1.0's, and the abstract comparison (``make compare-lef
GRADE=1200``) finds the grade's LEF equal to release 1.0's in outline, pin
names, directions, layers and shapes, the supply pins included, and in
every obstruction on M8 and M9. The port budgets outside the block are the
same in picoseconds. ``make views GRADE=1200 THREADS=8`` writes the grade's
views to ``build/grade_1200/views/`` under the same file names. The figures
below come from the grade's whole sign-off run at commit 970ecae, which
recorded them (run record Closing run of release 1.1). The grade's run with
the release bars at commit b54dd79 rebuilt the same layout and passed, its
record check comparing all 16 figures with those recorded.

What differs for integration:

* Timing models and constraints. The grade's ``serpens_cpb_ss.lib`` and
  ``serpens_cpb_ff.lib`` and its SDC time ``clk`` at 833 ps, and the
  register bridge's crossings are bounded at 833 ps. On the named ports of
  each interface the models agree with the grade's own timing within 0.4 ps
  at SS and FF, once the clock arrival of the reference register is taken
  off (run record Hand-off views against the final layout, section The 1.2
  GHz grade).
* Inside the block the M7 straps lie at a 10 um pitch, against 20 um in
  release 1.0, and the M1 to M7 wiring is the grade's own. The top routes
  nothing on M1 to M7 over the block, so neither shows at the top.
* Clock insertion, skew and the arrival at the port registers:

  .. list-table:: Clock of the grade (``make clock-report GRADE=1200`` and sign-off's clock figures, commit 970ecae)
     :header-rows: 1

     * - Corner
       - Insertion
       - Skew
       - Mean arrival at the port registers
       - Release 1.0's arrival
     * - SS
       - 339.6 ps
       - 62.8 ps
       - 283.6 ps
       - 283.3 ps
     * - TT
       - 262.7 ps
       - 41.6 ps
       - 222.4 ps
       - 222.5 ps
     * - FF
       - 225.7 ps
       - 34.4 ps
       - 189.9 ps
       - 190.3 ps

  The arrivals are sign-off's, from the grade's recording run. A top
  balanced to release 1.0's arrival stays within 0.4 ps of
  the grade's, inside the 5 ps that hold at the return inputs allows.
* Power and supply current. The grade draws 114.5 mW on the workload at
  TT and 1.2 GHz (88.6 mW in the SRAMs, with 6.4 mW each added for
  the array), 164 mA from the 0.7 V supply, against 106.9 mW for
  release 1.0.
* The block's own static drop is 0.95% on VDD and 1.02% on VSS,
  within release 1.0's 1.39%, so the levels above keep their 1.61% of the
  3% budget.
* The scan chains come from the grade's own layout. They have the same
  count, ports and clocks, and their lengths and polarity are:
  62 chains of 391 flops and one of 344 on ``clk``, whose data
  comes out inverted except on the chain of 344, and 86 flops on ``cfg_clk``,
  as shifted in (closing run, ``make scan-shift GRADE=1200``).

Release 1.2: saturating counters
--------------------------------

Release 1.2 is both products with ECO 1, which makes the six performance
counters stop at 0xFFFFFFFF (Serpens-CPB interface, section Registers).
Each ECO is a scripted stage on the release's own final layout:
``make views ECO=eco1`` and ``make views ECO=eco1 GRADE=1200`` write the
views of ``serpens_cpb`` and ``serpens_cpb_1200`` at release 1.2 to
``build/eco1/views/`` and ``build/grade_1200/eco1/views/`` under the same
file names. Releases 1.0 and 1.1 stay buildable without ``ECO``.

What changes for integration:

* The counters' behaviour. Software that reads a counter of 0xFFFFFFFF must
  take it as saturated, and clears it by writing 0. ``ID`` is the same in
  every release, so software cannot tell a wrapping block from a saturating
  one through the registers.
* The netlist, GDS, timing models and parasitics, which come from the ECO's
  layout: about 110 cells added in the register file's corner (108 in the
  grade), 12 removed (9), and 336 nets routed again.

The views of the 1.125 GHz ECO were compared once with its layout (``make
compare-views ECO=eco1``, closing clone of commit 19517cf): every pin
against the pin order and the models' pins against the netlist with no
miss, and on the named ports of each interface the timing models agree
with the block's own timing within 0.3 ps at SS and FF once the reference
register's clock arrival is taken off. The grade's ECO views agree the same way, within 0.4 ps (closing clone of commit
e27b356).

What stays as released, measured on each ECO's final layout in its closing
run (run record Closing run of release 1.2):

* The abstract. ``make compare-lef ECO=eco1`` (and with ``GRADE=1200``)
  finds the LEF equal to release 1.0's in outline, pins, layers, shapes and
  the M8 and M9 obstructions.
* The pin order, every pin where ``flow/pin_order.tsv`` puts it (floorplan
  check), and the supply straps.
* The clock tree. No clock cell or clock net changed (sign-off's frozen
  check keeps the tree's cells, places and sinks; the routes compared net by
  net), so the insertion, skew and the arrival at the port registers are
  the release's, which sign-off's goals hold within 5 ps of 283.3, 222.5 and
  190.3 ps.
* The scan chains: no flop was added or removed, so their count, lengths,
  order and polarity are the release's (``make scan-shift ECO=eco1``, all 64
  chains).
* The port budgets, the constraints and the supply.

Release 2.0: the compact derivative
-----------------------------------

``serpens_cpb_compact`` is the 1.125 GHz block with release 1.2's function
in a new, smaller layout (Serpens-CPB specification, section Compact
derivative). It is not a drop-in for releases 1.0 to 1.2: its outline, pin
positions, supply straps and abstract are its own, and the GPU top is planned
for it. ``make views OUTLINE=compact`` writes its views to
``build/compact/views/`` under the same file names as release 1.0's, with the
derivative's pin order (``serpens_cpb_pin_order.tsv``, a copy of
``flow/pin_order_compact.tsv``) and its spare-cell list
(``serpens_cpb_spare_cells.tsv``) beside them.

What stays as in release 1.2: the function (saturating counters), the ports
and their names, the port budgets, the clocks and modes, the resets, the
register map and ``ID``, the scan ports and chains (64, as in release 1.0),
the SRAMs, and the layers (signals on M1 to M7, M8 and M9 for power).

Outline and pins. The die is 226.800 x 262.170 um (59,459 um2, 79.9% of
release 1.0's 74,405 um2), origin at the southwest corner, with the same
orientation rules as release 1.0 (R0, or MX). Every pin is on release 1.0's
edge and layer, at release 1.0's pitch and in its order:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, pitch
     - Span along the edge
   * - west
     - ``ret_valid``, ``ret_ready``, ``ret_data[0]`` to ``[511]``
     - M4, 0.192 um
     - 64.812 to 163.308 um
   * - east
     - ``leaf_valid``, ``leaf_last``, ``leaf_ready``, ``leaf_data[0]`` to
       ``[511]``
     - M4, 0.192 um
     - 64.716 to 163.404 um
   * - south
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, the register port,
       ``scan_en``, ``scan_in[0]`` to ``[63]``, ``scan_out[0]`` to ``[63]``
     - M5, 0.336 um
     - 2.076 to 75.324 um (as in release 1.0)

The stream pins are 34.032 um lower than release 1.0's; the L2 slice and the
leaf consumer place their pins at these heights.

Supply straps. VDD and VSS are the block's M9 straps, 11 of each, 1.6 um
wide and 20 um apart, from y = 1.071 to 261.099 um: VDD centered at
x = 8.68 + 20k um and VSS at x = 6.08 + 20k um (k = 0 to 10), the same
x positions as release 1.0's first eleven. Inside the block the M7 straps
stand at 10 um (release 1.0: 20 um); M8 keeps release 1.0's pitch.

Static drop. The block's share is 1.39% per rail, the same as the 1.2 GHz
grade's, which leaves the levels above 1.61% of the 3%. In the recording run
of the final layout the drop is 0.95% on VDD and 0.99% on VSS, with each
supply fed over its 11 M9 straps as ideal sources (an estimate, since the
SRAM's power is a fixed 6 mW).

Clock. ``clk`` enters at the southwest corner as in release 1.0. The new
top balances its clock to the derivative's own arrival at the port registers
of ``clk`` (sign-off's midway arrival, averaged over the port registers, in
the recording run): 281.5 ps at SS, 219.4 ps at TT and 186.5 ps at FF,
against release 1.0's 283.3, 222.5 and 190.3 ps. Insertion and skew at the
flops and SRAMs (clock report): 325.4/37.1 ps at SS, 253.8/30.9 at TT,
216.5/29.4 at FF.

Spare cells. 150 groups stand on a 15 um grid over the standard-cell area,
each of two NAND2x1, two NOR2x1, two INVx2, two BUFx2, an AOI21x1, an
OAI21x1, an AO22x1 (a two-input mux with one of the inverters) and a
TIELOx1, with a DFFHQNx1 in every fourth group: 1,846 cells, 46 flops, 167
um2. Their names are ``spare_C_R_N`` (group in grid column C and row R, N the
cell in the group) and ``spare_C_R_tie``; every input, and each flop's data
and clock, is tied low through the group's tie cell, and every output is
free. They are fixed in place; the gates and tie cells are dont_touch, the
flops are not. ``serpens_cpb_spare_cells.tsv`` in the views lists each one
with its kind and lower-left corner. A metal-only fix disconnects the pins
it uses from the tie net, wires them, and reroutes those nets; a spare flop
needs its clock pin taken from the tie net to a leaf of the ``clk`` tree.

Timing views. The views of the derivative were compared once with its layout
(``make compare-views OUTLINE=compact`` on the recording run's layout): the
abstract's size, pins, layers and obstructions, and its pin order copy
against ``flow/pin_order_compact.tsv``, with no miss, and on the named ports
of each interface the timing models agree with the block's own timing
within 0.5 ps at SS and FF once the reference register's clock arrival is
taken off.

Release 2.1: the metal revision
-------------------------------

``serpens_cpb_compact_eco2`` is release 2.0 with the read-only ``REVISION``
register at 0x0028, which reads 0x00000201 (Serpens-CPB specification,
section Register map). It is a drop-in for release 2.0. Every cell keeps its
master, place and orientation, the base layers are release 2.0's, and so are
M5 and every layer above it. The abstract equals release 2.0's LEF, and the
ports, pins and pin order, port budgets, clocks and modes, supply straps and
the clock arrival at the port registers of ``clk`` (281.5, 219.4 and 186.5 ps
at SS, TT and FF in its recording run) are unchanged. ``make views
OUTLINE=compact ECO=eco2`` writes its views to ``build/compact/eco2/views/``
under the same file names.

The revision changes six masks: V1, M2, V2, M3, V3 and M4. It uses seven
spare gates, all at the southwest corner beside the register bridge.

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Use
   * - ``spare_0_0_0``
     - NAND2x1
     - decode of 0x0028, address bits 15:4
   * - ``spare_0_0_5``
     - INVx2
     - decode of 0x0028, address bits 3:0
   * - ``spare_0_0_2``
     - NOR2x1
     - decode of 0x0028
   * - ``spare_0_0_3``, ``spare_0_0_4``
     - NOR2x1, INVx2
     - bit 0 of the read data
   * - ``spare_1_0_2``, ``spare_1_0_5``
     - NOR2x1, INVx2
     - bit 9 of the read data

1,839 spares are left for a later revision: 299 NAND2x1, 297 NOR2x1, 297
INVx2, 300 BUFx2, 150 each of AOI21x1, OAI21x1 and AO22x1, the 46 flops and
the 150 tie cells. The spare list in the views marks each cell ``used`` or
``free``. Groups ``spare_0_0`` and ``spare_1_0`` keep their other cells, tied
as before.

Release 3.0: the low-power layout
---------------------------------

``serpens_cpb_compact_lp`` is a new base layout of the compact derivative
with release 2.1's function, and a drop-in for release 2.1 (Serpens-CPB
specification, section Low-power layout). ``REVISION`` reads 0x00000300
(base layout 3, metal revision 0); every other register, port and behaviour
at the ports is release 2.1's. ``make views OUTLINE=compact VARIANT=lp``
writes its views to ``build/compact_lp/views/`` under the same file names,
with the pin order and the spare-cell list (150 groups of release 2.0's
kinds on its 15 um grid, new cells of a new layout, none in use).

What stays: the ports and their names, the port budgets, the clocks and
modes, the resets, the scan ports and chains, the outline (226.800 x 262.170
um), the pins and pin order, the M8 and M9 straps and the abstract. Its LEF
equals release 2.0's: 1,247 pins with 1,267 shapes and 50 obstructions on M8
and M9. The mean clock arrival at the port registers of ``clk`` is 284.8,
222.0 and 188.7 ps at SS, TT and FF (recording run), within 3.3 ps of
release 2.0's 281.5, 219.4 and 186.5 ps, to which the top is balanced.

The views were compared once with the layout and its own timing at SS and
FF (``make compare-views OUTLINE=compact VARIANT=lp``): every pin where the
pin order puts it, and the models within 0.3 ps of the block's timing.

Each SRAM takes its clock through a clock gate of its own, placed beside its
clock pin and open in exactly the cycles in which the SRAM is accessed, and
in every cycle of shift. Nothing of this reaches the ports.

.. list-table:: Power at TT, in mW (recording run and ``make stream-power``)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - whole workload
     - 107.2
     - 88.1
   * - SRAMs (view and the fixed 6 mW each)
     - 83.2
     - 63.9
   * - standard cells (clock, sequential, combinational)
     - 23.9
     - 24.2
   * - while clusters stream
     - 117.7
     - 103.4
   * - energy of the workload (nJ)
     - 95.4
     - 78.4

The figures rest on the SRAM view, which charges 1.345 pJ on each clock edge
whatever its chip enable, and on the fixed 6 mW for each SRAM in the
specification. A compiled SRAM with a chip enable draws less on an idle
edge, so on silicon the gates would save less than these 19 mW. The static
drop inside the block is 0.76% on VDD and 0.79% on VSS (release 2.0: 0.95%
and 0.99%).

What the figures leave out
--------------------------

* The SRAM has a typical-only timing view, derated by 10% either way at SS
  and FF. Every path through an SRAM, the power and the IR drop are
  estimates.
* DRC ran the deck on 156 of the die's 780 windows in each of three draws
  (the default one and seeds 1 and 2), all clean. Markers in the rules that
  stock blocks break too are not judged.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and takes the SRAMs as their LEF pins.
* Equivalence compares the netlist with the RTL at ``scan_en`` low. The scan
  path is checked only by the scan shift simulation.
* The insertion delay counts the BUFx2 that drives the ``clk`` pin and the
  late derate. The timing models leave both out, and give clock tree paths
  of 245.5 to 309.7 ps at SS and 156.8 to 191.7 ps at FF.
