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
about 1.5 times the extracted delays (327.5 ps of insertion against 212.5
ps on the routed layout), so only the differences between trials count.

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
