# Serpens-CPB

Serpens-CPB is the cluster primitive builder of a GPU ray-tracing unit. It
reads mesh clusters (vertex records and index triplets) from a 512-bit
read-return stream, keeps four of them in nine 64x256 SRAMs, and writes packed
leaf nodes (quantized vertex codes, triangle indices and four-triangle group
boxes) on a 512-bit leaf stream. It is a flat ASAP7 hard macro in three
products built from the same RTL: `serpens_cpb`, timed at 1.125 GHz (889 ps),
`serpens_cpb_1200`, timed at 1.2 GHz (833 ps), both at SS, 0.63 V, 100 C with
5% OCV, with a 250 MHz register port on its own clock, and, from release 2.0,
`serpens_cpb_compact`, the 1.125 GHz block in a smaller die. The 1.2 GHz grade
is a drop-in for the 1.125 GHz block: same SRAMs, outline, pins, pin order and
M8 and M9 supply straps. The compact derivative is not: its outline, pin
positions, supply straps and abstract are its own. Release 2.1,
`serpens_cpb_compact_eco2`, is a metal-only revision of the derivative and a
drop-in for it. Release 3.0, `serpens_cpb_compact_lp`, is a new layout of
the derivative with each SRAM clocked through a gate of its own, and a
drop-in for release 2.1. Release 4.0, `serpens_cpb_deep`, is in work: it
keeps sixteen clusters resident in nine 256x256 SRAMs, in an outline, pins
and abstract of its own (see Status). Releases 1.0 to 3.0 are delivered
again as mended layouts with release 4.0's register bridge (see Status).
The block is flat, so its only sign-off level is the
whole design, and that run covers every level.

Release 3.0 draws 88.1 mW on the workload at TT against release 2.0's 107.2
mW (goal at most 92.0 mW), and 103.4 mW against 117.7 mW while clusters
stream. Each of the nine SRAMs takes its clock through a clock gate enabled
by its access predicate, which the layout's tree step places beside the
SRAM's clock pin and feeds from the register tree, so an SRAM's clock runs
only in the cycles in which it is read or written (0.26 to 0.40 of the
workload's cycles), and in every cycle of shift. `REVISION` reads 0x00000300.
Outline, pins, pin order, supply straps, abstract, budgets and the clock
arrival at the port registers are release 2.0's. It is built by `make
OUTLINE=compact VARIANT=lp` in `build/compact_lp`, from release 2.1's sources
with the patches in `eco/lp/`, and its settings are `flow/variant_lp.tcl`.
The saving rests on the SRAM view, which charges its clock energy whatever
the chip enable; on silicon it would be smaller.

<img src="doc/images/final_compact_lp.png" width="361" alt="final layout of serpens_cpb_compact_lp at release 3.0">

Release 3.0's final layout at release 1.0's scale (`make picture
OUTLINE=compact VARIANT=lp`): release 2.0's floorplan, with a new placement
and routing.

Release 2.1 adds the read-only `REVISION` register at 0x0028 (0x00000201:
metal revision 1 of base layout 2), so that software can tell the releases
apart. It is ECO 2 on release 2.0's final layout, made with seven of its
spare cells and six metal and via masks (V1, M2, V2, M3, V3, M4): every cell
keeps its master and place, and the base layers and everything from V4 up
are release 2.0's. It is built by `make OUTLINE=compact ECO=eco2` in
`build/compact/eco2`, with the RTL and bench changes as patches in
`eco/eco2/` applied after `eco/eco1/`.

<img src="doc/images/final_compact_eco2.png" width="361" alt="final layout of serpens_cpb_compact_eco2 at release 2.1, with the two spare groups that it uses ringed">

Release 2.1's final layout at release 1.0's scale (`make eco-picture
OUTLINE=compact ECO=eco2`): release 2.0's layout with yellow rings on the two
spare groups at the southwest corner whose gates the change uses.

Release 2.0 is `serpens_cpb_compact`: release 1.2's function (saturating
counters) with every timing, clock, power, pin and throughput target of the
1.125 GHz block, in a new layout from RTL in 79.9% of release 1.0's die
(226.800 x 262.170 um, 59,459 um2), with 150 groups of spare cells for a
metal-only fix. It is built by `make OUTLINE=compact` in `build/compact` from
release 1.0's RTL with the `eco/eco1/` patches applied to copies, and its
settings are `flow/outline_compact.tcl`.

<img src="doc/images/final.png" width="400" alt="final layout of serpens_cpb at release 1.0"> <img src="doc/images/final_compact.png" width="361" alt="final layout of serpens_cpb_compact at release 2.0">

Release 1.0's final layout (left) and release 2.0's (right) at the same
scale (`make picture`, and with `OUTLINE=compact`). Both have the vertex
banks in two columns facing the crossbar, flush with the north edge, the
triangle buffer at the south end of the center channel, the return stream's
pins on the west edge and the leaf stream's on the east; the derivative drops
release 1.0's empty northeast corner and southeast strip (east strip 90.5 to
66.1 um, rows under the columns 105.0 to 71.0 um).

## Status

### Release 4.0, serpens_cpb_deep: in work

Release 4.0 is `serpens_cpb_deep`, a derivative of release 3.0 that keeps
sixteen clusters resident in nine `fakeram7_256x256` SRAMs (256 words of 256
bits), so that a node writer that holds `leaf_ready` low no longer stops the
return stream after the fourth cluster of a batch. It is built by `make
OUTLINE=deep` in `build/deep` from release 3.0's sources with the patches in
`eco/deep/`, and its settings are `flow/outline_deep.tcl`. `STATUS` shows
slot busy in bits 15:0 and slot ready in bits 31:16, and `REVISION` reads
0x00000400. Its register bridge acts on a configuration reset at the first
edge that samples `cfg_rst_n` low and loads its fields only with their own
events (`eco/deep/cpb_csr_bridge.patch`), as the mended layouts of the
earlier releases do.
It is **not signed off**: it misses the clock insertion target, and no
recording run has been made.

The figures come from the second full pass (`make signoff OUTLINE=deep
THREADS=8 SIGNOFF_JOBS=4` in a clean clone of commit fe4d393, final DEF
sha256 caa0db716b36734a...), which ended `SIGNOFF FAIL serpens_cpb_deep: 27
passed; failed: mutants, record`, and from its function checks run again
with the bench of 4608b56 (design, bench, coverage, mutants, gatesim and
faults pass), unless the table names another run.
`runs/deep_full_pass.rst` holds both full passes and `runs/deep_bridge.rst`
the register bridge's tests.

<img src="doc/images/final_deep.png" width="475" alt="final layout of serpens_cpb_deep at commit fe4d393">

| Target | Limit | Figure | Release 3.0 | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | FAIL: 27 passed, mutants and record failed; mutants pass with the bench of 4608b56 | SIGNOFF PASS | second full pass, fe4d393; function checks at 4608b56 |
| Configuration reset of the register port | no request taken and `csr_ack` low from the first edge that samples `cfg_rst_n` low; fields loaded only by their own events | met: 144 swept trials pass in the bench, and at gate level in the sign-off's gatesim (24 of 24); 4 planted faults of the bridge each fail the bench | met in its mended layout (Status) | second full pass, runs/deep_bridge.rst |
| Crossings | every crossing with its scheme | pass (6 of 6) | pass | second full pass |
| Cells at synthesis | at most 105,000 | 102,562 (103,647 at the first synthesis) | 98,220 (same script) | second full pass, runs/deep_trial.rst |
| Throughput | 48 cycles a cluster | 48 | 48 | second full pass |
| Clusters held | at least 16 | 16 | 4 | second full pass |
| Bench | twelve runs within about 40 s | 12 runs in 2.3 to 2.7 s of simulation; bench check 49.5 to 54.1 s beside other runs, mostly compilation | 12 runs | runs/deep_bridge.rst |
| Planted faults | each fails the bench | 8 of 8 | 3 of 3 | second full pass, function checks at 4608b56 |
| Release 3.0's survivors 17, 20, 110 | caught by assertions where possible | each fails 12 of 12 runs | survive | `make survivor-checks`, runs/mutants.rst |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.2% and 99.2%; 26 of 30 and 19 of 20 (25 of 30 before 4608b56) | 99.8%, 99.1%; 28 of 30, 19 of 20 | function checks at 4608b56 |
| Die | at most 85,500 um2, aspect at most 1.2 | 298.512 x 272.160 um, 81,243 um2, 1.097 (floorplan B) | 226.800 x 262.170 | outline check, runs/deep_floorplan.rst |
| Utilization | reported | 61.8% | 60.0% | floorplan check |
| Setup in func | no negative slack | 17.2 ps at SS (TT 160.4, FF 209.6) | 36.3 (222.4, 264.3) | second full pass |
| Hold in func | no negative slack | 9.9 ps at FF (SS 16.6, TT 14.5) | 9.4 (27.6, 16.0) | second full pass |
| Setup and hold in shift | no negative slack | 5,567.4 and 9.9 ps at worst | 5,622.1 and 9.4 | second full pass |
| Clock insertion | at most 350 ps | **377.6 ps** at SS (TT 301.4, FF 262.4) | 331.8 | clock report, second full pass |
| Clock skew | at most 80 ps | 67.1 ps at SS (TT 61.8, FF 60.4) | 39.4 | clock report, second full pass |
| Power on the workload at TT | at most 137.0 mW | 135.4 mW, 108.9 in the SRAMs (estimate) | 88.1 | second full pass |
| Static IR drop | at most 1.39% a rail | 0.70% (estimate) | 0.76%, 0.79% | second full pass |
| SLVT share | at most 35% of cells | 7.78% | 8.49% | Vt check, second full pass |
| Scan chains | every chain shifts, at most 500 flops | all 64 (29,130 flops, 86 to 462 a chain) | all 64 | scan shift, second full pass |
| Reset | no control output unknown after reset | pass on the patched RTL and its synthesis | pass | reset check, second full pass |
| Pins, SRAM gates | every pin where the pin order puts it; one gate a SRAM | 1,245 pins, 0 misses; 9 of 9 | | floorplan and SRAM gate checks |
| Released final DEFs | hash as released | no shared script or source changed after bca7fc2, at which all seven were equal | | clean clones of 2a97aad and bca7fc2 |
| CI | within 20 minutes | 1,003 s, exit 0, beside the second full pass | 1,203 s | local `.ci/run`, clean clone of 089b2be, empty HOME |

Open:

* Mutants: the path fixes of 5f58475 drew a new set, and four of the 30
  survive (0, 18, 19 and 21), which the run record argues change no port;
  the bar of 26 is met with no margin.
* Clock insertion: 377.6 ps at SS on this layout, 27.6 ps over the limit
  (the trial layout of 4bee082 reached 354.2 ps). The latest sinks are
  fill's return-stream registers and the vertex banks' clock pins. Three
  tree structures have been tried (runs/deep_clock.rst).
* No views have been handed off, no integration notes written for release
  4.0, and no recording run made, so `record` fails. `signoff/pending` lists
  it and the clock insertion miss, as the locked list of open items allows.
* The bench check takes 49.5 to 54.1 s beside other runs against the
  40 s aimed at; its simulation takes under 3 s.
* The register handshake needs the clk side to see a withdrawn request
  level low before the next one rises, which holds at the rated clocks (run
  record Register bridge in a configuration reset); the specification states
  no ratio of the two clocks.

### Releases 1.0 to 3.0 with the mended register bridge: in work

Each release before 4.0 is delivered as a mended product with release 4.0's
register bridge, at its level with `_bridge` added, built from its
release's sources with the patches in `eco/bridge/`. Six of them are new
layouts with their release's settings: the make call names the product as
before and adds `MEND=bridge` (`MEND=eco1,bridge` for release 1.2's
function and `MEND=eco2,bridge` with `OUTLINE=compact` for release 2.1's),
and builds in a folder below the release's, such as
`build/compact_lp/bridge`. Release 1.1's is an ECO on release 1.1's final
layout (`make GRADE=1200 ECO=bridge` in `build/grade_1200/bridge`, with
`flow/bridge_cone.tcl` and `flow/bridge.tcl`), because a new layout put its
clock 8 ps later than the release's. A mended product has its release's
function, locked limits, outline, pins, pin order, supply straps and
abstract, and its sign-off configuration holds the release's clock arrival
window, the faults of its function and four faults of the bridge. Its
bench (`eco/bridge_tb/`, or `eco/bridge_tb_1_0/` for releases 1.0 and 1.1)
carries release 4.0's three swept configuration-reset cases, which fail 8,
8, 36 and 16 trials on the bridge as released and none on the mended one.
The layouts as first released act on a configuration reset one `cfg_clk`
edge late (run record Register bridge in a configuration reset), and are
replaced by the mended ones. The ECO flows of releases 1.2 and 2.1
(`flow/eco1*.tcl`, `flow/eco2*.tcl`, `scripts/splice_routes.py`) are not
used by these products. They stay in the tree, outside CI, and run as
released at commits 19517cf and e27b356 (ECO 1) and 8cb1975 (ECO 2).

A new layout's clock tree lands a few ps away from its release's. Where
that put the mean clock arrival outside the release's window or the tree
over its share, the clock tree step (`flow/tree.tcl`, with the edits of
each product in `flow/tree_edits.tsv`) changes clock buffers on the final
layout, and the product's results are in its `tree/` folder (run record
Register bridge mend in releases 1.0 to 3.0, sections Clock tree step and
Release 1.1 as an ECO).

| Release | Mended level | Layout | Sign-off | Own checks |
| --- | --- | --- | --- | --- |
| 1.0 | `serpens_cpb_bridge` | new layout; tree step: the trunk's root to LVT, mean clock arrival 277.4 to 284.7 ps at SS | **SIGNOFF PASS** with the release bars, 30 checks (lock and record included), clean clone of 0eebe1a; recording run before it | every own check passes (clock report 342.6 ps, skew 58.8 ps at SS) |
| 1.1 | `serpens_cpb_1200_bridge` | ECO on release 1.1's final layout: 11 cells added, 8 removed, clock tree as released (mean arrival 283.6 ps at SS) | **SIGNOFF PASS**, 30 checks (frozen, crossings and faults included), recording run; no run with the release bars | every own check passes (clock report 339.6 ps, skew 62.8 ps at SS) |
| 1.2 | `serpens_cpb_eco1_bridge` | new layout | **SIGNOFF PASS** with the release bars, 30 checks (lock and record included), clean clone of eefdd20; recording run before it | every own check passes (clock report 328.9 ps, skew 40.0 ps at SS) |
| 1.2, 1.2 GHz | `serpens_cpb_1200_eco1_bridge` | new layout; flow setup -0.2 ps on the `scan_en` paths, which sign-off times in shift only | **SIGNOFF PASS** with the release bars, 30 checks (lock and record included), clean clone of eefdd20; recording run before it | every own check passes (clock report 335.1 ps, skew 70.0 ps at SS) |
| 2.0 | `serpens_cpb_compact_bridge` | new layout | **SIGNOFF PASS** with the release bars, 30 checks (lock and record included), clean clone of 3f39a78; recording run before it | every own check passes (clock report 324.5 ps, skew 36.9 ps, tree share 249.4 ps at SS) |
| 2.1 | `serpens_cpb_compact_eco2_bridge` | new layout; tree step: five clock buffers resized, mean clock arrival 292.3 to 291.0 ps at SS | **SIGNOFF PASS**, 29 checks, recording run; no run with the release bars | every own check passes (clock report 335.0 ps, skew 44.8 ps, tree share 260.1 ps at SS) |
| 3.0 | `serpens_cpb_compact_lp_bridge` | new layout; tree step: one buffer of the latest gated branch resized | **SIGNOFF PASS** on the layout after the tree step, recording run; a run with the release bars in a clean clone of e5ec42e passed 29 checks but stood where the locked files could not be found, so its lock check was not applicable | every own check passes (clock report 334.3 ps, skew 60.1 ps, tree share 263.8 ps at SS) |

A product is signed off when its recording run has passed and then a run
with the release bars, from a clean clone with an empty `build/` (`make
signoff ... SIGNOFF_FLAGS=--release`), has ended SIGNOFF PASS with the lock
check applied. By that measure releases 1.0, 1.2 (both grades) and 2.0 are signed off, and releases 1.1, 2.1 and 3.0 are not yet. The runs with the release bars rebuilt each
layout from RTL to the recording run's final DEF byte for byte, and every
own check passed after them (run record Register bridge mend in releases
1.0 to 3.0, section Runs with the release bars).

The figures below come from the recording runs (`make signoff ...
SIGNOFF_FLAGS=--record`): releases 1.0 and 2.1 at commit ef46bbe after the
clock tree step, release 1.2's with the configurations of commit 9f74565
and its 1.2 GHz product at commit d8bc957 (layouts of commit c5eaa3e,
built at 4 to 8 threads), and releases 1.1, 2.0 and 3.0 at commits
56f922b, 5f819f3 and 5f819f3, on layouts rebuilt from RTL at those
commits (release 3.0's after the clock tree step).

| Target | Limit | 1.0 `serpens_cpb_bridge` | 1.1 `serpens_cpb_1200_bridge` | 1.2 `serpens_cpb_eco1_bridge` | 1.2, 1.2 GHz `serpens_cpb_1200_eco1_bridge` | 2.0 `serpens_cpb_compact_bridge` | 2.1 `serpens_cpb_compact_eco2_bridge` | 3.0 `serpens_cpb_compact_lp_bridge` |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| Setup in func at SS (TT, FF) | no negative slack | 42.8 ps (229.2, 279.4) | 6.2 ps (163.0, 211.5) | 54.2 ps (224.5, 252.6) | 18.2 ps (156.5, 212.8) | 50.1 ps (188.7, 220.3) | 40.9 ps (194.0, 254.5) | 29.3 ps (206.3, 261.2) |
| Hold in func at FF (SS, TT) | no negative slack | 10.5 ps (24.6, 18.4) | 13.5 ps (29.5, 21.4) | 13.4 ps (30.7, 19.8) | 13.1 ps (31.3, 20.0) | 10.4 ps (31.1, 20.3) | 13.5 ps (30.6, 20.6) | 12.6 ps (25.8, 21.1) |
| Setup and hold in shift, worst | no negative slack | 5,599.5 and 10.5 ps | 5,618.6 and 13.5 ps | 5,594.7 and 13.4 ps | 5,589.6 and 13.1 ps | 5,589.9 and 10.4 ps | 5,550.1 and 13.5 ps | 5,555.7 and 12.6 ps |
| Mean clock arrival at the clk registers, SS, TT, FF | within 5 ps of release 1.0's (full size) or 10 ps of release 2.0's (compact) | 284.7, 223.4, 190.7 ps | 283.6, 222.4, 189.9 ps | 282.6, 223.3, 191.9 ps | 281.9, 220.4, 187.8 ps | 281.8, 219.9, 187.2 ps | 291.0, 227.8, 194.3 ps | 280.6, 218.1, 185.2 ps |
| Clock insertion and skew at SS | at most 350 and 80 ps | 342.6 and 58.8 ps | 339.6 and 62.8 ps | 328.9 and 40.0 ps | 335.1 and 70.0 ps | 324.5 and 36.9 ps | 335.0 and 44.8 ps | 334.3 and 60.1 ps |
| Power on the workload at TT (SRAMs, estimate) | release 3.0: at most 92.0 mW | 106.8 mW (83.2) | 114.5 mW (88.6) | 107.1 mW (83.2) | 113.9 mW (88.7) | 107.6 mW (83.3) | 107.6 mW (83.2) | 88.4 mW (63.9) |
| Static IR drop, worst rail (estimate) | at most 3% (full size), 1.39% (compact) | 1.39% | 1.02% | 1.39% | 1.02% | 0.99% | 0.99% | 0.79% |
| Cells, synthesized and placed | the limits' 100,000 (compact), 1.5 times the plan | 97,968 and 137,509 | 99,125 and 144,754 | 98,050 and 137,084 | 98,093 and 142,073 | 98,867 and 144,252 | 98,599 and 144,893 | 99,640 and 143,650 |
| Coverage, lines and branches | 90% | 99.8% and 99.1% | 99.8% and 99.1% | 99.8% and 99.1% | 99.8% and 99.1% | 99.8% and 99.1% | 99.8% and 99.1% | 99.8% and 99.1% |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | 28 of 30 and 20 of 20 |
| Throughput | at most 48 cycles a cluster | 48.00 | 48.00 | 48.00 | 48.00 | 48.00 | 48.00 | 48.00 |
| Planted faults | each fails the bench | 4 of 4 (the bridge's) | 4 of 4 (the bridge's) | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 |
| SLVT share, utilization | at most 35%; the outline's ceiling | 8.45%, 47.6% | 10.28%, 48.2% | 10.23%, 47.4% | 10.67%, 47.8% | 10.48%, 60.2% | 9.46%, 60.4% | 7.26%, 60.2% |

<img src="doc/images/final_eco1_bridge.png" width="400" alt="final layout of serpens_cpb_eco1_bridge"> <img src="doc/images/final_1200_bridge.png" width="400" alt="final layout of serpens_cpb_1200_bridge with the ECO's cells marked"> <img src="doc/images/final_compact_lp_bridge.png" width="361" alt="final layout of serpens_cpb_compact_lp_bridge">

The final layouts of release 1.2's mended product (left, `make picture
MEND=eco1,bridge`), of release 1.1's ECO with its new cells ringed at the southwest corner (middle,
`make eco-picture GRADE=1200 ECO=bridge`) and of release 3.0's before the
clock tree step (right), at release 1.0's scale.

Open:

* Releases 1.1, 2.1 and 3.0 have passing recording runs but no counted run
  with the release bars, so their mended products are not signed off. Each
  run takes about 40 minutes of sign-off and a rebuild of 5 to 10 minutes,
  one at a time.
* Release 3.0's run with the release bars was made in a clean clone that
  stood where sign-off finds no locked files, so its lock check was not
  applicable. Its verdict, its record check and its final DEF (equal to the
  recording run's) stand, but the run has to be made again beside the
  locked files.
* Release 1.1's ECO is checked for equivalence by sign-off's equiv and rtl
  checks only. The own equivalence recipe, run by hand on the ECO's final
  netlist against the patched RTL, ended undecided at `csr_rdata`, which is
  no pass (run record Register bridge mend in releases 1.0 to 3.0, section
  Release 1.1 as an ECO). `make equiv` serves a release's placed layout
  only.
* Release 1.1's new layout (`GRADE=1200 MEND=bridge`, mean arrival 291.3 ps
  at SS) is no longer built: make refuses that call, since the ECO is built
  in the same folder.
* `REVISION` keeps its release's value in each mended product (0x00000201
  in release 2.1's, 0x00000300 in release 3.0's), so software cannot tell a
  mended product from its release.
* The mended layout of release 1.2 at 1.2 GHz reports negative setup in
  the flow on `scan_en` paths, which the flow times at the clk period;
  sign-off times them in shift only, and passed on the second.
* Release 2.1's mean arrival lies 0.5 ps inside its window at SS.
* The documents call sign-off's `clock_arrival_clk_*` figure the arrival
  at the port registers; sign-off's helper averages it over every register
  of `clk`, midway between early and late.
* Mutant survivors 20 and 109 (17 and 20 on release 3.0's product) stay,
  as in the releases' own runs (run record Mutants).

### Release 3.0, serpens_cpb_compact_lp: signed off

Release 3.0 (commit 1541b0a) is `serpens_cpb_compact_lp`. It is **signed off**:
from a clean clone of 1541b0a with an empty `build/`, `make signoff
OUTLINE=compact VARIANT=lp THREADS=8 SIGNOFF_FLAGS=--release` built the layout
from RTL to the recording run's final DEF byte for byte (sha256
08406a79...), ended with `SIGNOFF PASS serpens_cpb_compact_lp: 30 passed`
(lock, faults and record among them; frozen, antenna, rebuilt and levels not
applicable), passed every own check and exited 0 in 1 hour 50 minutes (6,577
s). `signoff/pending` holds no row. The six released final DEFs, rebuilt in a
clean clone of 1d37360 (no input of a released stage changed after it), hash
as released.

The figures in the table come from the recording run (`make signoff
OUTLINE=compact VARIANT=lp THREADS=8 SIGNOFF_FLAGS=--record` in the working
checkout at commit 40b4165, on the layout of commit 1d37360, final DEF sha256
08406a79...; it ended `SIGNOFF PASS serpens_cpb_compact_lp: 29 passed`), from
the own checks on the same layout, and from the runs named in the table.
`runs/compact_lp_baseline.rst` takes release 2.0's power apart and ranks the
measures; `runs/compact_lp.rst` describes the layouts and the runs.

Open:

* A local `.ci/run` took 1,203 s, 3 s over the 20 minutes aimed at, beside
  the recording sign-off and two power runs. CI runs release 3.0's flow
  through placement, equivalence and early check, and release 2.0's left it.
* Of the power measures, only the SRAM clock gates were taken. A power
  recovery trial resized nothing and was dropped; gating the 701 flops still
  on the free-running clock (1.06 mW), a smaller tree above the register
  gates and fewer hold buffers on the scan stitches were left for a later
  layout.
* Hold at FF is 9.4 ps, 4.1 ps below release 2.0's.
* Mutant survivors 17, 20 and 110 stay; the run record Mutants argues that
  none changes a port (17 and 110 hold a clock gate open, which only the
  power shows).
* No planted fault loses only the first SRAM access after a long idle, none
  targets the triangle buffer's enable, and no bench run shifts with the
  SRAM gates.
* DRC runs the deck on a sample of windows, LVS traces metal only, and the
  SRAM has a typical-only view, so the paths through it, the power and the
  drop are estimates.

### serpens_cpb_compact_lp, the low-power layout (release 3.0)

| Target | Limit | Measured | Release 2.0 | Release 2.1 | Run |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks (lock, faults and record included), nothing open | SIGNOFF PASS | SIGNOFF PASS | closing run, 1541b0a |
| Power on the workload at TT | at most 92.0 mW | 88.1 mW, 63.9 in the SRAMs (estimate) | 107.2, 83.2 | 107.2, 83.2 | recording run |
| Power by class | reported | clock 5.9, sequential 9.9, combinational 8.4, leakage 1.6 mW | 5.8, 9.9, 8.2, 1.5 | same as 2.0 | recording run |
| Power while clusters stream | reported | 103.4 mW (cycles 17 to 656) | 117.7 | | `make stream-power` |
| Energy of the workload | reported | 78.4 nJ in 889.9 ns | 95.4 | | recording run |
| SRAM clock gates | one gate on each SRAM clock path | 9 of 9; clock runs 0.264 to 0.396 of cycles, equal to the chip enable's duty | none | none | `make check-sram-gates`, recording run |
| Setup in func | no negative slack | 36.3 ps at SS (TT 222.4, FF 264.3) | 21.8 (203.2, 266.1) | 21.8 (203.2, 266.1) | recording run |
| Hold in func | no negative slack | 9.4 ps at FF (SS 27.6, TT 16.0) | 13.5 (27.8, 20.0) | 13.5 (27.8, 20.0) | recording run |
| Setup and hold in shift | no negative slack | 5,622.1 and 9.4 ps at worst | 5,553.8 and 13.5 | 5,553.8 and 13.5 | recording run |
| Clock gating checks | no negative slack | pass at SS, TT and FF (in the slack check) | pass | pass | recording run |
| Issue path gate enables at SS | reported at placement and after the tree | 94.1 ps at placement, 37.5 after the tree, 95.0 final (`load_a`, worst) | | | `make gate-slack` |
| Clock insertion delay | at most 350 ps | 331.8 ps at SS (TT 257.5, FF 221.1) | 325.4 (253.8, 216.5) | 325.4 (253.8, 216.5) | clock report, own checks |
| Clock skew | at most 80 ps | 39.4 ps at SS (TT 29.7, FF 31.8) | 37.1 (30.9, 29.4) | 37.1 (30.9, 29.4) | clock report, own checks |
| Mean clock arrival at the clk port registers | within 10 ps of 281.5, 219.4, 186.5 ps | 284.8, 222.0 and 188.7 ps | 281.5, 219.4, 186.5 | 281.5, 219.4, 186.5 | recording run, sign-off goals |
| Static IR drop | at most 1.39% a rail | 0.76% VDD, 0.79% VSS (estimate) | 0.95%, 0.99% | 0.95%, 0.99% | recording run |
| SLVT share | at most 35% of cells | 8.49% | 7.58% | 7.58% | Vt check, own checks |
| Cells | the limits' 100,000 | 98,211 synthesized, 141,104 placed | 97,976, 140,901 | same as 2.0 | recording run |
| Utilization | the derivative's ceiling of 65% | 60.0% | 59.7% | 59.7% | floorplan check, own checks |
| Layers | signals on M1 to M7, M8 and M9 for power | M2 to M7 signals, M8 and M9 power only | same | same | recording run, routing check |
| Throughput | at most 48 cycles a cluster | 48.00 | 48.00 | 48.00 | recording run |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 28 of 30 and 19 of 20 | 99.8%, 99.1%; 29 of 30, 19 of 20 | same as 2.0 | recording run |
| Planted faults | each fails the bench | 3 of 3 (bank clock enable missing the fill write, the coder read, the gather read) | 3 of 3 | 3 of 3 | recording run |
| Scan chains | every chain shifts | all 64 (24,675 flops) | all 64 | all 64 | scan shift, own checks |
| Reset | no control output unknown after reset | pass on the patched RTL and its synthesis | pass | pass | reset check, own checks |
| Crossings | every crossing with its scheme | pass | pass | pass | recording run |
| Pins | every pin where release 2.0's pin order puts it | 1,245 of 1,245 | 1,245 of 1,245 | same | floorplan check, own checks |
| Abstract | equal to release 2.0's LEF | equal (1,247 pins, 1,267 shapes, 50 M8/M9 obstructions) | | equal | `compare-lef`, own checks |
| Released final DEFs | hash as released | all six equal (c9f26bbb..., 22c5238e..., c62040c5..., 5bc443d5..., d3360055..., a838c518...) | | | clean clone of 1d37360 |
| Hand-off views against the layout | | no miss, models within 0.3 ps | within 0.5 ps | within 0.2 ps | `make compare-views OUTLINE=compact VARIANT=lp` |

## Release 2.1


Release 2.1 (commit 8cb1975) is `serpens_cpb_compact_eco2`. It is **signed
off**: from a clean clone of 8cb1975 with an empty `build/`, `make signoff
OUTLINE=compact ECO=eco2 THREADS=8 SIGNOFF_FLAGS=--release` rebuilt release
2.0's final DEF byte for byte (sha256 d3360055...), applied the ECO (final
DEF sha256 a838c518..., the recording run's), ended with `SIGNOFF PASS
serpens_cpb_compact_eco2: 31 passed` (frozen, equivalence, crossings, lock,
faults and record among them; antenna, rebuilt and levels not applicable),
passed every own check and exited 0 in 1 hour 31 minutes (5,431 s).
`signoff/pending` holds no row. At the release commit the four other
released final DEFs, rebuilt in a clean clone, still hash as released
(c9f26bbb..., 22c5238e..., c62040c5..., 5bc443d5...).

The figures in the table come from the recording run (`make signoff
OUTLINE=compact ECO=eco2 THREADS=8 SIGNOFF_FLAGS=--record` on the layout of
commit fb73ff2 in the working checkout, the same final DEF; it ended
`SIGNOFF PASS serpens_cpb_compact_eco2: 30 passed`), from the own checks on
the same layout, and from the closing run. `runs/eco2.rst` describes the
change, the spares, the routing and the runs.

Open:

* DRC runs the deck on a sample of windows (125 of 621), and does not judge
  the markers in the rules that stock blocks break too. LVS traces the GDS's
  metal and vias to the cells' pins, since the kit has no LVS deck.
* The SRAM has a typical-only timing view, so every path through an SRAM,
  the power figures and the IR drops are estimates.
* Throughput meets its limit with no margin: 48.00 cycles a cluster.
* Mutant survivors 20 and 108 stay; the run record Mutants argues that
  neither changes a port.
* CI runs release 2.1's lock, design and bench, but not its layout: the ECO
  starts from release 2.0's final layout, which CI does not build.

### serpens_cpb_compact_eco2, REVISION in metal only (release 2.1)

| Target | Limit | Measured | Release 2.0 | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 checks (frozen, lock, faults and record included), nothing open | SIGNOFF PASS | closing run, 8cb1975 |
| Start DEF | release 2.0's | sha256 d3360055..., byte for byte | | closing run, start check |
| Frozen | 0 cells added, removed, moved or resized; ports, pins, pin order, outline, clock tree, placement, base layers, V4 to M9 | 0, 0, 0, 0; 17 of 17 items; 14 nets routed again | | recording run |
| Layers changed (masks) | M6 and above as released | V1, M2, V2, M3, V3, M4; no route above M4 | | `scripts/compare_routes.py` |
| Spares | used and left reported | 7 used (1 NAND2, 3 NOR2, 3 INV, listed below), 1,839 left | 1,846 free | cone step, spare list |
| Setup in func | no negative slack | 21.8 ps at SS (TT 203.2, FF 266.1) | 21.8 (203.2, 266.1) | recording run |
| Hold in func | no negative slack | 13.5 ps at FF (SS 27.8, TT 20.0) | 13.5 (27.8, 20.0) | recording run |
| Setup and hold in shift | no negative slack | 5,553.8 and 13.5 ps at worst | 5,553.8 and 13.5 | recording run |
| Clock gating checks | no negative slack | pass at SS, TT and FF (in the slack check) | pass | recording run |
| New read path at SS | within its 889 ps bound | 227.7 ps of slack (TT 426.1, FF 538.8) | | `make spare-paths`, sign-off's parasitics |
| Clock insertion delay | at most 350 ps | 325.4 ps at SS (TT 253.8, FF 216.5) | 325.4 (253.8, 216.5) | clock report, own checks |
| Clock skew | at most 80 ps | 37.1 ps at SS (TT 30.9, FF 29.4) | 37.1 (30.9, 29.4) | clock report, own checks |
| Mean clock arrival at the clk port registers | within 5 ps of 281.5, 219.4, 186.5 ps | 281.5, 219.4 and 186.5 ps | 281.5, 219.4, 186.5 | recording run, sign-off goals |
| Static IR drop | at most 1.39% a rail | 0.95% VDD, 0.99% VSS (estimate) | 0.95%, 0.99% | recording run |
| SLVT share | at most 35% of cells | 7.58% | 7.58% | Vt check, own checks |
| Layers | signals on M1 to M7, M8 and M9 for power | M2 to M7 signals, M8 and M9 power only | same | recording run, routing check |
| Throughput | at most 48 cycles a cluster | 48.00 | 48.00 | recording run |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | same | recording run |
| Planted faults | each fails the bench | 3 of 3 (wrong bit, decode that ignores bit 12, write that changes the value) | | recording run |
| Scan chains | every chain shifts | all 64 shift on the ECO's netlist | all 64 | scan shift, own checks |
| Reset | no control output unknown after reset | pass on the patched RTL and its synthesis | pass | reset check, own checks |
| Crossings | every crossing with its scheme | pass on the ECO's netlist (`hold_data` qualified, 32 crossings) | pass | recording run |
| Pins | every pin where release 2.0's pin order puts it | 1,245 of 1,245 (`flow/pin_order_compact.tsv`) | 1,245 of 1,245 | floorplan check, own checks |
| Abstract | equal to release 2.0's LEF | equal | | `compare-lef`, own checks |
| Power on the workload at TT | | 107.2 mW, 83.2 in the SRAMs (estimate) | 107.2, 83.2 | recording run |
| Hand-off views against the layout | | no miss, models within 0.2 ps | within 0.5 ps | `make compare-views OUTLINE=compact ECO=eco2` |

The seven spares are `spare_0_0_0` (NAND2), `spare_0_0_2` and `spare_0_0_3`
(NOR2), `spare_0_0_4` and `spare_0_0_5` (INV), `spare_1_0_2` (NOR2) and
`spare_1_0_5` (INV). Left: 299 NAND2, 297 NOR2, 297 INV, 300 BUF, 150 each of
AOI21, OAI21 and AO22, 46 flops and 150 tie cells. The decode enters each bit
at the read data input of `hold_data`'s load-enable mux (AO32 pin A1), behind
the enable.

## Release 2.0

Release 2.0 (commit d1a206b) is the compact derivative `serpens_cpb_compact`.
It is **signed off**: from a clean clone of d1a206b with an empty `build/`,
`make signoff OUTLINE=compact THREADS=8 SIGNOFF_FLAGS=--release` rebuilt
the derivative to GDS (final DEF sha256 d3360055..., the recording run's),
ended with `SIGNOFF PASS serpens_cpb_compact: 30 passed` (lock, faults and
record among them; frozen, antenna, rebuilt and levels not applicable),
passed every own check and exited 0 in 1 hour 24 minutes. `signoff/pending`
holds no row. At the release commit the four released final DEFs, rebuilt
in a clean clone, still hash as released (c9f26bbb..., 22c5238e...,
c62040c5..., 5bc443d5...).

The figures in the table come from the recording run (`signoff --record` of
every check on the final layout of commit 79a034f in a clean clone, final
DEF sha256 d3360055...; that run ended `SIGNOFF PASS serpens_cpb_compact: 28
passed`), from the own checks on the same layout, and from the closing run.
Commits after 79a034f change comments, checks and documents only; the
closing run rebuilt the layout from a clean clone. `runs/compact.rst`
describes the floorplan, the two layouts and the closing run.

Open:

* DRC runs the deck on a sample of windows, and does not judge the markers
  in the rules that stock blocks break too. LVS traces the GDS's metal and
  vias to the cells' pins, since the kit has no LVS deck.
* The SRAM has a typical-only timing view, so every path through an SRAM,
  the power figures and the IR drops are estimates.
* Throughput meets its limit with no margin: 48.00 cycles a cluster.
* The gate-enable budget takes 54 ps of lag from the first compact layout;
  the final layout's own clock report gives 43.7 to 45.2 ps, so the budget
  is about 9 ps tighter than needed, and was not iterated again.
* CI no longer runs release 1.0's placement, equivalence and early check
  (it runs the derivative's instead, to stay within 20 minutes); release
  1.0's final DEF is rebuilt and compared by hash after each change to a
  shared script instead.


### serpens_cpb_compact, 1.125 GHz in 80% of the area (release 2.0)

| Target | Limit | Measured | Release 1.0 | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks (lock, faults and record included), nothing open | SIGNOFF PASS | closing run, d1a206b |
| Die | at most 59,500 um2, aspect 1.0 to 1.2 | 226.800 x 262.170 um, 59,460 um2, aspect 1.156 | 251.208 x 296.190 um, 74,405 um2 | recording run, outline check |
| Area against release 1.0 | at most 80% | 79.9% of the die, 79.8% of the core (58,409 against 73,228 um2) | | recording run |
| Utilization | the derivative's ceiling of 65% | 59.7% final (cells, spares and SRAMs) | 47.6% | recording run, floorplan check |
| Throughput | at most 48 cycles a cluster | 48.00 | 48.00 | recording run |
| Setup in func | no negative slack | 21.8 ps at SS (TT 203.2, FF 266.1) | 35.8 (215.6, 234.9) | recording run |
| Hold in func | no negative slack | 13.5 ps at FF (SS 27.8, TT 20.0) | 11.0 (26.4, 18.8) | recording run |
| Setup and hold in shift | no negative slack | 5,553.8 and 13.5 ps at worst | 5,625.7 and 11.0 | recording run |
| Clock gating checks | no negative slack | pass at SS, TT and FF (in the slack check) | pass | recording run |
| Counter gate enables at SS | reported at placement and after the tree | 371.7 ps at placement (317.7 less the 54 ps lag), 367.7 ps after the tree | | `make place`, `make cts OUTLINE=compact` |
| Clock insertion delay | at most 350 ps | 325.4 ps at SS (TT 253.8, FF 216.5) | 341.9 (262.6, 223.0) | clock report, own checks |
| Clock skew | at most 80 ps | 37.1 ps at SS (TT 30.9, FF 29.4) | 52.8 (38.8, 34.5) | clock report, own checks |
| Insertion split at SS | trunk 85, tree 265 ps | 75.3 and 250.1 ps | 80.1 and 261.8 | clock report, own checks |
| Mean clock arrival at the clk port registers | reported for integration | 281.5, 219.4 and 186.5 ps at SS, TT, FF | 283.3, 222.5, 190.3 | recording run |
| Static IR drop | at most 1.39% a rail | 0.95% VDD, 0.99% VSS (estimate) | 1.28% VDD, 1.39% VSS (against 3%) | recording run |
| SLVT share | at most 35% of cells | 7.58% | 9.16% | Vt check, own checks |
| Layers | signals on M1 to M7, M8 and M9 for power | M2 to M7 signals, M8 and M9 power only | same | recording run, routing check |
| Pins | every pin where its pin order puts it | 1,245 of 1,245 (`flow/pin_order_compact.tsv`) | 1,245 of 1,245 | floorplan check, own checks |
| Power on the workload at TT | | 107.2 mW, 83.2 in the SRAMs (estimate) | 106.9, 83.2 | recording run |
| Cells | the limits' planned size 100,000 | 97,976 synthesized, 140,901 placed (1,846 of them spare) | 97,836, 138,982 | recording run |
| Cell area | | 20,665.6 um2 of standard cells | 20,618.2 | recording run |
| Spare cells | about 1% of the cell area | 150 groups, 1,846 cells, 46 flops, 166.5 um2 (0.91%) | none | placement, spare list |
| Scan chains | every chain shifts | all 64 shift (24,673 flops; spare flops off the chains) | all 64 | scan shift, own checks |
| Reset | no control output unknown after reset | pass on the patched RTL and its synthesis | pass | reset check, own checks |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | 99.8%, 99.1%; 29 of 30, 19 of 20 | recording run |
| Planted faults | each fails the bench | 3 of 3 (the ECO 1 mutants) | | recording run |
| Hand-off views against the layout | | pins exact, models within 0.5 ps | within 0.3 ps | `make compare-views OUTLINE=compact` |


## Release 1.2

Release 1.2 makes the six performance counters stop at 0xFFFFFFFF instead of
wrapping. It is ECO 1, a scripted stage on the signed-off layout of each
grade (`serpens_cpb_eco1` and `serpens_cpb_1200_eco1`), with the RTL and
bench changes as patches in `eco/eco1/`. Its pictures are
`doc/images/final_eco1.png` and `doc/images/final_1200_eco1.png` (`make
eco-picture ECO=eco1`, and with `GRADE=1200`), with a yellow ring on each
cell that the ECO added.

Release 1.2 (commit e27b356; the 1.125 GHz closing run was at 19517cf, which differs only in the grade's recorded rows and the design review) is ECO 1 on both products.

Both products are **signed off** at release 1.2. From clean clones with an
empty `build/` (`runs/closing_run_1_2.rst`):

* `make signoff ECO=eco1 THREADS=8 SIGNOFF_FLAGS=--release` (commit 19517cf)
  rebuilt release 1.0's final DEF byte for byte (sha256 c9f26bbb0673...),
  applied the ECO (final DEF sha256 c62040c53f7c...), ended with
  `SIGNOFF PASS serpens_cpb_eco1: 30 passed` with the frozen, equivalence,
  rtl, faults and record checks among them, passed every own check and
  exited 0.
* `make signoff ECO=eco1 GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release`
  (commit e27b356) rebuilt release 1.1's final DEF byte for byte (sha256
  22c5238e9a48...), applied the ECO (final DEF sha256 5bc443d53074...),
  ended with `SIGNOFF PASS serpens_cpb_1200_eco1: 30 passed`, passed every
  own check, the abstract comparison with release 1.0's included, and
  exited 0.

`signoff/pending` holds no row, and `signoff lock` passed in the working
checkout and on the grade's closing clone with the locked folder given.

The figures come from each ECO's recording runs at commits 19517cf and
e27b356 (`signoff --record` over every check that gives a figure, then the
bench), on the same final DEFs as the closing runs, and from the closing
runs' own checks. `runs/eco1.rst` describes the ECO and
`runs/closing_run_1_2.rst` the closing runs.

Open:

* Lock had nothing to compare in the clean clones' release runs, which
  stand outside the folder of the locked limits (as in release 1.1).
* DRC ran the deck on 156 of the die's 780 windows, and does not judge the
  markers in the rules that stock blocks break too. LVS traces the GDS's
  metal and vias to the cells' pins, since the kit has no LVS deck.
* The SRAM has a typical-only timing view, so every path through an SRAM,
  the power figures and the IR drops are estimates.
* Throughput meets its limit with no margin: 48.00 cycles a cluster.
* The grade's setup slack at SS stays 6.2 ps. The 1.125 GHz block's worst
  path, the counters' ripple increment, lost 5.0 ps to the detect's extra
  pin on each count bit (35.8 to 30.8 ps).
* The grid generator leaves out 30 M5 to M6 VSS vias at `u_vb2` and `u_vb6`,
  because the SRAM grid's M5 straps overlap the M6 strap by 41 nm only, too
  little for a legal cut; the ECO leaves the grid as released
  (`runs/sram_grid_vias.rst`).

Releases 1.0 and 1.1 stay as they are and stay buildable: without `ECO`,
`make signoff` and `make signoff GRADE=1200` rebuild their final DEFs byte
for byte (sha256 c9f26bbb0673... and 22c5238e9a48..., checked again at the
start of each ECO run). Their RTL, scripts and sign-off configurations are
unchanged; `rtl/` is release 1.0's RTL, and release 1.2's is the patched copy
that `make eco-sources ECO=eco1` writes to `build/eco1/src/`.

### serpens_cpb_eco1, 1.125 GHz (release 1.2)

| Target | Limit | Measured | Release 1.0 | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks (faults and record included), nothing open | SIGNOFF PASS | closing run, 19517cf |
| Start DEF | release 1.0's | sha256 c9f26bbb..., byte for byte | | closing run, 19517cf |
| ECO size | | 110 cells added, 12 removed, 0 resized, 0 moved, 336 nets routed again | | `make gds ECO=eco1`, afc0b57 |
| Frozen | ports, pins, pin order, outline, clock tree, placement | 7 of 7 items, the 12 removed cells excepted | | closing run, 19517cf |
| Throughput | at most 48 cycles a cluster | 48.00 | 48.00 | recording run |
| Setup in func | no negative slack | 30.8 ps at SS (TT 214.9, FF 234.9) | 35.8 (215.6, 234.9) | recording run, 19517cf |
| Hold in func | no negative slack | 10.5 ps at FF (SS 26.5, TT 18.8) | 11.0 (26.4, 18.8) | recording run, 19517cf |
| Setup and hold in shift | no negative slack | 5,625.8 and 10.5 ps at worst | 5,625.7 and 11.0 | recording run, 19517cf |
| Counter gate enables at SS | no negative slack | 445.7 ps at worst, router's extraction | 265.3 | `make gds ECO=eco1` |
| Clock insertion delay | at most 350 ps | 341.9 ps at SS (TT 262.6, FF 222.9) | 341.9 (262.6, 223.0) | clock report, afc0b57 |
| Clock skew | at most 80 ps | 52.8 ps at SS (TT 38.8, FF 34.8) | 52.8 (38.8, 34.5) | clock report, afc0b57 |
| Mean clock arrival at the clk port registers | within 5 ps of 283.3, 222.5, 190.3 ps | 283.2, 222.4 and 190.2 ps | 283.3, 222.5, 190.3 | recording run, sign-off goals |
| Static IR drop | at most 3% a rail | 1.28% VDD, 1.39% VSS (estimate) | 1.28% VDD, 1.39% VSS | closing run, 19517cf |
| Power on the workload at TT | | 106.9 mW, 83.2 in the SRAMs (estimate) | 106.9 | recording run, 19517cf |
| SLVT share | at most 35% of cells | 9.17% | 9.16% | Vt check, afc0b57 |
| Cells | | 98,862 synthesized, 139,080 placed | 97,836, 138,982 | recording run, 19517cf |
| Abstract and pins | release 1.0's LEF, every pin where `flow/pin_order.tsv` puts it | equal (1,247 pins, 1,271 shapes, 58 M8 and M9 obstructions); 1,245 of 1,245 pins in order | | closing run, own checks |
| Scan chains | every chain shifts | all 64 shift | all 64 | scan shift, afc0b57 |
| Reset | no control output unknown after reset | pass on the patched RTL and its synthesis | pass | reset check, afc0b57 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | 99.8%, 99.1%; 29 of 30, 19 of 20 | closing run, 19517cf |

### serpens_cpb_1200_eco1, 1.2 GHz (release 1.2)

| Target | Limit | Measured | Release 1.1 | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks (faults and record included), nothing open | SIGNOFF PASS | closing run, e27b356 |
| Start DEF | release 1.1's | sha256 22c5238e..., byte for byte | | closing run, e27b356 |
| ECO size | | 108 cells added, 9 removed, 0 resized, 0 moved, 336 nets routed again | | `make gds ECO=eco1 GRADE=1200`, afc0b57 |
| Frozen | ports, pins, pin order, outline, clock tree, placement | 7 of 7 items, the 9 removed cells excepted | | closing run, e27b356 |
| Throughput | at most 48 cycles a cluster | 48.00 | 48.00 | recording run |
| Setup in func | no negative slack | 6.2 ps at SS (TT 163.1, FF 211.5) | 6.2 (163.0, 211.5) | recording run, e27b356 |
| Hold in func | no negative slack | 13.3 ps at FF (SS 29.5, TT 21.4) | 13.5 (29.5, 21.4) | recording run, e27b356 |
| Setup and hold in shift | no negative slack | 5,617.9 and 13.3 ps at worst | 5,618.6 and 13.5 | recording run, e27b356 |
| Counter gate enables at SS | no negative slack | 370.6 ps at worst, router's extraction | 181.7 | `make gds ECO=eco1 GRADE=1200` |
| Clock insertion delay | at most 350 ps | 339.6 ps at SS (TT 262.7, FF 225.7) | 339.6 (262.7, 225.7) | closing run, clock report |
| Clock skew | at most 80 ps | 62.5 ps at SS (TT 41.4, FF 34.2) | 62.8 (41.6, 34.4) | closing run, clock report |
| Mean clock arrival at the clk port registers | within 5 ps of 283.3, 222.5, 190.3 ps | 283.6, 222.4 and 189.9 ps | 283.6, 222.4, 189.9 | recording run, sign-off goals |
| Static IR drop | at most 1.39% a rail | 0.95% VDD, 1.02% VSS (estimate) | 0.95% VDD, 1.02% VSS | closing run, e27b356 |
| Power on the workload at TT, 1.2 GHz | | 114.5 mW, 88.6 in the SRAMs (estimate) | 114.5 | recording run, e27b356 |
| SLVT share | at most 35% of cells | 10.28% | 10.28% | closing run, Vt check |
| Cells | | 98,019 synthesized, 144,850 placed | 98,412, 144,751 | recording run, e27b356 |
| Abstract and pins | release 1.0's LEF, every pin where `flow/pin_order.tsv` puts it | equal (1,247 pins, 1,271 shapes, 58 M8 and M9 obstructions); 1,245 of 1,245 pins in order | | closing run, own checks |
| Scan chains | every chain shifts | all 64 shift | all 64 | closing run, scan shift |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | 99.8%, 99.1%; 29 of 30, 19 of 20 | closing run, e27b356 |

## Releases 1.0 and 1.1

Release 1.0 (commit 6f48eaa) is the 1.125 GHz block `serpens_cpb`, and
release 1.1 (commit b54dd79) adds the 1.2 GHz grade `serpens_cpb_1200`.
Both were signed off: each grade passed its whole sign-off with the release
bars at commit b54dd79 (`runs/closing_run_1_1.rst`). Their pictures are
`doc/images/final.png` and `doc/images/final_1200.png` (`make picture`, and
with `GRADE=1200`). The grade closed without an RTL change: its synthesis at
833 ps, the layout's own repair, M7 supply straps at half the pitch and an
ECO step that brings the port registers' clock arrival back to release
1.0's (`runs/grade_1200_paths.rst`, `runs/grade_1200_closure.rst`). The
outline is a fixed figure of the flow: core 249.048 x 294.030 um, die
251.208 x 296.190 um.

### serpens_cpb, 1.125 GHz (release 1.0)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 28 checks, nothing open | closing run of 1.1, b54dd79 |
| Final DEF | release 1.0's | sha256 c9f26bbb..., byte for byte | closing runs of 1.1, 970ecae and b54dd79 |
| Throughput at four lanes | at most 48 cycles a cluster | 48.00 | closing run of 1.1, 970ecae |
| Setup in func, routed | no negative slack | 35.8 ps at SS (TT 215.6, FF 234.9) | closing run of 1.1, 970ecae |
| Hold in func, routed | no negative slack | 11.0 ps at FF (SS 26.4, TT 18.8) | closing run of 1.1, 970ecae |
| Setup and hold in shift | no negative slack | 5,625.7 and 11.0 ps at worst | closing run of 1.1, 970ecae |
| Clock insertion delay | at most 350 ps | 341.9 ps at SS (TT 262.6, FF 223.0) | closing run of 1.1, clock report |
| Clock skew | at most 80 ps | 52.8 ps at SS (TT 38.8, FF 34.5) | closing run of 1.1, clock report |
| Insertion split at SS | trunk 85, tree 265 ps | 80.1 and 261.8 ps | closing run of 1.1, clock report |
| Mean clock arrival at the clk port registers | | 283.3, 222.5 and 190.3 ps at SS, TT, FF | closing run of 1.1, 970ecae |
| Static IR drop | at most 3% a rail | 1.28% VDD, 1.39% VSS (estimate) | closing run of 1.1, 970ecae |
| Power on the workload at TT | | 106.9 mW, 83.2 of them in the SRAMs (estimate) | closing run of 1.1, 970ecae |
| Cells | the limits' planned size 100,000 | 97,836 synthesized, 138,982 placed | closing run of 1.1, 970ecae |
| Outline | 251.208 x 296.190 um, 74,406 um2 at most | 251.208 x 296.190 um, 74,405 um2 | closing run of 1.1, outline check |
| Utilization | | 47.6% final | closing run of 1.1, 970ecae |
| SLVT share | at most 35% of cells | 9.16% | closing run of 1.1, Vt check |
| Pin order | every pin where `flow/pin_order.tsv` puts it | 1,245 of 1,245 | closing run of 1.1, floorplan check |
| Scan chains | at most 500 flops each, every chain shifts | 62 of 391 and one of 343 on clk, 86 on cfg_clk, all 64 shift | closing run of 1.1, scan shift |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | closing run of 1.1, 970ecae |

### serpens_cpb_1200, 1.2 GHz (release 1.1)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 28 checks, record included, nothing open | closing run of 1.1, b54dd79 |
| Final DEF | | sha256 22c5238e..., the recording run's layout | closing run of 1.1, b54dd79 |
| Throughput at four lanes | at most 48 cycles a cluster | 48.00 | recording run, 970ecae |
| Setup in func, routed | no negative slack | 6.2 ps at SS (TT 163.0, FF 211.5) | recording run, 970ecae |
| Hold in func, routed | no negative slack | 13.5 ps at FF (SS 29.5, TT 21.4) | recording run, 970ecae |
| Setup and hold in shift | no negative slack | 5,618.6 and 13.5 ps at worst | recording run, 970ecae |
| Clock insertion delay | at most 350 ps at every corner | 339.6 ps at SS (TT 262.7, FF 225.7) | recording run, 970ecae, clock report |
| Clock skew | at most 80 ps at every corner | 62.8 ps at SS (TT 41.6, FF 34.4) | recording run, 970ecae, clock report |
| Insertion split at SS | trunk 85, tree 265 ps | 79.9 and 259.7 ps | recording run, 970ecae, clock report |
| Mean clock arrival at the clk port registers | within 5 ps of 283.3, 222.5, 190.3 ps | 283.6, 222.4 and 189.9 ps at SS, TT, FF | recording run, 970ecae, sign-off goals |
| Static IR drop | at most 1.39% a rail | 0.95% VDD, 1.02% VSS (estimate) | recording run, 970ecae |
| Power on the workload at TT, 1.2 GHz | | 114.5 mW, 88.6 of them in the SRAMs with 6.4 mW each (estimate) | recording run, 970ecae |
| Cells | the limits' planned size 100,000 | 98,412 synthesized, 144,751 placed | recording run, 970ecae |
| Outline, pins, M8 and M9 | release 1.0's | equal: outline check, floorplan check, abstract comparison | recording run, 970ecae, own checks |
| Utilization | | 48.2% final | recording run, 970ecae |
| SLVT share | at most 35% of cells | 10.28% | recording run, 970ecae, Vt check |
| Scan chains | at most 500 flops each, every chain shifts | 62 of 391 and one of 344 on clk, 86 on cfg_clk, all 64 shift | recording run, 970ecae, scan shift |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | recording run, 970ecae |
| Hand-off views against the grade | | pins exact, models within 0.4 ps | 61f77dd layout, make compare-views GRADE=1200 |

## Hand-off views

`make views THREADS=8` (part of `make signoff`) writes them to `build/views/`
from the final database, and `make views GRADE=1200 THREADS=8` writes the
grade's under the same names to `build/grade_1200/views/`.
`make views ECO=eco1` (and with `GRADE=1200`) writes release 1.2's to
`build/eco1/views/` (and `build/grade_1200/eco1/views/`), and
`make views OUTLINE=compact` writes release 2.0's to `build/compact/views/`,
with its own pin order and the spare-cell list `serpens_cpb_spare_cells.tsv`
(the derivative's LEF is 2.7 MB).
A mended product writes its views to `views/` in its own folder, or in
its `tree/` folder where it has the clock tree step (`make views
MEND=bridge` to `build/bridge/tree/views/`, `make views GRADE=1200
MEND=eco1,bridge` to `build/grade_1200/eco1_bridge/views/`, and release
1.1's ECO, `make views GRADE=1200 ECO=bridge`, to
`build/grade_1200/bridge/views/`).
`doc/integration.rst` tells how to place, power, clock and test the macro
with them, and what differs for the grade and for release 1.2. Sizes are those of release 1.0;
the grade's LEF is 3.2 MB.

| View | File | Size |
| --- | --- | --- |
| layout, SRAMs as black boxes | `serpens_cpb.gds` | 200 MB |
| abstract | `serpens_cpb.lef` | 3.1 MB |
| netlist without fill and decap | `serpens_cpb.v` | 18.4 MB |
| timing models, one session a corner, no input driver | `serpens_cpb_ss.lib`, `serpens_cpb_ff.lib` | 3.4 and 3.3 MB |
| parasitics | `serpens_cpb_ss.spef`, `serpens_cpb_ff.spef` | 219 MB each |
| constraints of each mode | `serpens_cpb_func.sdc`, `serpens_cpb_shift.sdc` | 0.5 MB each |
| pin order, committed and as placed | `serpens_cpb_pin_order.tsv`, `serpens_cpb.pins` | 1 kB, 56 kB |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the six units and the top, one module a file |
| `tb/` | the top-level testbench and the simulation models of the SRAM and clock gate |
| `model/` | the bit-exact Python reference model |
| `tests/` | the test-case generator and its vectors, the scan and reset benches, bad inputs for the own checks, and the ECO's planted mutants |
| `constraints/` | `func` and `shift` constraints, the flow's copy, and the 1.2 GHz grade's period |
| `flow/` | one Tcl script a layout stage, the shared settings, the 1.2 GHz grade's and the compact derivative's settings, the pin orders and the spare cells |
| `scripts/` | the project's own checks and the GDS merge |
| `signoff/` | the sign-off configuration of each grade, each ECO, the compact derivative and its low-power layout (with the streaming-power windows), the locked limits and the open items |
| `eco/` | the RTL and bench patches of each ECO, of the low-power layout (`eco/lp`), of release 4.0 (`eco/deep`) and of the bridge mend (`eco/bridge`, `eco/bridge_tb`, `eco/bridge_tb_1_0`), applied by make to copies under `build/` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | what names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The tools are named in `tools/README.rst`. Besides them the project needs the
installed `signoff` command, OpenROAD, KLayout, Verilator, Python 3, ImageMagick (for
`make picture` only) and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

```sh
make ci                      # the test command that CI runs (.ci/run)
make place                   # synthesis, floorplan, power grid, placement
make final gds views         # clock tree, routing, ECO, final database, GDS and hand-off views
make signoff THREADS=8       # all of the above, the whole sign-off run and the own checks
make signoff THREADS=8 SIGNOFF_FLAGS=--release   # the same with sign-off's release bars
make own-checks              # scan shift, reset, clock report, Vt mix, outline, floorplan and scan targets
make compare-views           # the hand-off views against the final layout and its timing
make port-paths              # worst slack of the stream ports, from sign-off's parasitics
make picture                 # the README's picture of the final layout
make clock-tree-trial TRIAL=name TRIAL_OPTIONS=...   # a trial clock tree, judged by the clock report
make path-classes STAGE=final   # worst setup slack of each path class at a stage
make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release   # the 1.2 GHz grade, in build/grade_1200
make compare-lef GRADE=1200     # the grade's abstract against release 1.0's in build/views
make signoff ECO=eco1 THREADS=8 SIGNOFF_FLAGS=--release            # release 1.2 of the 1.125 GHz block, in build/eco1
make signoff ECO=eco1 GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release # release 1.2 of the grade, in build/grade_1200/eco1
make eco-picture ECO=eco1       # the ECO's final layout with its new cells marked
make signoff OUTLINE=compact THREADS=8 SIGNOFF_FLAGS=--release     # release 2.0, the compact derivative, in build/compact
make views OUTLINE=compact      # its hand-off views, pin order and spare-cell list
make picture OUTLINE=compact    # its picture, at release 1.0's scale
make signoff OUTLINE=compact ECO=eco2 THREADS=8 SIGNOFF_FLAGS=--release  # release 2.1, in build/compact/eco2
make views OUTLINE=compact ECO=eco2        # its hand-off views, with the used spares marked in the spare list
make eco-picture OUTLINE=compact ECO=eco2  # its picture, with the spare groups that it uses ringed
make spare-paths OUTLINE=compact ECO=eco2  # slack of the paths through the used spares, from sign-off's parasitics
make signoff OUTLINE=compact VARIANT=lp THREADS=8 SIGNOFF_FLAGS=--release  # release 3.0, in build/compact_lp
make views OUTLINE=compact VARIANT=lp        # its hand-off views, pin order and spare-cell list
make picture OUTLINE=compact VARIANT=lp      # its picture
make check-sram-gates OUTLINE=compact VARIANT=lp   # exactly one clock gate on each SRAM clock path
make gate-slack OUTLINE=compact VARIANT=lp STAGE=cts   # the gate enables' slack at a stage
make stream-power OUTLINE=compact VARIANT=lp # power while clusters stream (also without VARIANT, for release 2.0)
make signoff MEND=bridge THREADS=4 SIGNOFF_FLAGS=--release   # release 1.0's mended product, in build/bridge
make signoff GRADE=1200 ECO=bridge THREADS=8 SIGNOFF_FLAGS=--release   # release 1.1's, an ECO, in build/grade_1200/bridge
make eco-picture GRADE=1200 ECO=bridge   # its picture, with the new cells ringed
```

With `OUTLINE=compact VARIANT=lp` make applies `eco/eco1/*.patch`,
`eco/eco2/*.patch` and `eco/lp/*.patch` to copies of the RTL and the bench in
`build/compact_lp/src/`, and runs the whole flow in `build/compact_lp` with
`flow/outline_compact.tcl` and then `flow/variant_lp.tcl` added to the
settings. The latter sets `sram_clock_gates`, with which the tree step
hooks up each SRAM's clock gate instead of its pin. The sign-off level is
`serpens_cpb_compact_lp` (`signoff/serpens_cpb_compact_lp.toml`,
`design_compact_lp.json`), and its own checks compare its abstract with
release 2.0's views, which they build in `build/compact`, and run the SRAM
gate check.

With `OUTLINE=compact ECO=eco2` make builds release 2.0's final layout as
`make OUTLINE=compact` does, from release 2.0's patched sources, and refuses
to go on unless its DEF hashes as released (`flow/eco2_start.sha256`). It
applies `eco/eco1/*.patch` and then `eco/eco2/*.patch` to copies of the RTL
and the bench in `build/compact/eco2/src/`, synthesizes them with both ECOs'
constraints for equivalence, finds the decode terms, the tap and the spares
on the released layout (`flow/eco2_cone.tcl`), wires the spares
(`flow/eco2.tcl`), routes the changed nets on M2 to M4 in a scratch copy in
which every other wire is fixed (`flow/eco2_route.tcl`), splices their
routing into the layout (`scripts/splice_routes.py`) and checks and writes
it (`flow/eco2_finish.tcl`). The sign-off level is
`serpens_cpb_compact_eco2` (`signoff/serpens_cpb_compact_eco2.toml`,
`design_compact_eco2.json`), and its abstract is compared with release
2.0's views in `build/compact/views`.

With `OUTLINE=compact` make applies `eco/eco1/*.patch` to copies of the RTL
and the bench in `build/compact/src/`, synthesizes them with the release's
settings and `constraints/eco1_gate_enable.sdc` (`tools/synth_eco.tcl`), and
runs the whole flow in `build/compact` with `flow/outline_compact.tcl` added
to the settings: its outline, pin order (`flow/pin_order_compact.tsv`), M7
strap pitch, utilization ceiling, gate lag and spare-cell grid. The sign-off
level is `serpens_cpb_compact` (`signoff/serpens_cpb_compact.toml`,
`design_compact.json`). `GRADE` and `OUTLINE` exclude each other, and `VARIANT` needs `OUTLINE`.
Releases 1.0 to 1.2 are built as before, without `OUTLINE`.

With `ECO=eco1` make builds the release's database as ever, applies
`eco/eco1/*.patch` to copies of the RTL and the bench, synthesizes the
patched RTL with the release's settings and `constraints/eco1_gate_enable.sdc`
(`tools/synth_eco.tcl`), lists the changed cones (`flow/eco1_cone.tcl`) and
takes them into a copy of the released database (`flow/eco1.tcl`). The
views, the sign-off level (`serpens_cpb_eco1`, `serpens_cpb_1200_eco1`) and
the own checks then follow the ECO's layout.

With `GRADE=1200 ECO=bridge` make builds release 1.1's final layout the
same way, applies `eco/bridge/*.patch` and `eco/bridge_tb_1_0/*.patch` to
copies of the RTL and the bench in `build/grade_1200/bridge/src/`,
compares the cones of the bridge's four changed pins in the released and
the patched synthesis (`flow/bridge_cone.tcl`) and copies the changed ones
into the released layout (`flow/bridge.tcl`). The sign-off level is
`serpens_cpb_1200_bridge`, the mended product of release 1.1.

Every target takes `GRADE=1200` to work on the 1.2 GHz grade in
`build/grade_1200`, with `design_1200.json`,
`signoff/serpens_cpb_1200.toml`, `constraints/period_1200.sdc` and
`flow/grade_1200.tcl` in place of the 1.125 GHz block's. The grade's own
checks compare its abstract with the one in `build/views`, so the block
without a grade is built first.

The layouts in `runs/` were built with `THREADS=8`, each in about ten
minutes, and the mended products' with 4 to 8 threads. The whole sign-off
run took about 1 hour 20 minutes on eight jobs (`SIGNOFF_JOBS`, 8 by
default) on the releases' machine, and 38 to 41 minutes in the mended
products' latest runs. Run one at a time, since two side by side exceed
the machine's 47 GB.

`make ci` runs these checks, on these levels:

| Level | Checks in CI |
| --- | --- |
| `serpens_cpb` (1.0) | the model's unit tests; sign-off's lock, design, bench, coverage and mutants |
| `serpens_cpb_1200` (1.1) | lock, design |
| `serpens_cpb_eco1` (1.2) | lock, design; the hashes of its patched copies (`make check-released-sources`) |
| `serpens_cpb_1200_eco1` (1.2) | lock, design |
| `serpens_cpb_compact` (2.0) | lock, design; its patched copies compared with ECO 1's (equal, so ECO 1's bench run stands for its bench) |
| `serpens_cpb_compact_eco2` (2.1) | lock, design; the hashes of its patched copies (`make check-released-sources`) |
| `serpens_cpb_compact_lp` (3.0) | lock, design, bench on the patched copies |
| `serpens_cpb_deep` (4.0) | lock, design, bench on the patched copies; the flow through placement with the floorplan and scan check; equivalence of the placed netlist with the patched RTL; the early sign-off run on the placed design |
| the mended products (`_bridge`) | lock and design for each; bench for `serpens_cpb_bridge` and `serpens_cpb_compact_lp_bridge`; the patched copies of the 1.2 GHz grades and of release 2.0's product compared with those that share their sources |
| every level | the self-tests of the own checks |

CI leaves out every layout after placement, and so the layouts of releases
1.0, 1.1, 1.2 and 2.0 and release 2.1's ECO, which starts from release 2.0's
final layout: a layout and its sign-off take over an hour. Release 1.0's
placement, equivalence and early check left CI with release 2.0, release
2.0's with release 3.0 and release 3.0's with release 4.0, to keep it near 20
minutes; the released final DEFs are rebuilt and compared by hash after each
change to a shared script instead. The bench runs of releases 1.2 and 2.1
left CI with release 4.0: `make check-released-sources` compares the hashes
of their patched sources, bench models, cases and configurations with
`tests/released_sources.txt` (72 files, written by `make released-sources`),
so they run only where those could have changed. CI builds no views, so the
self-test of the views comparison is reported as not run there. A local
`.ci/run` on a clean clone of commit eefdd20 with an empty HOME passed in
881 s (beside two sign-off runs with the release bars), with that one part
not run. `make views`
writes the hand-off views to `build/views/`: the GDS, the abstract LEF,
Liberty at SS and FF, the netlist, the SPEF, the SDC of both modes and the
pin order. `doc/integration.rst` tells how to place, power, clock and test
the macro with them. `build/` holds every result and is
never committed. Each stage writes its database and a DEF under
`build/<stage>/`, and reruns only when the content of its inputs changes.
