Serpens-CPB specification
=========================

Serpens-CPB is the cluster primitive builder of a ray-tracing unit. It reads
mesh clusters from a 512-bit read-return stream and writes packed leaf nodes
of a cluster-level acceleration structure on a 512-bit leaf stream. It is one
flat ASAP7 hard macro, timed at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C with
5% OCV, and for hold also at FF. The top module and the only sign-off level
are both ``serpens_cpb``. The block is flat, so a sign-off run at that level
covers the whole design.

The size parameter ``LANES`` (L) is the number of triangle lanes. It may be 3,
4 or 5. The value used for implementation is given in the project README,
together with the cell counts that chose it.

Data flow
---------

A cluster arrives as one header beat, then its vertex records four to a beat,
then its index triplets sixteen to a beat. The fill unit writes the cluster
into one of four resident slots and reduces its bounding box as the vertices
stream past. Once every word of the cluster has been written to its SRAM, the
slot is ready. Gather then reads the triangles in order, L at a time, and
fetches the three corners of each from the vertex banks. Bounds forms a box
for each triangle and merges the boxes into four-triangle group boxes. The
quantizer codes group boxes as 8-bit planes and vertices as 16-bit offsets.
The packer writes the leaf node. One cluster can fill while another is
gathered and a third is packed.

Slots are used in order 0, 1, 2, 3, 0 and so on, by every unit. Leaves leave
in the order in which their clusters arrived.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Fill
     - ``cpb_fill``
     - input register, beat decode, box reduction, index range check, write
       buffer, slot table
   * - Buffers
     - ``cpb_sram_64x256`` (9 instances)
     - wrapper around ``fakeram7_64x256``; from release 3.0 with the
       SRAM's clock gate
   * - Gather
     - ``cpb_gather``
     - triangle fetch, bank ports, issue scheduler, replay mask, crossbar,
       lane operand registers, record credits
   * - Bounds
     - ``cpb_bounds``
     - triangle boxes, reduction tree, group accumulator
   * - Quantizer
     - ``cpb_quant``
     - axis exponents, vertex coder, plane coder
   * - Packer
     - ``cpb_pack``
     - record window, code buffer, leaf formatting, output skid buffer
   * - Register port
     - ``cpb_csr_bridge``, ``cpb_csr``
     - cfg_clk handshake, register file and counters

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk``
     - in
     - 1
     -
     - south, at the southwest corner
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
   * - ``ret_valid``, ``ret_data``
     - in
     - 1, 512
     - clk
     - west
   * - ``ret_ready``
     - out
     - 1
     - clk
     - west
   * - ``leaf_valid``, ``leaf_last``, ``leaf_data``
     - out
     - 1, 1, 512
     - clk
     - east
   * - ``leaf_ready``
     - in
     - 1
     - clk
     - east
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1, 1
     - cfg_clk
     - south, near the corner
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 16, 32
     - cfg_clk
     - south, near the corner
   * - ``csr_ack``, ``csr_rdata``
     - out
     - 1, 32
     - cfg_clk
     - south, near the corner
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - south
   * - ``scan_in``, ``scan_out``
     - in, out
     - 64, 64
     - shift clocks
     - south

Both streams are valid/ready. A beat is transferred at a rising edge of
``clk`` at which valid and ready are both high. A source holds a beat and
its valid until the beat is transferred. ``ret_ready`` and ``leaf_valid``,
``leaf_last`` and ``leaf_data`` come straight from flops, and ``leaf_ready``
is registered before any stall logic uses it, so neither stream has a
combinational path through the block.

Scan chains 0 to 62 are clocked by ``clk`` and chain 63 by ``cfg_clk``. The
chain count was set at the first synthesis, which gave 26,476 flops on ``clk``
(24,671 once the second group-box path was left out at four lanes), so that no
chain holds more than 500 flops. In the
RTL ``scan_out`` is tied low and ``scan_in`` is unread; the chains are
stitched after placement.

Return stream
~~~~~~~~~~~~~

.. list-table:: Return-stream beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - 31:0
     - cluster ID
   * - header
     - 39:32
     - vertex count minus one (V - 1)
   * - header
     - 46:40
     - triangle count minus one (T - 1)
   * - header
     - 511:47
     - ignored
   * - vertex
     - 128k + 127 : 128k
     - record k (k = 0 to 3): x in bits 31:0, y in 63:32, z in 95:64, tag in
       127:96, each FP32 except the tag
   * - index
     - 32k + 31 : 32k
     - triplet k (k = 0 to 15): i0 in bits 7:0, i1 in 15:8, i2 in 23:16,
       bits 31:24 ignored

A cluster is ceil(V / 4) vertex beats after its header and then ceil(T / 16)
index beats. Vertex beat j carries vertices 4j to 4j + 3, and index beat j
carries triangles 16j to 16j + 15. Records and triplets past the counts in the
last beat of each kind are ignored. Every count from 1 to 256 vertices and 1
to 128 triangles can be coded, so no header is out of range.

Inputs are finite FP32 values. Infinities and NaNs are outside the
specification and give undefined codes, but never stall or corrupt another
cluster.

An index i0, i1 or i2 of one of the T triangles at or beyond V is replaced by
0 when it is written, the cluster's error flag is set and bit 0 of the
``ERROR`` register is set. The triangle then takes vertex 0's coordinates into
its group box. Triplets past T in the last index beat are ignored, so they
neither set the flag nor count as errors.

Leaf node
~~~~~~~~~

A leaf node is one header beat, then ceil(G / 3) record beats, then
ceil(V / 10) code beats, where G = ceil(T / 4) is the number of group records.
``leaf_last`` is high on the final beat only. Bits that no field covers are
zero.

.. list-table:: Leaf header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - cluster ID
   * - 39:32
     - V - 1
   * - 46:40
     - T - 1
   * - 47
     - error flag (an index was replaced)
   * - 56:48
     - exponent e of x, 9-bit two's complement
   * - 72:64
     - exponent e of y
   * - 88:80
     - exponent e of z
   * - 127:96
     - minimum of x (FP32 bit pattern)
   * - 159:128
     - minimum of y
   * - 191:160
     - minimum of z

A group record covers triangles 4g to 4g + 3. It holds the four triangles'
indices and the group box as six planes.

.. list-table:: Record beat, records j = 0 to 2
   :header-rows: 1

   * - Bits
     - Field
   * - 96j + 24t + 23 : 96j + 24t
     - triangle t of record j (t = 0 to 3): i0 in the low byte, i1, i2 in
       the high byte, after index replacement
   * - 288 + 48j + 47 : 288 + 48j
     - planes of record j: x minimum in the low byte, then y minimum, z
       minimum, x maximum, y maximum, z maximum

A triangle slot past T holds index 0 and takes no part in the box. A record
slot past G in the last record beat is all zero.

A code beat holds vertices 10j to 10j + 9 in bits 48k + 47 : 48k for k = 0 to
9, each as the x code in bits 15:0, y in 31:16 and z in 47:32. Vertex slots
past V are zero.

Quantization
------------

All values are compared in IEEE total order, so -0 is below +0. For each axis
the cluster minimum m and maximum M are taken over its V vertices, and the
extent D = M - m is taken exactly, as a real number (-0 and +0 are both zero).

The axis exponent e is the smallest integer not below -164 for which
D <= 65280 x 2^e. A zero extent gives e = -164, and the largest finite
extent (2^129 - 2^105) gives 114, so e is carried in a 9-bit signed field.

A vertex coordinate x is coded as (x - m) / 2^e rounded to the nearest
integer, ties to even, computed from the exact difference. Codes lie in 0 to
65,280.

A group box with minimum b and maximum B on an axis is coded at 2^(e+8) as the
planes floor((b - m) / 2^(e+8)) and ceil((B - m) / 2^(e+8)). Both lie in 0 to
255, and the coded box contains the exact one. Every subtraction is exact, so
no rounding happens before the final step.

Memories
--------

All nine buffers are ``fakeram7_64x256`` (64 words of 256 bits, one read or
write a cycle, read data 218 ps after the clock, typical view only) behind
``cpb_sram_64x256``. From release 3.0 the wrapper also holds a clock gate in
front of the SRAM's clock pin, open in the cycles of an access (section
"Low-power layout (release 3.0)").

.. list-table::
   :header-rows: 1

   * - Buffer
     - Instances
     - Address
     - Word
   * - vertex banks
     - VB0 to VB7
     - slot (bits 5:4), vertex bits 7:4 (bits 3:0)
     - two 128-bit records, vertex bit 0 picks the half (bit 0 in 127:0)
   * - triangle buffer
     - TB
     - slot (bits 5:4), triangle bits 6:3 (bits 3:0)
     - eight 32-bit triplets, triangle bits 2:0 pick one

Vertex v is in word w = v >> 1 of its cluster, and word w is in bank
(w + 3 x (w >> 3)) mod 8. Each run of eight aligned words therefore covers all
eight banks, and the rotation keeps a fan vertex and its neighbours, or two
rings of a band 31 vertices apart, in different banks. The tag is stored with
its record and is not part of the leaf.

Each bank has one port, shared by three users in fixed priority: vertex coder
reads, the gather scheduler, fill writes. The triangle buffer serves triangle
fetch whenever fetch holds less than one spare word, and fill writes
otherwise.

Gather, bounds and quantizer
----------------------------

Triangle fetch reads the gather slot's triangle words in order into a
two-word buffer and forms issue groups of L consecutive triangles (the last
group of a slot may be shorter). Each group is staged with every corner's
bank and word address already decoded.

Each cycle the scheduler takes one issue group of 3L corner requests. In that
cycle it merges requests for the same word, grants in each bank the word of
the lowest-numbered pending request (banks that the vertex coder holds are not
available), and forms the replay mask of requests still pending. A granted
request's read data returns the next cycle, and the crossbar routes it to its
lane operand register. A triangle is issued in the cycle its last corner is
granted. A group leaves for bounds once its replay mask is empty, and the next
group enters the scheduler in the same cycle if gather holds enough record
credits for it.

A group reserves one credit for each group record whose last triangle it
contains, so a group may reserve two credits at L = 3 and L = 5. The packer's
record window holds 18 records, and gather starts with 18 credits. A credit
returns when the packer sends the record.

Bounds compares FP32 values in total order through a sign-adjusted integer
key. A triangle box takes two stages and the reduction tree two more. A group
accumulator merges lane boxes into four-triangle group boxes for any L, and
closes the last group of a slot when it holds fewer than four triangles. At
L = 3 and L = 5 an issue group can close two group boxes in one cycle, so the
accumulator, plane coder and record path take two boxes a cycle. The group box
is registered at most 9 cycles after the group's last triangle is issued.

The quantizer computes a slot's three exponents in a few cycles after the slot
becomes ready, and gather starts a slot only once its exponents are known.
From the cycle a slot's last group is issued, the vertex coder reads that
slot's words four banks at a time (words 4q to 4q + 3), ahead of gather, and
codes eight vertices a cycle into the packer's code buffer. It reads only when
the buffer has room for the codes that the read will give.

A slot is freed when the packer transfers the leaf's last beat. Until then
the header fields, minimum and exponents of the slot stay valid for the
quantizer and packer, and fill does not write the slot.

Leaf ordering and throughput
----------------------------

The packer sends a leaf's header as soon as the slot's exponents are known,
then its record beats as records arrive, then its code beats. The next slot's
records wait in the record window meanwhile. A record beat is sent when three
records are present or the slot's last record is present. A code beat is sent
when ten codes are present or the slot's last codes are present.

The reference workload is a closed mesh of 64 vertices and 124 triangles: a
pole (vertex 0), a ring of vertices 1 to 31, a ring of vertices 32 to 62 and a
pole (vertex 63). Its triangles come in this order, with i from 0 to 30 and
n(i) = (i + 1) mod 31:

#. top fan: (0, 1 + i, 1 + n(i))
#. band: (1 + i, 32 + i, 1 + n(i)) and then (1 + n(i), 32 + i, 32 + n(i))
#. bottom fan: (63, 32 + n(i), 32 + i)

so the vertices are in first-use order. The coordinates differ from cluster
to cluster. The cluster needs 25 input beats, 31 issue groups at L = 4 and 19
output beats (1 header, 11 record beats, 7 code beats).

Fill needs 33 cycles a cluster, because each index beat takes two
triangle-buffer writes, and fill works ahead of gather. Gather needs 31 issue
cycles, plus the cycles in which the vertex coder holds the banks a group
wants, plus replays. The reference model counts 41 scheduler cycles a
cluster on this mesh in steady state at L = 4 with the rotated bank mapping,
of which 10 are replays and 4 are lost to the previous cluster's vertex coder
(`python3 model/cpb_model.py cycles`). The plain mapping (w mod 8) would take
56. The packer needs 19 beats. The limit of 48 cycles a cluster at L = 4 is met
when the cluster rate is set by gather. At L = 3 the limit is 64 cycles a
cluster (48 x 4 / 3), and the bench measures 52 (run record "Bench at three
and five lanes"). At L = 5 fill sets the rate, because it has the lowest
priority on the banks and the triangle buffer, so the block takes 48 cycles a
cluster, as at L = 4. The workload run prints
``FIGURE cycles_per_cluster`` as the mean number of cycles between leaf
ends over at least eight clusters in steady state.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Reaches
   * - ``clk``
     - 0.889 ns
     - 10 ns
     - every unit, the SRAMs and the register file
   * - ``cfg_clk``
     - 4.0 ns, asynchronous to clk
     - 10 ns
     - the cfg side of the register bridge only

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Capture is timed
in func. Every flop is a mux-D scan flop without an asynchronous reset.

Both resets are active low and synchronous. Each domain registers its reset
once and fans it out as a buffered tree. Either reset may last a single edge
of its clock.

A shift, like power-up, leaves the cfg side of the register bridge at any
value, and a main reset alone does not touch that side. Without a
configuration reset the clk side can perform an access with the shifted
fields when the main reset ends, and ``csr_ack`` can rise with no request.
At power-up and after a shift, both
clocks run and both resets are applied. ``cfg_rst_n`` is sampled low at two
``cfg_clk`` edges, and ``rst_n`` stays low until three ``clk`` edges after
the second of them. After that ``cfg_clk`` may be stopped, but only while
the register port is idle. The datapath does not use it.

Speed grades
~~~~~~~~~~~~

The block comes in two grades built from the same RTL, SRAMs, outline, pins
and pin order. The 1.125 GHz block (``serpens_cpb``, release 1.0) is the
default build. The 1.2 GHz grade (``serpens_cpb_1200``) serves a return port
behind a 76.8 GB/s memory channel, one 64-byte beat a cycle, and is a
drop-in for it. Only the period of ``clk`` in func differs in the
constraints, and with it the bounds of the register bridge crossings.

.. list-table:: Targets of the two grades
   :header-rows: 1

   * - Target
     - ``serpens_cpb``
     - ``serpens_cpb_1200``
   * - ``clk`` period in func, at SS with 5% OCV
     - 889 ps
     - 833 ps
   * - setup and hold slack in func at SS, TT and FF, and in shift
     - not negative
     - not negative
   * - clock insertion and skew at SS, TT and FF
     - at most 350 and 80 ps
     - at most 350 and 80 ps
   * - split of the insertion, trunk and tree
     - 85 and 265 ps
     - 85 and 265 ps
   * - mean clock arrival at the port registers of ``clk``
     - 283.3, 222.5 and 190.3 ps at SS, TT and FF (measured)
     - within 5 ps of ``serpens_cpb``'s
   * - power added for each SRAM's array
     - 6.0 mW
     - 6.4 mW
   * - static IR drop inside the block, each rail
     - at most 3%
     - at most 1.39%, so that the levels above keep 1.61% of the 3%
   * - SLVT cells
     - at most 35%
     - at most 35%
   * - die, pins, pin order and M9 supply straps
     - 251.208 x 296.190 um, ``flow/pin_order.tsv``
     - equal to ``serpens_cpb``'s
   * - throughput
     - at most 48 cycles a cluster
     - at most 48 cycles a cluster

The arrival at the port registers is fixed because the parent balances the
L2 slice and the leaf consumer to it, and hold at the return inputs of the
1.125 GHz block has only 11 ps.

Main reset
~~~~~~~~~~

Let edge k be the first rising edge of ``clk`` at which ``rst_n`` is sampled
low.

* A return beat transferred at edge k is discarded. After edge k,
  ``ret_ready`` and ``leaf_valid`` are low, because ``rst_n`` enters their next
  state directly.
* A leaf beat transferred at edge k leaves the leaf unfinished, unless it is
  the leaf's ``leaf_last`` beat, which completes it. The consumer drops a
  leaf that a main reset cuts off before its ``leaf_last`` beat.
* The registered reset is high after edge k. The logic resets at edge k + 1
  and at every later edge while it stays high. All four slots are emptied,
  and the next cluster takes slot 0. The counters, control and error
  registers return to their reset values, and no beat is taken or sent.

Let edge j be the first edge at which ``rst_n`` is sampled high again. After
edge j ``ret_ready`` is high and the logic is out of reset, so the first beat
is taken at edge j + 1. The return-stream source restarts with a cluster
header after a main reset, and the leaf consumer expects a header beat next.
A main reset does not touch the cfg side of the register bridge.

Configuration reset
~~~~~~~~~~~~~~~~~~~

A configuration reset returns the cfg side of the bridge to idle
(``csr_ack`` low) and leaves the datapath, the register file and the counters
untouched. Let edge k be the first rising edge of ``cfg_clk`` at which
``cfg_rst_n`` is sampled low. The reset input enters the next state of the
request level and of ``csr_ack`` directly and blocks capture and answer, so
the cfg side acts at edge k, as ``rst_n`` does for ``ret_ready`` and
``leaf_valid``.

* ``csr_ack`` is low after edge k.
* ``csr_req`` is ignored while ``cfg_rst_n`` is low and at the first edge
  after it rises, since the registered reset clears one edge later.
* A request still high at the second edge after ``cfg_rst_n`` rises is taken
  there as a new access if the bridge is idle, and otherwise at the first
  edge at which it is. The bridge is idle once the acknowledge level of an
  access withdrawn by the reset has returned low, a few cycles after the
  reset.
* The request fields load only when a request is captured, and ``csr_rdata``
  only when one is answered, never in a reset. An access withdrawn by the
  reset is performed at most once, and only with the fields that
  its requester raised. Whether it is performed depends on whether its
  request had reached the clk side.

Register port
-------------

``csr_req`` and ``csr_ack`` form a four-phase handshake in the cfg_clk
domain. The requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
``csr_wdata`` held, the block raises ``csr_ack`` with ``csr_rdata`` valid, the
requester drops ``csr_req``, and the block drops ``csr_ack``. A new request may
start once ``csr_ack`` has been seen low.

The cfg side registers the request fields and passes a request level to the
clk side through a two-flop ``cpb_sync``. The clk side performs the access,
captures the read data in a holding register and returns an acknowledge level
through another ``cpb_sync``. The cfg side loads ``csr_rdata`` from the holding
register in the same edge that raises ``csr_ack``. Address, data and read data
are stable whenever the level that qualifies them is high, so they cross as
qualified data.

The clk-side request synchronizer, acknowledge level and holding register are
outside the main reset. No access is performed while the clk domain is in
reset, so a request made during a main reset waits until the reset ends, and
every access is performed exactly once unless a configuration reset
withdraws it.

Register map
~~~~~~~~~~~~

Addresses are byte addresses of 32-bit registers. Addresses without a
register read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x43504200 + L
     - block identifier and lane count
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 enables the performance counters, other bits read 0
   * - 0x0008
     - ``STATUS``
     - RO
     -
     - bits 3:0 slot busy, bits 7:4 slot ready (release 4.0: bits 15:0
       slot busy, bits 31:16 slot ready). A ready bit is set once every word
       of the slot's cluster is in its SRAM, and cleared when the slot is
       freed.
   * - 0x000C
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 set when an index is replaced, other bits read 0
   * - 0x0010
     - ``CLUSTERS``
     - RW
     - 0
     - headers taken
   * - 0x0014
     - ``LEAVES``
     - RW
     - 0
     - leaves sent (``leaf_last`` beats transferred)
   * - 0x0018
     - ``REPLAYS``
     - RW
     - 0
     - cycles in which the scheduler left a non-empty replay mask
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
     - 0x00000201 in release 2.1, 0x00000300 in release 3.0, 0x00000400 in
       release 4.0
     - from release 2.1 on, bits 7:0 metal revision, bits 15:8 base layout,
       other bits read 0

Counters count by one in each cycle with their event while ``CONTROL`` bit 0 is
set, and hold while it is clear. From release 1.2 a counter stops at
0xFFFFFFFF and stays there until it is written or reset. Releases 1.0 and 1.1
wrap to 0 at 2^32 instead. A counter whose event can occur in every cycle
wraps after 3.8 s at 1.125 GHz and 3.6 s at 1.2 GHz. Profiling software
samples the counters every few seconds, and a wrapped counter reads to it as a
small count.

A write to a counter is taken whatever its value (0xFFFFFFFF included) and
whether or not ``CONTROL`` bit 0 is set. A write in the same cycle as the
counter's event takes the written value, and the event of that cycle is lost.
This holds at 0xFFFFFFFF as well, and a write of 0 restarts a saturated
counter. A write to ``ERROR`` in the cycle in which an index is replaced
leaves bit 0 set.

``ID`` reads the same in every release. ``REVISION`` gives the base layout
and its metal revision. It reads 0x00000201 in release 2.1 (metal revision 1
of base layout 2, the compact derivative) and 0x00000300 in release 3.0
(metal revision 0 of base layout 3, the low-power layout) and 0x00000400 in
release 4.0 (base layout 4, the deep derivative). Releases 1.0, 1.1,
1.2 and 2.0 have no register at 0x0028, so it reads 0 in them. A write to
``REVISION`` is ignored and acknowledged like any other write.

Test structures
---------------

Every flop is a mux-D scan flop. Chains are stitched by placement after the
first global placement, one set for each clock, at most 500 flops a chain,
and no chain ends on a synchronizer's first stage. Every ``cpb_clock_gate`` is
an ICG cell whose test enable is ``scan_en``. Clock gating is one level deep.
The RTL instantiates a gate for each register group whose load is conditional
and ORs the domain's registered reset into its enable, so the synchronous
reset reaches every flop. The exception is the register bridge's two field
gates (request fields and ``csr_rdata``), which are enabled by a captured
request and an answered one alone, with no reset term, so that a reset never
changes a field that the other side may read. From release 3.0 each SRAM
wrapper holds one more gate, whose enable is the SRAM's chip enable with no
reset term, because the SRAMs are not reset. Synthesis infers no further
gates.

A counter's gate is enabled by a write to that counter, by its step (its event
while ``CONTROL`` bit 0 is set) or by the reset. From release 1.2 a step is
taken only while the count is not all ones. The gate thus holds a saturated
counter's clock off until a write or a reset, and saturation adds no flop.
Release 1.2 brings this change to the signed-off layouts of both grades as an
ECO, and its RTL is that of release 1.0 with the counter step patched.

Floorplan and clocking
----------------------

The banks face the crossbar from both sides. West to east: a strip for the
return-stream input flops and fill, the west macro column (VB0 to VB3, flush
with the north edge, mirrored so their pins face east), the center channel
(scheduler, crossbar, lane registers, bounds, the vertex coder's input, with
TB at its south end, pins facing west), the east macro column (VB4 to VB7,
flush with the north edge, pins facing west) and a strip for the quantizer,
packer and leaf output flops. ``ret_*`` pins are on the west edge, ``leaf_*``
on the east, and the register port, clocks, resets and scan ports on the south
edge near the southwest corner (see the pin order below). Macros keep 10 um clear of logic in front of
their pin edge. Signals use M1 to M7, and M8 and M9 carry power.

The core was sized at 46% utilization from the synthesized area at RTL
freeze, and is a fixed figure since then: core 249.048 x 294.030 um in a die
of 251.208 x 296.190 um, for every grade. The numbers below are those of the
floorplan of run bc725f3.

.. list-table:: Core size
   :header-rows: 1

   * - Item
     - Value
   * - cell area from synthesis
     - 15,296 um2
   * - growth by scan flops (0.073 um2 a flop, 24,671 flops)
     - 1,799 um2
   * - growth by clock tree and repair (15%)
     - 2,564 um2
   * - cells expected after repair
     - 19,659 um2
   * - nine macros (33.25 x 46.8 um each)
     - 14,005 um2
   * - core area at 46%
     - 73,183 um2
   * - core, aspect 1.18
     - 249.0 x 294.0 um
   * - die, with the core margin
     - 251.2 x 296.2 um
   * - west strip, center channel, east strip
     - 20.0, 72.0 and 90.5 um
   * - bank columns, four banks from the north edge
     - 187.2 um tall, from y = 107.9 um

The RTL is frozen at commit 4274580, and the outline with it: a core of
249.0 x 294.0 um in a die of 251.2 x 296.2 um. After the freeze every RTL
change needs a reason from a report, a review or a failing test.

The planned 200 x 236 um rested on about 7,600 um2 of cells. The synthesized
design holds about twice the planned cells, so the outline grew and the extra
width went to the east strip, where the quantizer and packer sit.

Every port has its place in the pin order (``flow/pin_order.tsv``), which
gives its edge, layer and position, and the floorplan places the pins from it.
Buses run in bit order with bit 0 at the south end, so that the L2 slice on
the west and the leaf consumer on the east can meet them with their own pins
in the same order. The valid and ready pins of each stream sit just south of
its data.

.. list-table:: Pin order
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch
     - Span along the edge
   * - west
     - ``ret_valid``, ``ret_ready``, ``ret_data[0]`` to ``[511]``
     - M4
     - 0.192 um
     - 98.844 to 197.340 um
   * - east
     - ``leaf_valid``, ``leaf_last``, ``leaf_ready``, ``leaf_data[0]`` to
       ``[511]``
     - M4
     - 0.192 um
     - 98.748 to 197.436 um
   * - south
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, the register port,
       ``scan_en``, ``scan_in[0]`` to ``[63]``, ``scan_out[0]`` to ``[63]``
     - M5
     - 0.336 um
     - 2.076 to 75.324 um

The stream pitch is four M4 tracks (0.048 um), which leaves three tracks
between two pins for the router to reach them. At that pitch each bus spans
about a third of the edge, and it is centered on the die's mid-height
(148.1 um), near the fill unit's input flops on the west and the packer's
output flops on the east. The south pitch is seven M5 tracks, the widest
multiple of the track pitch at which the 216 pins and the empty places beside
the two clocks end west of the keep-out in front of the triangle buffer's pins
(83.1 um). ``clk`` is the first pin, 1 um east of the core's west edge, where
the clock spine drops. ``clk`` and ``cfg_clk`` each have an empty place on
either side, to keep other signals off the wires next to them.

The clock enters at the southwest corner. A trunk of three buffers, routed on
M6 and M7, carries it to the tree root, and the tree builder places the root
near the centroid of the registers. The SRAM clock pins hang on the register
tree, from release 3.0 each behind its own clock gate (section "Low-power
layout (release 3.0)"). Gated and ungated branches leave the same tree. A gated branch passes
its clock gate on the way to its leaf buffers, and the tree builder gives an
ungated branch buffers in the gate's place to balance the two.

A root at the core center was planned first. In the clock tree trials a root
buffer placed there lengthened the insertion by 11 ps on one placement and by
4.4 ps on another, because the tree stayed as deep while the way to it grew
longer (run record Clock tree trials, trial ``center_root``). The root
therefore stays where the tree builder puts it.

Insertion delay is the late arrival at a clock pin, measured from the ``clk``
port with its driving cell, the late derate and extracted parasitics. Skew is
the spread of these arrivals over every flop and SRAM clock pin at one
corner. The 350 ps limit is split between the trunk and the tree, and both
parts are held to their budgets at SS, TT and FF after the clock tree is
built.

.. list-table:: Clock insertion budget
   :header-rows: 1

   * - Part
     - Budget
   * - trunk, ``clk`` port to the root's input
     - 85 ps
   * - tree, root's input to the clock pins, with the clock gate or the
       balancing buffers in its place
     - 265 ps
   * - insertion delay, total
     - 350 ps
   * - skew over every flop and SRAM clock pin
     - 80 ps

The trunk runs about 240 um from the pin to the root, and its three buffers
and the port's driver take 75 to 80 ps at SS. The tree reaches 24,585 flops
and 9 SRAMs through seven to nine stages of 20 to 40 ps each at SS, counting
the root buffer and, on a gated branch, the clock gate, and 209 to 262 ps in
all. The tree builder's depth sets that figure: in the trials neither larger
nor smaller buffers and leaf clusters moved the insertion by more than 5 ps
(run record Clock tree trials). The first plan gave the tree 150 ps and the
gate 50 ps of their own. Once the clock report timed the wires, no tree that
the tree builder made came near that plan (run record Clock figures against
sign-off).

Power comes in on M9 straps, which are the block's supply pins, over an M8 and
M9 mesh with vias down to the M1 and M2 rails. Each SRAM gets straps over its
M4 supply pins. Static drop stays within 3% on each rail, with 6 mW for each
SRAM. For the analysis each supply is fed over its M9 pin shapes, where the
parent's grid joins the block.

Compact derivative (release 2.0)
--------------------------------

``serpens_cpb_compact`` is the 1.125 GHz block with release 1.2's function
(the saturating counters) in at most 80% of release 1.0's die, for a shader
engine with less room. It is a new layout from RTL (release 1.0's RTL with
the ``eco/eco1`` patches, applied to copies), with its own outline,
floorplan, pin positions, supply straps and abstract, and it carries spare
cells for a later fix in metal only. It is not a drop-in for releases 1.0 to
1.2. Clocks, modes, ports, port budgets, throughput and ID are the 1.125 GHz
block's. ``make OUTLINE=compact`` builds it in ``build/compact`` from the
settings in ``flow/outline_compact.tcl``, which override release 1.0's.

Outline. The die is sized from measured area, not from the RTL-freeze
estimate: release 1.0's final layout holds 34,877 um2 of cells and SRAMs
(47.6% of its 73,228 um2 core), of which 20,872 um2 are standard cells after
scan, tree and repair, and the spare cells add about 1% of the cell area.
The derivative keeps release 1.0's columns, strips and channel in the
direction across the banks, where the crossbar, the keep-outs and the return
strip fix them, and takes the area out of the two regions that release 1.0
left partly empty: the east strip and the rows under the columns.

.. list-table:: Outline of the compact derivative, from measured area
   :header-rows: 1

   * - Item
     - Value
   * - standard cells in release 1.0's final layout (scan, tree and repair
       included)
     - 20,872 um2
   * - nine SRAMs (33.25 x 46.8 um)
     - 14,005 um2
   * - spare cells (150 groups, about 1% of the cell area)
     - 167 um2
   * - keep-outs in front of the SRAM pin edges (10 um), no cells
     - 4,212 um2
   * - core, 4,160 sites by 963 rows
     - 224.640 x 260.010 um (58,409 um2)
   * - utilization expected at the end, cells, spares and SRAMs
     - 60.0%
   * - die, with release 1.0's 1.08 um margin
     - 226.800 x 262.170 um = 59,459 um2, 79.9% of 74,405 um2
   * - aspect (height over width)
     - 1.16
   * - west strip, center channel, east strip
     - 20.0, 72.0 and 66.1 um (release 1.0: 20.0, 72.0 and 90.5 um)
   * - rows under the bank columns, the triangle buffer among them
     - 71.0 um (release 1.0: 105.0 um)

Release 1.0's flow stops at 60% utilization, a ceiling chosen for a core
that was fixed before the netlist was. The derivative's core is sized from
the netlist to about 60%, so its own settings allow 65%: five points, about
a quarter of the cell area, for repair and tree growth beyond the estimate.

Floorplan. The regions are release 1.0's, for the same reasons: the return
stream's input flops and fill in the west strip, the west bank column
(VB0 to VB3, mirrored, pins facing east), the center channel with the
scheduler, crossbar, lane registers and bounds, the east bank column (VB4 to
VB7, pins facing west), and the quantizer, packer and leaf output flops in
the east strip. The banks face the crossbar from both sides and stay flush
with the north edge, so every bank-to-crossbar wire keeps release 1.0's
length. The triangle buffer (TB) sits at the south end of the center channel
with its pins facing west, 93.1 um from the west edge, east of the south
pins (which end at 75.3 um) and of their keep-out, so that the register port,
clock, reset and scan wires run west of it. The denser rows are the risk:
the crossbar's wires in the channel and the bounds' reduction tree.

Pins. Every port is on release 1.0's edge, layer and pitch, in release 1.0's
order, and the derivative has a pin order of its own
(``flow/pin_order_compact.tsv``): the stream pins move down 34.032 um (709 M4
tracks) with the 34.02 um lower die, and so keep their place against the
bank columns, which stay flush with the north edge; the south pins keep
theirs against the southwest corner.

.. list-table:: Pin order of the compact derivative
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, pitch
     - Span along the edge
   * - west
     - ``ret_valid``, ``ret_ready``, ``ret_data[0]`` to ``[511]``
     - M4, 0.192 um
     - 64.812 to 163.308 um
   * - east
     - ``leaf_valid``, ``leaf_last``, ``leaf_ready``, ``leaf_data[0]`` to
       ``[511]``
     - M4, 0.192 um
     - 64.716 to 163.404 um
   * - south
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, the register port,
       ``scan_en``, ``scan_in[0]`` to ``[63]``, ``scan_out[0]`` to ``[63]``
     - M5, 0.336 um
     - 2.076 to 75.324 um

Clock. The clock enters at the southwest corner (``clk`` 1 um east of the
core's west edge), and the budget is release 1.0's: trunk 85 ps, tree 265
ps, insertion at most 350 ps and skew at most 80 ps at SS, TT and FF. The
shorter die shortens the trunk. The port registers' mean clock arrival is
not held to release 1.0's: the new top balances to the derivative's own
figure, which the hand-off reports at SS, TT and FF.

Counter gate enables. The derivative's synthesis takes ECO 1's gate-enable
constraint, with the lag from a counter gate's clock input to its 32
registers taken from the derivative's own clock report (``gate_lag`` in its
settings): 54 ps at SS on the first compact layout, against 79 ps in release
1.0. The six enables' slack is reported at placement (ideal clocks, and less
the lag) and after the tree.

Power grid. The same current in 80% of the area is held to 1.39% of static
drop per rail, the share of the 3% that the levels above leave, as for the
1.2 GHz grade. The grid is release 1.0's with the M7 straps at the grade's
10 um pitch from the first floorplan on: they shorten the way from the M6
straps over each SRAM to the M8 mesh, which took the grade from 1.28/1.39%
to 0.95/1.02%. M8 and M9 keep release 1.0's pitch and width, and the M9
straps are the supply pins.

Spare cells. A group of eleven gates (two NAND2, two NOR2, two inverters,
two buffers, an AOI21, an OAI21 and an AO22, which with one of the group's
inverters serves as the two-input mux that the libraries lack) and one tie
cell stands every 15 um over the standard-cell area, away from the SRAMs,
their keep-outs and the blockages, with a flop (DFFHQNx1) in every fourth
group: 150 groups, 1,846 cells, 46 flops, 167 um2 (0.9% of the cell area).
They are made after global placement and the scan stitch, so that neither
the scan swap nor the stitch sees them, named ``spare_*``, legalized with
the rest and fixed. Each group's inputs, and its flop's data and clock, are
tied low through the group's tie cell; the outputs are free. Gates and tie
cells are dont_touch, so that repair neither removes them nor gives each
tied pin a tie cell; the flops are not, so that the tree builder is never
stopped by one. The scan and floorplan checks leave them out by name, and the
integration notes list them for a metal-only fix.

Metal revision (release 2.1)
----------------------------

``serpens_cpb_compact_eco2`` is a metal-only change to release 2.0 and a
drop-in for it. Its one function change is the read-only ``REVISION``
register at 0x0028, which reads 0x00000201 (section "Register map"). No
other register is added, and every other address reads and writes as in
release 2.0.

Low-power layout (release 3.0)
------------------------------

``serpens_cpb_compact_lp`` is a new base layout of the compact derivative
with release 2.1's function, in which each of the nine SRAMs takes its clock
through a clock gate of its own. Its one change of function is the value of
``REVISION``, which reads 0x00000300 (base layout 3, metal revision 0),
because a new base layout is a new set of masks. Writes to ``REVISION`` are
ignored as before. The RTL is release 2.1's (release 1.0's RTL with the
``eco/eco1`` and ``eco/eco2`` patches) with the ``eco/lp`` patches applied
on top. ``make OUTLINE=compact VARIANT=lp`` builds it in ``build/compact_lp``,
with ``flow/variant_lp.tcl`` added to the compact derivative's settings.

The outline, pins, pin order (``flow/pin_order_compact.tsv``), M8 and M9
supply mesh, spare cells, clocks, modes, clock and port budgets and abstract
are release 2.0's, so the block is a drop-in for releases 2.0 and 2.1. The
mean clock arrival at the port registers of ``clk`` is held within 10 ps of
release 2.0's (281.5, 219.4 and 186.5 ps at SS, TT and FF). Sign-off takes the
compact derivative's limits and adds a goal of at most 92.0 mW at TT on the
bench's workload (``+test=workload``).

SRAM clock gates
~~~~~~~~~~~~~~~~

The gate is a ``cpb_clock_gate`` (``u_gate``) inside ``cpb_sram_64x256``,
between the ``clk`` input and the SRAM's clock pin. Gather drives each
gate's enable, which is the ``clock_enable`` input of the wrapper.

.. list-table:: SRAM clock gates
   :header-rows: 1

   * - SRAM
     - Gate
     - Enable
     - Terms (ORed)
   * - ``u_vb0`` to ``u_vb7`` (bank N)
     - ``u_vbN.u_gate.u_icg``
     - ``vb_clock_enable[N]``
     - ``coder_hold[N]`` (vertex coder read), ``bank_want[N]`` (scheduler
       gather read), ``vb_write_req[N]`` (fill write request)
   * - ``u_tb``
     - ``u_tb.u_gate.u_icg``
     - ``tb_clock_enable``
     - ``tb_read`` (triangle fetch read), ``tb_write_req`` (fill write
       request)

Each enable is formed by the same logic as the SRAM's chip enable
(``vb_ce[N]`` or ``tb_ce``) and equals it. The gate is therefore open in
exactly the cycles in which the SRAM reads or writes, and no enable closes a
gate in a cycle with an access. A fill write request that loses arbitration
opens the gate only in a cycle in which the winner reads the same SRAM.

The enables settle in time because they are formed from registered state
(the scheduler's pending requests, the vertex coder's request and the fill
queues) and not from the scheduler's grant. In release 2.0 the chip enables
reached the SRAM pins with 205 to 319 ps of setup slack at SS. The gate's
latch closes at the gate's own clock edge, which comes one gate delay (about
30 ps at SS) ahead of the edge at the SRAM pin. Sign-off times each enable as
a clock gating check.

The test enable of every gate is ``scan_en``, so every SRAM clock runs in
shift, as in release 2.0.

The tree step places each gate (``ICGx2_ASAP7_75t_SL``) about 12 um out
from its SRAM's clock pin, past the 10 um keep-out in front of the pin edge,
where release 2.0 places the SRAM's clock buffer. It feeds the gate from the
net of the register tree that brings the SRAM pin closest to the registers'
mean clock arrival, counting the gate's delay in that estimate. The
insertion and skew budgets cover the SRAM clock pins behind the gates as
they cover the flops.

Power
~~~~~

The SRAM view (``fakeram7_64x256``) charges 1.345 pJ on each clock edge,
rising and falling, whatever ``ce_in`` is: 3.026 mW for each SRAM with its
clock running at 1.125 GHz. The gates remove that charge in the cycles
without an access. Note that a compiled SRAM with a chip enable draws less
on an idle edge, so on silicon the saving would be smaller.

On the workload every SRAM access falls in the streaming phase, so every
gate stays closed through the start-up and the idle tail. The first
layout (run 1d37360, ``build/compact_lp``) lets the clock through in 0.396
of the cycles at ``u_vb0``, 0.276 at ``u_vb6``, 0.264 at each of the other
six banks and 0.384 at ``u_tb``. Over the nine SRAMs the duties add up to
2.640, so the gates are expected to save 3.026 x (9 - 2.640) = 19.2 mW
against release 2.0's 107.2 mW.

.. list-table:: Power at TT on the workload, in mW
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - total
     - 107.2
     - 88.1
   * - SRAMs' share of the total (view and fixed charge)
     - 77.7%
     - 72.6%
   * - clock
     - 5.8
     - 5.9
   * - sequential
     - 9.9
     - 9.9
   * - combinational
     - 8.2
     - 8.4
   * - macro (SRAM view and the fixed 54.0)
     - 83.2
     - 63.9
   * - while clusters stream (cycles 17 to 656)
     - 117.7
     - 103.4

Release 2.0's figures are those of its closing sign-off run (run record
"Release 3.0 baseline: where release 2.0's power goes"), release 3.0's those
of its recording run (run record "Release 3.0: the low-power layout"). The
streaming row is sign-off's power check alone over the workload's streaming
cycles (``make stream-power``).

Deep derivative (release 4.0)
-----------------------------

``serpens_cpb_deep`` keeps sixteen clusters resident, where the releases
before it keep four. A slot is freed only when its leaf's last beat is
taken, so a node writer that holds ``leaf_ready`` low while it writes a block
of nodes stops a four-slot block after the fourth cluster of a batch. With
sixteen slots the block takes a batch of sixteen whole while the leaf stream
waits. Ports, leaf format, budgets, clocks, modes, the other registers and
the throughput on the reference workload (48 cycles a cluster) are those of
the 1.125 GHz block. Its RTL is release 3.0's with the ``eco/deep`` patches
applied on top, and ``make OUTLINE=deep`` builds it in ``build/deep`` with
``flow/outline_deep.tcl`` added to release 1.0's settings. It is a new layout
with its own outline, pins, supply straps and abstract, so it is not a
drop-in for any release.

Slots and working entries
~~~~~~~~~~~~~~~~~~~~~~~~~

Slots are used in order 0 to 15 and then 0 again by every unit. Fill's slot
table holds sixteen entries of header fields, box, ready, busy and error,
each slot's group behind a clock gate of its own as in the releases before.
``STATUS`` shows slot busy in bits 15:0 and slot ready in bits 31:16. A
main reset empties all sixteen slots, and the next cluster takes slot 0.

Between the start of gather and a leaf's last beat at most three slots are
in flight, so the back end keeps four working entries. Slot s is loaded into
entry s mod 4 when the slot is ready, the entry is free and the quantizer's
exponent unit is idle. The entry takes the slot's number, ID, vertex and
triangle counts and error flag, and the exponent unit starts on the same edge
from the slot's minimum and maximum. Gather starts the entry's triangle fetch
once its exponents are ready, as in release 3.0. Gather, bounds, the
quantizer and the packer index their state by entry (2 bits), so the
quantizer's minimum and exponent copies and the coders' selects stay
four-way. A sixteen-way select on the plane and vertex coders' paths would
cost 40 to 70 ps at SS. The scheduler, triangle fetch and vertex coder carry
the entry's 4-bit slot number to the SRAM addresses. When a leaf's last beat
is taken, its entry and its slot in the table are freed together.

.. list-table:: SRAM word addresses of the deep derivative
   :header-rows: 1

   * - SRAM
     - Word address (8 bits)
   * - vertex bank
     - slot (4 bits), vertex bits 7:4
   * - triangle buffer
     - slot (4 bits), triangle bits 6:3

Sixteen clusters of 256 vertices and 128 triangles thus fill each SRAM
exactly.

SRAMs
~~~~~

All nine buffers are ``fakeram7_256x256`` (256 words of 256 bits, 33.25 x
84.0 um, pins on the west edge on M4, with the address, enable and clock pins
at the north end of that edge, 79.4 to 83.7 um). Its timing and power view is
that of the 64x256 (read data 218 ps after the clock, 1.345 pJ on each clock
edge) with an 8-bit address. The wrapper ``cpb_sram_256x256`` keeps release
3.0's clock gate, with the same enables (section "SRAM clock gates").

The wrapper carries two assertions for simulation. A rising edge at the SRAM
clock pin must come in a cycle with the chip enable or ``scan_en`` high, and
every cycle with the chip enable high must bring one. The wrapper counts the
edges of the gated clock, samples the chip enable and ``scan_en`` at the
rising edge of ``clk`` and compares at the falling edge.

The specification takes 6 mW for each 64x256 SRAM. Because the 256x256 view
charges the same energy per edge, which an array of four times the rows would
not, the derivative takes that figure scaled by the views' cell area, 6 x
2,751.9 / 1,517.4 = 10.9 mW, rounded up to 11.0 mW, for the drop and for
power. The nine SRAMs take 99.0 mW of the 137.0 mW limit on the workload at
TT, which leaves at most 38.0 mW for the block's own design (release 3.0:
34.1 mW).

Sizes
~~~~~

Release 3.0 synthesized 98,211 cells. Twelve more slots add 2,904 flops, and
with their clock gates, the sixteen-way selects into the working entries and
the wider addresses the estimate was 105,000 cells. The nine SRAMs take
25,137 um2 (14,004 um2 for the 64x256). The shader engine keeps release 1.0's
slot grown by the SRAMs alone, so the die is at most 74,405 + 9 x (2,793 -
1,556) = 85,500 um2, a rectangle whose longer side is at most 1.2 times the
shorter. The measured figures are in the run record "Deep derivative: trial".

Floorplan
~~~~~~~~~

The derivative takes floorplan B, four columns. The die is 298.512 x 272.160
um (81,243 um2, longer side 1.097 times the shorter) around a core of
296.352 x 270.000 um. The eight banks stand in four columns of two against
the north edge: VB0 and VB1 in the outer west column and VB2 and VB3 in the
inner west column, mirrored (MY) so that their pins face east, and VB4 to
VB7 in the inner and outer east columns (R0), pins facing west. The inner
columns face each other across a 72 um channel, and each outer column faces
the back of its inner one across a 15 um pin channel. The triangle buffer
stands at the south edge below the east half of the center channel. Placement
puts about half of fill's registers in the center channel, and the crossbar,
with most of its operand registers, in the band of about 101 um under the
banks, next to the lower banks' read data pins. The pins keep release 1.0's edges, layers, order and pitches
(``flow/pin_order_deep.tsv``), with the clock and register port pins at the
southwest corner.

Floorplan A (three sides: three banks down each side, a pair in the north
center and the triangle buffer in the south center) routed with less wire,
but its routed trial missed setup and reached 385.0 ps of insertion, where B
met setup with 27.7 ps and reached 353.5 ps on the same netlist. The
comparison is in the run record "Deep derivative: floorplans A and B at
placement and global route".

Clock tree
~~~~~~~~~~

The 350 ps of insertion are split as in release 1.0: 85 ps for the trunk
from the ``clk`` pin to the tree's root and 265 ps for the tree below it,
which holds one gate and the leaf buffers. The trunk is three buffers on the
released trunk rule (0.16 um, double spacing, M6 and M7) to a root near the
center of the registers. Below it the tree builder uses SLVT buffers
(BUFx4 to BUFx12f). Before the tree is built, each register gate of
``clk`` moves to the median of its registers, and each SRAM gate moves
beside its SRAM's clock pin and stays on the clock net, so the builder
balances both kinds of gate with the registers. The best routed tree so far
stands at 354.2 ps at SS (trunk 69.6 ps, tree 284.6 ps), 4.2 ps over the
limit, with skew 45.5 ps. The latest registers are fill's slot table, whose
sixteen gated groups each spread over fill's area. The run record "Deep
derivative clock tree" has the attempts.

Unit interfaces
---------------

The units connect only through the signals below. Every signal is in the clk
domain. ``rst`` is the registered main reset, active high, and ``rst_n`` is
the raw port, used only for the next state of ``ret_ready`` and
``leaf_valid``. Multi-element signals are packed arrays, index 0 first, for
example ``logic [7:0][255:0] vb_write_data``. A pulse is high for one cycle.

Fill
~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``vb_write_req``, ``vb_write_addr``, ``vb_write_data``
     - out
     - [8], [8][6], [8][256]
     - a word for each bank from the write buffer
   * - ``vb_write_grant``
     - in
     - [8]
     - the bank writes that word at the next edge (same-cycle answer)
   * - ``tb_write_req``, ``tb_write_addr``, ``tb_write_data``
     - out
     - 1, 6, 256
     - one triangle-buffer word
   * - ``tb_write_grant``
     - in
     - 1
     - the triangle buffer writes that word at the next edge
   * - ``slot_ready``
     - out
     - [4]
     - every word of the slot's cluster is in its SRAM; cleared when freed
   * - ``slot_busy``
     - out
     - [4]
     - the slot holds a cluster (from its header until it is freed)
   * - ``slot_id``, ``slot_vlast``, ``slot_tlast``, ``slot_error``
     - out
     - [4][32], [4][8], [4][7], [4]
     - header fields and the error flag, valid while ``slot_ready``
   * - ``slot_min``, ``slot_max``
     - out
     - [4][3][32]
     - axis minimum and maximum (FP32 bit patterns, index 0 is x), valid
       while ``slot_ready``
   * - ``slot_free``, ``slot_free_index``
     - in
     - 1, 2
     - pulse from the packer when a leaf's last beat is transferred
   * - ``event_cluster``, ``event_index_error``
     - out
     - 1, 1
     - pulses for the counters and the error register

Gather
~~~~~~

Gather owns the nine SRAM ports (``vb_ce``, ``vb_we``, ``vb_addr``,
``vb_wdata`` to the banks and ``vb_rdata`` back, and the same for ``tb_``),
and arbitrates them between the vertex coder, the scheduler and fill. From
release 3.0 it also drives each SRAM's clock enable (``vb_clock_enable``,
``tb_clock_enable``), which the top connects, with ``scan_en``, to the
wrapper's clock gate.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``exp_ready``
     - in
     - [4]
     - the quantizer holds the slot's exponents; gather starts a slot when
       ``slot_ready`` and ``exp_ready`` are both set
   * - ``coder_req``, ``coder_slot``, ``coder_quad``
     - in
     - 1, 2, 5
     - the vertex coder reads words 4q to 4q + 3 of the slot this cycle; it
       always wins its four banks
   * - ``issue_last``, ``issue_last_slot``
     - out
     - 1, 2
     - pulse in the cycle the slot's last group leaves the scheduler
   * - ``group_valid``
     - out
     - 1
     - pulse: a complete issue group in the lane operand registers
   * - ``group_slot``, ``group_first``, ``group_count``, ``group_last``
     - out
     - 2, 7, 3, 1
     - slot, first triangle number, number of triangles (1 to L), last
       group of the slot
   * - ``group_corner``
     - out
     - [L][3][3][32]
     - lane, corner, axis: FP32 coordinates
   * - ``group_index``
     - out
     - [L][24]
     - each lane's triangle indices after replacement (i0 low)
   * - ``credit_return``
     - in
     - 2
     - records the packer sent this cycle (0 to 3)
   * - ``event_replay``, ``event_coder``, ``event_credit_wait``
     - out
     - 1, 1, 1
     - pulses for the counters

Bounds
~~~~~~

Bounds takes gather's group signals and sends group boxes, at most two a
cycle, in triangle order (box 0 before box 1).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``box_valid``
     - out
     - [2]
     - pulse for each closed group box; ``box_valid[1]`` only with
       ``box_valid[0]``
   * - ``box_slot``, ``box_last``
     - out
     - [2][2], [2]
     - slot, and whether this is the slot's last record
   * - ``box_min``, ``box_max``
     - out
     - [2][3][32]
     - the group box (FP32 bit patterns)
   * - ``box_index``
     - out
     - [2][4][24]
     - the record's four triangles; slots past T are zero

Quantizer
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``slot_exp``
     - out
     - [4][3][9]
     - the slot's exponents, valid while ``exp_ready``
   * - ``exp_ready``
     - out
     - [4]
     - set a few cycles after ``slot_ready`` rises, cleared when freed
   * - ``record_valid``, ``record_data``, ``record_last``
     - out
     - [2], [2][144], [2]
     - coded records in order; ``record_data`` holds the indices in bits
       95:0 and the planes in 143:96, as in the record beat
   * - ``code_valid``, ``code_count``, ``code_data``, ``code_last``
     - out
     - 1, 4, [8][48], 1
     - up to eight vertex codes, in vertex order; ``code_last`` marks the
       slot's last codes
   * - ``code_space``
     - in
     - 6
     - free code entries in the packer's code buffer

Packer
~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``credit_return``
     - out
     - 2
     - records sent this cycle
   * - ``code_space``
     - out
     - 6
     - free code entries, registered
   * - ``slot_free``, ``slot_free_index``
     - out
     - 1, 2
     - pulse when the leaf's last beat is transferred
   * - ``event_leaf``, ``event_stall``
     - out
     - 1, 1
     - pulses for the counters

Register file
~~~~~~~~~~~~~

The bridge's clk side drives ``reg_req`` (pulse), ``reg_we``, ``reg_addr`` and
``reg_wdata`` into ``cpb_csr``, which answers with ``reg_rdata`` in the same
cycle from the values before the edge. The events above and ``slot_busy`` and
``slot_ready`` feed ``cpb_csr``. ``CONTROL`` bit 0 is the counters' enable.
