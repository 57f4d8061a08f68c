Closing run and release 1.0
===========================

Release 1.0 is commit 6f48eaa. Its closing run was made from a clean clone
of that commit with an empty ``build/`` (a link to an empty folder)::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release

The one command rebuilt the flow from synthesis to the GDS and the hand-off
views, ran the whole sign-off run with the release bars (``signoff run
signoff/serpens_cpb.toml -j 8 --release --out build/signoff/serpens_cpb``)
and then every own check, and exited 0 after 1 hour 32 minutes. The final
DEF is byte for byte the one that commit 1eb87b5 built, on which the
recording run of runs/signoff.csv was made, so the record check compared
equal figures.

Verdict
-------

::

  SIGNOFF PASS serpens_cpb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars applied (``"release": true`` in report.json), and nothing
was open. Lock had nothing to compare in the clone, which stands outside the
folder that holds the locked limits. ``signoff run signoff/serpens_cpb.toml
--only lock`` in the working checkout, with the same limits file, passed 2 of
2 items. Frozen, antenna, rebuilt, levels and faults judge nothing in a flat
block with no frozen view, no antenna rules in the kit, no committed view and
no listed fault.

.. list-table:: Slack in the closing run, in ps
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Setup at FF
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - func
     - 35.8
     - 215.6
     - 234.9
     - 26.4
     - 18.8
     - 11.0
   * - shift
     - 5,625.7
     - 5,717.4
     - 5,766.9
     - 26.4
     - 18.8
     - 11.0

The worst setup path at SS runs inside the counter ``u_csr.g_counter[2]``,
and the worst hold path at FF from ``ret_data[74]`` to its input flop. The
static drop is 1.28% on VDD and 1.39% on VSS, the workload draws 106.9 mW at
TT (83.2 mW in the SRAMs), coverage is 99.8% of lines and 99.1% of branches,
and 29 of 30 and 19 of 20 mutants were caught.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, 64 chains of 86 to 391 flops, 24,671 in all
   * - four-state reset, RTL and synthesized netlist
     - pass
   * - clock report
     - pass (table below)
   * - Vt mix
     - pass, 9.16% SLVT
   * - outline
     - pass, 251.208 x 296.190 um, aspect 1.18
   * - floorplan, pin order and scan targets
     - pass, 47.6% utilization, 1,245 pins where the pin order puts them

.. list-table:: Clock report on ``clk`` in the closing run, in ps
   :header-rows: 1

   * - Corner
     - Insertion (limit 350)
     - Skew (limit 80)
     - Trunk (budget 85)
     - Tree (budget 265)
     - Gate
     - Leaf wire
   * - SS
     - 341.9
     - 52.8
     - 80.1
     - 261.8
     - 49.4
     - 6.9
   * - TT
     - 262.6
     - 38.8
     - 66.2
     - 196.5
     - 33.4
     - 6.7
   * - FF
     - 223.0
     - 34.5
     - 59.0
     - 164.0
     - 24.4
     - 6.5

The report's midway arrivals at the registers that sign-off's port skew
named in this run equal sign-off's: 298.5, 238.5 and 206.8 ps at
``u_fill.in_data[348]`` at SS, TT and FF, and 77.5 ps at
``u_csr_bridge.reg_wdata[13]`` on ``cfg_clk`` at SS.

Further draws
-------------

After the closing layout was built, the drc and mutants checks were run again
with two further draws, each with its own ``--out``, on the same layout and,
for the mutants, at first on the bench of 4fca736.

.. list-table::
   :header-rows: 1

   * - Command
     - Drew
     - Found
   * - ``--only drc --seed 1 -j 2``
     - 156 of the 780 windows
     - pass, no violation, 88,128 markers in 14 stock rules
   * - ``--only drc --seed 2 -j 2``
     - 156 of the 780 windows
     - pass, no violation, 88,026 markers in 14 stock rules
   * - ``--only mutants --seed 1 -j 2``
     - 30 mutants and 20 in control logic
     - pass, 27 of 30 and 18 of 20, survivors 15, 16, 29, 100, 109
   * - ``--only mutants --seed 2 -j 2``
     - 30 mutants and 20 in control logic
     - pass, 28 of 30 and 16 of 20, survivors 12, 27, 94, 102, 106, 107

The draws of the default seed gave 86,775 stock markers in 15 rules. New
quant clusters and a STALLS check now catch survivors 16, 29 and 107, seven
survivors change no output, and survivor 94 of seed 2 stays open because only
a power-up state that no bench can choose shows it (runs/mutants.rst). With
these tests, which commit 6f48eaa holds, the draws give 29 of 30 and 18 of 20
(seed 1) and 28 of 30 and 17 of 20 (seed 2), and the closing run's own draw
29 of 30 and 19 of 20.

A failed attempt
----------------

A first closing run at commit 1876698, the same layout with the earlier
bench, was started beside the run of 6f48eaa and beside the drc draws. The
machine ran out of its 47 GB of memory, and the kernel stopped that run's
sign-off process after its ir check, so the attempt gave no verdict. It was
abandoned, and the run of 6f48eaa, which then had the memory to itself and
the drc draws, went on to pass. Two whole sign-off runs side by side need
more memory than this machine has.
