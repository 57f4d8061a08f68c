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

Layout 2's own clock report (own checks on the same layout): insertion/skew
325.4/37.1 ps at SS, 253.8/30.9 at TT, 216.5/29.4 at FF, trunk 75.3 and tree
250.1 ps at SS; the counter gates' lag is 43.7 to 45.2 ps at SS. The
settings keep 54 ps, which budgets the enables about 9 ps tighter than this
layout needs; taking the new figure would resynthesize and move the layout
again, for no slack that any target needs. One register differs between the
two syntheses: ``u_gather.u_scheduler.same_word[78]`` is kept at 54 ps and
was removed at 79 ps (24,673 against 24,672 registers); equivalence passes on
both.

Recording run (commit 79a034f, clean clone)
-------------------------------------------

``signoff run signoff/serpens_cpb_compact.toml -j 8 --record`` on the final
layout of a clean clone of 79a034f (final DEF sha256
d336005529b280e57ee9..., equal to layout 2's), after ``make final gds
OUTLINE=compact THREADS=8`` (8.5 minutes to the final database). It ran in
62 minutes and wrote 14 figures to ``runs/signoff.csv``. Excerpt of its
report::

  PASS  bench        15 of 15 items passed, 147 s
  PASS  equiv        6 of 6 items passed, 536 s
  PASS  lvs          7 of 7 items passed, 982 s
  PASS  slack        36 of 36 items passed, 1304 s
  PASS  power        4 of 4 items passed, 1624 s
  PASS  ir           2 of 2 items passed, 2130 s
  PASS  routing      6 of 6 items passed, 2598 s
  PASS  mutants      2 of 2 items passed, 3102 s
  PASS  drc          3 of 3 items passed, 3161 s
          note: the deck ran on 125 of the die's 621 windows; --seed draws others
  PASS  clocks       16 of 16 items passed, 3541 s
  PASS  faults       3 of 3 items passed, 181 s
  SIGNOFF PASS serpens_cpb_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Figures: setup 21.8 ps at SS (TT 203.2, FF 266.1), hold 13.5 ps at FF (SS
27.8, TT 20.0), shift setup 5,553.8 ps and hold 13.5 ps; the port
registers' mean clock arrival 281.5, 219.4 and 186.5 ps at SS, TT and FF;
IR 0.95% VDD and 0.99% VSS; power 107.2 mW at TT (83.2 in the SRAMs);
97,976 cells synthesized, 140,901 placed, 20,665.6 um2 of cells, 59.7%
utilization; wire 1,367,866 um on M2 to M7; coverage 99.8% of lines and
99.1% of branches; mutants 29 of 30 and 19 of 20 (survivors 20,
``u_bounds.g_info[2].held[106]`` stuck at 1, and 108, the VB chip enable's
``coder_hold || bank_want`` term stuck at 1, both of which the run record
Mutants argues change no port); the three planted ECO 1 faults fail the bench.

The views (``make views OUTLINE=compact``, same clone) compared with the
layout once (``make compare-views OUTLINE=compact``): pins, layers, the pin
order copy against ``flow/pin_order_compact.tsv`` and the obstructions with
no miss, and the timing models within 0.5 ps of the block's own timing on
the named ports at SS and FF.

Released layouts
----------------

The shared scripts took the derivative's values through settings with
today's defaults (``pin_order``, ``gate_lag``, ``spare_pitch``, the
outline). After those changes the four released final DEFs were rebuilt in
clean clones, at commit 8786b05 and again at the release commit d1a206b
(``make build/eco1/final/serpens_cpb.odb ECO=eco1 THREADS=8``, and with
``GRADE=1200``), and hash as released: c9f26bbb0673... (release 1.0),
22c5238e9a48... (release 1.1), c62040c53f7c... and 5bc443d53074... (release
1.2).

Closing run (release commit d1a206b)
------------------------------------

From a clean clone of d1a206b beside the locked folder, with ``build/``
linked to an empty folder: ``make signoff OUTLINE=compact THREADS=8
SIGNOFF_FLAGS=--release``. It synthesized, laid out (final DEF sha256
d336005529b280e57ee9..., the recording run's, 0 router markers, setup 19.6
ps and hold 13.6 ps at FF by the router's timing), streamed the GDS, wrote
the views, ran the whole sign-off with the release bars and the own checks,
and exited 0 in 5,025 s (1 hour 24 minutes)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 1501 s
  PASS  ir           2 of 2 items passed, 1723 s
  PASS  drc          3 of 3 items passed, 2612 s
  PASS  mutants      2 of 2 items passed, 2670 s
  PASS  sdc          21 of 21 items passed, 3719 s
  PASS  faults       3 of 3 items passed, 248 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS serpens_cpb_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks of the same run: scan shift 64 of 64 chains (24,673 flops),
reset check pass on the patched RTL and its synthesis, clock report pass
(325.4/37.1 ps at SS), Vt mix 7.58% SLVT, outline pass, floorplan check 0
misses at 59.7% utilization. The run's figures equal the recording run's
(record 16 of 16).

What was not run, and what is left open
---------------------------------------

* DRC ran the deck on 125 of the die's 621 windows; LVS traces metal and
  vias only (no LVS deck in the kit). The SRAM has a typical-only view, so
  SRAM paths, power and IR are estimates.
* Mutant survivor 20 (``u_bounds.g_info[2].held[106]`` stuck at 1) holds
  bit 1 of a group's triangle count high in the third bounds stage. As the
  run record Mutants argues, it changes no port in any cycle, because at four
  lanes the count still closes the record and the lanes that it adds carry
  index 0 and take no part in the box. ECO 1 patches only the register file
  and the bench, so the derivative's bounds are release 1.0's, the argument
  holds here and no test can kill the survivor.
* Throughput is at its limit, 48.00 cycles a cluster.
* The gate lag was not iterated to the final layout's 45 ps (see layout 2).
* The exploratory sign-off of layout 1 read a synthesis netlist that was
  rebuilt under it; none of its figures is recorded.
