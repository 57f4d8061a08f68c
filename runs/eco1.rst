ECO 1: saturating counters on both released layouts
===================================================

Release 1.2 makes the six performance counters stop at 0xFFFFFFFF. The
change is one term in each counter's step, ``count_enable & event &
!counter_full`` with ``counter_full = &count``, in the patch
``eco/eco1/cpb_csr.patch``. The step only enables the counter's clock gate,
so the increment, release 1.0's worst path at SS, keeps its logic and no flop
is added. ``make ECO=eco1`` and ``make ECO=eco1 GRADE=1200`` build each
released database as before (final DEF sha256 c9f26bbb0673... and
22c5238e9a48..., equal to releases 1.0 and 1.1) and then run
``flow/eco1.tcl`` on a copy of it in ``build/eco1`` and
``build/grade_1200/eco1``. The figures below come from commit afc0b57 in the
working checkout unless a line names another run.

The new cones
-------------

The patched RTL is synthesized with each release's own settings
(``tools/synth_eco.tcl``: 889 or 833 ps, the same keep rules and derate)
and one more constraint, ``constraints/eco1_gate_enable.sdc``. A counter
gate takes its enable about 79 ps of tree ahead of the counter flops that
now feed it, with about 45 ps of enable setup at SS, so the six enables get
the period less 79 ps, 45 ps and the 27 ps setup uncertainty. Without it an
ideal-clock synthesis could take the all-ones detect from the increment's
ripple carry and miss at the gate by about 90 ps.

``flow/eco1_cone.tcl`` walks back from each gate's enable in the new
netlist to the registers that feed it and lists the cells in between. A cone
reads the 32 count bits, ``count_enable``, the event, the registered reset
and the register request fields.

.. list-table:: Cones of the six gate enables before insertion (slack with ideal clocks and the enable budget, at SS)
   :header-rows: 1

   * - Product
     - Cells (all six, shared cells once)
     - Depth
     - Slack
   * - 1.125 GHz
     - 110
     - 6 to 7 cells
     - 260.6 to 264.4 ps
   * - 1.2 GHz grade
     - 108
     - 5 to 8 cells
     - 292.0 to 303.7 ps

The ECO stage
-------------

``flow/eco1.tcl`` reads the released final database and its own
extraction, removes the fill, and starts an incremental global route. It
creates the cone's cells as ``eco1_N`` with nets ``eco1_net_N``, connects
their inputs to the nets of the same registers in the layout, and moves
each gate's enable onto the new cone. Every cell that then drives nothing
is removed, back along the released cone. Each new cell starts at the middle
of the cells that it connects, and is legalized to the nearest free site
with every released cell locked. Repair runs with every released cell and
net held, so it can only size and buffer the new cells (it found nothing to
do). Each net whose pins changed loses its wires and is routed again, then
the rows are filled.

.. list-table:: Size of the ECO (``build/*/eco1/final/eco1.log``, ``removed.txt``, ``rerouted.txt``)
   :header-rows: 1

   * - Product
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets routed again
     - Router markers
   * - 1.125 GHz
     - 110
     - 12 (6 AO21 or OAI21, 4 repair inverters, 2 inverters)
     - 0
     - 0
     - 336 (110 new)
     - 0
   * - 1.2 GHz grade
     - 108
     - 9 (5 OAI21, an OA331, an inverter, 2 repair inverters)
     - 0
     - 0
     - 336 (108 new)
     - 0

One new inverter of the 1.125 GHz ECO (``eco1_4``, on the credit-wait event)
found no free site nearer than 10.1 um (DPL-9537), and still has 474 ps of
enable slack.

.. list-table:: Worst enable slack of the six gates at SS (the router's extraction, real clocks)
   :header-rows: 1

   * - Product
     - Released cone
     - New cone, placed (no wires yet)
     - New cone, routed
   * - 1.125 GHz
     - 265.3 ps
     - 378.3 ps
     - 445.7 ps
   * - 1.2 GHz grade
     - 181.7 ps
     - 307.1 ps
     - 370.6 ps

The new cones are faster than the released ones, since each copy drives
only its own gate, while the released cones shared the address decode with
the counters' load select.

What the incremental route moved
--------------------------------

``scripts/compare_routes.py`` compares the nets of the released and the ECO
DEF. Of the 1.125 GHz block's nets 238 have other wiring: 226 that the ECO
routed again (the count bits and the other cone inputs, which gained a pin)
and 12 neighbours that the router moved aside. No clock net (0 of 1,425)
changed. The grade gives 238, 228 and 10, and no clock net either. The clock
cells are untouched, so the tree's figures are the release's.

The added pin on each count bit costs the increment a little: by the
router's extraction the worst setup path of the 1.125 GHz block (the ripple
increment of ``g_counter[2]``) went from 28.2 to 24.0 ps. The grade's worst
path is elsewhere (the plane coder), 0.94 ps before and 0.85 ps after by the
same extraction.

Sign-off
--------

Each ECO was recorded by ``signoff run ... --record`` over every check
that gives a figure (commits 19517cf and e27b356, working checkout), then
by ``--only bench --record``, and passed its closing run with the release
bars (run record Closing run of release 1.2).

.. list-table:: Sign-off figures against each release (ps, mW)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``serpens_cpb_eco1``
     - Release 1.1
     - ``serpens_cpb_1200_eco1``
   * - func setup, SS / TT / FF
     - 35.8 / 215.6 / 234.9
     - 30.8 / 214.9 / 234.9
     - 6.2 / 163.0 / 211.5
     - 6.2 / 163.1 / 211.5
   * - func hold, FF / SS / TT
     - 11.0 / 26.4 / 18.8
     - 10.5 / 26.5 / 18.8
     - 13.5 / 29.5 / 21.4
     - 13.3 / 29.5 / 21.4
   * - shift setup at SS, hold at FF
     - 5,625.7, 11.0
     - 5,625.8, 10.5
     - 5,618.6, 13.5
     - 5,617.9, 13.3
   * - mean clock arrival at the clk port registers, SS / TT / FF
     - 283.3 / 222.5 / 190.3
     - 283.2 / 222.4 / 190.2
     - 283.6 / 222.4 / 189.9
     - 283.6 / 222.4 / 189.9
   * - power on the workload at TT
     - 106.9
     - 106.9
     - 114.5
     - 114.5

The 1.125 GHz block's setup at SS fell by 5.0 ps on the counters' ripple
increment, whose count bits each carry one more pin. Its hold at FF fell by
0.5 ps. The grade keeps its 6.2 ps, and its arrival at the port registers
is unchanged to 0.1 ps, since no clock cell or wire moved. Sign-off's
frozen check passed 7 of 7 items on both, with only the removed cells
excepted::

  PASS  frozen       7 of 7 items passed, 843 s
          note: placement: frozen.except allows 12 changes

What went wrong or unchecked
----------------------------

The first run of the own checks on an ECO built release 1.0's reference
abstract with ``BUILD_DIR=build/``, whose trailing slash changed the stage
stamps' text, so the working checkout's release stages began to run again
at two threads. It was stopped, the slash is dropped since afc0b57, and the
final DEFs of both releases were not touched. The cone log's count of count
bits (commit 2cd2a61 on) matches no register name, since the names keep
their escaped brackets, and prints 0; the cone itself is taken from the
netlist and is not affected. No SDC bounds the six enables at layout, so
their slack rests on the clock-gating checks of the flow and sign-off.
