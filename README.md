# Serpens-CPB

Serpens-CPB is the cluster primitive builder of a GPU ray-tracing unit. It
reads mesh clusters (vertex records and index triplets) from a 512-bit
read-return stream, keeps four of them in nine 64x256 SRAMs, and writes packed
leaf nodes (quantized vertex codes, triangle indices and four-triangle group
boxes) on a 512-bit leaf stream. It is one flat ASAP7 hard macro in two speed
grades built from the same RTL: `serpens_cpb`, timed at 1.125 GHz (889 ps),
and `serpens_cpb_1200`, timed at 1.2 GHz (833 ps), both at SS, 0.63 V, 100 C
with 5% OCV, with a 250 MHz register port on its own clock. The 1.2 GHz grade
is a drop-in for the 1.125 GHz block: same SRAMs, outline, pins, pin order and
M8 and M9 supply straps. The block is flat, so its only sign-off level is the
whole design, and that run covers every level.

<img src="doc/images/final.png" width="300" alt="final layout of serpens_cpb"> <img src="doc/images/final_1200.png" width="300" alt="final layout of serpens_cpb_1200">

The final layouts of `serpens_cpb` (left, release 1.0, first built by commit
1eb87b5) and of `serpens_cpb_1200` (right, release 1.1), from `make picture`
and `make picture GRADE=1200`: the vertex banks in two columns facing the
crossbar, the triangle buffer at the south end of the center channel, the
return stream's pins in bit order on the west edge, the leaf stream's on the
east, and the register port, clocks and scan ports at the southwest corner.

## Status

Release 1.0 (commit 6f48eaa) is the 1.125 GHz block `serpens_cpb`, signed
off, and stays the default build. Release 1.1 (commit b54dd79) adds the
1.2 GHz grade `serpens_cpb_1200` beside it, and is **signed off**: both
grades passed their whole sign-off with the release bars at that commit.

At commit b54dd79, from a clean clone with an empty `build/`
(`runs/closing_run_1_1.rst`):

* `make signoff THREADS=8 SIGNOFF_FLAGS=--release` rebuilt the 1.125 GHz
  block, whose final DEF is release 1.0's byte for byte (sha256
  c9f26bbb0673...), ended with `SIGNOFF PASS serpens_cpb: 28 passed`, passed
  every own check and exited 0.
* `make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release` rebuilt the
  grade (final DEF sha256 22c5238e9a48..., the layout of the recording run
  at commit 970ecae), ended with `SIGNOFF PASS serpens_cpb_1200: 28 passed`,
  the record check comparing all 16 figures with the rows of
  `serpens_cpb_1200` in `runs/signoff.csv`; the own checks, the abstract
  comparison with release 1.0's included, all passed, and it exited 0.

The grade's figures were recorded by its whole sign-off run with `--record`
at commit 970ecae, whose layout is the same DEF; the tables name that run
where a figure comes from it.

Open:

* Lock had nothing to compare in the clean clone's release runs, which
  stand outside the folder of the locked limits; `signoff lock` passed on
  that clone with the folder given, and in the working checkout, at the
  same commit.
* DRC ran the deck on 156 of the die's 780 windows, and does not judge the
  markers in the rules that stock blocks break too. LVS traces the GDS's
  metal and vias to the cells' pins, since the kit has no LVS deck.
* The SRAM has a typical-only timing view, so every path through an SRAM,
  the power figures and the IR drops are estimates.
* One mutant of the seed 2 draw stays open: the inverted reset value of the
  accumulator's open flag shows only from a power-up state that no bench can
  choose (`runs/mutants.rst`).
* Throughput meets its limit with no margin in both grades: 48.00 cycles a
  cluster, against at most 48.
* The grade's setup slack at SS is 6.2 ps. The ECO's measure of the
  port registers' clock arrival followed sign-off's only to about 4 ps
  between layouts; sign-off's goals hold the figure.

The grade closed without an RTL change and with no patch in `eco/`: its
synthesis at 833 ps, the layout's own repair and two grade settings (M7
supply straps at half the pitch for the IR drop, and an ECO step that brings
an early clock tree at the port registers back to release 1.0's arrival)
did it (`runs/grade_1200_paths.rst`, `runs/grade_1200_closure.rst`). The RTL
is frozen at commit 4274580 for both grades, and the outline is a fixed
figure of the flow: core 249.048 x 294.030 um, die 251.208 x 296.190 um.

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
`doc/integration.rst` tells how to place, power, clock and test the macro
with them, and what differs for the grade. Sizes are those of release 1.0;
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
| `tests/` | the test-case generator and its vectors, the scan and reset benches, and bad inputs for the own checks |
| `constraints/` | `func` and `shift` constraints, the flow's copy, and the 1.2 GHz grade's period |
| `flow/` | one Tcl script a layout stage, the shared settings, the 1.2 GHz grade's settings and the pin order |
| `scripts/` | the project's own checks and the GDS merge |
| `signoff/` | the sign-off configuration of each grade, the locked limits and the open items |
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
```

Every target takes `GRADE=1200` to work on the 1.2 GHz grade in
`build/grade_1200`, with `design_1200.json`,
`signoff/serpens_cpb_1200.toml`, `constraints/period_1200.sdc` and
`flow/grade_1200.tcl` in place of the 1.125 GHz block's. The grade's own
checks compare its abstract with the one in `build/views`, so the block
without a grade is built first.

The layouts in `runs/` were built with `THREADS=8`, each in about ten
minutes. The whole sign-off run takes about 1 hour 20 minutes on eight jobs
(`SIGNOFF_JOBS`, 8 by default); run one at a time, since two side by side
exceed the machine's 47 GB.

`make ci` runs the model's unit tests, the sign-off function checks with
coverage and mutants, the grade's lock and design checks, the flow through placement with its floorplan and scan
check, equivalence of the placed netlist with the RTL, the early sign-off run
on the placed design, and the self-tests of the own checks; CI builds no
views, so the self-test of the views comparison is reported as not run
there (a local `.ci/run` on a clean clone of commit 55d267a with an empty
HOME passed in 16 minutes, with that one part not run). `make views`
writes the hand-off views to `build/views/`: the GDS, the abstract LEF,
Liberty at SS and FF, the netlist, the SPEF, the SDC of both modes and the
pin order. `doc/integration.rst` tells how to place, power, clock and test
the macro with them. `build/` holds every result and is
never committed. Each stage writes its database and a DEF under
`build/<stage>/`, and reruns only when the content of its inputs changes.
