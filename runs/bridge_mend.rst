Register bridge mend in releases 1.0 to 3.0
===========================================

Every product released before 4.0 has the register bridge whose cfg side
acts on a configuration reset one ``cfg_clk`` edge late (run record Register
bridge in a configuration reset). The mend is release 4.0's: ``cfg_rst_n``
from the port enters the next state of ``request_level`` and ``csr_ack`` and
blocks ``capture`` and ``answer``, and the two field gates load only with
their own events. It applies to every earlier product's sources as
``eco/bridge`` (the bridge and the port connection), after the patch sets of
the product's function, and each product is laid out again from the mended
RTL with its release's settings (``make MEND=bridge``, with
``MEND=eco1,bridge`` and ``MEND=eco2,bridge`` for the functions of releases
1.2 and 2.1). The released sources, patches, scripts and layouts are not
touched.

Bench
-----

The bench patches ``eco/bridge_tb`` (after ECO 1's bench) and
``eco/bridge_tb_1_0`` (release 1.0's bench, which also gains the ``cfg_clk``
alignment generator that case 3 needs) carry release 4.0's three swept cases
into the ``cfg_reset`` run: 32, 48 and 64 trials, with the monitor that wants
``csr_ack`` low from edge k. Case 3 places edge k + 1 from the clock period,
so the 1.2 GHz grade sweeps the same phases. Release 1.0's registers needed
no change of the cases: ``STALLS`` holds a written value while ``CONTROL`` is
0, and wrapping and saturating counters differ only at 0xFFFFFFFF.

Trials with a miss, each case run to its end (simulator, every product at
its own clock period):

.. list-table::
   :header-rows: 1

   * - Bridge
     - Case 1a
     - Case 1b
     - Case 2
     - Case 3
   * - mended
     - 0 of 16
     - 0 of 16
     - 0 of 48
     - 0 of 64
   * - as released
     - 8
     - 8
     - 36
     - 16
   * - ``bridge_capture_at_reset_edge``
     - 4
     - 4
     - 32
     - 0
   * - ``bridge_answer_at_reset_edge``
     - 4
     - 4
     - 36
     - 0
   * - ``bridge_fields_load_in_reset``
     - 0
     - 0
     - 0
     - 16

The counts are the same on all seven products, at 889 and 833 ps. Case 3
misses at the release at edge k + 1 and one edge later, at every phase. The
earlier bench, without the new cases, passes on the bridge as released. With
the mend every run of every product's bench passes in both simulators.

Layouts
-------

Each product was laid out from its mended sources in the working checkout
at commit c5eaa3e (``make views`` with the product's arguments), several
side by side. The releases' own flows and settings are unchanged; only the
bridge and its port connection differ, and the two releases used as
references for the abstract comparison (1.0 and 2.0) were rebuilt beside
them to their released figures (setup 28.2 and 19.6 ps in the flow). The
flow's final figures (its setup also holds the ``scan_en`` paths, which
sign-off times in shift only):

.. list-table::
   :header-rows: 1

   * - Level
     - Threads
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells placed
   * - ``serpens_cpb_bridge``
     - 5
     - 37.2
     - 13.3
     - 137,509
   * - ``serpens_cpb_1200_bridge``
     - 4
     - -37.7 (``scan_en`` to the bridge's registers)
     - 8.4
     - 145,728
   * - ``serpens_cpb_eco1_bridge``
     - 4
     - 44.9
     - 13.8
     - 137,084
   * - ``serpens_cpb_1200_eco1_bridge``
     - 4
     - -0.2 (``scan_en``)
     - 13.4
     - 142,073
   * - ``serpens_cpb_compact_bridge``
     - 5
     - 35.4
     - 14.0
     - 144,252
   * - ``serpens_cpb_compact_eco2_bridge``
     - 6
     - 25.5
     - 13.8
     - 144,893
   * - ``serpens_cpb_compact_lp_bridge``
     - 8
     - 21.7
     - 12.8
     - 143,650

Sign-off
--------

Whole sign-off runs were made one at a time, with ``--record``, by ``make
signoff ... SIGNOFF_FLAGS=--record`` on the layouts above, and the own checks
followed each. Two runs side by side, or one run beside six clock reports,
exceed the machine's memory: a first run of release 2.1's product was
stopped by the kernel after its equivalence check while clock reports of
the other layouts ran beside it, and was started again alone.

Release 3.0's product (``serpens_cpb_compact_lp_bridge``, eight jobs, final
DEF sha256 416f99a576c466f6...) ended ``SIGNOFF PASS
serpens_cpb_compact_lp_bridge: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record`` (record written, 14 figures) after 70 minutes.
Against release 3.0's recording run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Mended
   * - setup in func at SS, TT, FF (ps)
     - 36.3, 222.4, 264.3
     - 29.3, 207.9, 261.2
   * - hold in func at FF, SS, TT (ps)
     - 9.4, 27.6, 16.0
     - 12.6, 25.8, 21.1
   * - setup and hold in shift, worst (ps)
     - 5,622.1 and 9.4
     - 5,556.3 and 12.6
   * - clock arrival at the clk port registers, SS, TT, FF (ps)
     - 284.8, 222.0, 188.7
     - 280.6, 218.1, 185.2
   * - power on the workload at TT (mW)
     - 88.1 (63.9 SRAMs)
     - 88.3 (63.9 SRAMs)
   * - static drop, VDD and VSS
     - 0.76%, 0.79%
     - 0.76%, 0.79%
   * - cells, synthesized and placed
     - 98,211 and 141,104
     - 99,640 and 143,650
   * - coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30 (survivors 17 and 20), 20 of 20
   * - planted faults
     - 3 of 3
     - 7 of 7 (three SRAM clock enables, four bridge faults)
   * - gate-level bench
     - pass
     - 24 of 24
   * - clock insertion and skew at SS (ps)
     - 331.8 and 39.4
     - 337.4 and 63.2
   * - SLVT share, utilization
     - 8.49%, 60.0%
     - 7.26%, 60.2%

The own checks pass (scan shift of 64 chains with 24,671 flops, reset check
on the patched RTL and its synthesis, Vt mix, outline, floorplan with 0 pin
misses, abstract equal to release 2.0's, 9 of 9 SRAM gates) except the clock
report: the tree below the trunk takes 266.9 ps at SS at the latest sink
(``u_gather.u_crossbar.operand[964]``), 1.9 ps over its 265 ps share, with
insertion 337.4 ps and skew 63.2 ps within their limits. The layout has not
been changed for it.

Release 2.1's product (``serpens_cpb_compact_eco2_bridge``, eight jobs,
final DEF sha256 293e3fb1cd66bcdb...) ended ``SIGNOFF FAIL
serpens_cpb_compact_eco2_bridge (not signed off): 28 passed; failed: goals``
(record written). The one failed item is the clock arrival window that the
configuration keeps for a top balanced to release 2.0::

    FAIL  goals        7 of 8 items passed, 0 s
            fail clock_arrival_clk_func_SS_ns/max: 0.29232 (at most 0.2915)

The mean arrival at the clk port registers is 292.3, 228.6 and 194.9 ps at
SS, TT and FF, about 10 ps after release 2.0's (281.5, 219.4, 186.5), so
TT and FF are inside their windows by 0.8 and 1.6 ps. The layout's clock
buffers are SLVT already, so the flow's arrival step, which can only delay
the port registers by swapping their leaf buffers to LVT, cannot bring the
arrival back. The clock report also misses the tree share (266.3 ps at SS
against 265 ps; insertion 342.3 ps and skew 49.6 ps within their limits),
so the tree of this layout is slower than release 2.0's (325.4 ps)
throughout. Every other check passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Mended
   * - setup in func at SS, TT, FF (ps)
     - 21.8, 203.2, 266.1
     - 40.9, 194.6, 252.9
   * - hold in func at FF, SS, TT (ps)
     - 13.5, 27.8, 20.0
     - 13.5, 32.5, 20.6
   * - setup and hold in shift, worst (ps)
     - 5,553.8 and 13.5
     - 5,548.1 and 13.5
   * - power on the workload at TT (mW)
     - 107.2 (83.2 SRAMs)
     - 107.6 (83.2 SRAMs)
   * - static drop, VDD and VSS
     - 0.95%, 0.99%
     - 0.95%, 0.99%
   * - cells, synthesized and placed
     - 97,976 and 140,901
     - 98,599 and 144,893
   * - coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30 (survivor 20), 19 of 20 (survivor 109)
   * - planted faults
     - 3 of 3
     - 7 of 7 (three of ECO 2, four bridge faults)
   * - SLVT share, utilization
     - 7.58%, 59.7%
     - 9.46%, 60.4%

Own checks: scan shift, reset check, Vt mix, outline, floorplan (0 pin
misses) and the abstract comparison with release 2.0 pass; the clock report
fails as above.

Release 1.2's product at 1.125 GHz (``serpens_cpb_eco1_bridge``, seven
jobs, final DEF sha256 092fa94a22cbaceb...) ended ``SIGNOFF PASS
serpens_cpb_eco1_bridge: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record`` (record written) and every own check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Mended
   * - setup in func at SS, TT, FF (ps)
     - 30.8, 214.9, 234.9
     - 54.2, 224.5, 252.6
   * - hold in func at FF, SS, TT (ps)
     - 10.5, 26.5, 18.8
     - 13.4, 30.7, 19.8
   * - setup and hold in shift, worst (ps)
     - 5,625.8 and 10.5
     - 5,594.7 and 13.4
   * - clock arrival at the clk port registers, SS, TT, FF (ps)
     - 283.2, 222.4, 190.2
     - 282.6, 223.3, 191.9
   * - clock insertion and skew at SS (ps)
     - 341.9 and 52.8
     - 328.9 and 40.0
   * - power on the workload at TT (mW)
     - 106.9 (83.2 SRAMs)
     - 107.1 (83.2 SRAMs)
   * - static drop, VDD and VSS
     - 1.28%, 1.39%
     - 1.27%, 1.39%
   * - cells, synthesized and placed
     - 98,862 and 139,080
     - 98,050 and 137,084
   * - coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30 (survivor 20), 19 of 20 (survivor 109)
   * - planted faults
     - 3 of 3
     - 7 of 7 (three of ECO 1, four bridge faults)
   * - SLVT share, utilization
     - 9.17%, 47.6% (release 1.0's layout)
     - 10.23%, 47.4%

Own checks: scan shift of 64 chains, reset check, clock report (328.9 ps,
skew 40.0 ps at SS), Vt mix, outline, floorplan (0 pin misses) and the
abstract comparison with release 1.0 pass.

Not run
-------

The mended products of releases 1.0, 1.1, 2.0 and of release 1.2 at 1.2 GHz
have layouts but no whole sign-off run. Of these, the 1.2 GHz product of
release 1.2 passed sign-off's slack check alone (36 of 36 items, ``signoff
run ... --only slack,clocks -j 2``, whose clocks part was stopped) and its
clock report (335.1 ps, skew 70.0 ps at SS). No run used the release bars
(``--record`` and ``--release`` cannot be given together, and the recording
run comes first), and no mended layout has been rebuilt in a clean clone.

CI
--

A local ``.ci/run`` on a clean clone of commit 1e6ac57 with an empty HOME
passed in 1,209 s beside the sign-off of release 1.2's product, 9 s over
the 20 minutes aimed at. A first run of ea8514b failed, because a lock
check alone judges nothing without the locked files beside the checkout;
each mended product now runs its design check with it.
