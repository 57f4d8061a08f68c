Runs
====

Each run is named by its commit and build folder. Timing is at SS in func;
before the clock tree it is taken with ideal clocks. The flow's own figure
after routing also holds the ``scan_en`` paths, which the layout times at
the clk period and sign-off times only in shift.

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
   * - 91271aa
     - build/grade_1200
     - placement, 1.2 GHz grade
     - -82.2
     - -9,863.0
     - not repaired
     - not routed
     - not routed
     - not read
     - grade_1200_paths.rst
   * - 91271aa
     - build/grade_1200
     - GDS, 1.2 GHz grade, sign-off timing, power, IR and clocks
     - 13.6 (sign-off 27.3)
     - 0
     - 13.5 at FF (sign-off 12.3)
     - 0
     - 0
     - 20,700 in standard cells (sign-off)
     - grade_1200_paths.rst, grade_1200_closure.rst
   * - fc6a3b5
     - build/grade_1200
     - GDS, 1.2 GHz grade, M8 at 10 um, port arrival ECO
     - 8.9
     - 0
     - 13.6 at FF
     - 0
     - 0
     - not read
     - grade_1200_closure.rst
   * - 61f77dd
     - build/grade_1200
     - GDS, 1.2 GHz grade, M7 at 10 um
     - 0.9 (sign-off 6.2)
     - 0
     - 13.5 at FF (sign-off 13.5)
     - 0
     - 0
     - 21,070 in standard cells (sign-off)
     - grade_1200_closure.rst
   * - 970ecae
     - clean clone, build/final and build/grade_1200
     - GDS, release run of the 1.125 GHz block, recording run of the grade
     - 28.2 (sign-off 35.8); grade 0.9 (sign-off 6.2)
     - 0
     - 14.1 at FF (sign-off 11.0); grade 13.5 (sign-off 13.5)
     - 0
     - 0
     - 20,618; grade 21,070 (sign-off)
     - closing_run_1_1.rst
   * - b54dd79
     - clean clone, build/final and build/grade_1200
     - GDS, release runs of both grades, record compared
     - 28.2 (sign-off 35.8); grade 0.9 (sign-off 6.2)
     - 0
     - 14.1 at FF (sign-off 11.0); grade 13.5 (sign-off 13.5)
     - 0
     - 0
     - 20,618; grade 21,070 (sign-off)
     - closing_run_1_1.rst
   * - afc0b57
     - build/eco1 and build/grade_1200/eco1
     - GDS, ECO 1 on both released layouts
     - 24.0 (was 28.2); grade 0.85 (was 0.94)
     - 0
     - 14.1 at FF; grade 13.5
     - 0
     - 0
     - 110 and 108 cells added, 12 and 9 removed
     - eco1.rst
   * - 19517cf, e27b356
     - build/eco1 and build/grade_1200/eco1
     - recording runs of both ECOs (figure checks, then the bench)
     - sign-off 30.8; grade sign-off 6.2
     - 0
     - sign-off 10.5 at FF; grade 13.3
     - 0
     - 0
     - 20,628; grade 21,079 (sign-off)
     - eco1.rst
   * - 19517cf, e27b356
     - clean clones, build/eco1 and build/grade_1200/eco1
     - release runs of both ECOs, record compared
     - sign-off 30.8; grade sign-off 6.2
     - 0
     - sign-off 10.5 at FF; grade 13.3
     - 0
     - 0
     - 20,628; grade 21,079 (sign-off)
     - closing_run_1_2.rst
   * - 8786b05
     - build/compact
     - final (compact layout 1, lag 79 ps)
     - +22.2 (placement -71.6)
     - 0
     - 13.6 at FF
     - 0
     - 0
     - 21,053 (sign-off)
     - compact.rst
   * - 11799d4
     - build/compact (second folder)
     - final (compact layout 2, lag 54 ps)
     - +19.6 (placement +2.6)
     - 0
     - 13.6 at FF
     - 0
     - 0
     - 20,666 (sign-off)
     - compact.rst
   * - 79a034f
     - clean clone, build/compact
     - recording run of serpens_cpb_compact, SIGNOFF PASS, 28 checks
     - sign-off 21.8
     - 0
     - sign-off 13.5 at FF
     - 0
     - 0
     - 20,665.6 (sign-off)
     - compact.rst
   * - d1a206b
     - clean clone, build/compact
     - closing run of release 2.0, SIGNOFF PASS with the release bars, 30 checks
     - sign-off 21.8
     - 0
     - sign-off 13.5 at FF
     - 0
     - 0
     - 20,665.6 (sign-off)
     - compact.rst
   * - fb73ff2
     - build/compact/eco2
     - ECO 2 on release 2.0's final layout, recording run, SIGNOFF PASS (30 checks, without the release bars)
     - sign-off 21.8
     - 0
     - sign-off 13.5 at FF
     - 0 (14 nets routed in a scratch copy)
     - 0
     - 20,665.6 (sign-off)
     - eco2.rst
   * - 8cb1975
     - clean clone, build/compact/eco2
     - closing run of release 2.1, SIGNOFF PASS with the release bars, 31 checks
     - sign-off 21.8
     - 0
     - sign-off 13.5 at FF
     - 0
     - 0
     - 20,665.6 (sign-off)
     - eco2.rst
   * - 1d37360
     - build/compact_lp
     - release 3.0, layout 1 (SRAM clock gates), GDS; power check alone 88.1 mW
     - 20.4
     - 0
     - 13.1 at FF
     - 0
     - 0
     - 20,815 (sign-off)
     - compact_lp.rst
   * - 1d37360 (flow with power recovery)
     - /var/cache/lp2/compact_lp
     - release 3.0, layout 2 (power recovery trial), GDS; not kept
     - 20.3
     - 0
     - 13.3 at FF
     - 0
     - 0
     - not measured
     - compact_lp.rst
   * - 40b4165
     - build/compact_lp
     - release 3.0, recording run on layout 1, SIGNOFF PASS (29 checks, without the release bars)
     - sign-off 36.3
     - 0
     - sign-off 9.4 at FF
     - 0
     - 0
     - 20,815 (sign-off)
     - compact_lp.rst
   * - 1541b0a
     - clean clone, build/compact_lp
     - closing run of release 3.0, SIGNOFF PASS with the release bars, 30 checks
     - sign-off 36.3
     - 0
     - sign-off 9.4 at FF
     - 0
     - 0
     - 20,815 (sign-off)
     - compact_lp.rst
   * - 43bfebd
     - clean copy, build/deep (floorplan A)
     - release 4.0 trial layout, released tree step
     - flow -15.1
     - 0
     - flow 10.6 at FF
     - 0
     - 0
     - not measured
     - deep_clock.rst
   * - 56557ce
     - build_b (floorplan B)
     - release 4.0 trial layout, released tree step
     - flow 27.7
     - 0
     - flow 13.4 at FF
     - 0
     - 0
     - not measured
     - deep_floorplan.rst
   * - 4bee082
     - clean clone, build/deep (floorplan B)
     - release 4.0 trial layout, SRAM gates on the clock net, gates at their registers (the settings of e754f37)
     - flow 10.9
     - 0
     - flow 13.3 at FF
     - 0
     - 0
     - not measured
     - deep_clock.rst
   * - bca7fc2
     - clean clone, build/deep (floorplan B)
     - release 4.0 first full pass, whole sign-off (FAIL: gatesim, record)
     - sign-off 23.9
     - 0
     - sign-off 13.0 at FF
     - 0
     - 0
     - 22,712
     - deep_full_pass.rst
   * - fe4d393
     - clean clone, build/deep (floorplan B)
     - release 4.0 second full pass, whole sign-off (FAIL: mutants, record)
     - sign-off 17.2
     - 0
     - sign-off 9.9 at FF
     - 0
     - 0
     - 24,008
     - deep_full_pass.rst
   * - c5eaa3e
     - build/compact_lp/bridge
     - release 3.0's mended product, recording run (SIGNOFF PASS, 29 checks)
     - sign-off 29.3
     - 0
     - sign-off 12.6 at FF
     - 0
     - 0
     - 20,947
     - bridge_mend.rst
   * - c5eaa3e
     - build/compact/eco2_bridge
     - release 2.1's mended product, recording run (FAIL: goals, clock arrival)
     - sign-off 40.9
     - 0
     - sign-off 13.5 at FF
     - 0
     - 0
     - 21,050
     - bridge_mend.rst
   * - c5eaa3e
     - build/eco1_bridge
     - release 1.2's mended product, recording run (SIGNOFF PASS, 29 checks)
     - sign-off 54.2
     - 0
     - sign-off 13.4 at FF
     - 0
     - 0
     - 20,481
     - bridge_mend.rst
   * - c5eaa3e
     - build/bridge
     - release 1.0's mended product, recording run (FAIL: goals, clock arrival 277.4 ps)
     - sign-off 42.9
     - 0
     - sign-off 10.6 at FF
     - 0
     - 0
     - 20,583
     - bridge_mend.rst
   * - c5eaa3e
     - build/grade_1200/eco1_bridge
     - release 1.2's mended product at 1.2 GHz, recording run (SIGNOFF PASS, 29 checks)
     - sign-off 18.2
     - 0
     - sign-off 13.1 at FF
     - 0
     - 0
     - 20,772
     - bridge_mend.rst
   * - ef46bbe
     - build/bridge/tree
     - release 1.0's mended product after the clock tree step, recording run (SIGNOFF PASS, 29 checks)
     - sign-off 42.8
     - 0
     - sign-off 10.5 at FF
     - 0
     - 0
     - 20,583
     - bridge_mend.rst
   * - ef46bbe
     - build/compact/eco2_bridge/tree
     - release 2.1's mended product after the clock tree step, recording run (SIGNOFF PASS, 29 checks)
     - sign-off 40.9
     - 0
     - sign-off 13.5 at FF
     - 0
     - 0
     - 21,051
     - bridge_mend.rst
   * - 5f819f3
     - build/compact_lp/bridge/tree
     - release 3.0's mended product after the clock tree step, rebuilt, recording run (SIGNOFF PASS, 29 checks)
     - sign-off 29.3
     - 0
     - sign-off 12.6 at FF
     - 0
     - 0
     - 20,947
     - bridge_mend.rst
   * - 5f819f3
     - build/compact/bridge
     - release 2.0's mended product, rebuilt, recording run (SIGNOFF PASS, 29 checks)
     - sign-off 50.1
     - 0
     - sign-off 10.4 at FF
     - 0
     - 0
     - 20,937
     - bridge_mend.rst
   * - 56f922b
     - build/grade_1200/bridge
     - release 1.1's mended product as an ECO on release 1.1's layout, recording run (SIGNOFF PASS, 30 checks)
     - sign-off 6.2
     - 0
     - sign-off 13.5 at FF
     - 0
     - 0
     - 21,070
     - bridge_mend.rst
   * - 3f39a78
     - build/compact/bridge (clean clone)
     - release 2.0's mended product, release bars (SIGNOFF PASS, 30 checks)
     - sign-off 50.1
     - 0
     - sign-off 10.4 at FF
     - 0
     - 0
     - 20,937
     - bridge_mend.rst
   * - 0eebe1a
     - build/bridge/tree (clean clone)
     - release 1.0's mended product, release bars (SIGNOFF PASS, 30 checks)
     - sign-off 42.8
     - 0
     - sign-off 10.5 at FF
     - 0
     - 0
     - 20,583
     - bridge_mend.rst
   * - eefdd20
     - build/eco1_bridge (clean clone)
     - release 1.2's mended product, release bars (SIGNOFF PASS, 30 checks)
     - sign-off 54.2
     - 0
     - sign-off 13.4 at FF
     - 0
     - 0
     - 20,481
     - bridge_mend.rst
   * - eefdd20
     - build/grade_1200/eco1_bridge (clean clone)
     - release 1.2's mended product at 1.2 GHz, release bars (SIGNOFF PASS, 30 checks)
     - sign-off 18.2
     - 0
     - sign-off 13.1 at FF
     - 0
     - 0
     - 20,772
     - bridge_mend.rst

Other records: ``trial_synthesis.rst`` (the lane count), ``place_timing.rst``,
``lane_counts_bench.rst``, ``mutants.rst``, ``own_checks.rst``,
``model_cycles.rst``, ``compact.rst`` (the compact derivative's floorplan, layouts and closing run), ``eco2.rst`` (release 2.1's metal revision), ``compact_lp_baseline.rst`` and ``compact_lp.rst`` (release 3.0's power baseline, layouts and runs), ``clock_figures.rst`` (the clock report against
sign-off's timing) and ``sram_grid_vias.rst`` (the grid vias that the
generator leaves out at two SRAMs), and for release 4.0 ``deep_trial.rst``,
``deep_floorplan.rst``, ``deep_clock.rst``, ``deep_bridge.rst`` (the register bridge in a
configuration reset) and ``deep_full_pass.rst``, and ``bridge_mend.rst`` for the mended products of releases 1.0 to 3.0.
