Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them.

.. list-table::
   :header-rows: 1

   * - Commit
     - All
     - Control
     - Survivors
   * - b88768a
     - 28 of 30
     - 19 of 20
     - 20, 27, 108
   * - cb63ab0
     - 29 of 30
     - 19 of 20
     - 20, 108

Survivor 27 inverted bit 4 of one word address in the same-word compare of
triangle fetch (request 4 against request 0). It lost merges, which cost
replays but left the data right, and it could merge two different words,
which would corrupt a group box. The conflict run only required REPLAYS above
zero. It now sends each cluster alone and requires REPLAYS and CODER to equal
the counts that the scheduling rules of the specification give, and a new
directed cluster places a request one word bit away from a lower request in
every group. The mutant now fails with "cluster 1 left 44 replays, expected
22".

Survivors 20 and 108 change nothing at the ports in any cycle, so no test can
catch them:

* 20 holds bit 1 of a group's triangle count high in the third bounds stage.
  At four lanes a count of 4 becomes 6 and a count of 1 becomes 3. Both close
  the record as before, and the lanes that a count of 3 adds carry index 0
  and take no part in the box, because fetch clears every lane past the
  count and the count travels with the data.
* 108 holds a vertex bank's chip enable high whenever the bank is not
  written. The bank then reads while idle, and neither the crossbar nor the
  vertex coder loads read data except in the cycle after its own read.

For both, the mutated design was simulated with a monitor on every output at
every clock edge, over all ten bench runs and from three start states, and
the traces equal those of the design as written. The same comparison shows
survivor 27 diverging.

Draws with seeds 1 and 2
------------------------

Two further draws were made with ``signoff run signoff/serpens_cpb.toml
--only mutants --seed 1`` and ``--seed 2``. Both met their bars, with eleven
survivors between them. Each draw numbers its own mutants, so survivor 27 of
seed 2 is not survivor 27 above. The last three rows were measured with
``signoff run signoff/serpens_cpb.toml --only mutants -j 4`` and ``--seed 1``,
``--seed 2`` or no seed, after the changes below. The run with no seed draws
the same mutants as the table above.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All
     - Control
     - Survivors
   * - seed 1
     - 4fca736
     - 27 of 30
     - 18 of 20
     - 15, 16, 29, 100, 109
   * - seed 2
     - 4fca736
     - 28 of 30
     - 16 of 20
     - 12, 27, 94, 102, 106, 107
   * - seed 1
     - 4fca736 and the tests below
     - 29 of 30
     - 18 of 20
     - 15, 100, 109
   * - seed 2
     - 4fca736 and the tests below
     - 28 of 30
     - 17 of 20
     - 12, 27, 94, 102, 106
   * - no seed
     - 4fca736 and the tests below
     - 29 of 30
     - 19 of 20
     - 20, 108

Three survivors now fail a run:

* Seed 1, survivor 16, holds bit 29 of the held maximum high in the group
  accumulator's compare. At four lanes no record stays open across groups, so
  the held maximum is always the bottom key, and the mutant loses only a group
  maximum at or below about -2^65. No group of the old vectors had all twelve
  corners that low on one axis. The quant vectors now hold two clusters in
  which each group of four triangles has eight vertices of its own at one
  magnitude, stepping through the exponent fields from the largest to the
  smallest, negative on x and z in one cluster and on y in the other. The
  mutant fails with "leaf 14 beat 1 differs from the expected one" in the
  quant run.
* Seed 1, survivor 29, ignores bit 1 of the exponent field in the zero test
  of the minimum in one vertex coder lane (lane 3, z). A minimum with field 2
  is then aligned as if its exponent were 1. No axis minimum of the old
  vectors had field 2. The quant vectors now hold twelve clusters whose axis
  minima lie in the fields 1, 2, 4 to 128 and 3, each field on every axis,
  nine of them positive and three negative. The mutant fails with "leaf 20
  beat 3 differs from the expected one" in the quant run.
* Seed 2, survivor 107, clears bit 15 of the STALLS increment. No run let a
  counter reach 2^15. The registers run now writes 0x7FFFFF80 to STALLS before
  the held leaf, requires at least 128 stall cycles, so that the count carries
  from bit 7 into bit 31, and then requires that value plus the stall cycles.
  The mutant fails with "STALLS after the held leaf (0x001c) reads 0x7fff00d3,
  expected 0x800000d3".

The quant vectors also hold nine clusters whose axis extents put the leading
one of the exact difference at every bit from 1 to 26, for survivor 109. The
design as written passes all of them, and so does the mutant, as its
argument below shows.

Seven survivors change nothing at the ports in any cycle:

* Seed 1, survivor 15, holds the chip enable of VB0 high. A write needs a
  grant, and a grant needs a request, which already raises the enable, so the
  mutant only adds reads while the bank is idle. As for survivor 108 above,
  the crossbar loads a lane operand only in the cycle after its own grant,
  and the vertex coder loads its words only in the cycle after its own read,
  and in both cycles the bank has read the same word as in the design as
  written.
* Seed 1, survivor 100, and seed 2, survivor 27, keep a vertex coder
  register group loading in every cycle (word 3 of the vertex operands, and
  the first stage of lane 6, x). Seed 2, survivor 102, does the same for the
  second index stage of plane coder box 0 outside reset, and stops it during
  reset. Each of these stages is read only by the next stage, whose load
  is the same valid bit one cycle later, so at every edge at which the next
  stage loads, the stage holds what it took at the previous edge from its own
  valid load. Loads in other cycles and during reset are overwritten before
  anything reads them.
* Seed 2, survivor 12, inverts the reset term in the accumulator's clock gate,
  so that the accumulator loads in every cycle outside reset and only with a
  group during reset. The plane coder takes a closed box at the edge that ends
  the cycle in which box_valid is high, and the box was loaded at the edge
  before, with the group, in both designs. What the plane coder takes during
  reset differs, and it is overwritten before it is read. The open record
  registers are read only while a record is open, which never happens at four
  lanes.
* Seed 2, survivor 106, holds the open flag low in the selection of the held
  minimum. After the first reset edge the flag is low in every cycle at four
  lanes, because every issue group but the last of a slot holds four
  triangles and the last closes its record. Only the loads at the first
  reset edge can differ, and they are overwritten before they are read. The
  coverage report agrees, with the open arms of lines 85 and 86 of the
  accumulator never taken.
* Seed 1, survivor 109, holds bit 1 of the leading-zero count low on the path
  taken when bits 26 to 3 of the extent's difference are zero. The count then
  differs only when bits 26 to 1 are all zero, that is for a difference of 0
  or 1. A difference of 0 gives the floor exponent whatever the count. A
  difference of 1 never occurs, because the difference of two magnitudes in
  the frame of the larger one is even when the smaller one is aligned by at
  most one place and at least 2^24 when it is aligned further, and a sum is
  at least 4 unless both operands are zero.

Seed 2, survivor 94, inverts the reset value of the accumulator's open flag,
so the flag is high after a reset until the first group arrives. That group
merges the open record registers, which the last reset edge loaded. From every state that the block
reaches after a reset, and from the all-ones start in which the mutant check
simulates, that edge loads the identity box (the staged count is 4 or marks
the slot's last group, and the second part at four lanes is the identity), so
the first box is unchanged. From a start of zeros, and from two of three
random starts, the workload and extremes runs fail with "leaf 0 beat 1 differs
from the expected one". There the staged count, which no reset clears, is
below 4 without marking a last group, so the open record keeps its power-up
value. A bench cannot choose the power-up
state, so this survivor is still open. The gate-level runs of the sign-off
start from random states, but they simulate no mutant.

For each of these, the mutated netlist of its draw was built with the
testbench and a monitor bound into it that prints ret_ready, leaf_valid,
leaf_last, leaf_data and scan_out at every rising edge of clk, and csr_ack and
csr_rdata at every rising edge of cfg_clk. Each of the ten runs was simulated
with the mutant selected and with none, from starts of all zeros, all ones
and three random states, and the printed traces were compared line by line.
All 350 comparisons for the seven survivors above are equal. For survivor 94
the workload and extremes traces differ from the start of zeros and from two
of the random starts, and every other trace is equal. With no mutant, every
run passes from all five starts.

The mutant runs with seed 1, seed 2 and no seed, and then the bench, ended as
follows::

  PASS  mutants      2 of 2 items passed, 665 s
  PASS  mutants      2 of 2 items passed, 705 s
  PASS  mutants      2 of 2 items passed, 647 s
  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        14 of 14 items passed, 68 s
  PASS  coverage     3 of 3 items passed, 72 s

Release 3.0
-----------

The recording run of ``serpens_cpb_compact_lp`` caught 28 of 30 mutants and
19 of 20 in control logic (bars 85% and 70%), and set mutant 108 of the
control draw aside by rule. Three survive, and none changes a port:

* Survivor 17 holds ``coder_hold[bank] || bank_want[bank]`` high in a
  bank's clock enable (``cpb_gather.sv``, ``vb_clock_enable``). The bank's
  gate then stays open in every cycle, as in release 2.0, and ``ce_in`` is
  untouched, so every access happens as before. Such a mutant shows only in
  the power, by up to 2.2 mW for the bank (its view's clock energy at full
  rate against 0.264 of it).
* Survivor 20 is release 2.0's survivor 20, argued above.
* Survivor 110 holds the enable of stage 2's clock gate high in one lane's
  difference unit of the vertex coder (``cpb_quant_difference.sv``,
  ``load[2] | rst``). ``stage_valid`` is a shift register with no stall, so
  stage 3 loads in exactly the cycle after stage 2 and takes the value that
  stage 2 loaded, and the extra loads come only after that. The unit's
  stage 2 outputs ``frame`` and ``frame_exponent`` are left unconnected in
  the vertex coder. Like survivor 17, it shows only in the power.

These were argued by reading the RTL. The traces of the mutated netlists
were not compared as they were for the survivors above.

Release 4.0
-----------

The deep derivative's RTL asserts the intent of its clock enables and of
the bounds group count. The SRAM wrapper allows an edge at the array's clock
pin only in a cycle whose chip enable or scan_en is high, and requires
exactly one in every cycle whose chip enable is high. Each stage gate of the
difference unit is held to the same rule against its load bit, with reset
also allowed. In bounds, a valid group holds at most LANES triangles in every
stage and marks as many member lanes as its count. Synthesis removes every
register that only these checks read, and its register report lists all 822
of their bits as removed and unused.

Release 3.0's survivors were planted by hand in copies of the patched
sources. Their places come from a repeat of release 3.0's draw, run with its
configuration on a copy of its patched sources, which gave the same three
survivors and set mutant 108 aside as before:

* Survivor 17 holds the bank term of bank 3's clock enable at 1, which opens
  the gate of ``u_vb3`` alone.
* Survivor 20 holds ``u_bounds.g_info[2].held[106]`` at 1. That is bit 1 of
  the count that the third stage passes to the fourth stage and the
  accumulator.
* Survivor 110 holds ``load[2]`` at 1 in stage 2's gate enable of
  ``u_vertex_coder.g_lane[0].g_axis[0].u_difference`` only. The other axis
  units and the difference units of the exponent and the plane coder keep
  their enables.

Survivor 17 was run on release 3.0's sources too, with the deep wrapper's
checks appended to a copy of the 64x256 wrapper. Release 3.0's own bench,
sources and layout are unchanged. Each row below covers all twelve bench runs
in Verilator, built with the sign-off bench's options and started from zeros.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sources
     - First failing check
     - Runs failed
     - Result
   * - none
     - release 3.0 with the wrapper checks
     - none
     - 0 of 12
     - pass
   * - 17
     - release 3.0 with the wrapper checks
     - edge without chip enable or scan_en (``u_vb3``, 2.0 ns)
     - 12 of 12
     - caught
   * - none
     - deep derivative
     - none
     - 0 of 12
     - pass
   * - 17
     - deep derivative
     - edge without chip enable or scan_en (``u_vb3``, 2.0 ns)
     - 12 of 12
     - caught
   * - 20
     - deep derivative
     - count above LANES (6 runs), member lanes unequal to the count (6
       runs), 35 to 303 ns
     - 12 of 12
     - caught
   * - 110
     - deep derivative
     - stage 2 edge without load, reset or scan_en (16.0 ns, and 55.0 ns in
       the registers run)
     - 12 of 12
     - caught

A count of 4 becomes 6 and fails both group count checks, and a count of 1
becomes 3 and fails only the second, so the first failing check depends on
which of the two counts a run sends first. Survivors 17 and 110 fail in the
first checked cycle in which their gate should be closed.

No port-level test can see any of the three. Survivors 17 and 110 only add
gate openings whose loads nothing reads, as argued under release 3.0, and
the argument for survivor 20 under the first table holds at the deep
derivative's four lanes. The assertions are therefore the better test for
all three. Note that the sign-off mutant check reads the RTL without its
assertions, so these checks leave its counts unchanged, and only the runs
above show the three caught.

The simulator, in four states, ran the same 48 runs of the deep copies and
the 24 runs of release 3.0's copies. Every run without a mutant passes, and
every run with one fails on the same assertion line as in Verilator. In four
states the clock checks begin only once the sampled enables are known, so
survivor 17 first fails there at 3.6 ns.

The runs were made with these commands (THREADS=4)::

  sh scripts/lp_gate_assertions.sh                                       109 s
  sh scripts/deep_survivor_checks.sh                                     252 s
  signoff run signoff/serpens_cpb_deep.toml --only lock,design,bench     33 s

The last, on the deep derivative as written, ended as follows::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 12 s
  PASS  bench        16 of 16 items passed, 32 s

The repeat of release 3.0's draw took 385 s with ``--only mutants -j 4``.

The deep derivative's own mutant draw was not run, and the port traces of
the mutated designs were not compared. From random two-state starts
(``+verilator+rand+reset+2``) the deep copy as written passes all twelve runs
with seeds 12 and 13 and the workload run with seeds 14 to 17. With seed 11
it fails at time 0, before the reset register has taken rst_n, on release
3.0's credit assertion in gather, on an assertion in fetch and on the group
count checks, because all of them check whenever rst is low. The sign-off
bench starts from zeros and its gate-level runs carry no assertions, so
neither of them meets this case.
