Placement timing at SS
======================

The first placed design (commit 4274580, ``build/place``) missed the clock
with ideal clocks at SS by 56 ps, against a synthesis estimate of 2 ps to
spare. The worst path ran from the fill input register through the first
compare of the bounding-box reduction, a 32-bit total-order compare that
synthesis had built as a ripple chain of OA332 cells::

  u_fill.in_data[321]/QN            138.0 ps
  20 levels of AO/OA cells          751.4 ps
  u_fill.u_box.upper_max[81]/D      889.4 ps   slack -56.1 ps

Synthesis keeps no margin of its own for the wires that placement adds. The
synthesis script now plans with a late derate of 1.10, 5% over the layout's,
and synthesis then builds faster compares where the estimate was close
(commit bc725f3, ``build/exp_derate``).

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - WNS (ps)
     - TNS (ps)
   * - 4274580
     - 98,071
     - 109,934
     - -56.1
     - -2,233.1
   * - bc725f3
     - 97,845
     - 106,506
     - -10.5
     - -57.7

The worst paths are now the gather crossbar's select into the operand
registers (-10.5 ps) and a 32-bit performance counter (-9.4 ps). Both are
within the 45 ps that placement may miss by, and repair after the clock tree
is expected to close them. Hold was not repaired at this stage.
