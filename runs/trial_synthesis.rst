Trial synthesis and the lane count
==================================

The first synthesis of the full design at SS, with registers kept under their
names, set the lane count. Each count below is the synthesized netlist's
cells and registers as the synthesis summary reports them, made with
``make synth LANES=N BUILD_DIR=build/lanesN``.

.. list-table::
   :header-rows: 1

   * - Commit
     - LANES
     - Cells
     - Registers
     - Cell area (um2)
   * - faf5e01
     - 3
     - 99,814
     - 25,348
     - 29,085
   * - faf5e01
     - 4
     - 107,887
     - 26,481
     - 30,244
   * - faf5e01
     - 5
     - 116,152
     - 28,038
     - 31,542
   * - 4274580
     - 4
     - 98,071
     - 24,674
     - 28,878
   * - bc725f3
     - 3
     - 100,481
     - 25,348
     - 29,186
   * - bc725f3
     - 4
     - 97,845
     - 24,671
     - 28,953
   * - bc725f3
     - 5
     - 115,774
     - 28,038
     - 31,563

At faf5e01 the four-lane build still carried the second group-box path, which
only lane counts that are not a multiple of four can use, because four-lane
issue groups stay aligned to the four-triangle records. Leaving it out at
four lanes (4274580) removed 1,807 registers and 9,816 cells. Four lanes then
give the fewest cells of the three counts, so ``LANES`` stays at 4.

Every count is about twice the planned 50,000 cells. The quantizer's 24
exact-difference vertex coders with their pipeline (5,312 registers), the
plane coder (3,032), the record window (2,625) and the code buffer (1,978)
take most of the registers, and the crossbar and the coders most of the
logic. The planned size is corrected to about 98,000 synthesized cells and
106,500 placed cells, and the core grows to match (see the floorplan record).
The locked limit gives a planned size of 100,000 cells, against which the
synthesized netlist may hold 150,000.

The scan chain count follows from the register count: 24,671 flops on clk
over 63 chains is at most 392 a chain, under the 500 that the specification
allows, and chain 63 holds the 86 flops on cfg_clk.
