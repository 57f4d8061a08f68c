Sign-off of the mended layout
=============================

The layout that commit f39367d builds (``build/final``, 139,471 cells, no
router marker) was judged by two whole sign-off runs on eight jobs. The flow's
inputs are unchanged through commit 7a7076d, so ``make final gds views``
rebuilds nothing there.

* Recording run at 5f2a8cf:
  ``signoff run signoff/serpens_cpb.toml -j 8 --record``, 1 hour 23 minutes.
  It rewrote the 14 figures of runs/signoff.csv with the values they already
  held.
* Plain run at 7a7076d: ``signoff run signoff/serpens_cpb.toml -j 8``, the
  command that ``make signoff`` runs, 1 hour 17 minutes. It ended with
  SIGNOFF PASS: 29 checks passed, record among them (16 of 16 items, the
  figures of runs/signoff.csv matched), and the same figures as the
  recording run. The own checks below were run on their own with
  ``make own-checks``, at 5f2a8cf, on the same layout.

Excerpt of the plain run's report::

  PASS  lvs          7 of 7 items passed, 1138 s
  PASS  gatesim      20 of 20 items passed, 1736 s
  PASS  slack        36 of 36 items passed, 1664 s
  PASS  mutants      2 of 2 items passed, 3693 s
  PASS  drc          3 of 3 items passed, 3770 s
  PASS  clocks       16 of 16 items passed, 4601 s
  PASS  sdc          21 of 21 items passed, 4609 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS serpens_cpb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt of the recording run's report::

  PASS  lvs          7 of 7 items passed, 974 s
  PASS  gatesim      20 of 20 items passed, 1651 s
  PASS  slack        36 of 36 items passed, 1559 s
  PASS  mutants      2 of 2 items passed, 3178 s
  PASS  drc          3 of 3 items passed, 3726 s
          note: the deck ran on 156 of the die's 780 windows; --seed draws others
          note: 82132 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  clocks       16 of 16 items passed, 4327 s
  PASS  sdc          21 of 21 items passed, 4329 s
  SIGNOFF PASS serpens_cpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Frozen, rebuilt, levels and faults have nothing to judge in a flat block
with no partition, no frozen view and no fault list; antenna has no rule in
the kit; record is not compared in a run that writes it.

Slack
-----

.. list-table:: Worst slack in ns, sign-off timing with extracted parasitics
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - 0.0558
     - 0.0297
   * - func
     - TT
     - 0.1777
     - 0.0196
   * - func
     - FF
     - 0.2392
     - 0.0137
   * - shift
     - SS
     - 5.5765
     - 0.0297
   * - shift
     - TT
     - 5.6887
     - 0.0196
   * - shift
     - FF
     - 5.7502
     - 0.0137

The worst func setup path at SS runs through the 32-bit counter of the
register file (``u_csr.g_counter[0].count[1]`` to ``count[31]``); the worst
hold at FF is a scan path between two words of the vertex coder. At TT and FF
the worst setup is ``ret_valid`` into ``u_fill.ret_ready``, which goes through
the port buffer that the ECO stage added.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock latency at SS (sign-off's mean arrival on clk)
     - 281.2 ps; skew over the tree 32.1 ps, port skew 10.4 ps of 44.5
   * - static IR drop, fed over the 13 M9 pin shapes of each supply
     - 1.27% on VDD, 1.39% on VSS, against 3%
   * - power on the workload at TT
     - 107.6 mW: 24.4 mW in the standard cells (6.6 clock, 9.9 sequential,
       8.0 combinational) and 83.2 mW in the nine SRAMs, their Liberty
       figures (29.2 mW) with 6 mW each added
   * - cycles a cluster on the workload
     - 48.00
   * - synthesized cells
     - 97,836 as sign-off counts them
   * - die, core and cell area
     - 74,405, 73,228 and 20,689 um2 (standard cells)

The power, the IR drop and every path through an SRAM rest on the SRAM's
typical-only view and are estimates; LVS traced the GDS's metal and vias to
the cells' pins, since the kit has no LVS deck, and took the SRAMs as their
LEF pins; equivalence and the RTL check compare with ``scan_en`` at 0, and
scan is checked by the project's scan shift simulation.

Own checks
----------

``make own-checks`` on the same layout: all 64 chains shift their pattern at
100 MHz; the four-state reset simulation of the RTL and of the synthesized
netlist passes; insertion is 212.5 ps and skew 48.7 ps at SS (160.2 and 36.0
at TT, 132.3 and 29.5 at FF); 8.47% SLVT; aspect 1.18; 47.7% utilization; the
floorplan and scan targets pass. The clock report fails on the tree share
alone (167.6 ps against 150), which ``signoff/pending`` lists as
``clock_split`` (see clock_tree_trials.rst).

The clock figures of this record came from a clock report whose timer saw no
wire parasitics. Timed as sign-off times the clock, the f39367d layout has
326.1 ps of insertion and 39.7 ps of skew at SS (runs/clock_figures.rst).
