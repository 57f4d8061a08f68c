Bench at three and five lanes
=============================

The bench never overrides parameters, so the implemented four-lane build is
the one that sign-off runs. ``scripts/bench_lanes.sh N`` builds a copy of the
top with ``LANES`` = N and runs every bench run on it, which exercises the
two-box accumulator, plane coder and record path that only lane counts other
than four use (review findings R10 and S5). Both builds were run on commit
de99565.

.. list-table::
   :header-rows: 1

   * - LANES
     - Runs passed
     - ``cycles_per_cluster``
   * - 3
     - 10 of 10
     - 52.00
   * - 4
     - 10 of 10
     - 48.00
   * - 5
     - 10 of 10
     - 48.00

At five lanes the figure stays at 48 because fill, not gather, sets the rate
on the reference workload: fill has the lowest priority on the banks and the
triangle buffer. Three lanes miss the 48-cycle limit, which holds for the
four-lane build.
