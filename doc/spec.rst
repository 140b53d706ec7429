.. ===========================================================================
.. spec.rst
.. Node encoder specification and formats
.. ===========================================================================

=======================================
Mandala-BVH node encoder: specification
=======================================

1. Design
=========

The node encoder ``bvh_encoder`` turns the build unit's binary treelets into
the compressed 8-wide BVH that the ray-traversal units read. One encoder sits
in each graphics processing cluster. It receives a treelet as a stream of
512-bit beats, steers the whole treelet to one of ``LANES`` encoder lanes,
collapses each group of binary nodes into an 8-wide node, quantizes the child
boxes, compresses the leaves and writes 128-byte node records and leaf blocks
to L2 on a 512-bit write stream.

The block is one flat level on ASAP7 with 12 SRAM macros at ``LANES`` = 2.
The core clock runs at 1.44 GHz for A0 and 1.5 GHz for B0. The register port
runs on its own 250 MHz clock.

The following units make up the block.

============== ==================================================================
Unit           Function
============== ==================================================================
in_dist        Input register and skid, header check, lane selection, bus
bus_stage      One register stage of the distribution bus
enc_lane       One encoder lane
lane_ingress   Beat decode and checks, surface-area keys, buffer writes
box_area       Surface-area key of one child box
treelet_buf    Binary nodes, 64 x 512 bits in two slots of 32 nodes
tri_buf        Triangles, 256 x 320 bits in two slots of 128 triangles
collapse       Binary to 8-wide collapse, breadth-first numbering, leaf queue
box_quant      Node origin, scale exponents and child offsets
leaf_comp      Triangle reads, vertex scan, leaf placement, field forming
leaf_pack      Field append into 1,024-bit leaf blocks
lane_egress    Node record assembly and record beats to the arbiter
out_arb        Round-robin arbiter, staging FIFO, L2 output registers
stage_fifo     256 x 512-bit staging FIFO with record tags
reg_if         Register port handshake in the register clock domain
csr            Registers and counters in the core clock domain
============== ==================================================================

Wrappers hold every SRAM (``sram_64x256``, ``sram_256x128``,
``sram_256x64``, ``sram_256x256``), every clock gate (``clock_gate``), every
synchronizer (``sync_2ff``) and every reset synchronizer (``rst_sync``).

2. Sizing
=========

The number of lanes is the package parameter ``LANES`` (2 to 5). Each lane
holds five SRAMs, and the staging FIFO holds two more. ``LANES`` is set to
the value whose synthesized cell count comes nearest 80,000.

The sweep below was synthesized from the same RTL at the slow corner, with
registers kept, scan-ready flops and clock gates inferred. Each register
costs two cells on ASAP7, because the flops have only an inverted output and
every register keeps its own polarity.

======= ======== ============ ===========
LANES   SRAMs    Cells        Registers
======= ======== ============ ===========
2       12       93,386       28,687
3       17       133,807      40,305
4       22       175,518      51,790
======= ======== ============ ===========

``LANES`` is therefore 2. Lane 0 sits in the northwest tile and lane 1 in the
far arm past the notch. The two lanes sustain half a beat per cycle, and
each lane still takes one beat every four cycles. The rests between
triangle beats (section 4) cap the input at about 0.72 beats per cycle, so
the rate goal holds at ``LANES`` = 2 only. At 3 lanes the unshared stream
would give 0.239 beats per cycle per lane.

3. Beat formats
===============

3.1 Treelet stream
------------------

A treelet arrives as one header beat, then its B binary-node beats, then its T
triangle beats. ``bu_last`` is high on the final beat and on no other. Bits
[511:510] of every beat hold its type code.

========= ==========
Code      Beat
========= ==========
2'b00     reserved
2'b01     header
2'b10     binary node
2'b11     triangle
========= ==========

Bits that the tables below do not name are ignored. All addresses in beats
are byte addresses [47:7] of 128-byte aligned records.

The header beat carries the counts and the two base addresses.

============= ===================================================
Bits          Field
============= ===================================================
[5:0]         B, the number of binary nodes (1 to 32)
[15:8]        T, the number of triangles (0 to 128)
[104:64]      node record base address [47:7]
[168:128]     leaf block base address [47:7]
============= ===================================================

Binary node i is the (i+1)-th node beat of the treelet. Node 0 is the root.

============= ===================================================
Bits          Field
============= ===================================================
[191:0]       child 0 box
[383:192]     child 1 box
[426:384]     child 0 reference
[469:427]     child 1 reference
============= ===================================================

A box is six FP32 values: minimum x, y, z at [31:0], [63:32], [95:64] and
maximum x, y, z at [127:96], [159:128], [191:160] of the box field.

A child reference is 43 bits. Bits [1:0] give its kind and bits [42:2] its
payload.

======== ========== ==========================================================
Kind     Child      Payload
======== ========== ==========================================================
2'b00    internal   [4:0] node index within the treelet
2'b01    leaf       [6:0] first triangle, [9:7] triangle count (1 to 4)
2'b10    link       [40:0] record address [47:7] of another treelet's root
2'b11    invalid    none
======== ========== ==========================================================

A triangle beat carries three vertices and a primitive ID. Triangle j is the
(j+1)-th triangle beat of the treelet.

============= ===================================================
Bits          Field
============= ===================================================
[95:0]        vertex 0 (x at [31:0], y at [63:32], z at [95:64])
[191:96]      vertex 1
[287:192]     vertex 2
[319:288]     primitive ID
============= ===================================================

3.2 Treelet checks
------------------

A treelet is well formed when all of the following hold. Otherwise it is
dropped (section 9).

* 1 <= B <= 32, T <= 128 and T <= 4(B + 1).
* The beats arrive as one header, B node beats and T triangle beats, in that
  order, and ``bu_last`` marks exactly the final beat.
* No child reference has the invalid kind.
* An internal child names a node index in 1 to B - 1. Index 0, the root, is
  never a child, and no node is named by more than one reference in the
  treelet.
* A leaf child has a count of 1 to 4, and first + count <= T.
* Every box coordinate of a node beat has an exponent field of 252 or less,
  so its magnitude is below 2^126 and it is finite.

Within those checks every child minimum must be at most its maximum. The
encoder does not test this, and a box that breaks it is outside the input
range, with its offsets unspecified.

4. Lane selection and throughput
================================

``in_dist`` steers each treelet as a whole to an enabled lane that has a free
treelet slot, taking lanes in round-robin order from the one after the lane
chosen last. After a core reset, lane 0 counts as the lane chosen last. A
lane holds two treelet slots. One slot is written by the
incoming treelet while the lane encodes the other. A slot is free from the
moment its treelet's last record has left the lane.

A lane takes the header and node beats of a treelet at one beat per cycle.
Triangle beats are never sent in every third cycle, counted by a phase that
runs freely from the core reset, so that a lane's triangle buffer, whose
single port the triangle writes take, serves a read of the leaf unit in
that cycle while the lane encodes its other slot (section 11.3). A gap in
the input only adds free cycles. The distribution bus needs no
back-pressure. ``in_dist`` holds ``bu_ready`` low when no enabled lane has a
free slot for the next header, and while its skid is full because a
triangle beat waits for its cycle.

Each lane must take at least one input beat every four cycles on the
reference workload and on the unshared stream (section 12). At ``LANES`` =
2 the two lanes then sustain half a beat per cycle, within the cap that the
rests set (section 2). The lane-rate arithmetic is given in section 11.

5. Collapse
===========

``collapse`` builds the 8-wide nodes of a treelet from its binary nodes in
breadth-first order. It keeps a queue of binary node indices, each of which
becomes one 8-wide node. The queue starts with node 0.

For each queued binary node n, in queue order:

1. The candidate list starts as [child 0 of n, child 1 of n].
2. While the list holds fewer than eight candidates and at least one of them
   is internal, the internal candidate with the largest surface-area key is
   opened. Ties go to the lowest list position. Opening candidate i (binary
   node m) puts child 0 of m in position i and appends child 1 of m at the
   end of the list.
3. The final list gives the 8-wide node's children in slot order 0 to 7.
   Unused slots are empty.
4. Each internal candidate, in slot order, is appended to the queue. Its
   8-wide node index is its position in the queue.
5. Each leaf or link candidate, in slot order, is appended to the leaf
   stream of the treelet.

A child's box is the box that its parent binary node's beat carries for it.
The treelet's 8-wide node k is written at node record base + 128k.

5.1 Surface-area key
--------------------

``box_area`` computes a 16-bit key for each child box as the node beat
arrives. The key follows the box's half surface area
dx dy + dy dz + dz dx in a reduced precision that is defined exactly here,
so that the reference model gives the same key.

For an FP32 value f with sign s, exponent field e and fraction m, let the
significand be g = {1, m} (24 bits) and the exponent be E = e when e > 0, and
g = {0, m} and E = 1 when e = 0.

Extent of one axis (lo = minimum, hi = maximum):

1. Let X = max(E_lo, E_hi). Shift each significand right by X - E of its
   own operand, dropping the bits shifted out (a shift of 25 or more gives
   0). Negate the result of an operand whose sign is 1.
2. d = aligned hi - aligned lo, as a signed integer. If d <= 0 the extent is
   zero.
3. Otherwise let p be the position of the leading one of d. The extent's
   mantissa is the eight bits of d from p down (filled with zeros below bit
   0), a value of 128 to 255, and its exponent is x = X + p.

Key:

1. For each pair of axes (x, y), (y, z) and (z, x) with both extents
   non-zero, the product term is P = m_a m_b (16 bits) with exponent
   Q = x_a + x_b. A pair with a zero extent gives no term.
2. With no term, the key is 0. Otherwise let Q_max be the largest Q. Each
   term is shifted right by Q_max - Q, dropping the bits shifted out, and
   the three are added into S.
3. With q the position of the leading one of S, the key is
   {(Q_max + q)[9:0], the six bits of S below its leading one}, filled with
   zeros below bit 0.

Keys compare as unsigned integers.

6. Node record
==============

A node record is 128 bytes, sent as two beats. Byte 0 is bits [7:0] of the
first beat, which goes to the record's address. The second beat goes to the
address plus 64. Fields of more than one byte are little-endian.

========== ======= =============================================================
Bytes      Size    Field
========== ======= =============================================================
0 to 11    12      Node origin x, y, z, FP32
12 to 14   3       Scale exponents S_x, S_y, S_z, 8 bits each
15         1       Valid-child mask, bit i for slot i
16 to 19   4       Child node base, signed, in 128-byte units from this record
20 to 23   4       Leaf base, signed, in 16-byte units from this record
24 to 31   8       Per-child meta, one byte per slot
32 to 127  96      Six 16-bit offsets per child, 12 bytes per slot
========== ======= =============================================================

The child node base is the 8-wide index of the node's first internal child
minus the node's own index, or 0 when the node has no internal child. The
node's internal children follow each other in slot order from there.

The leaf base points to the first leaf piece of the node's first leaf or link
child, as (leaf block base + 16 pos - record address) / 16, where pos is the
child's position in the leaf stream (section 7.4). Both bases are taken
modulo 2^32. The leaf base is 0 when the node has no leaf or link child.

The meta byte of a slot is 0xFF for an internal child, 0x00 for an empty
slot, and for a leaf or link child its position in the leaf stream minus the
position of the node's first leaf or link child, in 16-byte units. The leaf
layout rules of section 7 keep this below 255.

The offsets of slot i start at byte 32 + 12i, in the order minimum x, y, z
and maximum x, y, z. An empty slot's offsets are zero.

7. Box quantization
===================

``box_quant`` stores each child box relative to the node's origin in a
scale chosen per axis. All the arithmetic below is exact.

7.1 Origin and scale
--------------------

For each axis the union box [lo, hi] is the smallest child minimum and the
largest child maximum over the valid slots, compared by value. Of equal
values (such as -0.0 and +0.0) the one in the lower slot is taken. The node
origin is lo, stored as its FP32 bits.

The scale exponent is S = min(255, max(E'_lo, E'_hi) + 2), where E' is the
FP32 exponent field with 0 read as 1. The scale is 2^(S - 127). Because
abs(hi - lo) < 2^(S - 127), every child bound lies within one scale of the
origin.

7.2 Unsigned 16-bit float
-------------------------

An offset is {e[4:0], f[10:0]}. With M = f when e = 0 and M = 2048 + f
otherwise, its value is

    v = M x 2^(max(e, 1) - 42)

in units of the scale. The largest value is 4095 x 2^-11, just below 2. The
decoded bound is origin + v x 2^(S - 127).

7.3 Rounding
------------

The minimum offset of a child is the largest v with origin + v x 2^(S - 127)
<= child minimum. The maximum offset is the smallest v with origin +
v x 2^(S - 127) >= child maximum. The stored box therefore always encloses
the true one.

In hardware each offset is formed in one step from the exact aligned
difference c - origin. It is kept to 12 significant bits and a sticky bit,
then rounded once, toward minus infinity for minimums and toward plus
infinity for maximums. A maximum that rounds to M = 4096 becomes M = 2048
with e + 1. No FP32 difference is formed on the way, because its rounding can
place a bound on the wrong side (design review finding DR-6).

8. Leaf blocks
==============

8.1 Fields
----------

A leaf block is 1,024 bits of fields packed from bit 0. Bit k of the block is
bit k mod 8 of byte k / 8, and the first beat holds bits [511:0]. Each leaf
piece starts on a 128-bit (16-byte) boundary, called a slot. Bits between a
piece's last field and the next slot, and after the last piece of a block,
are zero.

A triangle leaf piece holds a header field, V - 1 vertex delta fields and T
triangle fields, in that order and without gaps, where T is its number of
triangles and V its number of distinct vertices.

The header field is 128 bits and holds the base vertex.

=========== ========================================================
Bits        Field
=========== ========================================================
[0]         link, 0 for a triangle leaf
[2:1]       T - 1
[6:3]       V - 1
[8:7]       width code of the x deltas
[10:9]      width code of the y deltas
[12:11]     width code of the z deltas
[13]        continued, 1 when the rest of the leaf follows at slot 0
            of the next block
[31:14]     zero
[127:32]    base vertex x, y, z, FP32
=========== ========================================================

Width codes 0, 1, 2 and 3 mean 0, 8, 16 and 32 bits. The width of an axis is
the smallest that holds every delta of that axis in the piece, and at least
the minimum width code in ``BLOCK_FORMAT``. Code 0 holds only a zero delta,
and a piece with V = 1 carries the minimum width code. With width 0 on every
axis a delta field is 0 bits long, and it still takes its place in the field
sequence.

A vertex delta field holds, for vertex 1 to V - 1 in order, the x, y and z
deltas at their widths, x from the field's first bit. A delta is the
difference of the vertex's and the base vertex's FP32 bit patterns, taken as
32-bit integers modulo 2^32. A width w holds the delta when the w-bit value,
sign-extended, equals it. With width 32 every delta fits.

A triangle field is 48 bits.

=========== ========================================================
Bits        Field
=========== ========================================================
[3:0]       index of vertex 0 in the piece's vertex list
[7:4]       index of vertex 1
[11:8]      index of vertex 2
[43:12]     primitive ID
[47:44]     zero
=========== ========================================================

A link field is 128 bits: bit 0 is 1, bits [72:32] hold the target record
address [47:7], and the other bits are zero.

8.2 Vertex scan
---------------

The vertex list of a piece takes the vertices in the order triangle 0 vertex
0, 1, 2, then triangle 1, and so on. A vertex whose 96 bits equal an earlier
one in the list reuses its index. The first vertex is the base vertex. With
``BLOCK_FORMAT`` bit 0 clear, no vertex is shared, so V = 3T.

The length of a piece of k triangles is L = 128 + (V - 1) W + 48k bits,
where W is the sum of its three widths. It takes ceil(L / 128) slots. A
one-triangle piece is at most 368 bits, three slots, and a two-triangle
piece at most 704 bits, six slots.

8.3 Placement and split
-----------------------

Leaf and link entries are laid out in leaf-stream order into the treelet's
leaf blocks, starting at slot 0 of block 0. The current place is a block
number b and a slot s (0 to 7). An entry is placed as follows, after its
vertex scan and before any of its fields is formed (DR-1).

1. A link entry takes one slot. With s = 8 it goes to slot 0 of the next
   block.
2. A triangle entry of T triangles that fits in the 8 - s free slots is
   placed whole.
3. Otherwise let k be the largest count in 1 to T - 1 whose prefix fits in
   the free slots. A prefix of k triangles keeps the entry's base vertex and
   widths, holds the first V_k vertices of the list and sets the continued
   bit. If such a k exists, the prefix is placed, the block is closed, and
   the remaining T - k triangles are scanned again as a complete entry of
   their own, which is placed from slot 0 of the next block.
4. If no prefix fits, the block is closed and the whole entry is placed from
   slot 0 of the next block. A one-triangle entry is therefore never split.

A piece that goes to slot 0 of the next block is placed again there by the
same rules and may be split there. From slot 0 a two-triangle prefix always
fits, so an entry is cut at most twice and spans at most three blocks.

The overflow compare against the block size is made once per piece, at
placement. The field loop of ``leaf_pack`` then only adds each field's
length to the running bit offset, which never passes 1,024 bits. An entry's
position is reported when it is placed, before its fields reach the block. A
block is written once its eighth slot is used, once a piece needs the next
block, or when the treelet's leaf stream ends with s > 0. Leaf block b is
written at leaf block base + 128b.

8.4 Positions and bounds
------------------------

The position of an entry is 8b + s of its first piece. Positions feed the
node record's leaf base and meta bytes. An entry advances the position by at
most 22 slots, so the eighth leaf child of a node lies at most 154 slots after
the first.

A treelet of B binary nodes has at most B + 1 leaf and link entries, writes at
most B node records, and writes at most 2B + 3 leaf blocks. The build unit
must reserve 128(2B + 3) bytes from the leaf block base.

Only nodes reached from node 0 are encoded. A node that no reached node names,
and its leaves, are not encoded. Its beat is still checked as in section 3.2.
A triangle may belong to no leaf or to several, and each leaf is encoded from
its own range.

9. Errors
=========

A treelet that breaks a check of section 3.2 is dropped. It writes nothing to
L2, frees its slot, and adds one to ``ERROR_COUNT``. ``in_dist`` checks the
header counts, the beat order and ``bu_last``. The lane checks the node beats.
A lane starts work on a treelet only when all its beats are written and
checked.

After a reset, and after a treelet that breaks the beat order or ``bu_last``,
``in_dist`` drops beats until one with the header code arrives (DR-9). A beat
with the reserved code inside a treelet breaks the beat order.

The input side counts errors as follows.

* A beat other than a header where a header is expected counts one error
  and starts the hunt. Further beats dropped during the hunt count nothing.
* A header inside a treelet ends the broken treelet with one error, and that
  header starts a new treelet.
* A header that fails the count checks, or that carries ``bu_last``, counts
  one error, is never sent to a lane, and starts the hunt.

10. Resets and clocks
=====================

10.1 Clocks
-----------

============ =================== ============ ===================================
Clock        func                shift        Domain
============ =================== ============ ===================================
core_clk     694.4 ps (A0)       10 ns        everything but the register port
reg_clk      4 ns                10 ns        ``reg_if``
============ =================== ============ ===================================

The two clocks are asynchronous. The only crossing is the register bridge,
whose request and acknowledge each pass a two-flop synchronizer. The request
fields are held stable while the request is high.

10.2 Resets
-----------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each passes its own two-flop ``rst_sync`` and then reaches the flops as a
synchronous reset through a registered distribution tree of two stages. The
distributed reset is asserted at the flops from the fourth clock edge after
the pin falls, so they are cleared at the fifth, and it ends four edges after
the pin rises. Every ``clock_gate`` passes the clock while
its domain's distributed reset is asserted (DR-4).

The table gives each reset's minimum low time, with both clocks running, in
every database (A0, B0 and B1).

========== ============================================= =====================
Reset      Minimum low time                              Clears
========== ============================================= =====================
core_rst_n 32 core_clk cycles                            lanes, in_dist,
                                                         out_arb, csr and the
                                                         core side of the bridge
reg_rst_n  8 reg_clk cycles and 16 core_clk cycles       ``reg_if``
========== ============================================= =====================

When both resets start together, as at power-up, ``core_rst_n`` rises no
earlier than ``reg_rst_n``. The core side of the bridge samples the request
as soon as its reset ends, and the request is unknown until the register
reset has reached ``reg_if``, about five ``reg_clk`` edges after the pin
falls.

The core minimum is set by the register bridge (section 10.3). It also
covers the synchronizer and tree (four cycles) and the lane pipelines.
Releases up to 1.3 gave 16 cycles, which a read in flight can outlast. The
register minimum covers its own four cycles, and the bridge handshake, whose
core side needs up to six core_clk cycles to see the request fall and lower
its acknowledge.

While ``core_rst_n`` is in effect ``bu_ready`` and ``l2_valid`` are low. At
power-up the flops start in any state, so the outputs take any value until
the reset reaches the flops, and the L2 side ignores them until
``core_rst_n`` rises. A core reset alone drops every treelet in flight,
including the rest of one still streaming in, clears the registers to their
reset values and lets a pending register access complete after it ends. A
register reset alone lowers the bridge's request and holds ``reg_ack`` low.
The core side then lowers its acknowledge, and no write takes effect twice.
An access may start in the first ``reg_clk`` cycle after the register reset
ends, and a treelet may start in the first cycle after the core reset ends.

10.3 Core reset during a read
-----------------------------

The core side raises ``bridge_ack`` and loads ``bridge_rdata`` at one core
edge, the access edge, and ``bridge_rdata`` has no reset. A core reset that
meets a fresh acknowledge lowers it again, but the register side may already
have sampled it and will then take the word three ``reg_clk`` edges later.
If the core left reset while that request was still high, it would perform
the access again and reload ``bridge_rdata`` near the register side's
capture edge, so that the word could tear, and in B1 the counter would be
cleared twice. The core reset is therefore long enough that the core leaves
it only after the register side has lowered a request that it saw
acknowledged. The edge counts below come from ``rst_sync``, ``sync_2ff``,
``reg_if`` and ``csr``, with T_c the core_clk period, T_r = 4 ns, and C1
the first core edge that takes the falling pin.

1. The distributed reset clears the core side at C5 = C1 + 4 T_c, so
   ``bridge_ack`` is high at most until then. An acknowledge can still rise
   at any edge up to C4.
2. The register side's synchronizer takes the acknowledge at a ``reg_clk``
   edge G1, at the latest just before C5. The second stage and ``ack_sync``
   follow at G2 and G3, and at G4 = G1 + 3 T_r ``reg_if`` takes the word,
   lowers ``bridge_req`` and raises ``reg_ack``, no later than
   C1 + 4 T_c + 3 T_r.
3. The core's request synchronizer takes the low request at K1, the first
   core edge after G4, which is no later than C1 + (4 + m) T_c with m the
   smallest whole number above 3 T_r / T_c. Its second stage holds it from
   K2, and the bridge state machine reads it at K3 = K1 + 2 T_c.
4. A pin held low for N core_clk cycles is taken rising no earlier than
   C1 + N T_c. The distributed reset ends four edges later, and the state
   machine first acts no earlier than C1 + (N + 4) T_c.

The state machine must first act no earlier than K3, so that it reads the
request low, which gives N >= m + 2. A first stage that resolves a sample
the wrong way can take the falling request one core edge late, or the
rising pin one core edge early, which adds a cycle each. A first stage of
the acknowledge synchronizer that resolves only a cycle late moves G4 by
T_r, and so m becomes the smallest whole number above 4 T_r / T_c. The
table gives the figures at both core clocks.

========================================= ============== ==================
Figure                                    A0, 1.44 GHz   B0 and B1, 1.5 GHz
========================================= ============== ==================
3 T_r / T_c                               17.28          18.002
N without margin, m + 2                   20             21
With both core synchronizers late         22             23
With the acknowledge one reg_clk late too 28             29
Minimum                                   32             32
Left beyond the last figure               4 cycles,      3 cycles,
                                          2.78 ns        2.00 ns
========================================= ============== ==================

At 1.5 GHz, 3 T_r exceeds 18 core cycles by 1.2 ps, so the count without
margin rests on an alignment that only a sample within 1.2 ps of C5
reaches. A register port clocked slower than 4 ns needs the count at its
own period. With the minimum held, a read pending at a core reset returns
the word of exactly one access, taken either before the reset or after it
(interface document, section 4.4).

11. Lane rate
=============

11.1 Work per beat
------------------

A treelet of B binary nodes with leaves of 1 to 4 triangles brings between
2B + 2 and 5B + 5 beats. ``collapse`` opens at most B nodes at six cycles
each, at most three cycles per beat. A leaf piece of T triangles and V
distinct vertices needs 1 + (V - 1) + T fields, at most 4T for V = 3T, while
a leaf brings T + 1 beats with its node beat. The worst split, a 12-vertex
leaf cut 2 + 2, needs 16 fields for five beats, 3.2 cycles per beat. The
leaf unit forms one field per cycle, so a lane meets its rate when the leaf
unit loses no cycle between fields and the triangle buffer's port does not
stop it.

11.2 Leaf unit pipeline
-----------------------

``leaf_comp`` reads every triangle of a leaf entry once and scans it once.
Its stages are listed below. A vertex takes one cycle in each of the feed
and compare stages, and a field one cycle in each of the vertex, field and
merge stages.

=========== ================================================================
Stage       Work in the cycle
=========== ================================================================
Read        A triangle read is granted at the ``tri_buf`` port. Its data is
            in the read register three cycles later.
Feed        One vertex of the triangle in the feed moves to the compare
            stage. Vertex 0 of triangles 0 to 2 becomes its start's base.
Compare     The vertex is compared with the entry's vertices in the store
            and written to the store. Its width flags are formed against
            the entry's base vertex and against vertex 0 of each earlier
            triangle from triangle 1 on, and are gathered into the entry's
            flags. The third vertex writes the triangle's record of three
            list indices and its primitive ID.
Summary     One cycle after the entry's last compare, its widths and
            vertex counts are registered with the slot counts of its first
            piece.
Placement   The head piece is placed as in section 8.3 and its position is
            reported. One placed piece can wait for the field sequence.
Vertex      The vertex of the next header or delta field is read from the
            store into the vertex register.
Field       The field is formed. A delta is the vertex minus the piece's
            base vertex, packed at the piece's widths. A triangle field
            takes the oldest record, with its indices mapped for a piece
            that starts after triangle 0.
Merge       ``leaf_pack`` adds the field's length to the running offset and
            merges the field into the 1,024-bit line.
=========== ================================================================

The store holds 12 vertices as their FP32 bits. An entry's vertices lie in
it in list order from the entry's first place, and each keeps the last
triangle of the entry in which it appears. An entry is freed when the
vertex stage reads it for the last piece that uses it, the piece whose
triangles include that last appearance. Entries leave the store oldest
first, and one that is read for its last use while it is the oldest leaves
in that cycle. A freed entry can be written in the next cycle. The 8
triangle records form a queue: a triangle's third compare writes its
record, and its triangle field, the only one of its kind, frees it. The
compare stage waits while the store has no free entry, and a third vertex
also waits while no record is free. The feed and read stages wait behind
it. The next triangle is read when no read is in flight and the read
register is empty or hands its triangle to the feed in that cycle, so the
read register and the feed hold at most two triangles. Reads go on into the
next entries without waiting for a placement, and no read is cancelled.

A split does not scan the remainder again (section 8.3 states its result).
While it scans an entry, the unit also keeps for each start triangle k from
1 to 3 the widths and vertex counts of the entry made of triangles k
onwards, whose base is vertex 0 of triangle k. Each vertex, at each
appearance in triangle i, is differenced against vertex 0 of triangles 1
to i, and start k counts every vertex that appears in triangle k or later
exactly once, whether or not it also appears earlier. A vertex is new to
start k when it is new to the entry or its store entry last appeared before
triangle k. Start 3 has no base register: its flags come from the
differences of triangle 3's vertices 1 and 2 to its vertex 0, formed from
the read register as the triangle enters the feed and registered for one
cycle. After a split at k,
the slot counts of start k are formed in the next cycle, with the
remainder's first record and base index, and the remainder is placed in the
cycle after. The summary stays with its entry until the
entry's last piece is placed. A later entry whose scan ends meanwhile keeps
its result in the scan stage, and the entry after it does not enter the
feed until that result is taken. A piece that starts at triangle k > 0
takes its deltas in the order in which its vertices first appear from
triangle k on, and maps its triangle indices to that order. Its header is
read only once no earlier piece with mapped indices has triangle fields
left, so the map is free.

The header vertex of a placed piece is read as soon as the vertex register
is free and the piece before it has no delta left to read, at the latest in
the cycle in which the last field of the piece before is formed, so pieces
follow each other without a gap. With the field sequence idle, it is read
in the placement cycle.

An entry of one triangle compares its three vertices with each other, and
forms the width flags of the differences of vertices 1 and 2 to vertex 0,
in the cycle in which its triangle enters the feed. Its summary is then
registered in the next cycle, while its vertices still pass the compare
stage to the store. This holds when the store has room for four more
vertices and two more records, and otherwise the entry waits for its last
compare. Its second delta vertex can be read while it is still in the
compare stage, when vertex 1 repeats vertex 0, and the store then passes
it on from that stage.

``leaf_pack`` hands a closed line to ``lane_egress`` by halves. Fields of
the next block may merge into the lower 512 bits from the cycle after the
egress takes the first beat, and into the upper bits from the cycle after
it takes the second. A field that starts at bit 384 or above waits for the
upper half, since only such a field can reach past bit 512. The hold thus
depends on registers alone, and the egress's ready, which comes from
``out_arb`` late in the cycle, does not reach the field sequence. A piece
moved to the next block closes the line in the cycle in which its header
is formed. The egress takes the first beat in the next cycle when it is not
sending a node record and ``out_arb`` grants the lane, and the header
merges in the cycle after. Otherwise the field sequence waits a cycle or
two more. Each block hand-off therefore costs one cycle of fields.

11.3 Unshared stream
--------------------

The unshared stream (section 12) sends treelets of 32 binary nodes with
32 leaves of four triangles that share no vertex and one link, 161 beats
each, with 32-bit deltas. Such a leaf needs 11 slots, so it is cut 2 + 2 from
slot 0 into two pieces of 6 slots and 8 fields, and the next leaf, finding
two free slots or fewer, moves to the next block. Each leaf thus closes
two blocks, and each hand-off costs one cycle of fields (section 11.2). The
table follows one leaf L whose 16 fields merge in cycles 1 to 8 and 10 to
17, and the next leaf L + 1, with the store as the only limit.

============ ==================================================================
Cycles       Work
============ ==================================================================
-1 to 4      Vertex stage reads L's 6 prefix vertices (header and 5 deltas)
0 to 5       L + 1's triangles 0 and 1 are compared into the freed entries
8            L's prefix has closed its block, the egress takes the first
             beat, and the vertex stage reads the remainder's header vertex
8 to 13      Vertex stage reads L's 6 remainder vertices
9 to 14      L + 1's triangles 2 and 3 are compared into the freed entries
15           L + 1's summary is registered
16           L + 1 is placed, and its header vertex is read
17           L + 1's header is formed and closes the line while L's last
             triangle field merges
18           The egress takes the line's first beat
19           L + 1's header merges
============ ==================================================================

A leaf therefore takes 18 cycles, and the store's 12 entries carry the next
leaf with a cycle to spare. At most 6 records are in use, L's two remainder
records and L + 1's four.

A treelet takes 32 x 18 + 1 = 577 cycles of fields. While the next treelet
streams into the other slot, its 128 triangle beats take 192 cycles, and
the 64 free cycles among them serve up to 64 reads, where 192 cycles of
fields need 48. Each read is requested when the triangle before it enters
the feed, so a read that waits for a free cycle delays the reads after it,
and the slack is shared along the leaf. With the free cycle at a fixed
phase, one in three, a request waits at most two cycles, and after a wait
the next request falls on or just before a free cycle. Worked through at
every phase of the burst, a leaf still takes 18 cycles, and gaps in the
input only add free cycles. A sliding rest, which a gap in the input
shifts, could instead make two reads of one leaf each wait two cycles and
cost two cycles.

A treelet also has a start-up, in which no leaf field of the lane is
formed. A node record waits in ``lane_egress`` until its leaves are placed,
so collapse reaches the next treelet's root only near the end of the
current treelet's leaves. The root of a balanced treelet then takes six
opens (36 cycles), its first child two (12 cycles), and the first leaf its
reads and 12 compares, about 65 cycles in all, partly hidden behind the
current treelet's last fields. Block hand-offs that meet a node record or
the other lane's grant cost a cycle or two more. The bench run
``unshared_rate`` over 108 treelets measures 0.2775 beats per cycle per
lane, about 580 cycles per treelet. Steady leaves take 18 cycles each, and
the treelet start-ups take the rest, partly hidden. The
rests cap the input bus at 161 / 225 = 0.72 beats per cycle on this stream,
0.36 per lane.

Without the rests the write burst would stop the leaf unit for 128 cycles
less the 16 fields that the store carries, plus about 17 cycles to read and
scan the first leaf afterwards, about 642 cycles or 0.25 beats per cycle
with no margin.

11.4 Reference workload
-----------------------

On the reference mix (section 12) a treelet has on average 20 binary nodes,
18.4 leaves of 2.5 triangles and 2.6 links, about 67 beats. A strip leaf of
T triangles has T + 2 vertices and 2T + 2 fields, and a split adds a header
and repeats the two vertices shared across the cut, two more fields. With
about half the leaves split, the leaf unit forms about 150 fields per
treelet, and its scan of 46 triangles takes about 138 cycles in the shadow
of the fields. ``collapse`` opens B - N nodes, where N is the number of
8-wide nodes, at most 17 for B = 20, in at most 120 cycles, and the bus
takes about 90 cycles for the treelet. The leaf unit is the busiest unit,
and with the start-up of section 11.3 (up to 36 cycles for the first node's
selection and 10 to 17 for the first leaf) a treelet takes about 200 cycles,
about 0.33 beats per cycle per lane. The rests cap the input at 67 / 90 =
0.74 beats per cycle, 0.37 per lane. The bench run ``workload`` measures
0.5887 input beats per cycle, 0.294 per lane.

11.5 One-triangle leaf latency
------------------------------

The latency of a one-triangle leaf runs from the cycle in which the read of
its triangle is granted, counted as cycle 1, to the cycle in which its last
field merges into the line. Without contention (read grant and
``pos_ready`` high, and a line that takes every field, and no other entry
in the unit) it is 11 cycles, as the table shows for three distinct
vertices. A leaf moved to the next block takes 12 cycles. Its header closes
the line in cycle 7, the egress takes the line's first beat in cycle 8, and
the header merges in cycle 9 (section 11.2), so its last field merges in
cycle 12. The leaf unit's bench measures 12 cycles at most over 1,280 lone
leaves, with 11 for every leaf that is not moved.

======= =======================================================================
Cycle   Work
======= =======================================================================
1       Read granted
4       Triangle in the read register and the feed. The three vertices are
        compared with each other, the differences of vertices 1 and 2 to
        vertex 0 give the width flags, and vertex 0 enters the compare
        stage.
5       Summary registered. Vertex 0 written to the store.
6       Placement and position. Header vertex read. Vertex 1 written.
7       Header formed. Vertex 1 read. Vertex 2 and the record written.
8       Header merges. Delta 1 formed. Vertex 2 read.
9       Delta 1 merges. Delta 2 formed.
10      Delta 2 merges. Triangle field formed.
11      Triangle field merges.
======= =======================================================================

The limit is 12 cycles. A check in ``leaf_comp`` follows each lone
one-triangle leaf from its read and fails when its triangle field has not
merged by cycle 12, unless contention met the leaf. A field that waits for
the line counts as contention, so the check does not follow a leaf moved to
the next block. The leaf unit's bench measures those.

``collapse`` hands leaf entries to ``leaf_comp`` through a queue of 16
entries, sized from this latency so that collapse can hand out the entries
of a whole 8-wide node while the leaf unit still works on the node before.
A node hands out at most eight entries, and a node of eight leaf children
takes collapse six opens of six cycles, 36 cycles, to select. In a run of
one-triangle leaves the leaf unit reads one every three cycles and merges
the last field of one every four cycles, so leaf k (from 0) is read in
cycle 1 + 3k, placed in cycle 6 + 3k or later, and done in cycle 11 + 4k.
The eighth is placed in cycle 31 and done in cycle 39, and its entry left
the queue for the leaf unit's own three-entry queue in cycle 20. Eight such
leaves of at most three slots fill at most three blocks, and each block
hand-off delays the leaves after it by one cycle, so the eighth entry leaves
the queue by cycle 23. A node's
eight entries have therefore all left the queue within 36 cycles, before
collapse can select a further node of eight, and the queue holds at most
the entries of two nodes, 16. In such runs it holds 8 or 9. With larger
leaves it can fill, and collapse then waits behind the slower leaf unit,
which costs no rate.

12. Reference workload
======================

The throughput figure is measured on a stream of at least 100 treelets of the
following mix, from the ninth treelet's header to the last accepted beat,
with ``bu_valid`` and ``l2_ready`` held high.

* B is uniform in 8 to 32.
* Each external child is a link with probability 1/8, else a leaf of 1 to 4
  triangles, uniform.
* The triangles of a leaf form a strip, each sharing two vertices with the
  one before, so a leaf of T triangles has T + 2 distinct vertices.
* Coordinates are in [-64, 64] with boxes that enclose their triangles.

The bench prints ``FIGURE input_beats_per_cycle`` and ``FIGURE lanes``. Each
lane must take at least 0.25 beats per cycle.

The unshared stream is measured the same way. Each treelet has 32 binary
nodes and 33 external children, one of them a link and the others leaves
of four triangles that share no vertex, with deltas that need 32 bits.
The bench's ``unshared_rate`` run prints
``FIGURE unshared_lane_beats_per_cycle``, which must also be at least
0.25.

13. Floorplan
=============

The outline is an L, a bounding box of 336.744 x 240.300 um whose northeast
corner of 163.350 x 99.090 um belongs to the texture tag array. The L covers
64,733 um2. Synthesis gave 17,453 um2 of cells with scan flops and the 12
SRAMs 18,833 um2, which is 56.1% of the L. The leaf unit of section 11.2
adds about 12,000 synthesized cells (96,117 to 108,085) and 1,457 um2 of
synthesized cell area (15,327 to 16,784 um2 before scan), most of it in the
start bases and their three subtractions, the one-triangle differences, the
walk of remainder pieces and the vertex register. After placement in run R6
the cells take 19,585 um2, 59.3% of the L with the SRAMs. The outline is
frozen in ``flow/outline.tcl`` and does not grow afterwards.

The notch is a placement blockage and an obstruction on every routing and
cut layer. The obstructions start 108 nm inside both notch edges, so that
the rails and straps that end on those edges, and the vias that join the
arm's top rail on the notch edge to the M5 straps, keep their spacing to
wide metal.

The table lists the tiles. Each lane tile holds its five SRAMs in three
columns against its outer edge, with a 24 um channel between the lone
triangle macro and the next column.

============ ===================================== ===========================
Tile         Place                                 Holds
============ ===================================== ===========================
lane0        west, full height                     lane 0 and its SRAMs
control      north row, west of the notch          reg_if, csr
out          middle of the south row               out_arb, staging FIFO,
                                                   L2 pins
lane1        south row, east, under the notch      lane 1 and its SRAMs
============ ===================================== ===========================

Stacked SRAMs and columns placed back to back stand 1 um apart, which keeps
the M4 supply bars and pins of neighbouring macros at their spacing. A macro
stands flush with a core edge or leaves at least 14 um of rows before it,
since shorter rows beside a macro get no taps.

The grid has M1 rails, M2 followpins, M5 and M6 straps at a 5.4 um pitch and
M7 straps at a 21.6 um pitch, which are the supply pins. Each SRAM's M4 bars
join the M5 straps over it. The integration notes give the supply pins and
the feed points.

13.1 Spare cells
----------------

Spare cell groups stand in the base layers so that a later change of
function can be made in metal and vias alone. The placement stage fixes them
before the first global placement, so that placement flows around them, and
before the scan stitch and the clock tree. Groups dropped onto a finished
placement instead gave R17 a clock tree of 3,769 buffers against 2,263
without spares (run record of release 1.5). Each tile takes one group for
every 225 um2 (15 x 15 um) of its standard-cell rows, on a square lattice
that clears the macro halos, the blockages, the taps and a band of 5 um
around every signal pin. Where those leave too few lattice points, the
tile's lattice is drawn finer. The channels in front of the SRAM pin edges
lie inside the lane tiles and take their share.

The table lists what one group holds. Every cell is of the LVT flavour.

============================ ============ =====================
Kind                         Cell         Inputs
============================ ============ =====================
Inverter, two                INVx1        tied low
Buffer                       BUFx2        tied low
NAND2, two                   NAND2xp5     tied high
NOR2, two                    NOR2xp33     tied low
AND-OR                       AO21x1       tied low
OR-AND                       OA21x2       tied high
AND-OR-invert                AOI22xp33    tied high
XOR2                         XOR2xp5      tied low
Delay cell                   HB2xp67      tied low
Scan flip-flop               SDFHx1       D tied low
Tie high and tie low         TIEHIx1,     none
                             TIELOx1
============================ ============ =====================

A group is one row strip of 4.914 x 0.270 um, 1.327 um2 of cells. The
combinational outputs are left open. The spare flip-flop is the design's
own scan flop. Its scan enable is on ``scan_en``, it is clocked from
``core_clk`` ahead of every clock gate, and the scan stitch takes it into
the chain that passes it. A later fix that makes it a functional register
rewires only D and QN, so the block stays full scan. The spare flops are the
only flops that no function uses.

Every spare is placed fixed. The combinational spares, the ties and the tie
nets are held out of every repair by dont_touch. The flops are not, because
the tree builder stops on a dont_touch sink. The layout check confirms
after the clock tree, after routing and after each B0 round that no spare
moved, was resized or rebuffered, or lost its ties.

The placed count of run R17 gives the figures. The table lists the groups
of each tile against its rows.

============ ======= ================= =====================
Tile         Groups  Row area          Row area per group
============ ======= ================= =====================
lane0        69      15,467.3 um2      224.2 um2
control      34      7,669.9 um2       225.6 um2
out          21      4,612.9 um2       219.7 um2
lane1        69      15,467.3 um2      224.2 um2
============ ======= ================= =====================

The 193 groups hold 2,895 cells in 256.1 um2. That is 1.2% of the 20,749.2
um2 of the function's cells in R17, and it raises the utilization of the L
by 0.40 points, from 58.7% to 59.1%, inside the frozen outline. Every figure
of cells, cell area, hold buffers, leakage and clock power in the project's
reports counts the spares apart from the function's cells.

14. Clock structure
===================

``core_clk`` drives one tree from its pin, built with buffers alone and a
bound of 25 ps on the skew between its registers. The lane clock gates and
the clock gates that synthesis infers for enabled registers of 32 bits or
more sit in the tree, and each branch behind a gate is balanced with the
rest. The tree is built with and without the data paths in view, and the
build that adds fewer cells is kept, since the builder's way of
building follows small changes of placement (run record of release 1.6,
section 4). ``reg_clk`` has a tree of its own. A lane's gate is open while the
lane has an input beat or work in any of its units, and the arbiter's gate
while a record waits or the arbiter, its FIFO or its output holds a beat or
an event. Both stay closed while the encoder rests with L2 ready, which the
project's gate check (``make gate-idle``) measures after reset and after
traffic. In R21 the ``core_clk`` tree holds 2,239 buffers on 1,708 leaf
nets, 18.0 sinks a leaf, and draws 17.0 mW on the reference workload at
1.44 GHz (run record of release 1.6).

The SRAM clock pins leave the tree while it is built. Each then gets a
buffer of its own beside its pin, fed through a second buffer beside the
driver of a branch of the tree, so that the long wire between them loads
the feed buffer and not the branch. The branch is chosen among the 400
drivers nearest the pin, with arrivals read on estimated wires, for the
arrival at the SRAM pin nearest 100 ps before the mean arrival at the
registers at SS. The arrival at each SRAM pin is then measured, and an SRAM
more than 8 ps from its aim moves to the branch that makes up the
difference, for up to three passes. Within a lane the earliest branch is
the root below the lane's clock gate, which bounds how early a lane's SRAMs
can be. The table gives each SRAM's clock arrival against the mean register
arrival in the routed A0 database of release 1.6 (run R21), on the
sign-off run's parasitics, in ps.

================================== ========== ==========
SRAMs                              SS         FF
================================== ========== ==========
Lane 0, treelet buffer             -99.8 and  -54.5 and
                                   -71.2      -45.1
Lane 0, triangle buffer            -107.5 to  -60.7 to
                                   -83.0      -53.1
Lane 1, treelet buffer             -86.7 and  -45.7 and
                                   -83.7      -43.4
Lane 1, triangle buffer            -108.9 to  -58.1 to
                                   -98.6      -49.7
Staging FIFO                       -102.1 and -54.8 and
                                   -90.2      -50.3
================================== ========== ==========

Every SRAM is clocked early, 71 to 109 ps at SS in R21 against 65 to 94 ps in
R19, 84 to 122 ps in R17 and 68 to 121 ps in R15. An SRAM clocked early meets
its 50 ps input hold with few or no buffers, and its read data leave that much
earlier, while its write inputs lose that much setup. In R10 the write inputs
kept at least 162 ps of setup at SS, and the aim was set against that. Sign-off
times every SRAM path at each corner with these arrivals, and in R17, R19 and
R21 hold repair put no buffer in front of an SRAM input, against 30 in R15 and
2,121 in R10 (run records of releases 1.3 to 1.6).

The port budgets count from the mean clock arrival at the registers, and the
registers on port paths lie within 33 ps of it, 5% of the B0 period, and
within 16.7 ps in R21. The tree is frozen after A0, so B0 keeps these arrivals.

A placed trunk with one tap per tile, each lane's clock gate at its tap and
a tree built below each tap, is not used. In trial T1 on the placed database
of run R2 the tree builder balanced each tap net and each gated net alone.
The trees behind the gates ended 39 to 145 ps below their gates, and the
``core_clk`` registers arrived between 163.1 and 799.5 ps, 636 ps apart,
with a worst setup slack of -268.8 ps before repair against -251.5 ps for
the single tree. No port budget can be held with such a spread, and the
single tree under its 25 ps bound meets the port register window and the
clock slew limit (run record of the routed layouts, section 4).

15. Scan
========

Every flop is a scan flop. Sixteen chains are stitched by location after the
first global placement. Chains 0 to 14 hold the ``core_clk`` flops, 2,044 or
2,045 each with the 193 spare flops among them, and chain 15 the 72
``reg_clk`` flops. Each chain starts and ends on flops next to its scan
pins, and no chain ends on the first stage of a synchronizer. Once the clock
tree is built, each chain is reordered so that flops on one clock leaf
follow each other, with its first and last flop in place. The leaves are
taken in windows of eight in the order in which the stitch reached them.
Within a window, leaves under one parent net of the tree follow each other,
and siblings run from the latest clock arrival at FF to the earliest, so
that fewer links need hold buffers. The spare flops hang on ungated leaves
among gated ones, so each chain takes its spare flops in one run ahead of
its last flop, from the latest arrival to the earliest, and only the links
into and out of that run cross between gated and ungated leaves. ``scan_en``
opens every clock gate and has a buffer tree of its own. Every scan flop
inverts, so a chain of L flops returns its input L shift clocks later,
inverted L times.

16. RTL freeze
==============

The RTL is frozen at the commit named in the project's README. Later changes
to ``rtl/`` need a reason from a report, a review or a failing test.

17. Counters of B1
==================

B1 is B0 with one change of function, made in metal alone. Each counter is
cleared by a read as well as by a write, and A0 and B0 keep their function.
The registers and their map are given in the interface document, sections
4.2 and 4.3.

17.1 Events lost by a read and a write
--------------------------------------

In A0 and B0 a host samples a counter by reading it and then writing it to
clear it. The read returns the count at its access edge E_r, the core edge
that loads ``bridge_rdata``. The write clears the counter at its own access
edge E_w and loses the event of that cycle. Every event counted at the
edges from E_r to E_w is therefore lost, n + 1 cycles of events for
E_w - E_r = n T_c.

The handshake's edge counts give the gap for a host that is registered on
``reg_clk`` and starts the write as soon as the read ends. Let G0 be the
``reg_clk`` edge at which ``bridge_req`` rises for the read. The core's
synchronizer takes it at K1, a time x of up to T_c later, and the read's
access edge is E_r = K1 + 3 T_c, less than T_r after G0. The register side
therefore takes the acknowledge at G1 = G0 + T_r and raises ``reg_ack`` at
G4. The host sees it at G5, and its lowered request reaches the port
register at G6. ``reg_ack`` falls at G7, the host sees that at G8 and raises
the write's request, which the port register takes at G9, and
``bridge_req`` rises at G10. The core's synchronizer takes it a time y of
up to T_c later, and the write's access edge is E_w = G10 + y + 3 T_c.
Hence

    E_w - E_r = 10 T_r + y - x, with 0 < x <= T_c and 0 < y <= T_c.

E_w - E_r is a whole number of core cycles within T_c of 10 T_r. The table
gives the gap and the cycles whose events are lost at each sample. A slower
host loses more.

======================================= ============== ==============
Figure                                  A0, 1.44 GHz   B0, 1.5 GHz
======================================= ============== ==============
10 T_r / T_c                            57.60          60.006
E_w - E_r in core_clk cycles            57 or 58       60 or 61
Cycles of events lost at each sample    58 or 59       61 or 62
======================================= ============== ==============

At 1.5 GHz the gap is 61 cycles only when x is within a few picoseconds of
0 and y of T_c, so nearly every sample loses 61 cycles of events.

An event is a treelet, a node record, a leaf block or a stall cycle, and
``ERROR_COUNT`` can gain up to two in a cycle (section 17.2), so a sample
of the stall count during back-pressure can lose up to 62 counts at
1.5 GHz. The counts of a run then fall short of its totals by an amount
that depends on the traffic, which is the reason for B1.

17.2 Counters in B1
-------------------

In B1 an access of any kind to ``TREELET_COUNT``, ``NODE_COUNT``,
``BLOCK_COUNT``, ``ERROR_COUNT`` or ``STALL_COUNT`` clears that counter at
its access edge, the core edge at which the core side raises its acknowledge
and, for a read, loads ``bridge_rdata``. The counter's new value is the
event of the cycle that ends at that edge, 0 or 1, and for ``ERROR_COUNT``
that cycle's increment of 0 to 2. A read returns the events of the cycles
that end at the previous clearing edge and at every edge after it, up to but
not including its own access edge. The reads of a run therefore add up to
the exact total of its events, with none lost and none counted twice. A
write clears the counter in the same way, ignores its data and returns
nothing, so the count before it is discarded. A read or write of any other
address clears no counter.

In the RTL the clear of each counter is the access state of ``csr`` and an
address match, without the write flag, and the clearing cycle's event is
the counter's new value. No register is added or renamed, so the change can
be built in metal from spare cells. The change is a patch in ``eco/b1`` that
make applies to a copy of the sources. The reference model covers records
and leaf blocks alone and holds no register or counter, so B1 needs no
change to it.

``ERROR_COUNT`` gains at most 2 in one cycle. ``csr`` adds the input's
error and the drop of each lane, but the two lanes never drop a treelet in
the same cycle. A lane drops a treelet a fixed number of cycles after the
treelet's last beat reaches it, and lane 1 reads the distribution bus one
stage after lane 0. The last beats of two treelets leave ``in_dist`` at
least two cycles apart, since each treelet sent to a lane brings a header
and at least one node beat, so the drops of the two lanes are at least one
cycle apart. The three-bit increment in ``csr`` therefore never reaches 3
with two lanes.

A core reset clears every counter, as in A0 and B0. The outcomes of a read
that meets a core reset or a register-port reset are given in the interface
document, section 4.4.
