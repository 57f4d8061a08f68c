ECO 2: REVISION in metal only on release 2.0
============================================

Release 2.1 adds the read-only ``REVISION`` register at 0x0028, which reads
0x00000201, to the compact derivative (``serpens_cpb_compact_eco2``). The
RTL change is one case item in the read mux of ``cpb_csr``
(``eco/eco2/cpb_csr.patch``). In the layout it is made with release 2.0's
spare cells, so every cell stays with its master, place and orientation, and
the base masks are reused. ``make OUTLINE=compact ECO=eco2`` builds release
2.0's final layout as ``make OUTLINE=compact`` does, checks its DEF's hash
against ``flow/eco2_start.sha256`` (d3360055...), and runs the ECO stage in
``build/compact/eco2``. The figures below come from the recording run
(``make signoff OUTLINE=compact ECO=eco2 THREADS=8 SIGNOFF_FLAGS=--record``)
on the layout of commit fb73ff2 in the working checkout, unless a line names
another run.

The change in gates
-------------------

``REVISION`` sets bits 0 and 9 of the read data, and every earlier release
reads 0 at 0x0028, so each of the two bits becomes its old read data ORed
with the decode of the address. ``flow/eco2_cone.tcl`` finds the pieces on
release 2.0's final layout by query:

* Decode terms. Every net whose function depends on the sixteen
  ``reg_addr`` registers alone gets a truth table over the 65,536 addresses,
  from the cells' Liberty functions (69 nets). A net serves when its
  function is an AND of some of the decode's sixteen literals. The three
  widest cover them all, and all three are decodes that release 2.0
  already makes for its own registers.
* Tap. Each bit's holding register ``hold_data`` is loaded through an AO32
  mux whose A2 and A3 take the load enable (``reg_req``). Its read data
  input is the one input that no other bit's mux shares and that does not
  come back from the register itself, pin A1. The decode enters there,
  behind the enable, so the ``cfg_clk`` to ``clk`` crossing stays
  qualified by ``reg_req``.
* Mapping. The terms are ANDed by NAND2 and NOR2 pairs, and each bit takes
  the decode by NOR2 and INV, seven gates in all. Each gate takes the
  nearest free spare of its kind to the cells that it joins, in order.

.. list-table:: Decode terms
   :header-rows: 1

   * - Net
     - Function
     - Pins before
   * - ``_053947_``
     - address bits 15:8 all 0
     - 10
   * - ``_035340_``
     - address bits 7:4 = 0010
     - 3
   * - ``_027559_``
     - address bits 3:0 = 1000
     - 3

.. list-table:: Spares used
   :header-rows: 1

   * - Gate
     - Spare
     - Function
     - Distance to its cells
   * - NAND2
     - ``spare_0_0_0``
     - ``_053947_`` and ``_035340_``
     - 7.3 um
   * - INV
     - ``spare_0_0_5``
     - ``_027559_`` inverted
     - 4.3 um
   * - NOR2
     - ``spare_0_0_2``
     - the decode of 0x0028
     - 0.4 um
   * - NOR2, INV
     - ``spare_0_0_3``, ``spare_0_0_4``
     - bit 0: read data ``_087352_`` OR decode, into ``_160942_/A1``
     - 2.9 and 5.5 um
   * - NOR2, INV
     - ``spare_1_0_2``, ``spare_1_0_5``
     - bit 9: read data ``_087392_`` OR decode, into ``_160982_/A1``
     - 10.0 and 2.6 um

Seven of the 1,846 spares are used, in groups ``spare_0_0`` and
``spare_1_0`` at the southwest corner beside the register bridge. 1,839 are
left: 299 NAND2, 297 NOR2, 297 INV, 300 BUF, 150 each of AOI21, OAI21 and
AO22, 46 flops and 150 tie cells. No logic is left without a load, and no
setup or hold fix was needed.

``flow/eco2.tcl`` clears dont_touch only on the seven spares and on the two
tie nets that their inputs leave (1,800 spare cells and 150 tie nets held it
before), rewires them, and drops the wires of the 14 nets whose pins
changed: the three terms, the two old read data nets, the two tie nets and
seven new nets. Those of them that release 2.0 routed were on M2 to M4.

Routing
-------

A detailed route on the whole routed database can also take up neighbours
and clock trunks (sign-off's notes, section Closing, ECOs), and so change
masks that the revision must keep; that was not tried here. The 14 nets are
routed in a scratch copy instead (``flow/eco2_route.tcl``). It reads the patched DEF and turns
each of the other 142,563 routed nets' wires into fixed special wires of the
same net, shape for shape, so that the router sees them only as obstacles.
``scripts/splice_routes.py`` copies the 14 nets' new routing into the
patched DEF and leaves every other line, and ``flow/eco2_finish.tcl`` reads
it back, sets dont_touch again on the spares and tie nets that held it, and
checks and writes the layout.

The first route allowed M2 to M5 and was clean, but took 5 um of one net
onto M5. Limited to M2 to M4, the same nets route clean with 34 um on M4 and
none above, which saves the V4 and M5 masks. That route is the release.

.. list-table:: Layers of the revision (``scripts/compare_routes.py`` against release 2.0's final DEF)
   :header-rows: 1

   * - Route
     - Wire on M2, M3, M4, M5
     - Router markers
     - Layers changed
   * - M2 to M5 (first)
     - 17, 28, 34, 5 um
     - 0
     - V1 M2 V2 M3 V3 M4 V4 M5
   * - M2 to M4 (release)
     - 17, 32, 34, 0 um
     - 0
     - V1 M2 V2 M3 V3 M4

The revision's masks are V1, M2, V2, M3, V3 and M4. M1, the base layers and
everything from V4 up, the M8 and M9 supply mesh among them, are release
2.0's, and sign-off's frozen check confirms it layer by layer. No route
rises above M4. The scratch route took 20 s on 8 threads, and the whole ECO
stage under a minute.

Results
-------

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS serpens_cpb_compact_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Release 2.1 against release 2.0 (sign-off, recording runs)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     -
   * - Nets routed again
     - 14
     -
   * - Setup in func at SS, TT, FF (ps)
     - 21.8, 203.2, 266.1
     - 21.8, 203.2, 266.1
   * - Hold in func at FF, SS, TT (ps)
     - 13.5, 27.8, 20.0
     - 13.5, 27.8, 20.0
   * - Setup and hold in shift, worst (ps)
     - 5,553.8 and 13.5
     - 5,553.8 and 13.5
   * - Port registers' mean arrival at SS, TT, FF (ps)
     - 281.5, 219.4, 186.5
     - 281.5, 219.4, 186.5
   * - Static drop VDD, VSS
     - 0.95%, 0.99%
     - 0.95%, 0.99%
   * - Power at TT on the workload
     - 107.2 mW
     - 107.2 mW
   * - Wire
     - 1,367,913 um
     - 1,367,866 um

The new read path is the crossing from ``reg_addr`` through the spares into
``hold_data[9]``. With sign-off's parasitics (``make spare-paths
OUTLINE=compact ECO=eco2``) it has 227.7 ps of slack against its 889 ps
bound at SS, 426.1 at TT and 538.8 at FF; the router's extraction gave
211.7 ps at SS. The paths from the old read data through the two new gates
have 533.2 ps of setup slack at SS and 74.5 ps of hold slack at FF.

The abstract equals release 2.0's (``compare-lef``), and the views compared
once with the layout (``make compare-views OUTLINE=compact ECO=eco2``): no
miss in the abstract, the pin order copy or the model pins, and the timing
models agree with the layout's own timing within 0.2 ps at SS and FF.

The closing run
---------------

From a clean clone of the release commit 8cb1975 with an empty ``build/``,
``make signoff OUTLINE=compact ECO=eco2 THREADS=8 SIGNOFF_FLAGS=--release``
synthesized and laid out release 2.0 again (final DEF sha256 d3360055...,
byte for byte, so the start check passed), ran the ECO (final DEF sha256
a838c518..., equal to the recording run's), and ended:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS serpens_cpb_compact_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed (scan shift through all 64 chains, the reset check on
the patched RTL and its synthesis, the clock report, the Vt mix, the outline,
the floorplan and the LEF against release 2.0's views), and make exited 0 in
1 hour 31 minutes (5,431 s). A clean clone of the same commit rebuilt the final DEFs of
releases 1.0, 1.1 and both 1.2 products in 22 minutes on 4 threads, each
equal to its release (c9f26bbb..., 22c5238e..., c62040c5..., 5bc443d5...).

What was not run, and what is left open
---------------------------------------

* DRC ran the deck on 125 of the die's 621 windows; LVS traces metal and
  vias only (no LVS deck in the kit). The SRAM has a typical-only view, so
  SRAM paths, power and IR are estimates.
* The cone is not copied from the patched RTL's synthesis. The term's
  address and value come from the register map, and its pieces are found on
  release 2.0's layout; sign-off's equivalence check proves the result equal
  to the patched RTL's synthesis.
* A detailed route on the whole database was not tried.
* The bench patch lists 0x0030 in place of 0x0028 among the unmapped
  addresses of the registers test, since 0x0028 now names a register. The
  sign-off bench time rose to 35 to 41 s, about the 40 s that sign-off asks
  for all runs together.
* Mutant survivors 20 and 108 stay, as in release 2.0 (run record Mutants).
* Throughput is at its limit, 48.00 cycles a cluster.
