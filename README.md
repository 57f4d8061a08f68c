# Serpens-CPB

Serpens-CPB is the cluster primitive builder of a GPU ray-tracing unit. It
reads mesh clusters (vertex records and index triplets) from a 512-bit
read-return stream, keeps four of them in nine 64x256 SRAMs, and writes packed
leaf nodes (quantized vertex codes, triangle indices and four-triangle group
boxes) on a 512-bit leaf stream. It is one flat ASAP7 hard macro,
`serpens_cpb`, timed at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C with 5% OCV,
with a 250 MHz register port on its own clock. The block is flat, so its only
sign-off level is the whole design, and that run covers every level.

<img src="doc/images/final.png" width="300" alt="final layout">

The final layout of commit f39367d (`build/final`, `make picture`): the
vertex banks in two columns facing the crossbar, the triangle buffer at the
south end of the center channel, the return stream on the west edge, the
leaf stream on the east, and the register port, clocks and scan ports at the
southwest corner.

## Status

The design is **signed off** at 1.125 GHz. On the layout that commit
f39367d builds, which the flow rebuilds unchanged through 7a7076d, the whole
sign-off run at 7a7076d ended with SIGNOFF PASS: 29 checks passed, in both
modes at every corner, and frozen, antenna, rebuilt, levels and faults had
nothing to judge (a flat block with no partition or frozen view, and no
antenna rules in the kit). A recording run at 5f2a8cf, which wrote
runs/signoff.csv, passed the other 28 with the same figures.
`runs/signoff_pass.rst` has both runs, the slack at each corner and the
bounds of the figures.

What that verdict rests on, and what is still open:

* DRC ran the deck on 156 of the die's 780 windows, a sample that another
  seed redraws, and does not judge 82,132 markers in 14 rules that stock
  blocks break too.
* The SRAM has a typical-only timing view, so every path through an SRAM,
  the power figure and the IR drop are estimates. LVS traces the GDS's metal
  and vias to the cells' pins, since the kit has no LVS deck, and takes the
  SRAMs as their LEF pins. Equivalence and the RTL check compare with
  `scan_en` at 0; the scan chains are checked by the project's scan shift
  simulation.
* One own check misses: the clock tree takes 167.6 ps of its 150 ps share
  of the insertion budget, on the ungated branches that the tree builder
  balances against the gated ones, while insertion (212.5 ps) and skew
  (48.7 ps) meet their limits. `signoff/pending` lists it as `clock_split`;
  `runs/clock_tree_trials.rst` has the trials that did not mend it. The tree
  root also sits near the registers' centroid at (101.4, 117.5) um rather
  than at the core center that the specification draws (`clock_root`).
* Throughput meets its limit with no margin: 48.00 cycles a cluster on the
  workload, against at most 48.

The RTL is frozen at commit 4274580: every later RTL change needs a reason
from a report, a review or a failing test. At the freeze the core is
249.0 x 294.0 um (die 251.2 x 296.2 um) and the final utilization is 47.7%.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | whole run at 7a7076d on the f39367d layout |
| Throughput at four lanes | at most 48 cycles a cluster | 48.00 | bench workload, cb63ab0; sign-off bench at 7a7076d |
| Setup at SS, placed, ideal clocks | no worse than -45 ps | -28.8 ps (TNS -1,443.5 ps) | e47e041, build/place |
| Setup at SS, routed, sign-off timing | no negative slack | 55.8 ps (TT 177.7, FF 239.2) | whole run on f39367d |
| Hold at FF, routed, sign-off timing | no negative slack | 13.7 ps (SS 29.7, TT 19.6) | whole run on f39367d |
| Setup and hold in shift | no negative slack | 5,576.5 and 13.7 ps at worst | whole run on f39367d |
| Clock insertion delay at SS | at most 350 ps | 212.5 ps | f39367d, make clock-report |
| Clock skew at SS | at most 80 ps | 48.7 ps | f39367d, make clock-report |
| Insertion split at SS | trunk 120, tree 150, gate 50 ps | 40.4, 167.6, 27.4 ps (tree over) | f39367d, make clock-report |
| Static IR drop | at most 3% a rail | 1.27% VDD, 1.39% VSS (estimate) | whole run on f39367d |
| Power on the workload | | 107.6 mW with 6 mW a SRAM (estimate) | whole run on f39367d |
| Cells | planned 50,000; the limits' planned size 100,000 | 97,845 synthesized, 139,471 final | f39367d |
| Outline | rectangle, aspect 1.0 to 1.2 | 251.2 x 296.2 um die, aspect 1.18 | f39367d, build/final |
| Utilization | 46% at the start | 47.7% final | f39367d, build/final |
| SLVT share | at most 35% of cells | 8.5% | f39367d, build/final |
| Scan chains | at most 500 flops each, every chain shifts | 63 of at most 391 on clk, 86 on cfg_clk, all 64 shift | f39367d, make scan-shift |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 29 of 30 and 19 of 20 | cb63ab0; sign-off at 7a7076d |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the six units and the top, one module a file |
| `tb/` | the top-level testbench and the simulation models of the SRAM and clock gate |
| `model/` | the bit-exact Python reference model |
| `tests/` | the test-case generator and its vectors, the scan and reset benches, and bad inputs for the own checks |
| `constraints/` | `func` and `shift` constraints, and the flow's copy |
| `flow/` | one Tcl script a layout stage, and the shared settings |
| `scripts/` | the project's own checks and the GDS merge |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | what names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The tools are named in `tools/README.rst`. Besides them the project needs the
installed `signoff` command, OpenROAD, KLayout, Verilator, Python 3, ImageMagick (for
`make picture` only) and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

```sh
make ci              # the test command that CI runs (.ci/run)
make place           # synthesis, floorplan, power grid, placement
make final gds views # clock tree, routing, ECO, final database, GDS and hand-off views
make signoff         # all of the above, the whole sign-off run and the own checks
make own-checks      # scan shift, reset, clock report, Vt mix, outline, floorplan and scan targets
make picture         # the README's picture of the final layout
make clock-tree-trial TRIAL=name TRIAL_OPTIONS=...   # a trial clock tree, judged by the clock report
```

The whole sign-off run takes about 1 hour 25 minutes on eight jobs
(`SIGNOFF_JOBS`, 8 by default).

`make ci` runs the model's unit tests, the sign-off function checks with
coverage and mutants, the flow through placement with its floorplan and scan
check, equivalence of the placed netlist with the RTL, the early sign-off run
on the placed design, and the self-tests of the own checks. `make views`
writes the hand-off views to `build/views/`: abstract LEF, Liberty at SS and
FF, netlist, SPEF, SDC and the pin order. `build/` holds every result and is
never committed. Each stage writes its database and a DEF under
`build/<stage>/`, and reruns only when the content of its inputs changes.
