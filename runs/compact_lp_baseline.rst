Release 3.0 baseline: where release 2.0's power goes
====================================================

Release 2.0 (``serpens_cpb_compact``) draws 107.2 mW at TT on the bench's
workload (``+test=workload``) by sign-off's power check. Release 3.0
(``serpens_cpb_compact_lp``) is to draw at most 92.0 mW on the same
workload, with release 2.0's function and targets. Every power figure below
comes from release 2.0's closing sign-off run (``make signoff
OUTLINE=compact THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of
d1a206b, final DEF sha256 d336005529b2...): its power per instance at TT
and the pin activity of its netlist simulation of the workload.
``scripts/power_breakdown.py`` prints the tables from the run's output
folder, and with ``--compare`` sets a second run beside it.

Power by class
--------------

Sign-off adds a fixed 6.0 mW per SRAM (the ``macro_mw`` setting) to the
power of the cells, so 54.0 mW of the 107.2 mW cannot be changed by the
layout. The SRAM view adds 29.2 mW, nearly all of it the 1.345 pJ that the
view charges on every clock edge, rise and fall, whether or not the chip
enable is asserted: 3.03 mW per SRAM at 1.125 GHz, 27.2 mW for the nine.
With the fixed charge the SRAMs take 83.2 mW, 77.7% of the total, and the
rest of the design 23.9 mW.

.. list-table:: Power at TT on the workload, closing run of release 2.0, in mW
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - SRAM macros (view)
     - 9
     - 27.277
     - 0.772
     - 1.160
     - 29.208
   * - SRAM fixed charge (9 x 6.0)
     -
     -
     -
     -
     - 54.000
   * - Clock gates
     - 221
     - 0.226
     - 0.130
     - 0.007
     - 0.364
   * - Clock buffers
     - 1,483
     - 2.124
     - 3.282
     - 0.060
     - 5.466
   * - Sequential cells
     - 24,719
     - 9.003
     - 0.831
     - 0.075
     - 9.909
   * - Hold buffers
     - 28,730
     - 0.949
     - 0.295
     - 0.034
     - 1.278
   * - Repair buffers
     - 11,016
     - 0.274
     - 1.837
     - 0.076
     - 2.187
   * - Other logic
     - 74,732
     - 2.150
     - 2.496
     - 0.095
     - 4.740
   * - Total
     - 140,910
     - 42.002
     - 9.643
     - 1.507
     - 107.152

Clock gates and buffers add up to sign-off's clock power (5.830 mW), and
hold, repair and other logic to its combinational power (8.205 mW). Hold
buffers are 20% of the placed cells. Leakage is 1.5 mW, of which 1.16 mW is
in the SRAMs and 0.18 mW in the 7.6% of cells that are SLVT.

Power by unit
-------------

Synthesis flattens the logic, so only flops and clock gates keep the name of
their unit. Combinational cells, hold and repair buffers are counted under
top.

.. list-table:: Power by unit, in mW
   :header-rows: 1

   * - Unit
     - Clock gates
     - Flops
     - Other
     - Total
   * - ``u_fill``
     - 0.028
     - 1.354
     -
     - 1.382
   * - ``u_gather``
     - 0.066
     - 1.826
     -
     - 1.892
   * - ``u_quant``
     - 0.206
     - 2.723
     -
     - 2.930
   * - ``u_bounds``
     - 0.029
     - 2.911
     -
     - 2.940
   * - ``u_pack``
     - 0.029
     - 1.020
     -
     - 1.049
   * - ``u_csr``
     - 0.005
     - 0.019
     -
     - 0.024
   * - ``u_csr_bridge``
     - 0.000
     - 0.053
     -
     - 0.053
   * - ``u_vb0`` to ``u_vb7``, ``u_tb``
     -
     -
     - 29.208 (SRAM view)
     - 29.208
   * - Clock tree
     -
     -
     - 5.466 (buffers)
     - 5.466
   * - Spares
     -
     - 0.000
     - 0.002
     - 0.002
   * - Top
     -
     - 0.002
     - 1.278 hold, 2.187 repair, 4.738 logic
     - 8.206

The workload by phase
---------------------

Release 2.0's RTL and bench were run on ``+test=workload`` in the simulator,
with a trace from a dump module bound into the unchanged bench, and
``scripts/workload_phases.py`` counted the phases and the chip enables at
each rising edge of ``clk``. The run is 1,001 cycles:

.. list-table:: Phases of the workload, release 2.0's RTL
   :header-rows: 1

   * - Phase
     - Cycles
     - Content
   * - Start-up
     - 17
     - 16 cycles of main reset, then one cycle to the first return beat
   * - Streaming
     - 639
     - first return beat to the twelfth cluster's last leaf beat (12 x 48
       cycles and the pipeline's fill and drain)
   * - Idle tail
     - 345
     - 64 quiet cycles and six register reads (140 cycles with ``csr_req``
       asserted), no stream traffic

There is no register access before streaming, and every SRAM access falls
in streaming. The counts equal the duty of ``ce_in`` in sign-off's activity
(396 of 1,001 cycles for ``u_vb0``, a duty of 0.396). The gated clock power
in the table is 3.026 mW x duty, the view's charge with the clock running
only in access cycles.

.. list-table:: SRAM accesses (chip enable asserted) and clock power, in mW
   :header-rows: 1

   * - SRAM
     - Power now
     - Access cycles
     - Duty
     - Clock, gated
     - Saving
   * - ``u_vb0``
     - 3.246
     - 396
     - 0.396
     - 1.197
     - 1.829
   * - ``u_vb1`` to ``u_vb5``, ``u_vb7`` (each)
     - 3.244 to 3.264
     - 264
     - 0.264
     - 0.798
     - 2.228
   * - ``u_vb6``
     - 3.262
     - 276
     - 0.276
     - 0.834
     - 2.192
   * - ``u_tb``
     - 3.178
     - 384
     - 0.384
     - 1.161
     - 1.865
   * - All nine
     - 29.208
     - 2,640
     - 0.293
     - 7.980
     - 19.253

In the idle tail the RTL trace shows 0 to 3 bit changes in each of
``u_fill``, ``u_gather``, ``u_quant``, ``u_bounds`` and ``u_pack``, so the
datapaths draw almost nothing there. A third of the run is therefore spent
with only the SRAM clocks, the tree above the register gates, the ungated
flops and leakage drawing power.

Clock tree and flops
--------------------

Each clock buffer is split by the activity at its input, and each flop by
the activity at its clock pin: full rate means the toggle rate and duty of
``clk`` or ``cfg_clk``. From ``scripts/power_breakdown.py``::

  clock tree                 cells       mW
  buffers above the gates      200    2.243
  buffers below a gate        1283    3.223
  clock gates                  221    0.364

  flops                      cells       mW
  free-running clock           701    1.046
  behind a gate              23972    8.862
  no clock                      46    0.000

The buffers above the gates draw 2.24 mW in every cycle. Traced on the final
netlist of the same build, 127 of them (1.54 mW) lead to the 219 register
gates on ``clk``, 59 leaf buffers (0.51 mW) drive nothing but ungated flops,
and the nine ``clk_sram*`` buffers (0.18 mW) drive the SRAMs. The 696
ungated flops on ``clk`` change state in 2.1% of cycles on average, 633 of
them in under 5%. The largest groups are ``u_quant.u_exponent.slot_exp``
(108 bits) and ``u_gather.u_crossbar.select_bank`` (96). An ungated flop
draws 1.49 uW, a gated one 0.37 uW at a mean clock of 0.186 of full rate.

The same trace puts 16,808 hold buffers (0.47 mW) on scan stitches from a
flop's output to the next flop's ``SI``, where they switch with the
functional data, 3,910 (0.37 mW) between input ports and flops, and 3,872
(0.21 mW) between logic and flops.

Measures ranked
---------------

Four measures are planned: a clock gate for each SRAM on its chip enable
(1), a clock tree that keeps those gates (2), the rest of the tree and the
flops (3), and the cells and data (4). The table ranks the parts of 1, 3
and 4 by expected saving.

.. list-table:: Expected savings against 107.2 mW
   :header-rows: 1

   * - Measure
     - Arithmetic
     - Saving (mW)
   * - SRAM clock gating on ``vb_ce`` and ``tb_ce`` (1)
     - 3.026 x (9 - 2.637) = 19.25, less 9 gates at about 2 uW, and up to
       0.13 more if the ``clk_sram*`` buffers sit below the gates
     - 19.2
   * - Gates for the ungated flop groups (3)
     - 701 x (1.49 - 0.37) uW = 0.79, plus their 59 leaf buffers 0.51 x
       (1 - 0.19) = 0.41, less about 30 new gates at 1.65 uW
     - 1.1
   * - Datapaths that hold their inputs when a result is not taken
       (operand isolation, 4)
     - not measured, taken as a tenth of the other logic's 4.74
     - 0.5
   * - Fewer hold buffers (4)
     - most of the 0.47 on scan stitches, with chains ordered by clock leaf
     - 0.4
   * - A smaller tree above the register gates (3)
     - taken as a fifth of the 1.54 that runs at full rate
     - 0.3
   * - Power recovery on paths with slack (4)
     - about 15% of the other logic's 2.15 internal power
     - 0.3
   * - Fewer repair buffers (4)
     - half of their own 0.35 internal and leakage power, since the 1.84
       of switching is the load they drive and stays
     - 0.15
   * - Leakage (4)
     - SLVT cells off paths with slack, out of their 0.18
     - 0.1

Measure 1 alone is expected to bring the workload to 88.0 mW, 4.0 mW under
the goal. Measure 2 (the tree keeps the SRAM gates) saves nothing of its
own but is what makes measure 1's figure hold. Measures 3 and 4 are
expected to give about 1.4 mW each, to about 85 mW in all, and are margin
rather than the means of meeting the goal.

What was not measured
---------------------

* The SRAM has a typical-only view. Its 1.345 pJ per clock edge and the 6.0
  mW fixed charge are the view's and the settings' figures, so every SRAM
  figure here is an estimate.
* Activity comes from a netlist run without cell delays, so glitch power is
  left out and the logic's share may be understated.
* Sign-off gives one average over the whole run. No power was computed per
  phase, and the phase figures are cycle counts from the RTL.
* Every saving except measure 1's SRAM clock term is an estimate. Newly gated
  flops are assumed to reach the mean clock rate of today's gated flops, and
  the figures for operand isolation, the tree above the gates, power recovery,
  repair buffers and leakage are assumptions, operand isolation the least
  certain of them.
* The tracing of clock buffers and hold buffers through the final netlist was
  done once with a probe script that is not kept.
* The RTL run counts 1,001 rising edges of ``clk``, sign-off's activity
  window 1,000.
