Paths of the 1.2 GHz grade by class
===================================

The grade was synthesized again at 833 ps from the frozen RTL (98,421 cells,
against 97,845 at 889 ps) and laid out on release 1.0's floorplan with the
same scripts and settings (commit 91271aa, ``make route GRADE=1200
THREADS=8`` in ``build/grade_1200``). The table gives the worst setup slack
at SS in func of each class that the plan names, at three points of that
first run, beside release 1.0's placement and final layout, and the final
slack of the grade's third layout (commit fc6a3b5, M8 straps at half the
pitch) and fourth layout (commit 61f77dd, M7 straps at half the pitch, the
layout of release 1.1), which have the grid and ECO changes of the run
record Closure of the 1.2 GHz grade. Placement is timed with ideal
clocks and placement estimates, the tree stage with the built tree and the
same estimates, and the final layouts with the router's own extraction. The
classes are taken by endpoint, and SRAM paths by either end (``make
path-classes STAGE=place``, ``cts`` or ``final``, with ``GRADE=1200`` for
the grade).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0, placement (ps)
     - Release 1.0, final (ps)
     - Grade, placement (ps)
     - Endpoints below 0
     - Grade, after the tree (ps)
     - Grade, final (ps)
     - Grade, third layout, final (ps)
     - Grade, fourth layout, final (ps)
   * - fill box reduction into the slot maxima
     - -25.6
     - 28.2
     - -77.5
     - 108
     - 10.7
     - 27.5
     - 26.9
     - 13.9
   * - plane coder fed from the group accumulator
     - 7.8
     - 37.3
     - -82.2
     - 54
     - 8.4
     - 29.6
     - 26.2
     - 1.0
   * - vertex coder
     - -6.9
     - 45.2
     - -46.8
     - 72
     - 1.7
     - 23.6
     - 24.1
     - 17.1
   * - exponent coder
     - 15.8
     - 37.4
     - -4.0
     - 2
     - 14.1
     - 34.2
     - 59.0
     - 34.2
   * - bounds tree (pair minima and maxima)
     - -10.1 (accumulator)
     - 64.1
     - -53.0
     - 177
     - 2.9
     - 28.6
     - 35.5 (accumulator)
     - 25.9 (triangle)
   * - scheduler issue decision
     - -5.7
     - 95.3
     - -67.0
     - 67
     - 14.7
     - 57.6
     - 37.3
     - 52.6
   * - SRAM reads and writes
     - 105.1
     - 111.8
     - -63.9
     - 8
     - 13.9
     - 48.9
     - 44.2
     - 47.8
   * - crossbar select into the operand registers
     - 42.0
     - 111.4
     - -15.0
     - 1
     - 52.8
     - 94.4
     - 96.8
     - 81.7
   * - event counters
     - -16.4
     - 29.6
     - 48.3
     - 0
     - 34.9
     - 28.4
     - 34.8
     - 35.2
   * - clock gate enables
     - not read
     - 83.0
     - 199.2
     - 0
     - 35.3
     - 59.3
     - 59.8
     - 67.4
   * - stream ports
     - not read
     - 211.1
     - 77.4
     - 0
     - not read
     - 102.6
     - 102.0
     - 100.3

The flow's own stage reports read lower after the tree (-63.1 ps) and at
global route (-67.8 ps), because the layout constraints time ``scan_en`` as
a data input at the clk period, so that the shift paths get hold repair.
Those paths go to the clock gates' test enables and are timed at 10 ns in
sign-off's shift mode. In func they are held at 0.

Causes
------

At placement each failing class had one of three causes, read from its
worst path:

* Long chains of LVT complex gates with slow edges. The box reduction runs
  a compare through AO32, OA331, AO332 and two MAJ stages, the bounds tree
  through 14 levels of OA331 and AO21, and the plane coder through a slot
  select (AO33, AO331) into seven FAx1 adder cells, whose outputs switch in
  60 to 105 ps at SS.
* High fan-out selects. The fill unit's last-vertex flag drives 36 and then
  19 loads, and the scheduler's next-triangle select 36 and 47 (108 ps in
  one buffer).
* Long wires into the SRAM pins. The scheduler's address reaches the pins
  on the macro's west edge through an INVx2 that drives 34 fF with a
  211 ps edge.

The same classes led release 1.0's placement, where the box reduction was
worst at -25.6 ps. At 833 ps the plane coder and the SRAM addresses lost
far more than the 56 ps of the period (90 and 169 ps). The new netlist was
placed anew, and why these two classes lost more was not traced, since the
repair recovered them.

Fixes
-----

No class needed a change of its own. The timing repair after the tree and
at global route sized the gates on these paths, took part of them to SLVT
and split the high fan-out nets, and the routed wires came out shorter
than the global-route estimate, as in release 1.0. Every class ends with at
least 23.6 ps at the router's extraction (24.1 ps on the third layout), and the grade uses fewer SLVT
cells than release 1.0 (7.5% of cells against 9.2%), so Vt, the placement
density and the tree settings stay in reserve. The floorplan, the macros
and the tree settings are release 1.0's, and no path report gave a reason
to move a macro.

The denser M7 straps of the fourth layout took about 6% of the M7 tracks,
and the plane coder and the box reduction lost most. The plane coder
ends at 1.0 ps and the box reduction at 13.9 ps by the router's extraction.
In the grade's recording run sign-off gives the layout 6.2 ps of
setup slack at SS (run record Closing run of release 1.1).

The event counters
------------------

Release 1.0's worst path at sign-off was the increment of a 32-bit event
counter in the register file (``u_csr.g_counter[2]``, 35.8 ps). Its report
shows a ripple chain of 21 OR gates, an XOR and an AO32, 802 ps of data
path with 19 of the 23 gates already SLVT. Launch and capture registers sit
behind the same clock gate and share the whole clock path, so neither Vt,
the tree nor placement can shorten it. The increment's structure from
synthesis is the cause.

The grade's synthesis at 833 ps builds the same increment from wider gates:
``u_csr.g_counter[5]`` carries through 17 gates (OR2, OR3 and OR4, with a
NOR, an AND3 and a NAND2), an XOR and an AO32, 753 ps from the clock pin to
the D pin, and ends 28.4 ps positive at the router's extraction. The
period given to synthesis is the only grade setting that this needs.
