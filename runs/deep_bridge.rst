Register bridge in a configuration reset
========================================

The cfg side of ``cpb_csr_bridge`` took the configuration reset from the
registered reset alone, so it acted one ``cfg_clk`` edge after the first edge
that samples ``cfg_rst_n`` low (edge k). Three cases followed at the block's
ports, in every release up to 3.0 and in release 4.0's sources before commit
fe4d393:

1. A request sampled at edge k was captured and performed, and performed a
   second time if held through the reset.
2. An acknowledge due at edge k raised ``csr_ack`` in the reset. The requester
   took it for its next access, which was then lost.
3. Both field gates ORed the registered reset into their enables, so the
   request fields reloaded from the port at edge k + 1 while the clk side
   still held the withdrawn request, and a main reset ending around that edge
   let the clk side perform a write that nobody had sent.

Release 4.0 carries the change as ``eco/deep/cpb_csr_bridge.patch`` (and the
port connection in ``eco/deep/serpens_cpb.patch``). ``cfg_rst_n`` from the
port enters the next state of ``request_level`` and ``csr_ack`` and blocks
``capture`` and ``answer``, and the request-field and ``csr_rdata`` gates are
enabled by ``capture`` and ``answer`` alone. The released products keep their
sources, layouts and the fault.

Tests
-----

The deep bench's ``cfg_reset`` run (seed 4) gains three swept cases after its
existing checks, and its register-port monitor wants ``csr_ack`` low from
edge k through the first edge after ``cfg_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Case
     - Trials
     - Swept
   * - 1, a write to ``STALLS`` raised with the reset
     - 32
     - dropped after edge k or held, raised 0 to 3 cycles before, reset of 1 to 4 cycles
   * - 2, a read of ``ID`` withdrawn, then a write to ``STALLS``
     - 48
     - withdrawal 0 to 11 cycles after the raise, reset of 1 to 4 cycles
   * - 3, a read of ``ID`` held by a main reset, a write of 0 to ``CONTROL`` left on the port
     - 64
     - eight phases of edge k + 1 in the clk period, ``rst_n`` released from 4 clk edges before edge k + 1 to 3 after

Each case was also run alone, without stopping at the first miss, on the
mended bridge, on each planted fault and on the bridge as released (trials
with a miss):

.. list-table::
   :header-rows: 1

   * - Bridge
     - Case 1a
     - Case 1b
     - Case 2
     - Case 3
   * - mended (fe4d393)
     - 0 of 16
     - 0 of 16
     - 0 of 48
     - 0 of 64
   * - ``bridge_capture_at_reset_edge``
     - 4
     - 4
     - 32
     - 0
   * - ``bridge_answer_at_reset_edge``
     - 4
     - 4
     - 36 (delays 3 to 11)
     - 0
   * - ``bridge_fields_load_in_reset``
     - 0
     - 0
     - 0
     - 16 (release at edge k + 1 or one edge after, every phase)
   * - ``bridge_as_released``
     - 8
     - 8
     - 36
     - 16

In the whole bench each of the four faults fails the ``cfg_reset`` run
(``signoff run signoff/serpens_cpb_deep.toml --only faults``: 8 of 8 faults
fail the bench). The first three fail it in an existing withdrawal round on
the tightened monitor ("csr_ack high during the configuration reset, after
its edge 1 (withdrawal round 2)"), and the fields fault in case 3 ("CONTROL
reads 0x00000000 after both resets, expected 0x00000001").

A field load in the reset alone is not seen at the ports once ``cfg_rst_n``
drops ``request_level`` at edge k: the clk side's copy falls two clk edges
later and the load comes at edge k + 1, 4 ns after edge k. The planted fields
fault therefore also drops ``request_level`` only with the registered reset,
as the released bridge does.

With the bench alone, the twelve runs simulate in 2.3 to 2.7 s (2.1 to 2.2 s
before) and the ``cfg_reset`` run's time grows from 2.4 to 17.9 us. The bench
check took 49.5 to 54.1 s beside layouts and gate-level runs, against 40.0 to
47.7 s before the change on the same load; compilation takes most of it.

Weaknesses
----------

* The handshake relies on the clk side seeing a withdrawn request level low
  before the cfg side raises the next one. After a one-cycle reset that gap
  is two ``cfg_clk`` periods (8 ns, nine ``clk`` periods at 889 ps). A trial
  of case 3 with ``clk`` at 10 ns, outside the specification, saw the first
  read after the resets return the withdrawn read's data on the mended
  bridge. The specification states no ratio of the two clocks.
* The main reset run's shift (``shift_then_reset``) releases ``rst_n`` 2 to 6
  ``clk`` edges after ``cfg_rst_n`` goes low, earlier than the power-up and
  shift sequence of the specification (Clocks, modes and resets) asks of the
  integrator. The mended bridge passes it at gate level.
