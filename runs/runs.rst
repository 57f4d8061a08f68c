Runs
====

Each run is named by its commit and build folder. Timing is at SS in func;
before the clock tree it is taken with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Commit
     - Build
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 4274580
     - build/place
     - placement
     - -56.1
     - -2,233.1
     - not repaired
     - not routed
     - not routed
     - 32,225
     - place_timing.rst
   * - bc725f3
     - build/exp_derate
     - placement
     - -10.5
     - -57.7
     - not repaired
     - not routed
     - not routed
     - 32,081
     - place_timing.rst
   * - e47e041
     - build/place
     - placement
     - -28.8
     - -1,443.5
     - not repaired
     - not routed
     - not routed
     - 32,189
     - first_full_pass.rst
   * - e47e041
     - build/final
     - GDS
     - 40.0 (sign-off 55.8)
     - 0
     - 14.2 at FF (sign-off 13.7)
     - 0
     - 0
     - 34,947
     - first_full_pass.rst
   * - f39367d
     - build/final
     - GDS
     - 40.0 (sign-off 55.8)
     - 0
     - 14.2 at FF (sign-off 13.7)
     - 0
     - 0
     - 20,689 in standard cells (sign-off)
     - first_full_pass.rst, signoff_pass.rst
   * - 1eb87b5
     - build/place
     - placement
     - -25.6
     - -2,810.9
     - not repaired
     - not routed
     - not routed
     - 32,504
     - pin_order.rst
   * - 1eb87b5
     - build/final
     - GDS
     - 28.2 (sign-off 35.8)
     - 0
     - 14.1 at FF (sign-off 11.0)
     - 0
     - 0
     - 20,618 in standard cells (sign-off)
     - pin_order.rst, clock_figures.rst, views.rst, clock_tree_trials.rst
   * - 6f48eaa
     - clean clone, build/final
     - GDS, whole sign-off with the release bars
     - 28.2 (sign-off 35.8)
     - 0
     - 14.1 at FF (sign-off 11.0)
     - 0
     - 0
     - 20,618 in standard cells (sign-off)
     - closing_run.rst

Other records: ``trial_synthesis.rst`` (the lane count), ``place_timing.rst``,
``lane_counts_bench.rst``, ``mutants.rst``, ``own_checks.rst``,
``model_cycles.rst`` and ``clock_figures.rst`` (the clock report against
sign-off's timing).
