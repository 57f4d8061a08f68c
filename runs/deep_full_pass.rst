Deep derivative full passes
===========================

Two layouts of ``serpens_cpb_deep`` have been taken through the whole
sign-off with ``make signoff OUTLINE=deep THREADS=8 SIGNOFF_JOBS=4`` in a
clean clone. Neither was a recording run, so ``record`` fails on both for want
of a row in ``runs/signoff.csv``.

First pass, commit bca7fc2
--------------------------

The layout and the whole sign-off took 6,246 s. The run ended ``SIGNOFF FAIL
serpens_cpb_deep: 27 passed; failed: gatesim, record``. Setup was 23.9 ps at
SS and hold 13.0 ps at FF, power 133.5 mW on the workload at TT, and
mutants, coverage, faults, drop, DRC and LVS passed. The gate-level main
reset runs failed on "csr_ack raised without csr_req": in a netlist the
bench's shift also moves the register bridge's ``cfg_clk`` flops, and the run
applied only a main reset after it. Commit eb881f0 adds a configuration reset
after the shift. Own checks: scan shift, reset, Vt mix, outline, floorplan
and SRAM gates passed, and the clock report failed at 354.2 ps.

Second pass, commit fe4d393
---------------------------

This layout has the path fixes of 5f58475 and the register bridge of
fe4d393 (run record Register bridge in a configuration reset). The layout to
GDS took 8 minutes on eight threads, and the views and the whole sign-off
about 2 hours 15 minutes. Final DEF sha256 caa0db716b36734a...

::

   PASS  crossings    6 of 6 items passed, 494 s
   PASS  bench        16 of 16 items passed, 2089 s
   PASS  slack        36 of 36 items passed, 2118 s
   PASS  power        4 of 4 items passed, 2590 s
   PASS  ir           2 of 2 items passed, 3586 s
   PASS  gatesim      24 of 24 items passed, 4937 s
   FAIL  mutants      1 of 2 items passed, 6629 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 442 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL serpens_cpb_deep (not signed off): 27 passed; failed: mutants, record;
     not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` was not applicable because the clone has no locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (bca7fc2)
     - Second pass (fe4d393)
   * - setup at SS, TT, FF in func (ps)
     - 23.9
     - 17.2, 160.4, 209.6
   * - setup at SS in shift (ps)
     -
     - 5,567.4
   * - hold at FF, SS, TT (ps)
     - 13.0
     - 9.9, 16.6, 14.5
   * - power on the workload at TT (mW)
     - 133.5
     - 135.4 (goal at most 137.0), 108.9 in the SRAMs
   * - static drop
     -
     - 4.87 mV, 0.70% (limit 1.39%)
   * - cells synthesized, placed
     - 100,206
     - 102,562, 165,204
   * - registers
     -
     - 29,130
   * - coverage of lines and branches
     -
     - 99.2%, 99.2%
   * - mutants, all and control
     - pass
     - 25 of 30 (26 needed), 19 of 20
   * - clock insertion at SS, TT, FF (ps)
     - 354.2
     - 377.6, 301.4, 262.4
   * - clock skew at SS, TT, FF (ps)
     - 45.5
     - 67.1, 61.8, 60.4
   * - SLVT share
     -
     - 7.78%
   * - utilization
     -
     - 61.8%

Own checks on the second pass: scan shift through all 64 chains (29,130
flops, 86 to 462 a chain), the reset check on the patched RTL and its
synthesis, Vt mix, outline, floorplan (0 misses, 1,245 pins) and the SRAM gate
check (9 SRAMs, each behind one gate) pass. The clock report fails: insertion
377.6 ps at SS against 350, and the tree below the trunk 298.4 ps against its
265 ps share. The latest sinks are fill's return-stream registers and the
vertex banks' clock pins (``u_vb6`` 358.7 ps late at SS).

The mutant draw follows each expression's text, and the path fixes of
5f58475 changed enough lines to draw a new set. Survivors of the all draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 0
     - ``part_min[48]`` inverted in the accumulator's high-half equality (``merged_min``)
   * - 5
     - ``in_last & ~in_range`` stuck at 0 in fill's ``index_error``
   * - 18
     - a bank's SRAM clock enable held open (``coder_hold || bank_want`` stuck at 1)
   * - 19
     - bit 103 of the odd pool's data stuck at 0 at ``u_vb1``'s write data
   * - 21
     - bit 106 of the bounds info pipeline's stage 2 stuck at 1

Survivors answered
------------------

Commit 4608b56 answers survivor 5. In the mutated netlist it is one unrolled
copy of the term, for triangle 15 and corner i1, so it shows only when a
cluster's triangle count is a multiple of 16 and that index is the cluster's
only one out of range. The random run now sets it to V in such a cluster
(cluster 2, one vertex and 128 triangles) and expects the leaf's error flag.
With the change planted by hand, and in sign-off's own mutated netlist, the
random run fails ("leaf 2 beat 0 differs from the expected one"), and every
run passes without it.

The other four pass all twelve runs in the mutated netlist, and no port-level
test was found for them. The reasons were worked out by reading the RTL and
the specification, not proved:

* 21 is bit 1 of a group's triangle count in the bounds pipeline. At four
  lanes a count of 4 becomes 6 and a count of 1 on a last group becomes 3,
  which close the record alike, and the added lanes carry index 0 because
  fetch clears every lane past the count. The box is taken from the member
  bits one stage earlier. The run record Mutants argues the same for
  release 3.0's survivor 20.
* 0 changes the merged minimum only when a group's y minimum lies in
  0x7FFE0000 to 0x7FFFFFFF, since at four lanes every group closes its record
  and the open minimum is then the identity 0x7FFFFFFF. Every value in that
  range is a NaN, whose codes the specification leaves undefined.
* 18 holds a bank's SRAM clock gate open. The chip enable is built from the
  same terms and is unchanged, so the SRAM does nothing on the extra edges.
  The wrapper's assertions see them, but the mutants check strips
  assertions.
* 19 is bit 7 of the even vertex's tag in a bank word, which no unit reads
  (the crossbar and the vertex coder take bits 95:0 and 223:128).

Sign-off's function checks were then run again on the layout of fe4d393 with
the bench of 4608b56 (``signoff run signoff/serpens_cpb_deep.toml --only
design,bench,coverage,mutants,gatesim,faults -j 8``; the RTL and both
netlists are unchanged):

::

   PASS  design       14 of 14 items passed, 66 s
   PASS  bench        16 of 16 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 521 s
   PASS  gatesim      24 of 24 items passed, 907 s
   PASS  faults       8 of 8 items passed, 246 s

Mutants 26 of 30 and 19 of 20, coverage 99.2% of lines and 99.2% of
branches. The other checks of the second pass were not run again, since
nothing that they read changed.
