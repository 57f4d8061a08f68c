Serpens-CPB design review
=========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second review of the plan
followed, also by reading alone. Each finding below gives the failing case,
its severity, the fix or the reason for none, and the test or run that
covers it. The status column says what has been run so far.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 25 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - TB and four banks stacked in one column need 234 um in a 230 um core,
       so macro placement is illegal.
     - blocks sign-off
     - Bank columns of four flush with the north edge, TB at the south end of
       the center channel, core about 200 x 236 um.
     - Floorplan and placement with legal macros, the floorplan check and the
       early sign-off run on the placed design.
     - passed: legal macros in the whole sign-off run, floorplan check clean
   * - R2
     - A registered ``ret_ready`` that promises two beats lets fill take only
       two beats in four cycles.
     - misses throughput
     - Input register and a four-word write buffer, ``ret_ready`` set while
       room for one beat remains after the current edge.
     - Bench workload run with ``ret_valid`` held high, and the throughput
       figure.
     - passed: 48.00 cycles a cluster
   * - R3
     - Fill's triangle-buffer writes go ahead of triangle fetch, so gather
       idles.
     - misses throughput
     - Fetch reads first whenever it holds less than one spare word.
     - Workload run, ``cycles_per_cluster`` at most 48.
     - passed: 48.00
   * - R4
     - The record window overflows while the packer sends vertex codes or the
       leaf stream stalls.
     - breaks function
     - Record credits, an 18-record window, the coder reading at the leaf's
       tail.
     - Stall runs and maximum-size clusters against the model, and an RTL
       assertion that no window entry is overwritten.
     - passed
   * - R5
     - A zero extent has no smallest exponent, and nonzero extents need
       exponents from -164 to 114.
     - breaks function
     - e is the smallest integer not below -164 that fits, in a 9-bit field.
     - Directed clusters in tests/cases (single vertex, flat axis, signed
       zeros, subnormal extent, largest extent).
     - passed: quant run
   * - R6
     - A unit gated on its busy state keeps its clock off during the
       synchronous reset, so its flops stay unknown.
     - blocks sign-off
     - One level of clock gates, each enable ORed with the registered reset.
     - Four-state reset simulation, bench reset runs.
     - passed on the RTL and the synthesized netlist
   * - R7
     - A main reset during a register read clears the acknowledge level and
       the holding register, so the access repeats.
     - breaks function
     - The clk side of the bridge is outside the main reset and performs each
       access once.
     - Bench run with a main reset during an access and an access right after
       it, and the crossings check.
     - passed: registers run, crossings in the whole sign-off run
   * - R8
     - ``ret_ready`` can stay high one cycle after ``rst_n`` is sampled low.
     - breaks function
     - ``rst_n`` enters the next state of ``ret_ready`` and ``leaf_valid``
       directly.
     - Reset runs with a bench assertion that no port transfers during reset.
     - passed: main_reset and cfg_reset runs
   * - R9
     - Twelve corners in twelve words of one bank take twelve cycles, so a
       bound from the first scheduling cycle cannot be 9.
     - misses a target
     - The bound counts from the group's last issued triangle.
     - RTL assertion on every group, and the conflict cluster.
     - passed: conflict run
   * - R10
     - At L = 5 an issue group can close two group boxes in a cycle.
     - costs margin
     - Two boxes a cycle through accumulator, plane coder and record path.
     - Workload and maximum-cluster runs at the chosen lane count, other lane
       counts built at trial synthesis.
     - passed: every run at three, four and five lanes
   * - R11
     - The corner clock entry leaves 40 to 90 ps of the 350 ps cap for wire.
     - costs margin
     - One level of gating, SLVT clock cells allowed, the 350 ps split in the
       specification.
     - Post-tree insertion and skew report against the split.
     - closed: 341.9 ps and 52.8 ps at SS meet 350 and 80 on the 1eb87b5
       layout, timed as sign-off times the clock; the split is corrected to
       the trunk (80.1 of 85 ps) and the tree (261.8 of 265 ps) that the
       tree builder makes (run record Clock figures against sign-off)
   * - R12
     - The plan charged fill and coder bank cycles to gather's slack.
     - misses throughput
     - Budget recounted with the coder and replay cycles.
     - Workload run, replay and stall counters read from the registers.
     - passed: exact replay and coder counts in the conflict run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 25 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - A slot freed when the coder has read its last word can be refilled
       before its header and last box are coded, so the leaf takes the next
       cluster's fields.
     - breaks function
     - A slot is freed only when its leaf's last beat is sent.
     - Random runs with small clusters and stalls, all four slots full.
     - fixed, passed: random and stalls runs
   * - S2
     - A slot marked ready when its last beat is taken can still hold a
       vertex word in the write buffer, which gather then reads stale.
     - breaks function
     - A slot is ready only when every word of its cluster is in its SRAM.
     - Random runs with ``ret_valid`` held high behind busy banks.
     - fixed, passed: random and workload runs
   * - S3
     - After a main reset in mid-cluster the source's held beat is taken as
       a header.
     - breaks function
     - The specification requires both neighbours to restart at a cluster
       boundary after a main reset.
     - Main-reset run that restarts the source at a header.
     - fixed in the specification, passed: main_reset run
   * - S4
     - A pole-and-band mesh of 64 vertices conflicts in every band group
       under the bank mapping (v >> 1) mod 8, so gather needs about 50 cycles.
     - misses throughput
     - The reference mesh and triangle order are fixed in the specification,
       and word w goes to bank (w + 3 x (w >> 3)) mod 8.
     - Scheduler cycle count in the reference model, workload run.
     - fixed: 41 scheduler cycles in the model, 48.00 in the bench
   * - S5
     - An issue group can close two group boxes but holds one credit, also at
       L = 3.
     - breaks function
     - A group reserves one credit for each box it closes, and the two-box
       path serves L = 3 and L = 5.
     - Stall runs, the record-window assertion.
     - fixed, passed: stall runs, and every run at three and five lanes
