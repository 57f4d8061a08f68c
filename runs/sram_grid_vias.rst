The missing M5 to M6 vias at two SRAMs
======================================

The grid generator leaves out 30 M5 to M6 vias on VSS at the south edge of
``u_vb2`` and ``u_vb6``, in release 1.0 and in the 1.2 GHz grade alike. The
power grid stage reports each of them (``build/pdn/pdn.log`` and
``build/grade_1200/pdn/pdn.log``, commit 7f86184 rebuilt)::

   [WARNING PDN-0110] No via inserted between M5 and M6 at (43.6200, 152.8960) - (43.7400, 152.9360) on VSS
   [WARNING PDN-0110] No via inserted between M5 and M6 at (127.2700, 152.8960) - (127.3900, 152.9360) on VSS

There are 15 at each SRAM, one on every SRAM grid M5 strap of VSS (x from
22.02 to 52.26 um and from 127.27 to 157.51 um, at the 2.16 um pitch).

Cause
-----

Both SRAMs sit with their lower edge at y = 152.784 um, and their M5 straps
of the SRAM grid start at the lowest M4 VSS rail of the SRAM, at y = 152.896
um. The core grid's M6 VSS strap of that row runs at y = 152.793 um, 0.288 um
wide, so it spans 152.649 to 152.937 um. The two overlap over 0.041 um only
(the rectangle that each warning names). The V5 cut is 0.024 by 0.032 um, and
the technology LEF asks for 0.024 um of M5 beyond a cut at the end of a line
(the end-of-line enclosure of cut class ``Vx``), so no legal cut fits in the
overlap, and the grid generator rightly places none. The other seven SRAMs
sit at heights where their first VSS rail lands well inside an M6 strap, and
VDD's first M5 strap at the two SRAMs starts at 153.033 um, on the lower edge
of the VDD M6 strap, which it overlaps by the strap's whole width.

The vias are missing for a rule's reason: a via there breaks the V5
enclosure rule. Adding them would need the M5 straps drawn 0.1 um further
south over the M6 strap, which is a change of the grid's shapes and not of
its vias. ECO 1 leaves the grid as released. Each of the two SRAMs still
reaches VSS over its other M5 to M6 vias (every VSS M6 strap that crosses
it), and sign-off's ir check holds the drop within the limits (1.39% on VSS
for release 1.0 against 3%, 1.02% for the grade against 1.39%, closing runs
of release 1.1), so no static drop before and after is given.
