Closing run of release 1.2
==========================

Release 1.2 is ECO 1 on both products. Each closing run was made from a
clean clone with ``build/`` a link to an empty folder, the 1.125 GHz block's
at commit 19517cf and the grade's at commit e27b356. The two commits differ
only in the grade's rows of ``runs/signoff.csv`` and in the design review,
so the 1.125 GHz run read the same files as a run at e27b356 would.

As in release 1.1, the layouts were built first, both clones side by side::

  make gds views ECO=eco1 THREADS=8                              # clone of 2cd2a61
  make gds views ECO=eco1 GRADE=1200 THREADS=8 && make views THREADS=8   # second clone

and each clone was then brought to its commit by ``git pull``, which
changed only ``runs/signoff.csv``, the pictures and the design review, so no
stage ran again. The last ``make views`` builds release 1.0's abstract,
which the grade's own checks compare with.

.. list-table:: Final DEFs
   :header-rows: 1

   * - Build
     - sha256 of ``final/serpens_cpb.def``
   * - release 1.0, start of the 1.125 GHz ECO
     - c9f26bbb06738746fc58bb83... (release 1.0's)
   * - release 1.1, start of the grade's ECO
     - 22c5238e9a481083013b6705... (release 1.1's)
   * - ``serpens_cpb_eco1``
     - c62040c53f7c6d7f1d28cfa8...
   * - ``serpens_cpb_1200_eco1``
     - 5bc443d53074776158b181af...

The 1.125 GHz block
-------------------

::

  make signoff ECO=eco1 THREADS=8 SIGNOFF_FLAGS=--release

The whole run with the release bars took 1 hour 18 minutes (19:38 to
20:56), and every own check passed after it, so the target exited 0::

  PASS  frozen       7 of 7 items passed, 843 s
          note: placement: frozen.except allows 12 changes
  PASS  equiv        6 of 6 items passed, 917 s
  PASS  rtl          6 of 6 items passed, 961 s
  PASS  gatesim      22 of 22 items passed, 967 s
  PASS  ir           2 of 2 items passed, 2607 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       3 of 3 items passed, 205 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS serpens_cpb_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

  scan shift: 64 chains, 86 to 391 flops, 24671 in all
  scan shift: PASS
  reset check of rtl: PASS
  reset check of synth: PASS
  SS     clk        24594      341.9   52.8   80.1  261.8   49.4    6.9
  clock report: PASS
  FIGURE slvt_pct 9.17
  PASS outline
  floorplan check: 0 misses
  compare_lef: 1247 pins (2 supplies) with 1271 shapes, 58 obstructions on M8 and M9, size 251.208 x 296.190 um
  PASS compare_lef

Sign-off counts the ECO's size as 110 cells added, 12 removed, none resized
or moved, and 360 nets rerouted (it also counts the nets that only lost a
pin, which the ECO's own figure of 336 leaves out where they kept their
wires). The static drop is 1.28% on VDD and 1.39% on VSS, release 1.0's
figures. Coverage is 99.8% of lines and 99.1% of branches, and the mutants
29 of 30 and 19 of 20, with the same two survivors as release 1.0 (run
record Mutants); no drawn mutant fell on the new term, and the three planted
ones were caught.

The 1.2 GHz grade
-----------------

::

  make signoff ECO=eco1 GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release

The whole run took 1 hour 30 minutes (20:56 to 22:27), the last 20 minutes
beside a local CI run, and every own check passed after it, so the target
exited 0::

  PASS  equiv        6 of 6 items passed, 744 s
  PASS  frozen       7 of 7 items passed, 830 s
          note: placement: frozen.except allows 9 changes
  PASS  rtl          6 of 6 items passed, 1009 s
  PASS  gatesim      22 of 22 items passed, 1285 s
  PASS  ir           2 of 2 items passed, 2814 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       3 of 3 items passed, 222 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS serpens_cpb_1200_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

  scan shift: 64 chains, 86 to 391 flops, 24672 in all
  scan shift: PASS
  SS     clk        24595      339.6   62.5   79.9  259.7   38.7    7.0
  clock report: PASS
  FIGURE slvt_pct 10.28
  compare_lef: 1247 pins (2 supplies) with 1271 shapes, 58 obstructions on M8 and M9, size 251.208 x 296.190 um
  PASS compare_lef

Sign-off counts 108 cells added, 9 removed, none resized or moved, and 355
nets rerouted. The static drop is 0.95% on VDD and 1.02% on VSS, release
1.1's figures, against the grade's 1.39%. Coverage and mutants are those of
the 1.125 GHz run. The clock report gives release 1.1's insertion and split
(339.6 ps, trunk 79.9 and tree 259.7 ps at SS), and a skew of 62.5 ps
against 62.8 ps.

Views and lock
--------------

``make compare-views ECO=eco1`` and ``make compare-views ECO=eco1
GRADE=1200`` in the closing clones found every pin against the pin order
and the models' pins against the netlist with no miss, and the timing
models within 0.3 ps (1.125 GHz) and 0.4 ps (grade) of each block's own
timing on the named ports at SS and FF. Lock had nothing to compare inside
the clones, which stand outside the locked folder; ``signoff lock`` passed in
the working checkout, and ``signoff lock --shared`` on the grade's clone.

What was not run
----------------

The closing runs read the ECOs' figures against the recording runs'; the
recording runs themselves were partial (every figure check, then the
bench). DRC ran on 156 of 780 windows in each run, and LVS traced metal
only, as in the releases before. CI's definition was mended after the
release commit (52419c1, the grade's ECO copies in their own folder), which
touches no build or sign-off input.
