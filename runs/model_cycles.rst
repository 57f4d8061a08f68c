Scheduler cycle count
=====================

The reference model counts the issue cycles of the gather scheduler on the
reference mesh of 64 vertices and 124 triangles. The counts below were made
with this command from the repository root:

.. code-block:: sh

   python3 model/cpb_model.py cycles

Model
-----

Each cycle the scheduler grants, in every bank that the vertex coder does not
hold, the word of the lowest-numbered pending request, and every pending
request for that word is granted with it. A group stays in the scheduler until
its replay mask is empty, and the next group is scheduled in the following
cycle. A new slot starts without a gap, and triangle fetch, exponents and
record credits never hold a group back.

The vertex coder of a slot starts in the cycle after that slot's last group is
issued. It reads quads 0 to ceil(V / 8) - 1 (words 4q to 4q + 3), one quad a
cycle, and holds the four banks of each quad for that cycle. The code buffer is
taken to have room at all times. The steady-state count is the distance between
the last issue cycles of the last two of eight identical clusters, so it
includes the coder of the cluster before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lanes
     - Bank mapping
     - Groups
     - Issue cycles, coder idle
     - Replay cycles, coder idle
     - Issue cycles, steady state
     - Replay cycles, steady state
     - Coder cycles
   * - 3
     - rotated
     - 42
     - 45
     - 3
     - 49
     - 7
     - 8
   * - 3
     - plain
     - 42
     - 67
     - 25
     - 71
     - 29
     - 8
   * - 4
     - rotated
     - 31
     - 37
     - 6
     - 41
     - 10
     - 8
   * - 4
     - plain
     - 31
     - 52
     - 21
     - 56
     - 25
     - 8
   * - 5
     - rotated
     - 25
     - 30
     - 5
     - 34
     - 9
     - 8
   * - 5
     - plain
     - 25
     - 41
     - 16
     - 45
     - 20
     - 8

The rotated mapping is bank (w + 3 x (w >> 3)) mod 8 and the plain mapping is
bank (w mod 8).

At L = 4 with the rotated mapping a cluster takes 41 scheduler cycles in steady
state, which meets the specification's limit of 48. Six groups need two cycles
even with the coder idle, because each asks for two words of one bank.

.. list-table::
   :header-rows: 1

   * - Groups
     - Bank
     - Words
   * - 6
     - 0
     - 0, 13
   * - 7
     - 1
     - 1, 14
   * - 22, 23
     - 0
     - 0, 31
   * - 24
     - 0
     - 18, 31
   * - 30
     - 6
     - 16, 29

Word 0 holds the top pole with vertex 1 and word 31 holds vertex 62 with the
bottom pole, so the end of the band meets both. The coder of the previous
cluster adds four cycles, because it holds banks that the first four groups
want. The plain mapping takes 56 cycles and misses the limit.

The model leaves out the code buffer's back-pressure, triangle-buffer
arbitration with fill, and the record credits. It does not count the cycles
from a slot becoming ready to its first issue.
