Closing run of release 1.1
==========================

Release 1.1 closed in two steps, each from a clean clone with an empty
``build/`` (a link to an empty folder): at commit 970ecae the 1.125 GHz
block's release run and the grade's recording run, and at commit b54dd79,
which holds the recorded rows, the release runs of both grades (the last
section).

The first closing run was made from a clean clone of commit 970ecae. Both layouts were built first, side
by side::

  make views THREADS=8
  make views GRADE=1200 THREADS=8

They took ten minutes together. The 1.125 GHz block's final DEF is release
1.0's byte for byte, and the grade's is the one that the working checkout
built from commit 61f77dd.

.. list-table:: Final DEFs
   :header-rows: 1

   * - Build
     - sha256 of ``final/serpens_cpb.def``
   * - release 1.0, commit 6f48eaa
     - c9f26bbb06738746fc58bb83...
   * - ``serpens_cpb`` at 970ecae
     - c9f26bbb06738746fc58bb83...
   * - ``serpens_cpb_1200`` at 970ecae
     - 22c5238e9a481083013b6705...

The 1.125 GHz block
-------------------

::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release

The whole sign-off run with the release bars took 1 hour 9 minutes, and
every own check passed after it, so the target exited 0::

  SIGNOFF PASS serpens_cpb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal those of release 1.0's closing run, since the layout is
the same: setup 35.8, 215.6 and 234.9 ps and hold 26.4, 18.8 and 11.0 ps at
SS, TT and FF in func, 1.28% and 1.39% of static drop, 106.9 mW, and the
record check passed all 16 figures. The clock report gave 341.9, 262.6 and
223.0 ps of insertion and 52.8, 38.8 and 34.5 ps of skew, the scan shift
passed on all 64 chains, and the reset, Vt, outline and floorplan checks
passed.

The 1.2 GHz grade
-----------------

The planned command was::

  make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS="--release --record"

Sign-off refused it at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares the figures with ``runs/signoff.csv`` and cannot
write them, and the file held no row of ``serpens_cpb_1200`` yet. The own
checks still ran after the error, on the grade's layout, and all passed:

* scan shift: 64 chains, 24,672 flops, 62 chains of 391 and one of 344 on
  clk and 86 on cfg_clk, every chain returning its pattern
* reset check of the RTL and of the grade's synthesized netlist
* clock report: insertion 339.6, 262.7 and 225.7 ps and skew 62.8, 41.6 and
  34.4 ps at SS, TT and FF; trunk 79.9 and tree 259.7 ps at SS
* Vt mix 10.28% SLVT of 144,751 cells, outline, floorplan and scan targets
  (48.2% utilization, every pin where the pin order puts it)
* abstract comparison with release 1.0's: 1,247 pins with 1,271 shapes and
  58 obstructions on M8 and M9, all equal

The recording run followed in the same clone::

  make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--record

It took 1 hour 12 minutes, every own check passed after it (the same
checks as above, with the same figures), and the target exited 0::

  SIGNOFF PASS serpens_cpb_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Record was not applicable because the run wrote the 14 main figures to
``runs/signoff.csv``, whose rows of ``serpens_cpb_1200`` were then
committed. The release bars did not apply to this run.

.. list-table:: The grade in its recording run, in ps unless stated
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - 6.2
     - 163.0
     - 211.5
   * - hold slack, func
     - 29.5
     - 21.4
     - 13.5
   * - mean clock arrival at the clk port registers
     - 283.6
     - 222.4
     - 189.9

In shift the worst setup slack is 5,618.6 ps and the worst hold
slack 13.5 ps. The static drop is 0.95% on VDD and
1.02% on VSS (at most 1.39%). The workload draws 114.5 mW at
TT and 1.2 GHz, 88.6 mW of it in the SRAMs. Synthesis gave
98,412 cells and the final layout holds 144,751, at
48.2% utilization. Coverage is 99.8% and 99.1% of lines and branches,
the mutants 29 of 30 and 19 of 20, DRC 0 violations, 97,748 stock markers. All eight goals passed,
the three clock-arrival bounds among them.

The release runs at commit b54dd79
----------------------------------

Commit b54dd79 adds the grade's rows to ``runs/signoff.csv``. A second clean
clone of it, with ``build/`` a link to an empty folder, built both layouts
side by side (``make views`` and ``make views GRADE=1200``, both with
``THREADS=8``, nine minutes together) and then ran the two release runs one
after the other::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release
  make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release

.. list-table:: Final DEFs at b54dd79
   :header-rows: 1

   * - Build
     - sha256 of ``final/serpens_cpb.def``
   * - ``serpens_cpb``
     - c9f26bbb06738746fc58bb83bdf6f98f3ec131640ee4b44d41b6ff335d84b48e
   * - ``serpens_cpb_1200``
     - 22c5238e9a481083013b670524640f95e83ebc7dddc39d632fe4681042124bdb

The 1.125 GHz block's DEF is release 1.0's byte for byte, and the grade's is
the layout of the recording run above.

The 1.125 GHz block's run took 1 hour 6 minutes, every own check passed
after it, and the target exited 0::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS serpens_cpb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The grade's run took 1 hour 13 minutes, every own check passed after it,
and the target exited 0. Excerpt of its log::

  PASS  slack        36 of 36 items passed, 1014 s
  PASS  ir           2 of 2 items passed, 1977 s
  PASS  drc          3 of 3 items passed, 3478 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_cycles_per_cluster=48 synth_cells=98412 ... power_mw=114.52 period_ns=0.833 setup_slack_ns=0.006214 hold_slack_ns=0.013463
  SIGNOFF PASS serpens_cpb_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  ...
  clock report: PASS
  FIGURE slvt_pct 10.28
  floorplan check: 0 misses
  PASS compare_lef

Its figures equal the recording run's: setup 6.2, 163.0 and 211.5 ps and
hold 29.5, 21.4 and 13.5 ps at SS, TT and FF in func; setup 5,618.6, 5,714.6
and 5,769.1 ps and hold 29.5, 21.4 and 13.5 ps in shift; clock arrival at the
port registers 283.6, 222.4 and 189.9 ps; insertion 339.6, 262.7 and 225.7
ps and skew 62.8, 41.6 and 34.4 ps from the clock report; all 64 chains
shifted.

Lock was not applicable in either run, since the clone stands outside the
folder of the locked limits. ``signoff lock``, given that folder with
``--shared``, passed on the same clone (0 of 18 locked files missing or
changed, no pending row off the locked list), and passed in the working
checkout.
