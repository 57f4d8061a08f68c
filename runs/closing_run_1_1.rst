Closing run of release 1.1
==========================

The closing run was made from a clean clone of commit 970ecae with an empty
``build/`` (a link to an empty folder). Both layouts were built first, side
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

What is not yet run
-------------------

The grade's run with the release bars needs its recorded figures in
``runs/signoff.csv`` at the commit it runs on, so it has to follow the
commit that adds them, and the 1.125 GHz block's run with the release bars
has to be made again at that same commit. Neither was made in this
session.
