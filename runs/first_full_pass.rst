First full pass
===============

The layout of commit e47e041 (``make final gds views THREADS=8`` in
``build/``) was the first to reach GDS: clock tree, global route with no
overflow, detailed route, ECO, fill and the GDS merge took about 12 minutes
on eight threads. The whole sign-off run was then started on it with
``signoff run signoff/serpens_cpb.toml -j 2``.

.. list-table:: Flow figures, flow constraints, setup at SS and hold at FF
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router markers
     - Cells
   * - placement, ideal clocks
     - -28.8
     - not repaired
     -
     -
     - 109,178
   * - clock tree, before repair
     - -192.1
     - -46.6
     -
     -
     - 111,216
   * - clock tree, repaired
     - 24.1
     - 14.8
     -
     -
     - 132,594
   * - global route, repaired
     - 12.8
     - -21.2
     - 0
     -
     - 132,594
   * - detailed route
     - 40.0
     - 0.8
     -
     - 0
     - 136,875
   * - ECO and final
     - 40.0
     - 14.2
     -
     - 0
     - 139,470

Banks that touched in their columns had left 12 router markers in an
earlier layout (9 M4 spacing, 3 shorts) where the pin next to a shared edge
met the bank above. The banks now keep a 0.96 um gap, and the router leaves
no marker.

Sign-off
--------

The whole run ended after 3 hours 55 minutes on two jobs with SIGNOFF FAIL:
27 checks passed and two failed.

::

  FAIL  electrical   12 of 13 items passed, 4046 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ret_valid
  PASS  drc          3 of 3 items passed, 14099 s
          note: the deck ran on 156 of the die's 780 windows; --seed draws others
          note: 82134 markers lie in 14 rules that stock blocks break too, and are not judged
  FAIL  record       6 of 7 items passed, 0 s
          fail listed: 9 figures are not in runs/signoff.csv (--record writes them)
  SIGNOFF FAIL serpens_cpb (not signed off): 27 passed; failed: electrical, record

Passed: lock, design, bench, coverage, mutants (the two equivalent survivors
of runs/mutants.rst), gatesim on the synthesized and final netlists, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained,
exceptions and goals. Antenna, frozen, rebuilt, levels and faults had
nothing to judge. The record check failed because runs/signoff.csv then held
only the figures of a recording run of size, placement and bench.

.. list-table:: Sign-off timing of the whole run, worst slack in ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 55.8
     - 190.3
     - 249.9
     - 29.7
     - 19.6
     - 13.7
   * - shift
     - 5,595.2
     - 5,701.3
     - 5,760.9
     - 29.7
     - 19.6
     - 13.7

Static drop with the supplies fed over their 13 M9 pin shapes each was 1.27%
on VDD and 1.39% on VSS, against 3%. The instance table of the power run adds
up to 53.6 mW on the workload (42.7 mW internal, 9.4 mW switching, 1.6 mW
leakage), with the SRAMs at their Liberty figures, and sign-off's power
figure, which adds the 6 mW of each SRAM, is 107.6 mW. Both figures rest on
the typical-only SRAM view and are estimates.

The port buffer miss comes from repair, which put an AO21 on the net of
ret_valid after the clock tree stage had buffered the port. The ECO stage
now buffers every port whose net still meets a gate (commit f39367d), which
on this layout is ret_valid alone; in ``build/next`` the ECO kept setup at
40.0 ps and hold at 14.2 ps in the flow's timing. Sign-off's electrical and
slack checks on that layout (``--only electrical,slack``) then passed 13 of 13
and 36 of 36 items, with the same worst slacks of 55.8 ps setup and 13.7 ps
hold::

  PASS  slack        36 of 36 items passed, 1871 s
  figures: period_ns=0.889 setup_slack_ns=0.055762 hold_slack_ns=0.01366

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 64 chains at 100 MHz
     - pass, after the chain trace learned the clock-type inverter that
       repair put into the reset tree (every chain returns its pattern)
   * - four-state reset, RTL and synthesized netlist
     - pass, no unknown control output
   * - insertion delay and skew at SS
     - 212.5 ps and 48.7 ps, against 350 and 80
   * - insertion split at SS
     - miss: the tree takes 167.6 ps against its 150 ps share, the trunk
       40.4 ps of 120, the gate 27.4 of 50
   * - Vt mix
     - pass, 8.5% SLVT
   * - outline
     - pass, aspect 1.18
   * - floorplan and scan targets
     - pass, 47.7% utilization

The tree builder puts its root near the centroid of the registers, which lie
mostly in the south band, so the trunk is short and the tree long. The split
in the specification assumed a trunk to the core center. Both limits that
the split serves are met with room, and the miss stays listed. The later
clock tree trials (clock_tree_trials.rst) found that the ungated branches set
the figure, and that a root at the core center does not lower it.

Recording run on the mended layout
----------------------------------

The flow was rebuilt from the ECO stage at f39367d in ``build/``, which added
the one port buffer (139,471 cells, setup 40.0 ps at SS and hold 14.2 ps at FF
in the flow's timing, no router marker). A recording run of the checks whose
figures the record holds then passed every item::

  signoff run signoff/serpens_cpb.toml --only lock,design,bench,size,placement,routing,power,slack,electrical,sdc,constrained,exceptions --record -j 4
  PASS  electrical   13 of 13 items passed, 1495 s
  PASS  slack        36 of 36 items passed, 1500 s
  PASS  power        4 of 4 items passed, 1959 s
  PASS  routing      6 of 6 items passed, 2344 s
  PASS  exceptions   3 of 3 items passed, 4186 s
  PASS  constrained  19 of 19 items passed, 4187 s
  PASS  sdc          21 of 21 items passed, 4189 s

It wrote the 14 figures of runs/signoff.csv. The own checks on this layout
gave the same figures as on e47e041: all 64 chains shift, the reset
simulation passes, insertion 212.5 ps and skew 48.7 ps at SS with the tree
over its share, 8.5% SLVT, aspect 1.18, and 47.7% utilization. DRC, LVS,
gate simulation, equivalence and the RTL check had not been run on this
layout then; the whole runs of signoff_pass.rst have since passed them.

The clock figures of this record came from a clock report whose timer saw no
wire parasitics. Timed as sign-off times the clock, the f39367d layout, which
adds only its ECO stage to this one, has 326.1 ps of insertion and 39.7 ps
of skew at SS (runs/clock_figures.rst).
