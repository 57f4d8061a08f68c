Compact derivative (release 2.0)
================================

``serpens_cpb_compact``: release 1.2's function in a new layout from RTL,
in 79.9% of release 1.0's die, with spare cells. The plan is in the
specification (section Compact derivative); this record gives the
floorplan as built, each layout that decided something and the closing run.
Timing in this record is at SS in func; the flow's own figures are the
router's (placement estimates before routing), sign-off's are named as such.

Floorplan
---------

The outline comes from measured area: release 1.0's final layout holds
20,872 um2 of standard cells and 14,005 um2 of SRAMs, and the spare cells
add 167 um2. The core is 224.640 x 260.010 um (58,409 um2) in a die of
226.800 x 262.170 um (59,459 um2, 79.9% of 74,405 um2, aspect 1.16). Release
1.0's bank columns, strips and channel stay as they are across the banks
(west strip 20.0 um, channel 72.0 um); the east strip goes from 90.5 to 66.1
um and the rows under the columns from 105.0 to 71.0 um, the two regions
that release 1.0's placement left partly empty (the northeast corner and a
strip along the southeast). The floorplan reports 57.6% expected
utilization from the synthesized netlist, against the derivative's own
ceiling of 65%.

Pins keep release 1.0's edges, layers, pitches and order in
``flow/pin_order_compact.tsv``: the stream pins 34.032 um lower, with the
die, the south pins in place. The M7 straps stand at 10 um from the first
floorplan on, for the 1.39% drop limit.

Layout 1: the first compact layout (commit 8786b05, build/compact)
------------------------------------------------------------------

Synthesis with ECO 1's gate-enable constraint at release 1.0's lag (79 ps):
98,871 cells, 24,672 registers, 28,988.6 um2 with the SRAMs, the six enables
at 154.7 ps or more against the constraint.

* Placement: 150 groups of spare cells, 1,846 cells with 46 flops, 166.5 um2,
  0.91% of the other cells' area. WNS -71.6 ps with ideal clocks, against
  -25.6 ps for release 1.0 at the same stage. The worst class was the bounds'
  reduction tree (31 endpoints failing): ``u_bounds.u_tree.pair_min[129]``
  to ``part_min[49]``, placed at the west edge under the west column, with
  the start flop's output at 149 ps (61 ps in release 1.0) behind a heavy
  load, then 20 gates with little wire. The picture showed the placement
  spread over the whole core with no empty corner.
* Repair mended it after the tree, as it does release 1.0's: the tree stage
  ended at setup +20.2 ps and hold +13.8 ps at FF; global routing with no
  overflow (1 track on 1 gcell edge before the last pass);
  detailed routing with 0 markers; final setup +22.2 ps, hold +13.6 ps at FF.
* Enable slack: 307.3 ps at placement (ideal clocks), 180.9 ps after the
  tree.
* Clock report on the final layout: insertion/skew 339.4/65.1 ps at SS,
  268.2/52.5 at TT, 230.4/46.2 at FF. The counter gates' lag from the gate's
  clock input to its 32 registers: 53.4 to 53.8 ps at SS, 38.9 to 39.6 at TT,
  31.5 to 32.0 at FF, against release 1.0's 79 ps. The derivative's settings
  take 54 ps (review row C3).
* A whole sign-off run on this layout (not a release run) passed every
  check it had finished when it was read: IR 0.95% VDD and 0.99% VSS against
  1.39%, slack 36 of 36 items, power, electrical, corners, gatesim 22 of 22,
  equivalence, LVS. Its synthesis netlist was rebuilt under it (``make
  equiv`` after the lag change), so its figures are not recorded; the
  recorded figures are layout 2's.

Layout 2: the derivative's own gate lag (commit 11799d4, a second build folder)
-------------------------------------------------------------------------------

Synthesis with the lag at 54 ps: 97,985 cells, 24,673 registers, 28,914.6
um2, the enables at 193.5 ps or more against the constraint.

* Placement: WNS +2.6 ps with ideal clocks, nothing failing; the enables at
  371.7 ps (317.7 ps less the lag).
* Tree: setup +3.2 ps, hold +14.9 ps at FF; enables at 367.7 ps after the
  tree with propagated clocks.
* Global routing: no overflow at the end (8 tracks on 8 gcell edges after the
  first pass, 1 before the last); M2 to M7 at 16 to 32% of their tracks,
  23.8% in all against release 1.0's 18.1%; 7.3% of the die is above what
  detailed routing can fill (release 1.0: 3.9%), the tightest window at
  (26.2, 115.1) um over the west column. Wire length 1,642,239 um (release
  1.0: 1,651,094 um).
* Detailed routing: setup +19.7 ps, hold +5.0 ps at FF; after the ECO stage
  (hold repair, one port buffer less) and fill: 0 markers, setup +19.6 ps,
  hold +13.6 ps at FF.
* Final layout: utilization 59.7% of 58,409 um2, SLVT 7.58% of cells,
  floorplan check (pin order, keep-outs, 64 chains, spares left out) and
  outline check pass.

Layout 2 is the candidate. Commits after 11799d4 change comments, checks and
documents only, so the closing run rebuilds the same layout.
