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
