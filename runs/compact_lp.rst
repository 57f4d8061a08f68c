Release 3.0: the low-power layout
=================================

Release 3.0 (``serpens_cpb_compact_lp``) is a new layout from RTL of release
2.1's function in release 2.0's outline, with each SRAM clocked through a
gate of its own. ``make OUTLINE=compact VARIANT=lp`` builds it in
``build/compact_lp`` from release 1.0's RTL and bench with the ``eco/eco1``,
``eco/eco2`` and ``eco/lp`` patches. The run record "Release 3.0 baseline"
takes release 2.0's power apart and ranks the measures. The figures below
come from the recording run (``make signoff OUTLINE=compact VARIANT=lp
THREADS=8 SIGNOFF_FLAGS=--record`` in the working checkout at commit
40b4165, on the layout that commit 1d37360 built, final DEF sha256
08406a79...) unless a line names another run.

Layout 1: SRAM clock gates (measures 1 and 2)
----------------------------------------------

The RTL change puts a ``cpb_clock_gate`` in the SRAM wrapper, enabled by the
SRAM's access predicate, which gather forms by the same logic as the chip
enable. In the tree step the gate's clock input, not the SRAM pin, leaves the
clock net before the tree is built. Once the tree is built, the gate is
swapped to ``ICGx2_ASAP7_75t_SL``, placed where release 2.0 placed the
SRAM's clock buffer (12 um out from the pin), and fed from the tree net that
brings the SRAM pin closest to the registers' mean arrival, with 30 ps for
the gate in the estimate and a second pass that corrects it::

  cts: u_vb5.u_ram clock from clknet_leaf_18_clk, 125.8 um away
  cts: registers' mean clock arrival 298.5 ps at SS
  cts: u_vb5.u_ram clock arrives at 297.9 ps
  cts: u_vb0.u_ram clock arrives at 313.2 ps

The layout closed at its first pass. Synthesis and every stage match release
2.0's within a few hundred cells, except placement, where the fill box
reduction into the slot maxima came out 103 ps short with ideal clocks
(release 2.0: 2.6 ps over). The tree step's repair recovered it, as the same
class was recovered in the 1.2 GHz grade.

.. list-table:: Stages of layout 1 (router's figures, SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
   * - placement (ideal clocks)
     - -103.0
     - not repaired
     - 112,732 without taps and macros
   * - after the tree and repair
     - 12.8
     - 15.0
     - 133,843
   * - global route, repaired
     - 5.1
     - 15.0
     - 138,488
   * - detailed route
     - 20.4
     - 7.3
     - 138,488
   * - ECO stage, final
     - 20.4
     - 13.1
     - 141,104, 0 router markers

``make check-sram-gates`` finds exactly one gate on each SRAM clock path, 7
to 8 cells from the ``clk`` port. On release 2.0's final DEF the same check
finds none on each of the nine, and fails.

Power
~~~~~

Sign-off's power check on layout 1 (``signoff run
signoff/serpens_cpb_compact_lp.toml --only power``, commit 1d37360) gave
88.118 mW, which the recording run repeats. Each SRAM's clock now runs in
exactly the cycles in which its chip enable is asserted: the clock pin's
rate equals the ``ce_in`` duty in the netlist simulation (0.264 to 0.396).
From ``scripts/power_breakdown.py``, release 2.0's closing run against
release 3.0's recording run::

  class (mW)                baseline       new    change
  SRAM macros                 29.208     9.930   -19.278
  clock gates                  0.364     0.380    +0.016
  clock buffers                5.466     5.517    +0.051
  sequential cells             9.909     9.916    +0.007
  hold buffers                 1.278     1.194    -0.084
  repair buffers               2.187     2.279    +0.091
  other logic                  4.740     4.901    +0.161
  SRAM charge                 54.000    54.000    +0.000
  total                      107.152    88.118   -19.035

  clock tree (mW)           baseline       new    change
  buffers above the gates      2.243     1.953    -0.290
  buffers below a gate         3.223     3.565    +0.342
  clock gates                  0.364     0.380    +0.016

The SRAM view's part fell by 19.3 mW, as the baseline's 19.2 mW estimate
said. The nine SRAM buffers of release 2.0 ran at full rate above the gates;
the nine gates that take their place are counted as clock gates, and the
tree below the register gates grew by 100 buffers in the new placement. By
unit the logic moves by less than 0.05 mW each, and the cells at the top
level (flattened logic, hold and repair buffers) by 0.17 mW.

While clusters stream (``make stream-power``: sign-off's power check alone,
over the workload's cycles 17 to 656, 15.1 to 583.2 ns, from configurations
that add only that window), release 2.0 draws 117.66 mW and release 3.0
103.36 mW, 14.3 mW less. Release 2.0's figure was measured on its final
layout rebuilt in a clean clone at commit 4118b6f (DEF d3360055...). The
SRAMs then take 14.9 mW of view power against 29.7 mW, and every other class
is within 0.25 mW of release 2.0's. Over the whole workload (889.9 ns) the
energy is 78.4 nJ against 95.4 nJ.

Gate enables (P2)
~~~~~~~~~~~~~~~~~

No register gate moved, and the three gates whose enables end the issue path
stay beside their leaves. ``make gate-slack`` gives their enables' setup
slack at SS:

.. list-table:: Gate enables' slack at SS, layout 1, in ps
   :header-rows: 1

   * - Gate
     - Placement (ideal clocks)
     - After the tree
     - Final (router's extraction)
   * - scheduler (``take``)
     - 101.0
     - 63.7
     - 96.3
   * - crossbar (``leave``)
     - 179.3
     - 66.6
     - 109.8
   * - fetch (``load_a``)
     - 94.1
     - 37.5
     - 95.0
   * - worst SRAM gate
     - 191.3 (``u_vb4``)
     - 59.9 (``u_vb4``)
     - 158.3 (``u_vb4``)

Sign-off's gating checks pass at every corner.

Layout 2: power recovery (measure 4, not kept)
----------------------------------------------

A trial added ``repair_timing -recover_power 100 -setup_margin 30`` and a
second hold repair to the routed stage, in a build of its own
(``/var/cache/lp2``, from layout 1's stages, which it rebuilt byte for byte
to the routed DEF). The recovery resized no cell and removed no buffer, and
the second hold repair padded 2,581 more endpoints that it judged met too
narrowly::

  eco: setup wns 20.29 ps at SS, tns 0.0 ps, hold wns 13.3 ps at FF, 31.26 ps at SS, 143685 cells, 68 s

With 2,581 more cells and no resized one it cannot draw less than layout 1,
so its power was not measured, and the flow does not use the command.

Measures not taken
------------------

Layout 1 met the goal by 3.9 mW. The rest of measures 3 and 4 would have
changed the RTL of several units or a shared layout script for about 1.5% of
the power, so they were left for a later base layout. Their figures from the
recording run:

* Ungated flops: 701 flops on a free-running clock draw 1.056 mW. The
  largest groups are ``u_gather.u_crossbar.select_bank`` (96 bits, 0.161
  mW) and ``u_quant.u_exponent.slot_exp`` (108 bits, 0.147 mW, loaded on
  ``stage_valid[4]`` through a mux), then ``u_pack.u_code_buffer.filled``
  (40 bits, 0.059 mW). Gating the two largest would save at most about 0.3
  mW.
* The tree above the register gates draws 1.95 mW at full rate.
* Hold buffers: 1.19 mW, most of them on scan stitches (baseline record).
  Ordering the chains by clock leaf would change ``flow/scan_stitch.tcl``,
  which every released product shares.
* Operand isolation was not measured.

Recording run
-------------

::

  SIGNOFF PASS serpens_cpb_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  figures: bench_cycles_per_cluster=48 synth_cells=98211 die_area_um2=59460 core_area_um2=58409
    cell_area_um2=20815 wire_length_um=1.3496e+06 power_mw=88.118 period_ns=0.889
    setup_slack_ns=0.03625 hold_slack_ns=0.009391

.. list-table:: Recording run against release 2.0's closing run
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - power on the workload at TT (mW)
     - 107.2
     - 88.1
   * - power while clusters stream (mW)
     - 117.7
     - 103.4
   * - func setup SS / TT / FF (ps)
     - 21.8 / 203.2 / 266.1
     - 36.3 / 222.4 / 264.3
   * - func hold FF / SS / TT (ps)
     - 13.5 / 27.8 / 20.0
     - 9.4 / 27.6 / 16.0
   * - shift setup SS, hold FF (ps)
     - 5,553.8, 13.5
     - 5,622.1, 9.4
   * - clk port registers' arrival SS / TT / FF (ps)
     - 281.5 / 219.4 / 186.5
     - 284.8 / 222.0 / 188.7
   * - insertion / skew at SS (ps, clock report)
     - 325.4 / 37.1
     - 331.8 / 39.4
   * - static drop VDD / VSS
     - 0.95% / 0.99%
     - 0.76% / 0.79%
   * - SLVT cells
     - 7.58%
     - 8.49% (11,975 of 141,104)
   * - synthesized / placed cells
     - 97,976 / 140,901
     - 98,211 / 141,104
   * - utilization
     - 59.7%
     - 60.0%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

The clock report at TT and FF: insertion 257.5 and 221.1 ps, skew 29.7 and
31.8 ps, all within 350 and 80 ps. The own checks (scan shift through 64
chains, the reset check on the patched RTL and its synthesis, the clock
report, Vt mix, outline, floorplan, the LEF against release 2.0's views and
the SRAM gate check) pass. The LEF equals release 2.0's: 1,247 pins with
1,267 shapes, 50 obstructions on M8 and M9, 226.800 x 262.170 um.

The hand-off views (``make compare-views OUTLINE=compact VARIANT=lp``) have
no miss: 1,245 signal pins where the pin order puts them, and the Liberty
models within 0.3 ps of the layout's own timing at SS and FF.

Hold at FF is 4.1 ps below release 2.0's, on the same class of paths; the
layout's hold margins are release 2.0's. The mutants that survive are argued
in the Mutants record.

What was not checked
--------------------

* The SRAM view is typical-only and charges its clock energy whatever
  ``ce_in`` is, so the SRAM figures, the power and the drop are estimates,
  and on silicon the gating would save less.
* Activity comes from a zero-delay netlist run, so glitches are left out.
* DRC ran on 125 of the die's 621 windows; LVS traces metal only.
* No planted fault loses only the first access after a long idle; the
  bench's ``sram_idle`` run reaches that case, shown once with an RTL change
  that was not kept. No planted fault targets the triangle buffer's enable,
  and no bench run exercises shift with the SRAM gates.

Closing run
-----------

From a clean clone of the release commit 1541b0a with an empty ``build/``,
``make signoff OUTLINE=compact VARIANT=lp THREADS=8 SIGNOFF_FLAGS=--release``
built the layout from RTL to the recording run's final DEF byte for byte
(sha256 08406a79...), and exited 0 in 6,577 s with every own check passing::

  SIGNOFF PASS serpens_cpb_compact_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
