Closure of the 1.2 GHz grade
============================

The grade's first layout (commit 91271aa, ``build/grade_1200``) met timing
in the flow, so sign-off's timing, power, IR and clock checks were run on it
at once (``signoff run signoff/serpens_cpb_1200.toml --only
slack,clocks,electrical,power,ir,placement,goals -j 8``). Timing, electrical
rules and placement passed. Two items failed, and each got a fix of its own
before the next layout.

.. list-table:: First layout, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Grade, first layout
     - Target of the grade
   * - setup slack at SS, TT, FF (ps)
     - 35.8, 215.6, 234.9
     - 27.3, 166.1, 221.3
     - not negative
   * - hold slack at SS, TT, FF (ps)
     - 26.4, 18.8, 11.0
     - 28.1, 19.1, 12.3
     - not negative
   * - static drop, worst rail
     - 1.39% (VSS)
     - 1.479% (VSS, 10.4 mV at ``u_vb2.u_ram``)
     - at most 1.39%
   * - mean clock arrival at the clk port registers, SS, TT, FF (ps)
     - 283.3, 222.5, 190.3
     - 276.5, 216.2, 184.2
     - within 5 ps of release 1.0's
   * - power on the workload at TT
     - 106.9 mW
     - 114.0 mW (88.6 mW in the SRAMs)
     -

IR drop
-------

The worst nodes are the SRAMs, as in release 1.0. An analysis of release
1.0's layout with the grade's powers (each SRAM's view power scaled by
1.2/1.125 and 6.4 mW in place of 6.0 mW, every other cell scaled by
1.2/1.125), fed over the same M9 pin shapes, gave 1.486% on VSS and 1.366%
on VDD, and found where the drop lies by taking one layer's resistance away
at a time. The worst SRAM's 10.40 mV fell to 4.68 mV without M6, 7.61 mV
without M7, 8.56 mV without M8 and about 9.5 mV without V6 or M5. Each
SRAM's current runs along the 0.288 um M6 straps to the two M7 straps over
the macro, up those straps for up to 13 um to the M8 pair, and along M8 to
the M9 pins, which lie 20 um apart.

.. list-table:: Grid variants at the grade's powers
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Signal tracks lost
   * - release 1.0
     - 1.366%
     - 1.486%
     - none
   * - M7 straps 1.088 um wide
     - not run
     - 1.388%
     - about 200 on M7
   * - M7 straps at a 10 um pitch
     - 0.952%
     - 1.020%
     - about 240 on M7
   * - M8 straps at a 10 um pitch
     - 1.102%
     - 1.128%
     - none

A first fix took M8 to a 10 um pitch (commit ccfed09), which costs no
signal track. It was dropped before sign-off, because the abstract
obstructs M8 strap by strap and a top may route on M8 between the straps
over the block, so the grade's abstract would no longer have been a drop-in
for release 1.0's. The grade takes M7 at a 10 um pitch instead
(``m7_strap_pitch`` in ``flow/grade_1200.tcl``, commit 61f77dd). M7 lies
below the layers that the top may use over the block, and M8 and M9 stay
release 1.0's, which the abstract comparison now holds shape by shape. The
24 added straps a net take about 6% of the M7 tracks. The grade's layout
with them ended global routing with no overflow (M7 at 15.9% of its
tracks) and detailed routing with no marker.

A strap grid over the SRAMs alone (M7 at a 10 um pitch in the SRAMs' own
grid) gave 1.126% on VSS and 1.070% on VDD in the same analysis, but left
six M6 to M7 vias on 41 nm pieces of M6 at the grid's edge, so it was not
taken.

These variants were analysed in a scratch session on release 1.0's
sign-off database, which is not part of the repository. The measurement is
the grade's own sign-off ir check in the closing run.

The analysis also showed that the grid generator leaves out 30 M5 to M6 vias
on VSS along the south edge of ``u_vb2`` and ``u_vb6`` (y = 152.896 um), in
release 1.0 as well, which is why those two SRAMs lead on VSS. It was left
as it is.

Clock arrival at the port registers
-----------------------------------

The grade's first tree reached the registers that the stream ports reach
6.1 to 6.8 ps earlier than release 1.0's, one ps and more outside the 5 ps
that the top allows. The tree builder does not hold this figure, and the
next layouts, placed anew, gave other values. The figure is followed by the
mean late arrival at SS by the router's extraction over the 1,155 or so
clk registers that a stream, reset or scan port reaches, which is 295.9 ps
on release 1.0's final layout, where sign-off gives 283.3 ps for the
midway arrival.

The ECO stage brings an early tree back to release 1.0's figure
(``port_arrival_target``, commit fc6a3b5). It swaps the leaf buffers of the
port registers from SLVT to LVT, those with the most port registers first,
until the mean reaches 295.9 ps. The flavors share their layout, so no wire
moves. On the third layout (M8 fix) 22 of 102 buffers took the mean from
292.05 to 296.01 ps; swapping all 102 moves it by 7.0 ps.

The fourth layout (M7 fix) has a later tree, 299.72 ps, so the ECO left it
alone; it lies 3.8 ps over release 1.0's by this figure. Sign-off's timing
of that layout (a clocks run of its own, stopped once its timing sessions
had written their reference arrivals) put the mean arrival at the port
registers at 283.56, 222.36 and 189.93 ps at SS, TT and FF, within 0.3 ps of
release 1.0's. The ECO's figure therefore tracks sign-off's only to about
4 ps between layouts: it is good enough to bring an early tree up by the
few ps that the first layout missed, but sign-off's clock figures and the
grade's goals stay the measurement. A late tree has no
such remedy. Taking the next larger size for each of those leaf buffers
made the mean later still (302.14 ps), because the larger inputs load the
buffers above, and was dropped.

.. list-table:: Layouts of the grade
   :header-rows: 1

   * - Layout
     - Commit
     - Grid
     - Port arrival, router (ps)
     - Setup at SS, router (ps)
     - Insertion at SS (ps)
   * - first
     - 91271aa
     - release 1.0's
     - not read (sign-off 276.5)
     - 23.6 (sign-off 27.3)
     - not read
   * - third
     - fc6a3b5
     - M8 at 10 um
     - 292.05, 296.01 after the ECO
     - 24.1
     - 344.2
   * - fourth
     - 61f77dd
     - M7 at 10 um
     - 299.72
     - 1.0
     - 339.6

The second layout differed from the third only in the ECO, which it did not
yet have. Setup is the worst func endpoint by ``make path-classes``
(the plane coder on the fourth layout), and insertion comes from the clock
report.
