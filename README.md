# Serpens-CPB

Serpens-CPB is the cluster primitive builder of a GPU ray-tracing unit. It
reads mesh clusters (vertex records and index triplets) from a 512-bit
read-return stream, keeps four of them in nine 64x256 SRAMs, and writes packed
leaf nodes (quantized vertex codes, triangle indices and four-triangle group
boxes) on a 512-bit leaf stream. It is one flat ASAP7 hard macro,
`serpens_cpb`, timed at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C with 5% OCV,
with a 250 MHz register port on its own clock. The block is flat, so its only
sign-off level is the whole design, and that run covers every level.

<img src="doc/images/routed.png" width="300" alt="routed layout">

The routed layout of commit e47e041 (`build/route`): the vertex banks in two
columns facing the crossbar, the triangle buffer at the south end of the
center channel, the return stream on the west edge, the leaf stream on the
east, and the register port, clocks and scan ports at the southwest corner.

## Status

The design is routed to a filled GDS at full size and is **not signed off**.
The whole sign-off run on the layout of commit e47e041 ended with SIGNOFF
FAIL: 27 checks passed, DRC and LVS among them, and two failed. In
electrical, ret_valid met a gate with no port buffer between, and the record
check found runs/signoff.csv without the timing, wire-length and power
figures. The ECO stage of f39367d mends the port buffer. On the layout that
the flow now builds (commit f39367d, `build/final`), a recording run of
size, placement, bench, routing, power, slack, electrical, sdc, constrained
and exceptions passed every item and wrote runs/signoff.csv; no whole run has
judged that layout yet. The clock tree takes more than its share of the
insertion budget, although insertion and skew meet their limits, and
`signoff/pending` lists that miss. `runs/first_full_pass.rst` has the runs.

The RTL is frozen at commit 4274580: every later RTL change needs a reason
from a report, a review or a failing test. At the freeze the core is
249.0 x 294.0 um (die 251.2 x 296.2 um) and the final utilization is 47.7%.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput at four lanes | at most 48 cycles a cluster | 48.00 | bench workload, cb63ab0 |
| Setup at SS, placed, ideal clocks | no worse than -45 ps | -28.8 ps (TNS -1,443.5 ps) | e47e041, build/place |
| Setup at SS, routed, sign-off timing | no negative slack | 55.8 ps (TT 190.3, FF 249.9) | whole run on e47e041 |
| Hold at FF, routed, sign-off timing | no negative slack | 13.7 ps (SS 29.7, TT 19.6) | whole run on e47e041 |
| Clock insertion delay at SS | at most 350 ps | 212.5 ps | e47e041, make clock-report |
| Clock skew at SS | at most 80 ps | 48.7 ps | e47e041, make clock-report |
| Insertion split at SS | trunk 120, tree 150, gate 50 ps | 40.4, 167.6, 27.4 ps (tree over) | e47e041, make clock-report |
| Static IR drop | at most 3% a rail | 1.27% VDD, 1.39% VSS (estimate) | whole run on e47e041 |
| Power on the workload | | 107.6 mW with 6 mW a SRAM (estimate) | whole run on e47e041 |
| Cells | planned 50,000; the limits' planned size 100,000 | 97,845 synthesized, 139,470 final | e47e041 |
| Outline | rectangle, aspect 1.0 to 1.2 | 251.2 x 296.2 um die, aspect 1.18 | e47e041, build/final |
| Utilization | 46% at the start | 47.7% final | e47e041, build/final |
| SLVT share | at most 35% of cells | 8.5% | e47e041, build/final |
| Scan chains | at most 500 flops each, every chain shifts | 63 of at most 391 on clk, 86 on cfg_clk, all 64 shift | e47e041, make scan-shift |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 29 of 30 and 19 of 20 | cb63ab0 |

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
installed `signoff` command, OpenROAD, KLayout, Verilator, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

```sh
make ci              # the test command that CI runs (.ci/run)
make place           # synthesis, floorplan, power grid, placement
make final gds views # clock tree, routing, ECO, final database, GDS and hand-off views
make signoff         # all of the above, the whole sign-off run and the own checks
```

`make ci` runs the model's unit tests, the sign-off function checks with
coverage and mutants, the flow through placement with its floorplan and scan
check, equivalence of the placed netlist with the RTL, the early sign-off run
on the placed design, and the self-tests of the own checks. `make views`
writes the hand-off views to `build/views/`: abstract LEF, Liberty at SS and
FF, netlist, SPEF, SDC and the pin order. `build/` holds every result and is
never committed. Each stage writes its database and a DEF under
`build/<stage>/`, and reruns only when the content of its inputs changes.
