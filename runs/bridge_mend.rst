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
1.2 and 2.1). Release 1.1's product is an ECO on its released layout instead
(section Release 1.1 as an ECO). The released sources, patches, scripts and
layouts are not touched.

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

Clock tree step
---------------

A mended layout is a new run of its release's flow on a netlist that differs
only in the bridge, yet its clock tree lands several ps away from the
release's, because the root and the branches follow the placement. The
sign-off figure that a top is balanced to is the mean clock arrival at the
``clk`` registers (midway between early and late, the helper's
``mean_clock_arrival``). Measured in OpenSTA on each final layout with the
clock report's extraction, which gave sign-off's figure to 0.01 ps on the
layouts with a sign-off run:

.. list-table::
   :header-rows: 1

   * - Level
     - Mean arrival at SS (ps)
     - Window (ps)
   * - ``serpens_cpb_bridge``
     - 277.4
     - 278.3 to 288.3
   * - ``serpens_cpb_1200_bridge``
     - 291.3
     - 278.3 to 288.3
   * - ``serpens_cpb_eco1_bridge``
     - 282.6
     - 278.3 to 288.3
   * - ``serpens_cpb_1200_eco1_bridge``
     - 281.9
     - 278.3 to 288.3
   * - ``serpens_cpb_compact_bridge``
     - 281.8
     - 271.5 to 291.5
   * - ``serpens_cpb_compact_eco2_bridge``
     - 292.3
     - 271.5 to 291.5
   * - ``serpens_cpb_compact_lp_bridge``
     - 280.6
     - 271.5 to 291.5

The trunk runs on M6 and M7 from the ``clk`` pin at the southwest corner to
the root, 190 to 255 um on these layouts. Release 1.1's mended root stands
24 um further north than that of release 1.2's 1.2 GHz product, on the same
outline and settings, and its trunk is 21 um longer (232 against 211 um;
12.7 and 14.3 ps on its two wires against 10.9 and 10.9 ps), which
accounts for 5.5 of the 9.3 ps between them. Laying
it out again at eight threads, as the releases were, gave the same
placement and tree (equal DEF hashes after placement and after the clock
tree stage).

``flow/tree.tcl`` edits the final layout of each product listed in
``flow/tree_edits.tsv``, and ``flow/finish.tcl`` finishes it again in the
product's ``tree/`` folder. An early tree gets trunk buffers of the slower
flavor, from the root back, which moves no wire. Listed sizes are
legalized, and every net whose cell changed or moved is routed again. The
edits were chosen in OpenSTA on the final layout with its extraction, one
size step at a time on the trunk and on the buffers with 400 registers or
more below them, and on the latest branch for the tree share:

.. list-table::
   :header-rows: 1

   * - Level
     - Edits
     - Mean arrival at SS, TT, FF (ps)
     - Clock report at SS (ps)
   * - ``serpens_cpb_bridge``
     - root ``clkbuf_2_0__f_clk`` to LVT
     - 277.4, 218.9, 188.2 before; 284.7, 223.4, 190.7 after (sign-off's
       figures, both runs)
     - insertion 334.8, skew 58.8, tree share 252.0 before; 342.6, 58.8,
       259.9 after
   * - ``serpens_cpb_compact_eco2_bridge``
     - ``clkbuf_0_clk`` BUFx16f to BUFx12f; ``clkbuf_leaf_0_clk``,
       ``clkbuf_leaf_32_clk``, ``clkbuf_6_1__f_clk`` and
       ``clkbuf_leaf_36_clk`` BUFx6f to BUFx12f (66 nets routed again)
     - 292.3, 228.6, 194.9 before; 291.0, 227.8, 194.3 after
     - insertion 342.3, skew 49.6, tree share 266.3 before; 335.0, 44.8,
       260.1 after
   * - ``serpens_cpb_compact_lp_bridge``
     - ``clkbuf_2_0__f__027201_`` (the gate ``g_operand[10]``'s branch)
       BUFx6f to BUFx12f (7 nets routed again)
     - 280.6 before (sign-off)
     - insertion 337.4, skew 63.2, tree share 266.9 before; 334.3, 60.1,
       263.8 after

Tried on release 1.1's layout and not kept, because none reaches its window:

* a trunk of 0.288 um instead of 0.16 um (the next width of the M6 and M7
  width table): 10.4 ps later in the layout tool's timer, the wider wire's
  capacitance outweighing its resistance;
* a trunk at the minimum width with double spacing: 2.8 ps later;
* BUFx24 for the trunk buffers: 3.8 ps later for the first alone (OpenSTA);
* the size search above: 1.7 ps earlier (289.5 ps), short of the 3 ps that
  the window needs. The search's estimate also came out optimistic on
  release 2.1's layout (1.9 ps estimated, 1.35 ps after routing).

Release 1.1's new layout therefore stays out of its window, and its
product is made as an ECO instead (next section). The layout tool's own
timer reads the mean 4 to 5 ps below sign-off's (286.7 against 291.3 ps on
release 1.1's new layout), so the step prints its figure for information
only.

Release 1.1 as an ECO
---------------------

The mend changes four pins of ``u_csr_bridge``: the next states of
``request_level`` and ``csr_ack`` and the enables of the gates
``u_request_gate`` and ``u_answer_gate``, all on ``cfg_clk``. ``make
GRADE=1200 ECO=bridge`` rebuilds release 1.1's final layout (DEF sha256
22c5238e9a48..., as released), synthesizes the mended RTL with the release's
settings, and ``flow/bridge_cone.tcl`` compares each pin's cone in the
released and the patched synthesis by its cells and the registers and
ports that it reads. All four differ, and their nine cells are listed.
``flow/bridge.tcl`` copies them into the routed layout as ECO 1 did, with
a buffer on ``cfg_rst_n``, removes the eight cells that then drive
nothing, repairs only the new cells, legalizes them with every released
cell locked, and routes the touched nets again. The synthesis renames the
two registers (``$_DFFE_PP_`` to ``$_SDFFE_PP0P_``), so the cones name
them by the released layout's names. The clock tree, the pins and every
released cell stay where they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - cells added, removed, resized, moved
     -
     - 11 (nine of the cones, a port buffer, a hold buffer), 8, 0, 0
   * - nets routed again, router markers, antenna faults
     -
     - 19, 0, 0
   * - setup at SS, hold at FF in the flow (ps)
     - 0.94, 13.5
     - 0.99, 13.5
   * - slack of the four changed pins after routing, setup at SS and hold at FF (ps)
     -
     - 1,730.8 to 1,768.1 and 22.4 to 74.9
   * - mean clock arrival at SS, TT, FF (ps, OpenSTA with sign-off's helper)
     - 283.56, 222.36, 189.93
     - 283.56, 222.36, 189.93

The final DEF hashes to c206505cf21ff02c... at 8 threads. The flow's setup
figure holds the ``scan_en`` paths, which sign-off times in shift only.
``make equiv``, the own equivalence check, serves only a release's placed
layout. Its recipe run by hand on the ECO's final netlist against the
patched RTL ended undecided (exit 2, at ``csr_rdata``), with either set of
synthesis hints, while the same recipe proves the ECO's synthesized
netlist. It is not counted as a pass. Sign-off's own equivalence and RTL
checks judge the ECO in the runs below.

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

Release 1.0's product (``serpens_cpb_bridge``) was first run on its layout
before the clock tree step and ended ``SIGNOFF FAIL serpens_cpb_bridge (not
signed off): 28 passed; failed: goals``::

    FAIL  goals        7 of 8 items passed, 0 s
            fail clock_arrival_clk_func_SS_ns/min: 0.27739 (at least 0.2783)

Setup was 42.9 ps at SS and hold 10.6 ps at FF, and scan shift, the reset
check, the clock report (334.8 ps, skew 58.8 ps at SS), Vt mix and outline
passed. With the trunk's root at LVT (clock tree step, commit ef46bbe,
``make signoff MEND=bridge THREADS=4 SIGNOFF_FLAGS=--record``, final DEF
sha256 d60fe4e9a2430a79...) it ended ``SIGNOFF PASS serpens_cpb_bridge: 29
passed; not applicable: frozen, antenna, rebuilt, levels, record`` after 73
minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Mended, before the step
     - Mended
   * - setup in func at SS, TT, FF (ps)
     - 35.8
     - 42.9, 229.7, 278.8
     - 42.8, 229.2, 279.4
   * - hold in func at FF, SS, TT (ps)
     - 11.0
     - 10.6, 24.6, 18.4
     - 10.5, 24.6, 18.4
   * - setup and hold in shift, worst (ps)
     -
     - 5,601.2 and 10.6
     - 5,599.5 and 10.5
   * - mean clock arrival at SS, TT, FF (ps)
     - 283.3, 222.5, 190.3
     - 277.4, 218.9, 188.2
     - 284.7, 223.4, 190.7
   * - power on the workload at TT (mW)
     - 106.9
     - 106.8
     - 106.8 (83.2 SRAMs)
   * - static drop, worst rail
     -
     - 1.39%
     - 1.39%
   * - cells, synthesized and placed
     - 97,836
     - 97,968 and 137,509
     - 97,968 and 137,509
   * - mutants
     -
     - 29 of 30, 19 of 20
     - 29 of 30 (survivor 20), 19 of 20 (survivor 109)

Every own check passed on the step's layout: scan shift of 64 chains, the
reset check of the RTL and its synthesis, the clock report (insertion 342.6
ps, skew 58.8 ps, tree share 259.9 ps at SS), Vt mix (8.45% SLVT), outline,
floorplan with 0 misses, utilization 47.6% and the abstract equal to
release 1.0's. The root's slower flavor adds 7.3 ps to every register and
leaves skew and slack as they were.

Release 1.2's product at 1.2 GHz (``serpens_cpb_1200_eco1_bridge``, layout
of commit c5eaa3e, final DEF sha256 2b8c07c71834955f..., ``make signoff
GRADE=1200 MEND=eco1,bridge THREADS=8 SIGNOFF_FLAGS=--record`` at commit
d8bc957) ended ``SIGNOFF PASS serpens_cpb_1200_eco1_bridge: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record`` after 74 minutes, and
every own check passed (scan shift of 64 chains with 24,672 flops, reset
check of the RTL and its synthesis, clock report 335.1 ps and skew 70.0 ps
at SS, Vt mix with 10.67% SLVT, outline, floorplan with 0 misses,
utilization 47.8%, abstract equal to release 1.0's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 1.2 GHz
     - Mended
   * - setup in func at SS, TT, FF (ps)
     - 6.2
     - 18.2, 156.5, 212.8
   * - hold in func at FF, SS, TT (ps)
     - 13.3
     - 13.1, 31.3, 20.0
   * - setup and hold in shift, worst (ps)
     -
     - 5,589.6 and 13.1
   * - mean clock arrival at SS, TT, FF (ps)
     - 283.3, 222.5, 190.3 (release 1.0's, the window's centre)
     - 281.9, 220.4, 187.8
   * - power on the workload at TT (mW)
     - 114.5
     - 113.9 (88.7 SRAMs)
   * - static drop, worst rail
     -
     - 1.02%
   * - cells, synthesized and placed
     - 98,019
     - 98,093 and 142,073
   * - mutants
     -
     - 29 of 30, 19 of 20

Release 2.1's product after the clock tree step (commit ef46bbe, ``make
signoff OUTLINE=compact MEND=eco2,bridge THREADS=4
SIGNOFF_FLAGS=--record``, final DEF sha256 87e52353f98b2e51...) ended ``SIGNOFF
PASS serpens_cpb_compact_eco2_bridge: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record`` after 74 minutes, and every own check
passed (scan shift, reset check, clock report with insertion 335.0 ps, skew
44.8 ps and tree share 260.1 ps at SS, Vt mix with 9.46% SLVT, outline,
floorplan with 0 misses, utilization 60.4%, abstract equal to release
2.0's). A run of sign-off's slack and electrical checks alone on the step's
layout had passed before it (36 of 36 and 13 of 13 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Mended, before the step
     - Mended
   * - setup in func at SS, TT, FF (ps)
     - 21.8, 203.2, 266.1
     - 40.9, 194.6, 252.9
     - 40.9, 194.0, 254.5
   * - hold in func at FF, SS, TT (ps)
     - 13.5, 27.8, 20.0
     - 13.5, 32.5, 20.6
     - 13.5, 30.6, 20.6
   * - mean clock arrival at SS, TT, FF (ps)
     - 281.5, 219.4, 186.5 (release 2.0's)
     - 292.3, 228.6, 194.9
     - 291.0, 227.8, 194.3
   * - clock insertion, skew and tree share at SS (ps)
     -
     - 342.3, 49.6, 266.3
     - 335.0, 44.8, 260.1
   * - power on the workload at TT (mW)
     - 107.2
     - 107.6
     - 107.6 (83.2 SRAMs)

The mean arrival lies 0.5 ps inside the window at SS, so a later change to
this layout's tree has almost no room left.

Sign-off of releases 1.1, 2.0 and 3.0
-------------------------------------

Three more recording runs were made one at a time in the working checkout,
each on eight jobs and followed by the own checks. Each layout was built
again from RTL first, at 4 threads (8 for release 1.1's ECO and the release
layout below it), and each came out with the flow figures of the layouts
described above.

* Release 3.0's product on its layout after the clock tree step (commit
  5f819f3, ``make signoff OUTLINE=compact VARIANT=lp MEND=bridge THREADS=4
  SIGNOFF_FLAGS=--record``, final DEF sha256 95bfdaea1d627829...) ended
  ``SIGNOFF PASS serpens_cpb_compact_lp_bridge: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, record`` after 38 minutes.
* Release 2.0's product (commit 5f819f3, ``make signoff OUTLINE=compact
  MEND=bridge THREADS=4 SIGNOFF_FLAGS=--record``, final DEF sha256
  f081a9e16a8c1e5a...) ended ``SIGNOFF PASS serpens_cpb_compact_bridge: 29
  passed`` with the same checks not applicable, after 41 minutes.
* Release 1.1's ECO (commit 56f922b, ``make signoff GRADE=1200 ECO=bridge
  THREADS=8 SIGNOFF_FLAGS=--record``, final DEF sha256 c206505cf21ff02c...)
  ended ``SIGNOFF PASS serpens_cpb_1200_bridge: 30 passed; not applicable:
  antenna, rebuilt, levels, record`` after 40 minutes. Its frozen check
  passed 7 of 7 items, with only the eight removed cells excepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's ECO
     - Release 2.0's product
     - Release 3.0's product after the step
   * - setup in func at SS, TT, FF (ps)
     - 6.2, 163.0, 211.5
     - 50.1, 188.7, 220.3
     - 29.3, 206.3, 261.2
   * - hold in func at FF, SS, TT (ps)
     - 13.5, 29.5, 21.4
     - 10.4, 31.1, 20.3
     - 12.6, 25.8, 21.1
   * - setup and hold in shift, worst (ps)
     - 5,618.6 and 13.5
     - 5,589.9 and 10.4
     - 5,555.7 and 12.6
   * - mean clock arrival at SS, TT, FF (ps)
     - 283.6, 222.4, 189.9
     - 281.8, 219.9, 187.2
     - 280.6, 218.1, 185.2
   * - clock insertion and skew at SS (ps)
     - 339.6 and 62.8
     - 324.5 and 36.9
     - 334.3 and 60.1
   * - power on the workload at TT (mW)
     - 114.5 (88.6 SRAMs)
     - 107.6 (83.3 SRAMs)
     - 88.4 (63.9 SRAMs)
   * - static drop, worst rail
     - 1.02%
     - 0.99%
     - 0.79%
   * - cells, synthesized and placed
     - 99,125 and 144,754
     - 98,867 and 144,252
     - 99,640 and 143,650
   * - mutants
     - 29 of 30 (survivor 20), 19 of 20 (survivor 109)
     - 29 of 30 (survivor 20), 19 of 20 (survivor 109)
     - 28 of 30 (survivors 17 and 20), 20 of 20
   * - planted faults
     - 4 of 4 (the bridge's)
     - 7 of 7
     - 7 of 7
   * - SLVT share, utilization
     - 10.28%, 48.2%
     - 10.48%, 60.2%
     - 7.26%, 60.2%

Release 1.1's ECO keeps the release's slack, arrival, insertion and skew to
the 0.1 ps, since no clock cell or wire moved and the changed logic runs on
``cfg_clk`` with over 1.7 ns to spare. The own checks passed on all three:
scan shift of 64 chains, the reset check of the RTL and its synthesis, the
clock report, Vt mix, outline, floorplan with 0 misses, the abstract
comparison, and on release 3.0's the SRAM gate check (9 of 9).

Runs with the release bars
--------------------------

Each run with the release bars was made by ``make signoff ...
SIGNOFF_FLAGS=--release`` in a clean clone of the commit named, with an
empty ``build/``, one at a time on eight jobs. The make call built the
layout from RTL, ran the whole sign-off and then the own checks. The
record check compares the run's main figures with the recording run's rows
in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit, make arguments
     - Verdict
     - Final DEF
     - Make
   * - ``serpens_cpb_compact_bridge`` (2.0)
     - 3f39a78, ``OUTLINE=compact MEND=bridge THREADS=4``
     - ``SIGNOFF PASS serpens_cpb_compact_bridge: 30 passed; not applicable:
       frozen, antenna, rebuilt, levels``
     - f081a9e16a8c1e5a..., the recording run's
     - exit 0 after 58 minutes, every own check passed
   * - ``serpens_cpb_bridge`` (1.0)
     - 0eebe1a, ``MEND=bridge THREADS=4``
     - ``SIGNOFF PASS serpens_cpb_bridge: 30 passed``, the same not
       applicable
     - d60fe4e9a2430a79..., the recording run's (built then at 5 threads, and
       its tree step at 4)
     - exit 0 after 58 minutes, every own check passed
   * - ``serpens_cpb_eco1_bridge`` (1.2)
     - eefdd20, ``MEND=eco1,bridge THREADS=4``
     - ``SIGNOFF PASS serpens_cpb_eco1_bridge: 30 passed``, the same not
       applicable
     - 092fa94a22cbaceb..., the recording run's
     - exit 0 after 59 minutes, every own check passed
   * - ``serpens_cpb_1200_eco1_bridge`` (1.2, 1.2 GHz)
     - eefdd20, ``GRADE=1200 MEND=eco1,bridge THREADS=4``
     - ``SIGNOFF PASS serpens_cpb_1200_eco1_bridge: 30 passed``, the same not
       applicable
     - 2b8c07c71834955f..., the recording run's (built then at 4 threads)
     - exit 0 after 57 minutes, every own check passed
   * - ``serpens_cpb_compact_lp_bridge`` (3.0)
     - e5ec42e, ``OUTLINE=compact VARIANT=lp MEND=bridge THREADS=4``
     - ``SIGNOFF PASS serpens_cpb_compact_lp_bridge: 29 passed; not
       applicable: lock, frozen, antenna, rebuilt, levels``
     - 95bfdaea1d627829..., the recording run's
     - not finished: the run's shell read its script after the script had
       been rewritten and started the sign-off again, which was stopped

The figures of each run equal its recording run's, so the record check
passed every item. Release 3.0's run stood in a folder beside which
sign-off finds no locked files (``there is no ../shared/lock, so nothing
was compared``), so its lock check was not applicable, and its own checks
did not finish. It does not count as the run with the release bars.

Not run
-------

Runs with the release bars were not made for release 1.1's ECO, release
2.1's product and release 3.0's (again, beside the locked files).

CI
--

A local ``.ci/run`` on a clean clone of commit 1e6ac57 with an empty HOME
passed in 1,209 s beside the sign-off of release 1.2's product, 9 s over
the 20 minutes aimed at. On a clean clone of commit ef46bbe (the clock tree
step) it passed in 1,406 s beside the sign-off of release 2.1's product,
206 s over the aim. A first run of ea8514b failed, because a lock
check alone judges nothing without the locked files beside the checkout;
each mended product now runs its design check with it.

With release 1.1's product made as an ECO, CI prepares its patched copies
with ``make eco-sources GRADE=1200 ECO=bridge`` and still compares them with
release 1.0's mended copies. A local ``.ci/run`` on a clean clone of commit
eefdd20 with an empty HOME passed in 881 s, beside the runs with the
release bars of releases 1.0 and 1.2.
