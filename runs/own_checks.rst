Own checks on bad inputs
========================

Each of the project's own checks was run once on a deliberately bad input
and had to fail. The layout checks do so on every CI run through
``make selftest``. The simulation and clock checks were run on bad inputs
by hand, in a scratch folder outside the repository, on the placed design
of bc725f3.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check_outline.py``
     - a die of 200 x 300 um (``tests/cases/checks/tall_die.def``)
     - FAIL outline: aspect 1.5000 outside 1.0 to 1.2
   * - ``check_vt_mix.py``
     - half the cells SLVT (``tests/cases/checks/slvt_heavy.def``)
     - FAIL vt_mix: SLVT 50.00% over 35.0%
   * - ``check_floorplan.py``
     - the placed design with bank 0 turned N
     - MISS: u_vb0.u_ram is turned N, not FN
   * - ``check_floorplan.py``
     - a buffer moved into the keep-out of bank 0
     - one miss for the keep-out
   * - ``check_floorplan.py``
     - chain 31 ending on a flop named as a synchronizer's first stage
     - one miss for the chain end
   * - ``scan_shift.py``
     - one flop of chain 17 with its scan enable tied low
     - chain 17 returned 73 of 128 bits, exit 1
   * - ``scan_shift.py``
     - one flop with its scan input tied low
     - the chain trace reports the chain broken after 200 flops
   * - ``reset_check.py``
     - a copy of the RTL without the reset of ``csr_ack``
     - in reset: csr_ack is x, not 0, FAIL
   * - ``clock_report.py``
     - a skew limit of 40 ps
     - FAIL at SS, TT and FF
   * - equivalence
     - an inverter on ``csr_rdata[3]`` turned into a buffer
     - NOT-EQUIVALENT, exit 1, naming ``csr_rdata[3]``

An equivalence run on a netlist with one NAND2 deep in the logic turned into
an AND2 had not ended after 10 minutes and was stopped, which ends as exit 2
and fails. Only exit 0 passes.

The chain trace that both scan checks share once stopped at a clock-type
inverter (CKINVDCx16) that repair had put into the reset tree, and reported
chain 23 of the final netlist 46 flops short. That was a fault of the trace,
not of the netlist: with the cell counted as an inverter every chain runs
through, and the simulation returns every pattern.
