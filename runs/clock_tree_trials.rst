Clock tree trials
=================

The final layout of commit f39367d meets the insertion and skew limits
(212.5 ps and 48.7 ps at SS against 350 and 80) but misses the tree's share
of the insertion budget: 167.6 ps against 150 (``signoff/pending``, row
``clock_split``). These trials asked whether the tree builder's own choices
could bring the tree under its share before any rework of the trunk.

Where the tree share goes
-------------------------

In the clock report's table of the f39367d layout (``make clock-report``,
extracted wires), the 23,889 registers behind a clock gate have at most
148.5 ps of tree, and the 705 registers with no gate have up to 167.6 ps.
The tree builder balances the ungated branches against the gated ones, so
each ungated branch carries delay buffers that stand where a gated branch has
its gate (27.4 ps at most). The ungated branches set the figure.

Trials
------

Each trial builds the tree on the placed database of commit f39367d with
``make clock-tree-trial`` (``scripts/clock_tree_trial.tcl``, four threads),
as the clock tree stage builds it but with no timing repair, and the clock
report judges it with placement estimates of the wires. The estimates read
about 1.5 times the routed figures of that time (327.5 ps of insertion
against 212.5 ps), so only the differences between trials count. That ratio
came from the routed figures, which lacked the wires' delay
(runs/clock_figures.rst): timed as sign-off times it, the routed f39367d
layout has 326.1 ps.

.. list-table:: Clock report at SS on clk, placement estimates, in ps
   :header-rows: 1

   * - Trial
     - Setting
     - Insertion
     - Skew
     - Trunk
     - Tree
     - Gate
   * - ``stage``
     - the clock tree stage's buffers and options
     - 327.5
     - 19.9
     - 83.4
     - 242.2
     - 38.9
   * - ``no_bufx4``
     - no BUFx4 in the buffer list
     - 326.4
     - 22.7
     - 90.6
     - 229.5
     - 46.2
   * - ``clusters``
     - ``-sink_clustering_size 30 -sink_clustering_max_diameter 80``
     - 335.1
     - 20.2
     - 89.6
     - 243.2
     - 40.8
   * - ``center_root``
     - a BUFx16f root placed at the core center (125.6, 148.1) before the tree
     - 338.5
     - 22.3
     - 89.4
     - 245.6
     - 40.9
   * - ``no_insertion_delay``
     - ``-no_insertion_delay``
     - 468.7
     - 260.4
     - 80.1
     - 355.6
     - 39.1

Outcome
-------

No trial shortens the path from the clock pin to the registers. Without
BUFx4 the tree part falls by 12.7 ps, but the trunk and gate parts grow by as
much and the insertion stays where it was; larger sink clusters and a root at
the core center, as the plan draws it, each add a few picoseconds. Without
the sinks' insertion delays the tree builder leaves the gated branches
unbalanced and skew reaches 260 ps. The clock tree stage keeps its settings,
and the tree share stays an open miss: meeting it would need a shallower tree
than the tree builder makes for 24,585 sinks behind about 220 gates, such as
a trunk of the project's own to the core center with the gated branches
balanced by hand.

Second round
------------

After the clock report was corrected (runs/clock_figures.rst), the trials
were repeated on the placement of the layout with the pin order (commit
1eb87b5, ``build/place``), two threads each, and judged at SS by the corrected report with placement estimates,
which it now writes as a SPEF and reads back. The SRAM clock pins are left
off the tree in every trial, so the sinks number 24,585.

.. list-table:: Corrected clock report at SS on clk, placement estimates, in ps
   :header-rows: 1

   * - Trial
     - Setting
     - Insertion
     - Skew
     - Trunk
     - Tree
   * - ``stage``
     - the clock tree stage's buffers and options
     - 371.9
     - 38.6
     - 106.4
     - 263.5
   * - ``big``
     - BUFx12f and BUFx16f only
     - 372.9
     - 30.7
     - 99.0
     - 272.9
   * - ``small_clusters``
     - ``-sink_clustering_size 10 -sink_clustering_max_diameter 30``
     - 373.5
     - 27.2
     - 106.2
     - 267.1
   * - ``big_small``
     - both of the above
     - 366.8
     - 28.3
     - 103.8
     - 262.4
   * - ``center_root``
     - a BUFx16f root placed at the core center (125.6, 148.1) before the tree
     - 376.3
     - 27.9
     - 103.5
     - 272.1

The tree column here runs from the root's input to the clock pins, gate and
leaf wire included. The settings move the insertion by at most 5 ps, and the
root at the core center lengthens it again (by 4.4 ps). The clock tree stage
keeps its settings and its root, and the specification now splits the
insertion into the trunk and the tree that the tree builder makes. The
routed layout of this placement has 341.9 ps of insertion at SS against the
350 ps limit (runs/clock_figures.rst).
