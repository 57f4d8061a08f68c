Serpens-CPB interface
=====================

This document gives what can be seen at the ports and registers of
``serpens_cpb``, in enough detail to verify the block from it. Bit layouts of
the streams and the quantization rules are those of the specification
(sections "Return stream", "Leaf node" and "Quantization"), and are not
repeated here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - 889 ps
     - main clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - 0 to 400 ps in
     - main reset, active low, synchronous
   * - ``ret_valid``
     - in
     - 1
     - clk
     - 0 to 400 ps in
     - a return beat is offered
   * - ``ret_data``
     - in
     - 512
     - clk
     - 0 to 400 ps in
     - the return beat
   * - ``ret_ready``
     - out
     - 1
     - clk
     - 0 to 400 ps out
     - the block takes the beat at the next edge, from a flop
   * - ``leaf_valid``
     - out
     - 1
     - clk
     - 0 to 355 ps out
     - a leaf beat is offered, from a flop
   * - ``leaf_last``
     - out
     - 1
     - clk
     - 0 to 355 ps out
     - the offered beat is the leaf's last, from a flop
   * - ``leaf_data``
     - out
     - 512
     - clk
     - 0 to 355 ps out
     - the leaf beat, from flops
   * - ``leaf_ready``
     - in
     - 1
     - clk
     - 0 to 355 ps in
     - the consumer takes the beat at the next edge
   * - ``cfg_clk``
     - in
     - 1
     -
     - 4.0 ns
     - configuration clock, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - 0 to 2.0 ns in
     - configuration reset, active low, synchronous
   * - ``csr_req``
     - in
     - 1
     - cfg_clk
     - 0 to 2.0 ns in
     - register request level
   * - ``csr_we``
     - in
     - 1
     - cfg_clk
     - 0 to 2.0 ns in
     - write when 1, read when 0
   * - ``csr_addr``
     - in
     - 16
     - cfg_clk
     - 0 to 2.0 ns in
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - cfg_clk
     - 0 to 2.0 ns in
     - write data
   * - ``csr_ack``
     - out
     - 1
     - cfg_clk
     - 0 to 2.0 ns out
     - acknowledge level, from a flop
   * - ``csr_rdata``
     - out
     - 32
     - cfg_clk
     - 0 to 2.0 ns out
     - read data, valid while ``csr_ack`` is high, from flops
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     -
     - 0 in functional mode, 1 to shift
   * - ``scan_in``
     - in
     - 64
     - shift clocks
     -
     - chain inputs, chains 0 to 62 on ``clk``, 63 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 64
     - shift clocks
     -
     - chain outputs

Budgets count from the mean clock arrival at the block's registers. Every
input is driven by a ``BUFx2_ASAP7_75t_L`` and every output loaded with 4 fF.

Return stream
-------------

A beat is taken at a rising edge of ``clk`` at which ``ret_valid`` and
``ret_ready`` are both high. The source holds a beat and ``ret_valid`` until
the beat is taken. ``ret_ready`` is a flop and depends on nothing sampled at
the same edge, so the source may use it to decide its next beat.

While the banks are free, fill takes one beat every cycle. ``ret_ready`` falls
when fill would have no room for another beat after the current edge: when a
header arrives and the next slot in order is still busy, when vertex words wait
in the write buffer behind banks that the vertex coder or gather holds, or
when an index beat waits for its two triangle-buffer writes. It rises again
without any action of the source.

Leaf stream
-----------

A beat is sent at a rising edge at which ``leaf_valid`` and ``leaf_ready`` are
both high. While ``leaf_valid`` is high and ``leaf_ready`` low, ``leaf_data``
and ``leaf_last`` hold. Leaves leave in the order in which their headers were
taken. The consumer may hold ``leaf_ready`` low for any number of cycles; the
block then stops taking clusters once its four slots are full (sixteen in
release 4.0), and loses nothing.

Register port
-------------

The requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
``csr_wdata`` held until it sees ``csr_ack`` high. The block raises
``csr_ack`` with ``csr_rdata`` valid, and holds both until the requester drops
``csr_req``. The block then drops ``csr_ack``. The requester starts its next
access only after it has seen ``csr_ack`` low. Outside a main reset,
``csr_ack`` is high at the fourth or fifth ``cfg_clk`` edge after the first
edge that samples ``csr_req`` high, and low at the fourth or fifth after the
first edge that samples it low. After a write, ``csr_rdata`` holds
the register's value from before the write.

Registers
---------

The register map is the specification's (section "Register map"). Each
register is 32 bits at a byte address that is a multiple of 4. An address that
is not a multiple of 4, or names no register, reads as zero and ignores a
write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x43504200 + LANES
     - 31:8 block code 0x435042, 7:0 lane count
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00000001
     - 0 counter enable
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - 3:0 slot busy, 7:4 slot ready (release 4.0: 15:0 slot busy, 31:16
       slot ready). A ready bit is set once every word of the slot's cluster
       is in its SRAM, and cleared when the slot is freed.
   * - 0x000C
     - ``ERROR``
     - RW1C
     - 0
     - 0 an index was replaced
   * - 0x0010
     - ``CLUSTERS``
     - RW
     - 0
     - headers taken
   * - 0x0014
     - ``LEAVES``
     - RW
     - 0
     - leaves sent
   * - 0x0018
     - ``REPLAYS``
     - RW
     - 0
     - scheduler cycles that left requests pending
   * - 0x001C
     - ``STALLS``
     - RW
     - 0
     - cycles with ``leaf_valid`` high and ``leaf_ready`` low
   * - 0x0020
     - ``CODER``
     - RW
     - 0
     - cycles in which the vertex coder read the banks, the last, partial
       read of a cluster included (ceil(V / 8) a cluster)
   * - 0x0024
     - ``CREDIT_WAITS``
     - RW
     - 0
     - cycles in which a staged group waited for record credits
   * - 0x0028
     - ``REVISION``
     - RO
     - 0x00000201 (2.1), 0x00000300 (3.0), 0x00000400 (4.0)
     - 15:8 base layout, 7:0 metal revision, from release 2.1 on

A counter (0x0010 to 0x0024) counts by one in each ``clk`` cycle with its
event while ``CONTROL`` bit 0 is set, and holds while it is clear. From
release 1.2 on a counter stops at 0xFFFFFFFF and stays there until it is
written or reset. In releases 1.0 and 1.1 it wraps to 0 at 2^32. A write to a
counter is taken in every release, whatever its value and whether or not
``CONTROL`` bit 0 is set.

``ID`` reads 0x43504200 + LANES in every release, and ``REVISION`` exists
from release 2.1 on. Software tells the releases apart as below.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Product
     - ``clk``
     - Counters
     - 0x0028 reads
   * - 1.0
     - ``serpens_cpb``
     - 1.125 GHz
     - wrap
     - 0, no register
   * - 1.1
     - ``serpens_cpb_1200``
     - 1.2 GHz
     - wrap
     - 0, no register
   * - 1.2
     - ``serpens_cpb_eco1``, ``serpens_cpb_1200_eco1``
     - 1.125 GHz, 1.2 GHz
     - saturate
     - 0, no register
   * - 2.0
     - ``serpens_cpb_compact``
     - 1.125 GHz
     - saturate
     - 0, no register
   * - 2.1
     - ``serpens_cpb_compact_eco2``
     - 1.125 GHz
     - saturate
     - 0x00000201, metal revision 1 of base layout 2 (the compact derivative)
   * - 3.0
     - ``serpens_cpb_compact_lp``
     - 1.125 GHz
     - saturate
     - 0x00000300, metal revision 0 of base layout 3 (the low-power layout)
   * - 4.0
     - ``serpens_cpb_deep``
     - 1.125 GHz
     - saturate
     - 0x00000400, metal revision 0 of base layout 4 (the deep derivative)

No register tells releases 1.0 to 2.0 apart. Counter behaviour and speed
grade separate releases 1.0, 1.1 and 1.2. Release 2.0 has the function and
speed of the 1.125 GHz product of release 1.2 and differs from it in layout
only, which software cannot see. Release 3.0 differs from release 2.1 at the
ports and registers only in the value of ``REVISION``. Release 4.0 holds
sixteen clusters where the others hold four. Software sees it in
``REVISION`` and in ``STATUS``, whose slot busy bits move to 15:0 and slot
ready bits to 31:16. Slots are taken in order 0 to 15 and then 0 again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more corners of one issue group on the same word
     - Merged: one read serves them all in the same cycle.
   * - Corners of one issue group on different words of one bank
     - One word a cycle, the word of the lowest-numbered pending corner
       first (corner number 3 x lane + corner). The others stay in the
       replay mask. The group's record order is unchanged.
   * - A vertex-coder read, a scheduler read and a fill write on one bank in
       one cycle
     - The vertex coder reads. The scheduler's corner stays pending and fill's
       word stays in the write buffer, both for a later cycle.
   * - A scheduler read and a fill write on one bank
     - The scheduler reads, fill waits.
   * - Triangle fetch and a fill write on the triangle buffer
     - Fetch reads when it holds less than one spare word, and fill writes
       otherwise.
   * - Fill's words of one slot and gather's reads of that slot
     - Cannot meet. Gather starts a slot only after every word of its cluster
       is in its SRAM, and fill writes a slot only after its leaf has left.
   * - A register write to a counter and that counter's event in one cycle
     - The written value is kept and the event is lost.
   * - An event at a counter that reads 0xFFFFFFFF
     - The counter stays at 0xFFFFFFFF from release 1.2 on. In releases 1.0
       and 1.1 it wraps to 0.
   * - A register write to a counter that reads 0xFFFFFFFF and that
       counter's event in one cycle
     - The written value is kept in every release. A write of 0 restarts the
       counter, and its next event counts to 1.
   * - A write of 1 to ``ERROR`` bit 0 and an index replacement in one cycle
     - Bit 0 stays set.
   * - A register write to ``REVISION``
     - Ignored, and acknowledged like any write. ``REVISION`` keeps its
       value (0x00000201 in release 2.1, 0x00000300 in release 3.0,
       0x00000400 in release 4.0).
   * - A write to ``CONTROL`` and an event in one cycle
     - The event counts under the enable that held before the edge.
   * - A register access during a main reset
     - It waits. The clk side performs it once, after the reset ends, and
       acknowledges it then. Registers read their reset values if the access
       comes right after the reset.
   * - A register access during a configuration reset
     - ``csr_ack`` is low after the first edge that samples ``cfg_rst_n``
       low. ``csr_req`` is ignored while ``cfg_rst_n`` is low and at the
       first edge after it rises. A request still high at the second edge
       after ``cfg_rst_n`` rises is taken there as a new access once the
       bridge is idle, which is a few cycles at most after the reset. An
       access cut off by the reset is performed at most once, and only with
       the fields its requester raised. The request fields and ``csr_rdata``
       do not load during the reset.
   * - A return beat at the first edge at which ``rst_n`` is sampled low
     - Taken and discarded.
   * - A leaf beat at the first edge at which ``rst_n`` is sampled low
     - Sent. The leaf stays unfinished, and the consumer drops it.

Resets
------

The edges at which beats and accesses are taken or discarded around each
reset are given in the specification (section "Clocks, modes and resets").
After a main reset the source starts with a cluster header, and the consumer
expects a header beat. Neither stream takes or sends a transfer while the
logic behind it is in reset: ``ret_ready`` and ``leaf_valid`` are low from the
edge after ``rst_n`` is first sampled low until the edge at which it is first
sampled high again. A configuration reset leaves the register port idle
with ``csr_ack`` low, and section "Where requests meet" gives what becomes
of an access made around it.

At power-up and after a shift, both clocks run and both resets are applied.
``cfg_rst_n`` is sampled low at two ``cfg_clk`` edges, and ``rst_n`` stays
low until three ``clk`` edges after the second of them.
