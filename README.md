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

The final layout of release 1.0, which commit 1eb87b5 first built (`build/final`, `make picture`):
the vertex banks in two columns facing the crossbar, the triangle buffer at
the south end of the center channel, the return stream's pins in bit order
on the west edge, the leaf stream's on the east, and the register port,
clocks and scan ports at the southwest corner.

## Status

Release 1.0 is commit **6f48eaa**, and the block is **signed off** there at
1.125 GHz. `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, run from a clean
clone of 6f48eaa with an empty `build/`, rebuilt the flow, ended the whole
sign-off run with SIGNOFF PASS under the release bars (28 checks passed,
nothing open) and passed every own check, and exited 0
(`runs/closing_run.rst`). Later commits change only documents and records,
and build the same layout.

Closed in this release: the clock report now times the clock as sign-off
does, and the split of the 350 ps insertion budget follows the tree that is
built (`runs/clock_figures.rst`); the pins follow a committed pin order
(`runs/pin_order.rst`); the hand-off views were compared with the block
(`runs/views.rst`); `signoff/pending` is empty.

What the verdict rests on, and what is open:

* Lock had nothing to compare in the clean clone, which stands outside the
  folder of the locked limits; in the working checkout it passed.
* DRC ran the deck on 156 of the die's 780 windows in each draw (the
  default one and seeds 1 and 2, all clean), and does not judge the 86,775
  to 88,128 markers in 14 or 15 rules that stock blocks break too.
* The SRAM has a typical-only timing view, so every path through an SRAM,
  the power figure and the IR drop are estimates. LVS traces the GDS's metal
  and vias to the cells' pins, since the kit has no LVS deck, and takes the
  SRAMs as their LEF pins. Equivalence and the RTL check compare with
  `scan_en` at 0; the scan chains are checked by the project's scan shift
  simulation.
* One mutant of the seed 2 draw stays open: the inverted reset value of the
  accumulator's open flag shows only from a power-up state that no bench can
  choose (`runs/mutants.rst`).
* Throughput meets its limit with no margin: 48.00 cycles a cluster on the
  workload, against at most 48. Clock insertion at SS is 8.1 ps under its
  350 ps limit, and hold at FF has 11.0 ps.

The RTL is frozen at commit 4274580: every later RTL change needs a reason
from a report, a review or a failing test. The outline is frozen with it:
core 249.0 x 294.0 um, die 251.2 x 296.2 um.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 28 checks, nothing open | closing run, 6f48eaa |
| Throughput at four lanes | at most 48 cycles a cluster | 48.00 | closing run, 6f48eaa |
| Setup at SS, routed, sign-off timing | no negative slack | 35.8 ps (TT 215.6, FF 234.9) | closing run, 6f48eaa |
| Hold at FF, routed, sign-off timing | no negative slack | 11.0 ps (SS 26.4, TT 18.8) | closing run, 6f48eaa |
| Setup and hold in shift | no negative slack | 5,625.7 and 11.0 ps at worst | closing run, 6f48eaa |
| Clock insertion delay | at most 350 ps | 341.9 ps at SS (TT 262.6, FF 223.0) | closing run, 6f48eaa, clock report |
| Clock skew | at most 80 ps | 52.8 ps at SS (TT 38.8, FF 34.5) | closing run, 6f48eaa, clock report |
| Insertion split at SS | trunk 85, tree 265 ps | 80.1 and 261.8 ps | closing run, 6f48eaa, clock report |
| Static IR drop | at most 3% a rail | 1.28% VDD, 1.39% VSS (estimate) | closing run, 6f48eaa |
| Power on the workload at TT | | 106.9 mW, 83.2 of them in the SRAMs with 6 mW each (estimate) | closing run, 6f48eaa |
| Cells | planned 50,000; the limits' planned size 100,000 | 97,836 synthesized, 138,982 placed | closing run, 6f48eaa |
| Outline | the die at RTL freeze, 74,406 um2 at most | 251.208 x 296.190 um, 74,405 um2, aspect 1.18 | closing run, 6f48eaa |
| Utilization | 46% at the start | 47.6% final | closing run, 6f48eaa |
| SLVT share | at most 35% of cells | 9.2% | closing run, 6f48eaa |
| Pin order | every pin where `flow/pin_order.tsv` puts it | 1,245 of 1,245 | closing run, 6f48eaa |
| Scan chains | at most 500 flops each, every chain shifts | 62 of 391 and one of 343 on clk, 86 on cfg_clk, all 64 shift | closing run, 6f48eaa |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.1%; 29 of 30 and 19 of 20 | closing run, 6f48eaa |
| Mutants, seeds 1 and 2 | the same bars | 29 of 30 and 18 of 20; 28 of 30 and 17 of 20 | mutants draws at 6f48eaa's bench |
| Hand-off views against the block | | pins exact, models within 0.3 ps | 1eb87b5 layout, make compare-views |

## Hand-off views

`make views THREADS=8` (part of `make signoff`) writes them to `build/views/`
from the final database. `doc/integration.rst` tells how to place, power,
clock and test the macro with them. Sizes are those of release 1.0.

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
| `tests/` | the test-case generator and its vectors, the scan and reset benches, and bad inputs for the own checks |
| `constraints/` | `func` and `shift` constraints, and the flow's copy |
| `flow/` | one Tcl script a layout stage, the shared settings and the pin order |
| `scripts/` | the project's own checks and the GDS merge |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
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
```

The layouts in `runs/` were built with `THREADS=8`. The whole sign-off run
takes about 1 hour 15 minutes on eight jobs (`SIGNOFF_JOBS`, 8 by default).

`make ci` runs the model's unit tests, the sign-off function checks with
coverage and mutants, the flow through placement with its floorplan and scan
check, equivalence of the placed netlist with the RTL, the early sign-off run
on the placed design, and the self-tests of the own checks. `make views`
writes the hand-off views to `build/views/`: the GDS, the abstract LEF,
Liberty at SS and FF, the netlist, the SPEF, the SDC of both modes and the
pin order. `doc/integration.rst` tells how to place, power, clock and test
the macro with them. `build/` holds every result and is
never committed. Each stage writes its database and a DEF under
`build/<stage>/`, and reruns only when the content of its inputs changes.
