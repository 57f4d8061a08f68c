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

Review of the 1.2 GHz grade
---------------------------

The plan of the 1.2 GHz grade was reviewed before its first layout, from
the requirements, the plan, the grade's locked limits and release 1.0's
constraints, flow, documents and sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 25 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - The port budgets count from the block's own mean clock arrival, so a
       rebuilt tree that lands 12 ps later at FF still signs off, while a
       top balanced to release 1.0's 190.3 ps misses hold on ``ret_data``
       (11.0 ps inside the block).
     - breaks integration
     - The mean arrival at the clk port registers stays within 5 ps of
       release 1.0's 283.3, 222.5 and 190.3 ps at SS, TT and FF, as goals of
       the grade's sign-off, and the ECO brings an early tree back to it.
     - Sign-off clock figures and goals on the grade's final layout, three
       corners.
     - fixed, passed: the first layout missed by 1.1 to 1.8 ps; the
       recording run at 970ecae gives 283.6, 222.4 and
       189.9 ps, and all eight goals pass
   * - G2
     - The floorplan derives the core from the synthesized area, so 3 um2
       more area after a new synthesis at 833 ps adds a site column: die
       251.262 um wide, over the die-area goal, east pins moved.
     - breaks the drop-in
     - Release 1.0's core and die are fixed figures for every grade, and
       the outline check holds both dimensions.
     - Outline check on both grades, seen to fail once on a bad input; LEF
       comparison with release 1.0.
     - fixed, passed: outline check of both grades in the closing run
       (die 251.208 x 296.190 um, core 249.048 x 294.030 um), failing on
       a DEF with one more site column; abstract comparison equal
   * - G3
     - At 1.2 GHz the block draws about 6.6% more current, so its VSS drop
       rises from 1.39% to about 1.48% and eats into the 1.61% left to the
       levels above.
     - misses a budget
     - The grade's locked limit holds the block's static drop to 1.39% a
       rail, and the grade's M7 straps lie at half the pitch.
     - Sign-off ir check of the grade.
     - fixed, passed: the first layout failed at 1.479% on VSS; the
       recording run at 970ecae gives 0.95% on VDD and
       1.02% on VSS
   * - G4
     - An RTL change for the grade would rebuild release 1.0 on changed
       RTL; the worst class, a 23-gate ripple increment with a fully common
       clock path, is bound by synthesis.
     - contradicts the plan
     - The RTL is frozen for both grades, and a change for the grade alone
       would go into a patch in ``eco/``; the counter is mended by the
       grade's synthesis at 833 ps.
     - Path record by class; the default build's final DEF hash against
       release 1.0's.
     - fixed: no RTL change and no patch for the grade; the 1.125 GHz
       final DEF equals release 1.0's (sha256 c9f26bbb...) in the closing
       run; the grade's counters end at 35.2 ps by the router's extraction
   * - G5
     - "make signoff exits 0" for the default grade allows SIGNOFF OPEN with
       release 1.0's items moved to the pending list.
     - too kind
     - The default grade gives SIGNOFF PASS with the release bars at the
       release commit, and ``signoff/pending`` holds no row of
       ``serpens_cpb``.
     - Closing run of both grades.
     - closed: both grades passed with the release bars at b54dd79
       (``SIGNOFF PASS``, 28 checks each, exit 0), the default grade's DEF
       unchanged, and ``signoff/pending`` is empty

Review of ECO 1
---------------

The plan of ECO 1 (saturating counters on both released layouts) was
reviewed before its RTL patch, from the requirements, the plan and the
released design. Each case was worked through the ECO's section of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 25 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - At 0xFFFFFFFF the new term blocks the step, so a write of 5 that
       meets an event reads 5 whichever of the two wins, and a design that
       gives the event priority passes. The released bench writes counters
       only while idle, so neither bench meets a write with an event.
     - leaves a rule untested
     - The bench places a counter write on an edge with a held event below
       saturation, driven from the ports, where the write winning, the event
       winning and a write followed by a step read differently.
     - The patched bench (``+test=counters``) on the patched RTL and on each
       ECO's synthesized and final netlists; the mutant that gives the event
       priority is planted as a sign-off fault.
     - fixed: the patched bench passes on the patched RTL of both products
       (bench 15 of 15 items), and the three planted mutants (the event
       winning, a write followed by a step, one counter left wrapping) each
       fail it (faults 3 of 3, in both closing runs), and it passes on the
       synthesized and final netlists of both ECOs (gatesim 22 of 22)
   * - E2
     - Synthesis with ideal clocks may build the all-ones detect from the
       increment's ripple carry (802 ps) and three gates, while the enable
       is taken at the gate, 79 ps of tree earlier, with about 45 ps of
       setup: about -90 ps at SS, where 19 of 23 gates are already SLVT.
     - misses a budget
     - The ECO's synthesis bounds the six enables by the period less the
       gate's lag, the enable setup and the uncertainty, and the ECO stage
       reports each new cone's depth and slack before insertion.
     - ECO run record (cone depth and slack before and after insertion);
       sign-off's gating slack at SS in both ECO configurations.
     - fixed: the new cones are 5 to 8 cells deep with 260.6 ps (1.125
       GHz) and 292.0 ps (1.2 GHz) of enable slack before insertion, 445.7
       and 370.6 ps routed, against 265.3 and 181.7 ps for the released
       cones; sign-off's slack check, gating included, passes at every corner
       of both ECOs
   * - E3
     - The grade's arrival window is a goal of its release configuration,
       not of its locked limits, so an ECO configuration that only includes
       the limits drops it, while the router may move trunk wires (the
       frozen tree holds cells, not wires) and the grade has 4.6 ps of
       margin at FF.
     - breaks integration
     - Both ECO configurations restate the window (within 5 ps of 283.3,
       222.5 and 190.3 ps at SS, TT and FF) as goals.
     - Sign-off goals of both ECO configurations.
     - fixed: the ECOs' arrivals are 283.2, 222.4 and 190.2 ps (1.125 GHz)
       and 283.6, 222.4 and 189.9 ps (1.2 GHz) at SS, TT and FF, within the
       window in both recording runs

The reviewer also noted that repair must come before legalization and the
incremental route, as the released ECO stage does it, and that each ECO
configuration needs its own design description naming the patched copies.
``flow/eco1.tcl`` repairs before it legalizes, and ``design_eco1.json`` and
``design_1200_eco1.json`` name the copies under ``build/``.

Review of the compact derivative
--------------------------------

The plan of the compact derivative (release 2.0, ``serpens_cpb_compact``)
was reviewed before its first layout, from the requirements and the plan
only, by reading and arithmetic. Each case was worked through the
derivative's section of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 25 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - The derivative held to 3% per rail: the same power in 78% of the
       area gives about 1.8% on VSS, and with the top's 1.61% the cells see
       about 3.4%.
     - breaks integration
     - The limit is locked at 1.39% per rail, and the grid is planned for
       it from the floorplan on: M7 straps at the grade's 10 um pitch.
     - Sign-off's IR check of the closing run, per rail.
     - fixed: static drop 0.95% on VDD and 0.99% on VSS in the recording
       run of the final layout (commit 79a034f), against 1.39%
   * - C2
     - A spare flop made at the floorplan is swapped to a scan flop, and the
       stitch stops on it with no clock to trace; a plain flop added after
       the swap fails the floorplan check.
     - stops the flow
     - Spares after global placement and the stitch, named ``spare_*``, tied
       through tie cells, left out of the scan and floorplan checks by name;
       spare flops outside the chains and free of dont_touch.
     - Floorplan check and scan shift on the final layout; the self-test's
       renamed spare flop (a plain flop off the chains fails the check); the
       spare list, which fails on a loose spare.
     - fixed: on the final layout 1,846 spare cells (46 flops) stand
       fixed and off the chains; floorplan check 0 misses, scan shift 64 of
       64 chains; the renamed spare flop, a loose spare and a layout without
       spares each fail their check in the self-test; equivalence of the
       placed netlist passes with the spares dropped
   * - C3
     - The main synthesis script does not read ECO 1's gate-enable
       constraint; the all-ones detect can share the increment's carry and
       miss at the gate by about 90 ps after the tree, against 30.8 ps of
       slack.
     - misses a budget
     - The derivative's synthesis takes the constraint, with the lag from
       its own clock report; the enables' slack is reported at placement and
       after the tree.
     - Clock report (gate lag), placement and tree reports (enable slack),
       sign-off's slack check with the gating checks.
     - fixed: the first compact layout's clock report gave 53.4 to 53.8 ps
       of lag at SS, and the synthesis takes 54 ps; the enables have 371.7 ps
       at placement (317.7 ps less the lag) and 367.7 ps after the tree, and
       sign-off's slack check, gating included, passes at every corner. The
       final layout's own clock report gives 43.7 to 45.2 ps, so the budget
       is about 9 ps tighter than needed
   * - C4
     - Floorplan, settings, views and floorplan check read release 1.0's pin
       order, outline and triangle buffer place by name; the derivative
       forks them or changes a release build, and its views would carry
       release 1.0's pin order.
     - breaks a release
     - Variables with today's defaults (``pin_order``, ``gate_lag``,
       ``spare_pitch``, and the outline settings); the four released final
       DEFs rebuilt and compared by hash after each change to a shared
       script.
     - Rebuilds of the four released final DEFs in clean clones; the views'
       pin order.
     - fixed: the four released final DEFs rebuilt byte for byte in a
       clean clone of commit 8786b05 and again of the release commit
       d1a206b (sha256 c9f26bbb..., 22c5238e..., c62040c5...,
       5bc443d5...); the views' pin order is held to
       ``flow/pin_order_compact.tsv`` (views comparison)
   * - C5
     - The example core is at 61% utilization, above the flow's 60% ceiling
       that the floorplan check applies to the final DEF.
     - stops the flow
     - The derivative's own ceiling (65%) in its settings, with its reason.
     - Floorplan check of the final layout.
     - fixed: the derivative's ceiling is 65%; the final layout is at
       59.7% (recording run)

Review of ECO 2
---------------

The plan of ECO 2 (release 2.1, ``serpens_cpb_compact_eco2``: ``REVISION``
in metal only on release 2.0) was reviewed before its first run, from the
requirements and the plan only, by reading. Each case was worked through the
Makefile, the spare cells of release 2.0 and the register bridge.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 25 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - V1
     - ``OUTLINE=compact ECO=eco2`` stops at the guard that keeps outline and
       ECO apart. Without it only ``eco/eco2/`` is applied, ECO 1's
       gate-enable constraint is dropped, the base is synthesized from the
       ECO's copies so that the start already holds the change, and the LEF
       is compared with release 1.0's views.
     - breaks a release
     - Both ECOs' patches and constraints apply in order to the ECO's
       copies; the base keeps release 2.0's sources and constraint; the ECO
       stage checks the start DEF's hash; the LEF is compared with release
       2.0's views.
     - The closing run's rebuild of release 2.0's final DEF; ``make
       check-start`` on a wrong layout; ``compare-lef``.
     - fixed: the closing run's base rebuilt release 2.0's final DEF
       byte for byte (sha256 d3360055...) and the ECO refuses any other
       start (selftest ``eco_start``); the ECO's synthesis reads
       ``constraints/eco1_gate_enable.sdc``; the abstract equals release
       2.0's; the four other released final DEFs rebuilt in a clean clone
       of 8cb1975 hash as released
   * - V2
     - Every spare gate, tie cell and tie net is dont_touch, and the
       database refuses to connect or disconnect their pins; clearing it
       everywhere, as ECO 1's stage ends, leaves the unused spares open to
       the next repair.
     - breaks the next fix
     - dont_touch is cleared only on the spares used and the tie nets they
       leave, and set again after routing; the stage counts both.
     - The ECO's log (before and after counts).
     - fixed: 1,800 spare cells and 150 tie nets dont_touch before the
       change, 7 spares and 2 tie nets cleared for it, 1,800 and 150 again
       after routing
   * - V3
     - 0x0028 has sixteen one-bit neighbours; a decode that ignores bit 12
       reads 0x201 at 0x1028, and one that ignores bit 3 makes ``CODER``
       read its count ORed with 0x201, invisible at 0xFFFFFFFF.
     - escapes the bench
     - The bench reads all sixteen, each while the register there has bits
       0 and 9 clear (``CODER`` holds 0xFFFFFDFE with the counters off,
       ``STATUS`` is idle).
     - The bench's registers run; the planted fault that ignores bit 12.
     - fixed: the fault fails the bench at 0x1028. In a trial with a
       simulation-only decode (not kept), a decode that ignores any one of
       the sixteen bits, in either form, failed the sweep
   * - V4
     - An OR of the decode at ``hold_data``'s input, past its load enable,
       lets ``hold_data[0]`` and ``[9]`` sample ``reg_addr`` changing at the
       next request (``cfg_clk`` to ``clk``).
     - breaks a crossing
     - The term enters at the read data input of each bit's load-enable
       mux (AO32 pin A1, ANDed with the enable on A2 and A3), behind the
       enable.
     - Sign-off's crossings check on the ECO's netlist; the read path's
       slack against its 889 ps bound.
     - fixed: crossings pass (``hold_data`` qualified, 32 crossings); the
       new path from ``reg_addr`` has 211.7 ps against its bound at SS by
       the router's extraction
   * - V5
     - A third run of a 2.5-minute bench, and a synthesis for an early
       check, bring CI near or past 20 minutes.
     - breaks CI
     - Release 2.0's bench runs on copies equal to ECO 1's, so CI shows them
       equal and runs ECO 2's bench in its place; no early check is added,
       since the ECO has no placement of its own.
     - Local CI runs.
     - fixed: a local ``.ci/run`` on a clean clone of the release commit
       8cb1975 passed in 1,048 s (17 minutes), beside the closing run

Review of the low-power layout
------------------------------

The plan of release 3.0 (``serpens_cpb_compact_lp``: release 2.1's function
in a new layout of the compact derivative, with each SRAM clocked through a
gate of its own) was reviewed before its first run, from the requirements and
the plan only, by reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 25 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - With a gate in the RTL, the SRAM's clock pin is driven by the gate
       after synthesis, but the tree step disconnects every SRAM clock pin
       and feeds it through a buffer of its own from the ungated register
       tree. The nine gates then drive nothing, every SRAM is clocked on
       every edge, and the power stays near 107 mW. CI stops at placement,
       so it stays green.
     - misses the goal
     - With ``sram_clock_gates`` (``flow/variant_lp.tcl``) the tree step
       takes each gate's clock input off the clock net instead of the SRAM
       pin, places the gate beside the pin and feeds it from the picked
       tree net, with the gate's delay in the offset. The released
       products keep the step as it was.
     - ``make check-sram-gates`` (exactly one gate on each SRAM clock
       path) and its selftest; the power report's SRAM share; the six
       released final DEFs rebuilt and hashed.
     - fixed: the check finds exactly one gate on each of the nine SRAM
       clock paths of the final layout and none on release 2.0's (selftest
       ``sram_gates``); the SRAMs' view power fell from 29.2 to 9.9 mW and
       the total to 88.1 mW (recording run); the six released final DEFs,
       rebuilt in a clean clone of 1d37360, hash as released
   * - P2
     - Gates moved up the tree take their enables one lag earlier, about
       39 ps a buffer level at SS. The scheduler's gate (``take``), the
       crossbar's (``leave``) and the fetch's (``load_a``) end the issue
       path, which has 21.8 ps of slack, and synthesis and placement time
       these enables with ideal clocks, so a miss shows only after the
       tree.
     - breaks setup
     - No register gate moves: the release changes only the SRAMs' clocks,
       and the three gates stay beside their leaves. The SRAM gates stand
       at the SRAM pins, one gate delay ahead of the edge there.
     - ``make gate-slack`` at placement, after the tree and on the final
       layout; sign-off's gating checks.
     - fixed: worst of the three enables 94.1 ps at placement, 37.5 ps
       after the tree and 95.0 ps on the final layout (``load_a``); the
       worst SRAM enable 59.9 ps after the tree; sign-off's gating checks
       pass at SS, TT and FF
   * - P3
     - CI took 1,048 s at release 2.1. Release 3.0's RTL differs from every
       released copy, so it needs its own bench, synthesis, placement,
       equivalence and early check, and the plan moved nothing out.
     - breaks CI
     - Release 2.0's placement, equivalence and early check leave CI for
       release 3.0's, since release 2.0's final DEF is rebuilt and hashed
       after every change to a shared script.
     - A local ``.ci/run`` before the first landing.
     - open: a local ``.ci/run`` on a clean clone of 4118b6f with an
       empty HOME passed in 1,203 s, 3 s over 20 minutes, beside the
       recording sign-off and two power runs (load about 20 on 15 cores)

Review of the deep derivative
-----------------------------

The plan of release 4.0 (``serpens_cpb_deep``: release 3.0's function with
sixteen resident slots in nine 256x256 SRAMs, in a new layout) was reviewed
before its first run, from the requirements and the plan only, by reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 25 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - Release 3.0's bench has twelve runs, the most that sign-off allows.
       A thirteenth for ``clusters_held`` fails the design check, and
       dropping it loses the only case in which slots s and s + 8 are
       resident together.
     - breaks sign-off
     - The new scenarios join existing runs: the slot order and the reset
       with every slot busy join the main reset run, and the held sink
       joins the stalls run.
     - sign-off's design and bench checks on the deep configuration
     - fixed: design 14 of 14, bench 16 of 16 in twelve runs, 26 s for
       the bench check, ``bench_clusters_held`` 16 (run record "Deep
       derivative: trial")
   * - D2
     - A bench cannot reach inside the design, so an SRAM clock activity
       check in the bench is refused or left out, and gate-held-open
       mutants survive again. No run raises ``scan_en``.
     - misses the goal
     - Assertions in the SRAM wrapper's RTL; the main reset run raises
       ``scan_en`` for six cycles and then resets; the same assertions on
       a patched copy of release 3.0's wrapper with its mutant 17.
     - ``make survivor-checks``; sign-off's bench check
     - fixed: mutant 17 fails all twelve runs on the wrapper's check in
       release 3.0's copy and in the derivative, survivors 20 and 110 fail
       all twelve on the bounds and difference unit checks, and the
       unmutated copies pass (Mutants record, section "Release 4.0")
   * - D3
     - The quantizer's per-slot minimum and exponent copies are selected by
       slot on the plane and vertex coders' worst paths, and a sixteen-way
       select costs about 40 to 70 ps at SS.
     - breaks setup
     - Sixteen entries in fill's slot table only, and four working entries
       in the back end, loaded when gather starts a slot.
     - ``make path-classes STAGE=place`` against release 3.0's
     - fixed: the exponent, plane and vertex coder classes stand at
       +29.1, +29.4 and -29.8 ps at placement on floorplan A (release 3.0:
       +41.9, +10.5 and -5.3 ps)
   * - D4
     - Insertion grows about 0.28 ps an um of die width plus height, and
       release 3.0's gates added 6.4 ps, so floorplan A starts near 352 ps
       and B near 356 ps against 350.
     - breaks the clock target
     - Tree structure changed first, a tree on the first synthesis in each
       candidate outline, and an outline taken only with 10 ps to spare at
       SS.
     - the clock report on routed trial layouts of both candidates
     - open: the trunk with H-tree taps was later than the released tree;
       routed, the released tree step reached 385.0 ps on A and 353.5 to
       392.6 ps on B, and B with the SRAM gates on the clock net and the
       register gates at their registers reaches 354.2 ps at SS (skew
       45.5 ps), 4.2 ps over the limit (record "Deep derivative clock
       tree")
   * - D5
     - CI took 1,203 s at release 3.0, and the derivative adds a bench and a
       larger placement, about 1,360 s.
     - breaks CI
     - Checks leave only where a hash shows that nothing changed, and the
       README names them: release 3.0's placement, equivalence and early
       check, and the bench runs of releases 1.2 and 2.1, whose patched
       sources are compared by hash.
     - a local ``.ci/run`` before the first landing
     - fixed: a local ``.ci/run`` on a clean clone of bca7fc2 with an
       empty HOME passed in 771 s, beside a rebuild of four released
       layouts; the seven released final DEFs hash as released
