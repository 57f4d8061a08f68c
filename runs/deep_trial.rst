Deep derivative: trial
======================

The trial of ``serpens_cpb_deep`` covers the first synthesis, the bench,
the planted faults, release 3.0's mutant survivors and the placed timing. The
floorplans are compared in the record "Deep derivative: floorplans A and B at
placement and global route", and the clock tree in "Deep derivative clock
trunk".

Synthesis
---------

The first synthesis of the sixteen-slot change (63487a0, ``make synth
OUTLINE=deep``) gave 103,647 cells against the plan's estimate of 105,000.
Release 3.0's sources, synthesized by the same script in the same run of the
floorplan comparison (56557ce, ``make place OUTLINE=compact VARIANT=lp``),
give 98,220 cells. The registers that synthesis keeps, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 3.0
     - Deep, 63487a0
     - Added
   * - ``u_fill`` (slot table, working-entry load)
     - 2,565
     - 5,719
     - 3,154
   * - ``u_quant.u_vertex_coder`` (slot number to the addresses)
     - 5,312
     - 5,437
     - 125
   * - ``u_fill`` pools (8-bit addresses)
     - 1,064
     - 1,080
     - 16
   * - ``u_gather.u_fetch``, ``u_fill.u_box``, ``u_gather.u_scheduler``
     - 1,559
     - 1,563
     - 4
   * - whole design
     - 24,675
     - 27,974
     - 3,299

Of the 5,427 added cells, 3,299 are registers, 29 are clock gates (a header and a box
gate for each of the twelve added slots, one for each of the four working
entries and one for the vertex coder's operands) and about 2,100 are logic, among it the sixteen-way
selects of the working-entry load, which synthesis does not report apart. The
sixteen slots thus cost about what the plan gave them, and the cell count
stands 1,353 under the locked ceiling.

The long-path changes (4bee082) took the count to 100,206 cells and 28,203
registers. They add about 230 staging registers and let synthesis drop the
bounds tree's second-part logic, which has no use at four lanes (about 600
registers and its logic).

Bench and faults
----------------

``signoff run signoff/serpens_cpb_deep.toml --only lock,design,bench`` at
4bee082::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 19 s
  PASS  bench        16 of 16 items passed, 49 s
  figures: bench_cycles_per_cluster=48 bench_clusters_held=16

The bench check took 26 s on an idle machine and 49 s beside three layout
runs. Its twelve runs are those of release 3.0. The slot order through two
wraps of sixteen, the reset with all sixteen slots busy and six cycles of
``scan_en`` join the main reset run, and the held sink (twenty clusters
offered while ``leaf_ready`` is low) joins the stalls run, which prints
``FIGURE clusters_held``. Sixteen clusters are taken whole before
``ret_ready`` stays low, and every leaf is then checked in order.

``signoff run signoff/serpens_cpb_deep.toml --only faults -j 2`` at 43bfebd,
after ``make eco-sources OUTLINE=deep``::

  PASS  faults       4 of 4 items passed, 122 s

The four planted faults (a slot counter that wraps at four, a vertex address
that drops the slot's top bit, ``STATUS`` with its halves swapped, and a
triangle buffer clock enable that misses a fill write) each fail the bench.
The first run of the check, on a clean clone without the patched copy,
ended with "bench does not run without the fault either" for all four, so
the check needs ``make eco-sources`` first, which ``make signoff`` does.

Release 3.0's survivors 17, 20 and 110 now each fail all twelve runs on an
assertion; the Mutants record, section "Release 4.0", has the runs.

Placed timing
-------------

Placed timing is at SS in func with scan flops, gates, OCV and uncertainty
and ideal clocks (``make path-classes OUTLINE=deep STAGE=place``). On
floorplan A the sixteen slots first gave -78.1 ps (bounds reduction tree),
-76.4 ps (exponent coder) and -57.5 ps (fill's box reduction), and -143.5 ps
on a second placement draw (the accumulator's open flag). The changes of
4bee082 move each of these off the critical path without changing a port
cycle:

* Fill reads the slot table through a one-hot copy of the slot to load, and
  stages the next slot's box one cycle ahead of the load.
* Fill's box merge reduces a beat's four records in a stage of its own, the
  finished box is registered, and a slot's index error is set one cycle
  later from the registered event. Nothing reads the flag before the slot is
  loaded into a working entry.
* The plane coder keeps an entry counter of its own and copies the entry's
  minimum and exponents ahead of its first box, and the exponent unit's
  difference units take the minimum from a register of their own.
* The bounds tree compares unmasked keys and lets the member bits choose,
  and a closed accumulator record holds the identity, so the merge no longer
  reads the open flag.

.. list-table:: Worst slack at placement (ps), floorplan A, two placement draws
   :header-rows: 1

   * - Class
     - Release 3.0
     - 63487a0
     - 4bee082
   * - other ``u_bounds``
     - -103.0
     - -78.1 / -143.5
     - -8.2 / -17.9
   * - exponent coder
     - +41.9
     - -76.4 / +13.9
     - +29.1 / +33.1
   * - fill box reduction
     - +12.8
     - -57.5 / -39.5
     - -1.9 / -37.6
   * - plane coder
     - +10.5
     - -28.6 / -39.4
     - +29.4 / +11.4
   * - vertex coder
     - -5.3
     - +8.3 / +15.6
     - -29.8 / +9.9
   * - other ``u_gather``
     - -5.3
     - -16.4 / +12.9
     - -45.4 / -50.5
   * - whole design, WNS / TNS
     - 
     - -78.1 / -13,866 and -143.5 / -24,700
     - -45.4 / -950 and -50.5 / -300

The placement draw moves the worst path by tens of ps, so failing counts and
TNS tell more than WNS: they fell about tenfold. The worst path left on A
runs from the vertex coder's request to triangle fetch's first operand word
(``coder_req`` to ``u_fetch.word_a``, -45 to -52 ps on four draws), release
3.0 logic that the sixteen slots did not change. A change that selects
``word_a`` by ``valid_b`` alone was tried and placed worse, so it is not in.

On floorplan B (four columns) the same RTL places at -78.3 ps, with fill's
box reduction worst (``u_fill.in_data`` to ``u_fill.u_box.upper_max``, 64
failing), because B places fill in the center channel, away from the return
stream's pins on the west edge, then -51.7 ps (the same gather path) and
-49.4 ps (plane coder). TNS is -5,924 ps over 182 endpoints. Routed, both
floorplans meet setup at SS with the flow's repair (run records of the
floorplans and of the clock).

Not checked
-----------

* The placed WNS is not within 5% of the period (44.5 ps) on either
  floorplan: A stands at -45.4 and -50.5 ps, B at -78.3 ps.
* The deep derivative's own mutant draw and coverage were not run.
* Equivalence of the synthesized netlist to the RTL was run on 4bee082
  (``make equiv OUTLINE=deep``, passed); no layout of the trial went to
  sign-off.
