Deep derivative clock tree
==========================

The released tree is built by the tree builder from the ``clk`` pin at the
southwest corner. Its insertion grows with the die's width plus height, and
the deep derivative's outlines put it over the 350 ps limit. This record
covers the attempts at a tree that meets it: a trunk of the project's own
with H-tree taps below it (built only with ``CLOCK_TRUNK=1``, since it never
reached the released tree's figures), and then routed trials of the
builder's options, of register gates moved to their registers, of the SRAM
gates left on the clock net and of trimming the late branches. The best
routed tree, on floorplan B, reaches 354.2 ps at SS.

Structure
---------

``scripts/clock_trunk.tcl`` takes the place of the tree builder's run from the
pin where the settings give ``clock_tap_splits``. It is sourced by the clock
tree stage and by ``make clock-tree-trial``.

* All loads leave the ``clk`` port net. A repeater stands at the pin, because
  the port's driver is a BUFx2, and further repeaters follow at an even pitch
  of at most ``clock_trunk_pitch`` along an L (upright leg first) to the core
  center. Repeaters that would fall on a macro move out by the nearest edge.
* ``clock_tap_splits`` halves the core that many times from the center, across
  x and then across y, and each half gets a branch of repeaters to its center
  (0 gives one tap at the center, 2 gives four taps at the quadrant centers).
* Each register gate of ``clk`` is taken to ``clock_gate_cell`` (SLVT) and,
  with ``clock_gates_to_registers``, moved to the median of its registers'
  places. Every flop and gate then joins the nearest tap.
* The tree builder builds the nets behind the gates first and the tap nets
  second (``clock_tree_steps`` 2), so that the tap trees see the time behind
  each gate and balance the gated branches.
* The trunk nets take the released trunk's rule (0.16 um, double spacing, M6
  and M7). The SRAM gates are hooked to the tree by the stage as before, with
  the whole tree from the port as candidates.

Repeater and pitch
------------------

``scripts/clock_trunk_sweep.tcl`` times a repeated line from the pin to the
core center of release 3.0's placement (240 um), ending in a BUFx16f, with
wires priced as the clock report's placement estimate prices clock wires (M5,
19.3 ohm and 0.17 fF per um) and as M6.

.. list-table:: Pin to core center at SS, M5 estimate, in ps (slew at the end)
   :header-rows: 1

   * - Pitch (um)
     - BUFx12f
     - BUFx16f
     - BUFx24
   * - 34.4
     - 162.9 (17.4)
     - 177.3 (16.7)
     - 207.7 (17.5)
   * - 60.1
     - 124.4 (30.1)
     - 132.8 (29.0)
     - 150.5 (28.9)
   * - 80.2
     - 113.9 (43.5)
     - 120.0 (42.1)
     - not run
   * - 120.2
     - 107.6 (78.8)
     - 111.1 (76.9)
     - 119.7 (75.9)
   * - 240.5
     - 117.9 (254.7)
     - 117.6 (251.1)
     - 119.3 (248.0)

The line is wire-bound: at SS a BUFx16f drives about 300 ohm, and the M5
wire's own delay over 100 um (about 16 ps) is as large as the repeater's. The
optimum lies near 100 to 120 um for every size, and the larger cells only add
intrinsic delay. BUFx12f at a pitch of at most 100 um (80 um on this line)
keeps the slew near 45 ps and costs about 6 ps more than the optimum. Priced
as M6 the same line is 10 to 17 ps faster, but sign-off's extraction gives the
0.16 um trunk the resistance of a default-width wire, so the wider wire is
not counted on. A repeated trunk costs about 0.45 ps per um in the estimate,
no less than the released tree's own wires.

Trials on release 3.0's placement
---------------------------------

Each trial builds a tree on release 3.0's placed database with ``make
clock-tree-trial`` (four threads, ``TRIAL_SETTINGS`` naming the settings) and
is judged by the clock report with placement estimates. The SRAM clock pins
stay off the tree in every trial, as in the released trial script.

.. list-table:: Clock report on clk, release 3.0 placement, estimates, in ps
   :header-rows: 1

   * - Trial
     - Setting
     - SS insertion
     - SS skew
     - TT insertion
     - FF insertion
   * - ``stage``
     - released tree
     - 351.9
     - 33.5
     - 283.4
     - 247.7
   * - ``stage_nt``
     - released tree, ``-no_timing``
     - 416.9
     - 33.2
     - 337.1
     - 294.9
   * - ``h4``
     - BUFx16f every 80 um, 4 taps, one build
     - 595.4
     - 297.3
     - 475.7
     - 413.1
   * - ``h4s2``
     - as ``h4``, two builds
     - 507.3
     - 106.5
     - 412.4
     - 364.8
   * - ``g2``
     - BUFx16f at 100 um, 4 taps, gates moved
     - 467.6
     - 92.6
     - 380.1
     - 334.2
   * - ``g0``
     - BUFx16f at 100 um, one tap, gates moved
     - 454.1
     - 61.3
     - 371.1
     - 328.0
   * - ``g0c``
     - as ``g0`` with BUFx12f, ``-clone_clock_gates``
     - 445.3
     - 58.0
     - 362.9
     - 320.2

Every variant of the new structure is later than the released tree, by 93 ps
at best. Release 3.0's tree on this placement came out at 331.8 ps at SS
after routing, 20 ps under its estimate.

Candidate floorplans
--------------------

The same two trees were built on the floorplan trial's placed databases of
the derivative (102,912 cells, 27,888 clock pins without the SRAMs): A, three
sides (277.992 x 291.870 um), and B, four columns (298.512 x 272.160 um).

.. list-table:: Clock report on clk, placement estimates, in ps
   :header-rows: 1

   * - Placement
     - Tree
     - SS insertion / skew
     - TT insertion / skew
     - FF insertion / skew
   * - A
     - released
     - 406.6 / 36.5
     - 330.1 / 39.1
     - 290.3 / 41.7
   * - A
     - trunk, ``CLOCK_TRUNK=1`` settings
     - 496.4 / 59.7
     - 405.2 / 59.4
     - 357.8 / 59.9
   * - B
     - released
     - 423.8 / 52.7
     - 347.2 / 57.4
     - 306.8 / 61.0
   * - B
     - trunk, ``CLOCK_TRUNK=1`` settings
     - 478.0 / 52.3
     - 389.9 / 51.5
     - 344.7 / 52.8

With the released tree A is 54.7 ps and B 71.9 ps over release 3.0's
estimate on its own placement, 0.7 to 0.9 ps per um of added width plus
height rather than the 0.28 ps per um that the earlier releases showed. Even with
the 20 ps that routing gave back on release 3.0, neither candidate comes near
the 340 ps that an outline needs, and neither tree has been routed. The tree
builder reports path depths of 10 to 12 levels on A with the released
settings.

Causes
------

The latest pins show where the time goes (SS, estimate):

* The trunk is no faster than the tree. On release 3.0's placement the
  released tree reaches its root at (89.7, 95.0) in 86.4 ps, and the new
  trunk reaches the core center in 119.3 ps. An H-tree adds a repeater at
  every split, and the four-tap trunk reached its taps only at 207 ps.
* The trees that the tree builder makes from a listed net are deep. From the
  single tap of ``g0`` on A it built 8 to 11 levels over 27,897 sinks
  (259.7 to 296.5 ps by its own figure), about what it builds from the pin,
  so the trunk's time is added, not saved.
* Gates stand far from their registers. The released tree's latest pin on
  release 3.0's placement sits behind a crossbar operand gate at
  (103.2, 173.1) whose tree runs back to (37.9, 47.0). Moving each gate to the
  median of its registers (47 um on average there, 57 um on A and 62 um on B)
  did not help where a gate's registers are spread over the die (a register
  of the accumulator gate lies 249 um from the gate at its median), and
  BUFx12f repeaters with ``-clone_clock_gates`` gained 9 ps.
* Built from listed nets, the gated branches are balanced only as far as the
  tap trees see the time behind each gate, and skew is 52 to 107 ps.

Routed trials
-------------

The placement estimate prices every clock wire as M5 without vias and comes
out 20 to 75 ps over the extracted tree, so the trials below were judged on
routed layouts: ``make final OUTLINE=deep THREADS=4`` to ``6`` in a clean
clone of the named commit with the settings lines added at the end of
``flow/outline_deep.tcl`` (``FLOORPLAN=four_columns`` for B), then ``make
clock-report OUTLINE=deep``. The settings are those of the tree step at
82e0f8b. A layout from RTL takes 4 to 7 minutes and the report 4 to 5, so
every idea went to a routed tree. The insertion is the latest arrival with
the late derate, over every flop and SRAM clock pin.

.. list-table:: Routed trees at SS (ps)
   :header-rows: 1

   * - Commit
     - Floorplan
     - Tree step settings
     - Insertion / skew
     - Trunk / tree
     - Setup WNS
   * - 43bfebd
     - A
     - released tree step
     - 385.0 / 90.6
     - 83.5 / 301.5
     - -15.11
   * - 56557ce
     - A
     - ``clock_gates_to_registers``
     - 377.4 / 76.0
     - 82.6 / 294.8
     - +3.42
   * - 56557ce
     - A
     - as above, ``-max_skew 40``
     - 376.6 / 78.1
     - 81.8 / 294.8
     - +14.41
   * - 56557ce
     - A
     - as above, ``-max_skew 40 -apply_ndr full``
     - 374.9 / 75.7
     - 82.8 / 292.1
     - +16.02
   * - 43bfebd
     - A
     - as above, with ``-may_skew 0 -useful_skew 0`` too
     - 374.9 / 75.7
     - 82.8 / 292.1
     - +16.02
   * - 43bfebd
     - A
     - as above, ``-tree_buf BUFx16f_ASAP7_75t_SL``
     - 372.4 / 66.0
     - 82.6 / 289.8
     - +9.27
   * - 43bfebd
     - A
     - gates moved, ``-max_skew 20 -may_skew 0 -useful_skew 0 -apply_ndr full``
     - 386.7 / 46.3
     - 89.8 / 297.0
     - -3.42
   * - 56557ce
     - A
     - gates moved, ``-clone_clock_gates``
     - 380.2 / 128.9
     - 78.4 / 301.9
     - -34.01
   * - 56557ce
     - A
     - gates moved, ``-max_skew 40``, sinks clustered by 30 within 100 um
     - 396.3 / 58.6
     - 76.9 / 319.3
     - -15.48
   * - 56557ce
     - A
     - ``-max_skew 40`` alone
     - 384.2 / 90.2
     - 81.0 / 303.2
     - -66.37
   * - 56557ce
     - B
     - released tree step
     - 353.5 / 65.3
     - 
     - +27.67
   * - 43bfebd
     - B
     - ``clock_gates_to_registers``
     - 358.9 / 58.0
     - 80.9 / 278.1
     - +22.32
   * - 43bfebd
     - B
     - gates moved, ``-max_skew 40 -may_skew 0 -useful_skew 0 -apply_ndr full -tree_buf BUFx16f_ASAP7_75t_SL``
     - 402.8 / 61.6
     - 92.7 / 310.1
     - +0.05
   * - 4bee082
     - B
     - released tree step
     - 392.6 / 93.0
     - 80.7 / 311.9
     - +23.28
   * - 4bee082
     - B
     - ``sram_gates_on_tree``
     - 356.8 / 51.7
     - 78.9 / 278.0
     - +9.60
   * - 4bee082
     - B
     - ``sram_gates_on_tree``, ``clock_gates_to_registers``
     - 354.2 / 45.5
     - 69.6 / 284.6
     - +10.85
   * - 4bee082
     - B
     - ``clock_trim_quantile`` 0.9 (late branches sized up)
     - 366.8 / 64.4
     - 80.2 / 286.6
     - +11.65
   * - 4bee082
     - B
     - ``sram_gates_on_tree``, trim
     - 350.6 / 50.7
     - 77.7 / 272.9
     - +0.04
   * - 4bee082
     - B
     - ``sram_gates_on_tree``, gates moved, trim
     - 359.4 / 50.5
     - 69.9 / 289.5
     - +9.31

The first row's insertion came from one branch: the 96 registers of
``u_quant.u_exponent.g_copy[1]`` (375 to 385 ps), whose gate placement had
left at (143.9, 140.9) while the registers lie 90 um east, behind a BUFx4
that drives 25 fF. Every other register of that layout arrived by 352.4 ps,
and the registers' mean was 333.8 ps. Moving each register gate to the
median of its registers removes such branches.

The builder's own figures stay at 320 to 348 ps whatever the options, while
the timer, with the 5% late derate and the extracted wires, sees 45 to 90 ps
of skew. Options that bound or forbid skew on purpose change the routed
figures by less than the draw does: the same settings on two netlists moved
B from 353.5 to 392.6 ps. ``-clone_clock_gates`` and larger sink clusters
made it worse.

On B with the released tree step the latest pins were the SRAMs (u_vb4 at
392.6 ps). The step hooks each SRAM gate to a tree net after the tree, and
in B's top row of banks, whose clock pins lie 5 um under the north edge, it
took nets up to 210 um away and missed the registers' mean by up to 71 ps.
Left on the clock net beside its SRAM, each gate is balanced by the builder
like the register gates, and the SRAMs then arrive at 307 to 342 ps.

A first trim moved each late branch onto an earlier tree net nearby. The
wire it added slowed every other branch of that net, and the estimate's
latest register rose from 324.9 to 358.6 ps (B) and from 326.7 to 361.7 ps
(A), with routed figures of 368.9 and 387.6 ps. The second, in 82e0f8b,
sizes up the cells of late branches instead. It raised the estimate's
latest too (329.4 to 339.8 ps), because the larger inputs load the branches
above, and the routed figures move within the draw's range, so it was not
kept.

Choice and open
---------------

Floorplan B is taken with ``sram_gates_on_tree`` and
``clock_gates_to_registers`` (e754f37): 354.2 ps at SS, 276.7 at TT and
237.1 at FF, skew 45.5, 41.3 and 40.7 ps, trunk 69.6 ps, on the trial layout
of 4bee082. That is 4.2 ps over the 350 ps limit, not the 10 ps under it on
which the plan would take an outline. Three different structures have been
tried (the project's own trunk with H-tree taps, the builder's options with
the gates at their registers, and the SRAM gates on the tree with late
branches trimmed), so the insertion stays open with this figure as the best.
The latest registers are now fill's slot table (the header and box groups of
slots 5, 11 and 15 at 344 to 357 ps), whose sixteen groups each spread over
fill's area, since every bit of the table sits beside its sixteen-way
select.

Not checked
-----------

* No trial layout went through sign-off: every figure is the project's
  clock report on the flow's own extraction. Each trial is one placement
  draw, and the draw alone moved B by 39 ps, so differences under about
  15 ps between rows are not resolved.
* On the chosen settings the one-gate check passes (nine SRAMs, each behind
  exactly one gate, 11 cells from ``clk``) and the gate enables' worst setup
  slack after the tree is 91.3 ps at SS. The SRAM gates come out of the
  builder as ``ICGx1`` and ``ICGx2`` of the LVT library.
* The clock tree stage with ``CLOCK_TRUNK=1`` ran to the end on a copy of A's
  placement (registers' mean arrival 377.2 ps at SS before repair). After its
  repair setup stood at -68.11 ps at SS and hold at +10.15 ps at FF, with
  158,617 cells, and the gate enables' worst setup slack was 251.4 ps. The
  clock report on its DEF, SRAM pins included, gave 496.8 / 77.4 ps at SS,
  397.9 / 64.4 ps at TT and 351.4 / 62.4 ps at FF (insertion / skew). The
  one-gate check was not run on it, and the released tree was not taken
  through the stage on A for comparison.
* The released products' final DEFs were rebuilt in clean clones of
  2a97aad (releases 1.0, 2.0 and 2.1) and bca7fc2 (1.1, both of 1.2, and
  3.0), after the last change to the tree step, and all seven hash as
  released. No released SRAM is placed R180, which the SRAM side test now
  also takes.
