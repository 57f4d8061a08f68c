Hand-off views against the final layout
=======================================

The hand-off views of ``serpens_cpb`` that ``make views`` writes to
``build/views`` were compared once with the final layout of commit 1eb87b5
(``build/final/serpens_cpb.def``) by ``scripts/compare_views.py``, which runs
``scripts/compare_views.tcl`` in OpenROAD for the timing (``make
compare-views``). The check ended with
``compare views: PASS``. Every abstract, pin list, pin order and port list
check was clean. The 40 slack comparisons of the timing models agree with the
block within 0.3 ps once the clock arrival of the port budgets' reference
register is taken off, and the models' clock tree paths lie within 0.2 ps of
the block's register arrivals without derates.

Method
------

The abstract is read line by line, and a line that the parser does not know
fails the check. Its macro size is compared with the DIEAREA, its pin names
with the DEF's ports, and each signal pin's layer and rectangle center with
the placed shape of the DEF pin, within 1 nm. Each signal pin must also lie on
the edge, layer and position that the pin order file gives, and the views'
copy of the pin order must equal ``flow/pin_order.tsv``. ``VDD`` and ``VSS``
must be on M9 only, with the same straps as in the DEF, and the OBS must hold shapes
on every signal layer from M1 to M7. The pin list (``serpens_cpb.pins``), the
netlist's ports and the models' pins are held to the DEF's ports as well.

Four OpenROAD sessions time the block and the models, one for each side and
corner, side by side. The block session reads the DEF with the kit's LEFs, the
corner's Liberty, the views' SPEF of that corner and the views' SDC of that
corner (``func_views_ss.sdc``, ``func_views_ff.sdc``), with
``::clock_tree_built`` set before ``read_sdc`` and the SPEF read again after
it, as ``flow/views.tcl`` does. The model session reads the corner's model
(first, because the first library sets the SDC's units), the SRAM's Liberty so
that the SDC's SRAM derate lines name a cell, the technology LEF and the
abstract. It times a wrapper whose ports carry the block's names and
directions and which holds one ``serpens_cpb`` instance, under the same SDC.
The worst setup and hold slack is taken from each named input and to each
named output.

The SDC's port budgets count from the clock register that ``at_mean_arrival``
picks as ``-reference_pin``. In the block that register's clock arrival is part
of every budget, while the wrapper has no register to refer to, and its
budgets count from the clock port. The check therefore takes the reference
register's arrival from the block session (late for setup, early for hold)
as the expected difference, shown in the ``latency`` column, and fails where
the rest exceeds 3 ps. The models' ``min_clock_tree_path`` and
``max_clock_tree_path`` (rise, at zero clock slew, as the block's clock ports
have no driving cell) are compared within 3 ps with the earliest and latest
rise arrival over all flop and SRAM clock pins, after ``unset_timing_derate``.

Results
-------

.. list-table:: View checks
   :header-rows: 1

   * - Check
     - Checked
     - Misses
   * - size against DIEAREA
     - 1
     - 0
   * - pin names against DEF ports
     - 1,247
     - 0
   * - signal pin layer and center
     - 1,245
     - 0
   * - signal pins against the pin order
     - 1,245
     - 0
   * - pin order copy against ``flow/pin_order.tsv``
     - 1
     - 0
   * - supply pins on M9 only
     - 2
     - 0
   * - OBS shapes on M1 to M7
     - 7
     - 0
   * - pin list against DEF ports
     - 1,247
     - 0
   * - netlist ports and LEF directions
     - 1,245
     - 0
   * - SS model pins against the netlist
     - 1,245
     - 0
   * - FF model pins against the netlist
     - 1,245
     - 0

.. list-table:: Reference registers of the port budgets, clock arrival in ps
   :header-rows: 1

   * - Corner
     - Clock
     - Register clock pin
     - Late
     - Early
   * - SS
     - ``clk``
     - ``u_bounds.u_tree.part_min[7]$_DFF_P_/CLK``
     - 286.1
     - 248.7
   * - SS
     - ``cfg_clk``
     - ``u_csr_bridge.csr_rdata[18]$_DFF_P_/CLK``
     - 65.5
     - 55.2
   * - FF
     - ``clk``
     - ``u_bounds.u_triangle.pair_min[363]$_DFF_P_/CLK``
     - 183.9
     - 161.2
   * - FF
     - ``cfg_clk``
     - ``u_csr_bridge.csr_rdata[5]$_DFF_P_/CLK``
     - 42.5
     - 36.2

The slack table follows as the check printed it. The difference is the model's
slack less the block's, and the rest is the difference less the latency.

::

  corner port           check            block    model     diff  latency   rest
  SS     ret_data[0]    setup            265.5    551.5    285.9    286.1   -0.2
  SS     ret_data[0]    hold              71.8   -176.8   -248.7   -248.7    0.1
  SS     ret_data[255]  setup            293.9    579.9    286.0    286.1   -0.1
  SS     ret_data[255]  hold              49.4   -199.4   -248.8   -248.7   -0.0
  SS     ret_data[511]  setup            268.1    554.2    286.0    286.1   -0.1
  SS     ret_data[511]  hold              68.7   -180.1   -248.8   -248.7   -0.0
  SS     csr_wdata[0]   setup           1873.6   1939.1     65.5     65.5   -0.0
  SS     csr_wdata[0]   hold              40.1    -15.1    -55.2    -55.2   -0.0
  SS     csr_wdata[31]  setup           1873.6   1939.1     65.5     65.5    0.0
  SS     csr_wdata[31]  hold              38.9    -16.2    -55.2    -55.2    0.0
  SS     leaf_data[0]   output setup     366.8     80.8   -286.0   -286.1    0.1
  SS     leaf_data[0]   output hold      103.7    352.1    248.5    248.7   -0.3
  SS     leaf_data[255] output setup     332.7     46.6   -286.0   -286.1    0.1
  SS     leaf_data[255] output hold      144.7    393.3    248.6    248.7   -0.2
  SS     leaf_data[511] output setup     371.7     85.7   -286.0   -286.1    0.1
  SS     leaf_data[511] output hold       98.6    347.0    248.4    248.7   -0.3
  SS     csr_rdata[0]   output setup    1876.0   1810.3    -65.6    -65.5   -0.1
  SS     csr_rdata[0]   output hold       70.2    125.3     55.1     55.2   -0.1
  SS     csr_rdata[31]  output setup    1880.9   1815.3    -65.6    -65.5   -0.1
  SS     csr_rdata[31]  output hold       67.2    122.3     55.1     55.2   -0.1
  FF     ret_data[0]    setup            357.9    541.9    184.0    183.9    0.1
  FF     ret_data[0]    hold              26.1   -135.1   -161.3   -161.2   -0.1
  FF     ret_data[255]  setup            370.1    554.1    184.0    183.9    0.1
  FF     ret_data[255]  hold              14.1   -147.2   -161.3   -161.2   -0.1
  FF     ret_data[511]  setup            360.6    544.6    184.0    183.9    0.1
  FF     ret_data[511]  hold              23.0   -138.3   -161.3   -161.2   -0.1
  FF     csr_wdata[0]   setup           1918.7   1961.2     42.5     42.5    0.0
  FF     csr_wdata[0]   hold              13.2    -23.0    -36.2    -36.2   -0.0
  FF     csr_wdata[31]  setup           1917.0   1959.5     42.5     42.5    0.0
  FF     csr_wdata[31]  hold              15.0    -21.2    -36.2    -36.2   -0.0
  FF     leaf_data[0]   output setup     437.6    253.5   -184.1   -183.9   -0.2
  FF     leaf_data[0]   output hold       52.4    213.4    161.0    161.2   -0.1
  FF     leaf_data[255] output setup     420.6    236.5   -184.1   -183.9   -0.2
  FF     leaf_data[255] output hold       66.9    228.1    161.2    161.2   -0.0
  FF     leaf_data[511] output setup     440.2    256.1   -184.2   -183.9   -0.2
  FF     leaf_data[511] output hold       49.5    210.5    161.0    161.2   -0.2
  FF     csr_rdata[0]   output setup    1924.3   1881.7    -42.6    -42.5   -0.1
  FF     csr_rdata[0]   output hold       35.0     71.1     36.2     36.2   -0.0
  FF     csr_rdata[31]  output setup    1926.4   1883.8    -42.6    -42.5   -0.0
  FF     csr_rdata[31]  output hold       33.3     69.4     36.1     36.2   -0.1

.. list-table:: Clock latency, block arrivals at 24,585 flops and 9 SRAMs (``clk``) or 86 flops (``cfg_clk``), in ps
   :header-rows: 1

   * - Corner
     - Clock
     - Early min, mean, max
     - Late min, mean, max
     - Model min tree path
     - Earliest without derates
     - Model max tree path
     - Latest without derates
   * - SS
     - ``clk``
     - 233.4, 248.1, 285.1
     - 270.2, 286.8, 325.2
     - 245.5
     - 245.7
     - 309.7
     - 309.7
   * - SS
     - ``cfg_clk``
     - 54.5, 55.3, 55.9
     - 64.1, 65.4, 66.5
     - 57.4
     - 57.4
     - 63.4
     - 63.3
   * - FF
     - ``clk``
     - 149.0, 160.7, 177.4
     - 169.5, 184.4, 201.2
     - 156.8
     - 156.8
     - 191.7
     - 191.6
   * - FF
     - ``cfg_clk``
     - 35.5, 36.3, 36.8
     - 41.0, 42.4, 43.3
     - 37.4
     - 37.4
     - 41.2
     - 41.2

Differences over 3 ps
---------------------

Every raw difference (36 to 286 ps) is the reference register's clock
arrival. In the block's report of ``ret_data[0]`` at SS the input external
delay starts at the late arrival of ``u_bounds.u_tree.part_min[7]`` (286.090
ps) and the data reach ``u_fill.in_data[0]`` at 826.433 ps, while the wrapper
starts the same 400 ps at the clock edge. For outputs the budget's required
time takes the reference arrival in the same way (1175.090 ps for
``leaf_data[0]`` setup, the late arrival again), so the model reads 286 ps
less setup slack and 249 ps more hold slack at SS. A top that clocks the
block's ports from a register as late as the block's mean sees the block's
own slacks.

The derates are split between the model's arcs, which the same SDC hides. The
setup and hold values carry the block's 5% derates. At ``ret_data[0]`` the
block's data delay (140.3 ps, late), capture clock (244.0 ps, early) and
library setup time (14.1 ps) give -89.6 ps, against -89.45 ps in the model's
fall table at zero slew. The clock-to-output arcs and the clock tree paths
carry none (309.7 ps equals the latest arrival of 325.2 ps divided by 1.05),
and the wrapper session applies the SDC's derates to the clock-to-output arcs.
With the four ``set_timing_derate`` lines removed from the wrapper's SDC, the
input slacks stayed the same and the output slacks rose.

.. list-table:: Model slack at SS with and without the SDC's derates, in ps
   :header-rows: 1

   * - Port, check
     - With
     - Without
   * - ``ret_data[0]`` setup, hold
     - 551.5, -176.8
     - 551.5, -176.8
   * - ``csr_wdata[0]`` setup, hold
     - 1939.1, -15.1
     - 1939.1, -15.1
   * - ``leaf_data[0]`` output setup, hold
     - 80.8, 352.1
     - 101.1, 371.1
   * - ``csr_rdata[0]`` output setup, hold
     - 1810.3, 125.3
     - 1818.1, 132.3

A top that times the block with other derates therefore keeps the block's 5%
on the input checks and applies its own to the outputs.

The other candidates leave nothing. Neither SDC has a driving cell, so both
sides see zero slew at the ports and at the clock port. Both see the same
output load (4 fF from ``set_load`` and the model pin's 3.0 fF, 7.004 fF in
both reports), and both take 27 ps of setup and 8 ps of hold uncertainty. The
block credits no clock reconvergence pessimism on the port paths (0.000 in its
reports), although the reference and the capture register of ``ret_data[0]``
share the tree up to ``clkbuf_leaf_2_clk`` (about 16 ps of late less early
there), so the model has none to lose.

Bad inputs
----------

A copy of the abstract with ``ret_data[0]`` moved onto the place of
``ret_data[1]`` (99.420 um), and one with it renamed, both failed. A copy of
the SS model with 10 ps added to the setup table of ``ret_data[0]`` failed the
full check with a rest of -10.2 ps. A missing views folder, a tool that exits
with 1 and a session past its time-out each ended in FAIL.

Not checked
-----------

Only the ten named ports are timed, in the func mode, at a slew of zero and
7.004 fF of load, so the other entries of the models' tables, the other ports,
the pulse width and period arcs and the shift mode (``serpens_cpb_shift.sdc``)
are untried. The SPEF feeds both sides, so an extraction fault would reach
both alike. The written SDC views, the GDS and the netlist beyond its port
list are not compared, and the abstract's pins are held to their centers and
layers, not to their sizes, while the OBS is checked for shapes on each layer
and not for their extent. The reference register is read from the record that
``/opt/signoff/sdc.tcl`` keeps of its choice, and the check fails to run if
that record is missing. Whether OpenROAD times a top with the models' clock
tree paths is not shown, since the wrapper's clock port reaches the model with
no latency.

Commands
--------

Run from the repository root, with ``FLOW_HOME=/opt/orfs/flow`` and
``BUILD_DIR=build`` as the script's defaults::

  python3 scripts/compare_views.py --work /var/cache/views_compare/final
  python3 scripts/compare_views.py --views build/views --layout build/final/serpens_cpb.def \
    --settings flow/settings.tcl --work /var/cache/views_compare/make_form \
    --tool "openroad -threads 1 -no_splash -exit"

The first took 5 minutes 20 seconds and printed the tables above. The second,
in the form that make compare-views runs, with one thread a session, took 6
minutes 7 seconds and printed the same tables.

The bad abstracts::

  sed -E '/^  PIN ret_data\[0\]$/,/^  END ret_data\[0\]$/s/RECT  0 99\.216 0\.084 99\.24 ;/RECT  0 99.408 0.084 99.432 ;/' \
    build/views/serpens_cpb.lef > /var/cache/views_compare/selftest/moved_pin.lef
  python3 scripts/compare_views.py --parts abstract --lef /var/cache/views_compare/selftest/moved_pin.lef \
    --work /var/cache/views_compare/selftest/compare_views
  sed -E 's/^  (PIN|END) ret_data\[0\]$/  \1 ret_data_0/' build/views/serpens_cpb.lef \
    > /var/cache/views_compare/selftest/renamed_pin.lef
  python3 scripts/compare_views.py --parts abstract --lef /var/cache/views_compare/selftest/renamed_pin.lef \
    --work /var/cache/views_compare/selftest/compare_views

The bad model was written by a short Python edit that added 10 ps to each
value of the setup table of ``ret_data[0]`` in a copy of
``serpens_cpb_ss.lib``. It lies in ``/var/cache/views_compare/badlib/views``
beside links to the other views::

  python3 scripts/compare_views.py --views /var/cache/views_compare/badlib/views --work /var/cache/views_compare/badlib/work

The model at SS without derates::

  grep -v '^set_timing_derate' build/views/func_views_ss.sdc > /var/cache/views_compare/trace/func_views_ss_no_derate.sdc
  FLOW_HOME=/opt/orfs/flow BUILD_DIR=build VIEWS_SETTINGS=flow/settings.tcl VIEWS_SIDE=model VIEWS_CORNER=ss \
    VIEWS_RESULT=/var/cache/views_compare/trace/model_ss_no_derate.tsv \
    VIEWS_PATHS=/var/cache/views_compare/trace/model_ss_no_derate_paths.rpt \
    VIEWS_MODEL=build/views/serpens_cpb_ss.lib VIEWS_LEF=build/views/serpens_cpb.lef \
    VIEWS_WRAPPER=/var/cache/views_compare/final/serpens_cpb_wrapper.v VIEWS_TOP=serpens_cpb_wrapper \
    VIEWS_SDC=/var/cache/views_compare/trace/func_views_ss_no_derate.sdc \
    VIEWS_PORTS="ret_data[0] csr_wdata[0] leaf_data[0] csr_rdata[0]" \
    openroad -threads 4 -no_splash -exit scripts/compare_views.tcl

The path reports behind the trace are ``block_ss_paths.rpt`` and
``model_ss_paths.rpt`` in ``/var/cache/views_compare/final``.

The 1.2 GHz grade
-----------------

The grade's views were compared once in the same way, on the layout that
commit 61f77dd builds in ``build/grade_1200`` (final DEF sha256 22c5238e,
the layout of release 1.1)::

  make views GRADE=1200 THREADS=4
  make compare-views GRADE=1200 THREADS=4

It passed. The abstract, the pin list and the pin order agree with the
grade's final DEF pin by pin (1,247 pins, both supplies on M9 only). After
the clock arrival of the reference register is taken off, the models agree
with the grade's own timing within 0.4 ps on every named port (the worst is
the output setup of ``leaf_data[255]`` at FF). The models' clock tree paths
span 238.8 to 309.1 ps at SS and 158.6 to 194.4 ps at FF, within 0.1 ps of
the block's arrivals without derates. ``make compare-lef GRADE=1200`` then
found the grade's abstract equal to release 1.0's in outline, every pin
shape, and every obstruction on M8 and M9.
