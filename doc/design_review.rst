.. ===========================================================================
.. design_review.rst
.. Review findings of the plan and their cover
.. ===========================================================================

=========================================
Mandala-BVH node encoder: design review
=========================================

1. Scope
========

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below was shown with a failing case.
A second read of the plan added four cases (R2-1 to R2-4), and a read of
the plan's revision after the first full pass added DR-14 to DR-17. Every
finding was accepted, and the fix stands in the specification. No
requirement is eased, and the one bar that was, the lane rate of DR-24, is
restored. Section 3 gives the review of a proposed change of
the leaf unit, section 4 the review of release 1.1, section 5 the review
of release 1.2, section 6 the review of the plan for release 1.4, and
sections 7 and 8 the reviews of releases 1.4 and 1.5.

2. Findings
===========

The table gives each finding with its failing case, severity, fix and the
bench run or flow step that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 2-triangle leaf (abc, bcd) whose last field overflows leaves bcd in
       the next block, indexing vertices that only the previous block holds.
       A 1-triangle leaf cut after its base vertex misses the 12-cycle
       latency.
     - high
     - Placement after the vertex scan. Only whole-triangle prefixes are
       split off, the rest is scanned again as a complete leaf, and a
       1-triangle leaf moves whole (specification, section 8.3).
     - ``leaf_split``, with the bench's leaf decoder reading each piece from
       its own block
   * - DR-2
     - A beat with its address is 554 bits and the staging macros hold 512,
       so addresses are lost while ``l2_ready`` is low for 300 cycles.
     - high
     - A tag of lane, kind and follow-on bit per record, and a 16-entry base
       store that holds the arbiter while full.
     - ``l2_backpressure``
   * - DR-3
     - Absolute 32-bit bases reach only 2^36 bytes, so a leaf region at
       64 GB wraps to 0, and absolute links do not fit a node beat.
     - high
     - Signed bases relative to the record, 41-bit link targets
       (specification, sections 3.1 and 6).
     - ``addresses_links``
   * - DR-4
     - With synchronous resets and gate enables that reset to 0, an idle
       lane's gated flops never see an edge in reset.
     - high
     - Every clock gate passes the clock while its domain's reset is
       asserted.
     - ``resets`` from a random start state, and an assertion in the clock
       gate wrapper
   * - DR-5
     - A stage built to 560 ps misses A0 by about 45 ps once flop delay and
       25 ps of unshared clock OCV are counted.
     - high
     - Stages pipelined to 475 ps between tiles and 490 ps within a tile.
     - Placed timing at SS with scan flops, gates, OCV and uncertainty
       (runs/)
   * - DR-6
     - Origin 2^-26 and child minimum 1.0: the FP32 difference rounds to 1.0,
       and rounding that down still decodes above the true minimum.
     - medium
     - Each offset is formed once from the exact aligned difference with 12
       bits and a sticky bit (specification, section 7.3).
     - ``enclosure``, and the exact enclosure check on every record of every
       run
   * - DR-7
     - A 128-triangle treelet of unshared 4-triangle leaves needs about 700
       cycles against 640, hidden by the slot backlog until the 36th
       treelet.
     - medium
     - Split fields counted, leaves read two ahead, and the rate measured
       over at least 100 treelets from the ninth. The worst case stays a
       recorded figure.
     - ``workload`` and ``unshared_rate``
   * - DR-8
     - A header of 0 nodes and 0 triangles reuses a slot's stale nodes, and
       1 node with 10 triangles forces a leaf of 5 or more.
     - medium
     - Bounds of 1 to 32 nodes and at most 4(B + 1) triangles, node beats
       checked in the lane, work started only on a checked treelet.
     - ``malformed``
   * - DR-9
     - A triangle beat whose bits decode as a header ends exactly on the old
       ``bu_last`` after a core reset, so records go to addresses made of
       coordinates.
     - medium
     - A type code on every beat, and beats dropped after any reset or error
       until a header.
     - ``resets``, with a crafted beat at every beat position
   * - DR-10
     - The triangle buffer stacked is 210 um against tiles of 125 to 145 um.
     - medium
     - Tiles at least 135 um tall, macro columns no taller than the tile,
       every pin edge facing a channel of logic.
     - Floorplan script and the floorplan check
   * - DR-11
     - 31,000 registers as scan flops take about 17,000 um2, not 13,000.
     - medium
     - Outline set from the synthesized area at RTL freeze.
     - First synthesis with scan flops (runs/)
   * - DR-12
     - An A0 closed at 24% SLVT leaves only 3,200 swaps for the whole ECO.
     - medium
     - A0 closes at no more than 20% SLVT, and the tree keeps port registers
       within 33 ps.
     - SLVT share script and the B0 trial repair (later runs)
   * - DR-13
     - The kit's macro views charge 3.9 mW each, and the limits add 2.5 mW.
     - medium
     - The power run reads copies of the macro views without internal
       power.
     - Sign-off power report (later runs)
   * - R2-1
     - A 1-node treelet whose node 0 names itself as an internal child
       passes every range check, and the collapse opens node 0 forever while
       writing ever higher addresses.
     - high
     - Index 0 is never a child and no node is named twice, checked with a
       mask of named nodes in the lane (specification, section 3.2).
     - ``malformed`` (self-loop and double reference)
   * - R2-2
     - Reserving 40 leaf blocks for 128 triangles fails when 32 unshared
       4-triangle leaves split and fill 48 blocks.
     - medium
     - The build unit reserves 128(2B + 3) bytes of leaf blocks
       (specification, section 8.4).
     - The bench checks the bound on every treelet
   * - R2-3
     - After one L2 stall the FIFO empties with a read in flight, the next
       beat may not bypass, and the pattern repeats at half rate.
     - medium
     - When only a read in flight blocks the bypass, the arbiter waits for
       it to land and then bypasses.
     - ``l2_backpressure``, rate after a stall, measured from an empty
       encoder over the same treelets as before it, whose L2 beats must
       leave in the same cycles. It reads 0.5820 beats per cycle after the
       stall and 0.5820 before it (run R6).
   * - R2-4
     - Unshared 4-triangle leaves need 18 fields each, and the triangle
       writes of the next treelet starve the packer for at least 74 cycles.
     - medium
     - The header and base vertex form one 128-bit field, so the worst leaf
       takes 16 fields.
     - ``unshared_rate``, held by a sign-off goal of 0.25 beats per cycle
       per lane. Release 1.0 measured 0.163, because its vertex scan
       compared one vertex per cycle, a split cancelled the read-ahead and
       the remainder was read and scanned again. The single-scan leaf unit
       of section 3 measures 0.2775 (run R6).
   * - DR-14
     - A full treelet of 32 unshared 4-triangle leaves that all split
       brings 160 beats and needs about 512 field cycles, and the next
       treelet's 128 triangle writes hold the triangle buffer's port, so a
       packer that stops while the port is held falls below the lane rate.
     - medium
     - The leaf unit reads ahead far enough to keep the packer busy through
       the 128 cycles of triangle writes, and the rate arithmetic of the
       specification (section 11) counts them.
     - ``unshared_rate``, held by a sign-off goal of 0.25 beats per cycle
       per lane
   * - DR-15
     - The locked limits bind ``core_clk`` to 694.4 ps first, so a B0
       sign-off that read the A0 constraints unchanged would pass every
       locked timing bar at 694.4 ps.
     - medium
     - The B0 configuration times the functional mode at 666.6 ps and holds
       ``period_ns`` to at most 0.6666 by a goal of its own.
     - The period goal in the B0 sign-off report
   * - DR-16
     - With one vertex compared per cycle and a hand-off stage between the
       scan and the packer, a lone one-triangle leaf takes 13 cycles from
       its first triangle read to its last field, against 12.
     - medium
     - The latency counts every hand-off stage, and the specification
       states the figure and derives the leaf queue depth from it.
     - The leaf unit's latency bench (``make leaf-latency``) and an
       assertion at 12 cycles in the RTL
   * - DR-17
     - The timing model writer counts a port's driving cell into its arcs,
       so the top would read hold into the block about one BUFx4 delay
       better than flat timing.
     - medium
     - The hand-off Liberty is written from constraints without
       ``set_driving_cell``, one corner per session.
     - ``make views``, which reads every view back

3. Review of the single-scan leaf unit
======================================

A leaf unit that reads and scans every leaf once, keeps the widths and
vertex counts of each possible remainder, never cancels a read, hands a
closed block to the egress by halves and takes triangle beats at most two
in three cycles was written into the specification as a proposal and read
by a reviewer who had only the requirements and that specification,
before its RTL was written. The table gives the findings, each answered in
the specification (section 11) and the RTL that followed release 1.0.

The first RTL of the change passed every run of the top-level bench, but
the leaf unit's own bench found a fault that the top-level stream never
met. A one-triangle leaf whose vertex 1 repeats vertex 0 is placed before
its last vertex is written, so its second delta read the stale store entry
and came out zero. The store now passes that vertex on from the compare
stage (LR-11). That bench also had to follow the egress's two beats, which
the first bench version did not drive. After routing, three paths of the
change missed the B0 period by up to 50 ps after an ECO round, and each was
cut at its cause (LR-12 to LR-14).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - ID
     - Failing case
     - Severity
     - Fix
   * - LR-1
     - A lone one-triangle leaf forms the width flags of one vertex per
       cycle, so its summary is ready in cycle 7 and its last field merges
       in cycle 13, against 12.
     - high
     - Form both differences to vertex 0 and their flags in the cycle in
       which the triangle enters the feed.
   * - LR-2
     - Three tetrahedron leaves with sharing on and L2 stalled fill the
       eight triangle records, and the ninth record overwrites a live one
       or, read the other way, is never freed.
     - high
     - Records in a FIFO, freed when their triangle field is formed, and
       the compare stage waits while no record is free.
   * - LR-3
     - Writes at cycles 2, 3, 5, 7 and 8 keep to two in three but delay
       two reads, and the next leaf merges its header two cycles late.
     - medium
     - A fixed free cycle in every three, counted by the lane.
   * - LR-4
     - With three lanes the throttled bus gives 0.239 beats per cycle per
       lane on the unshared stream.
     - medium
     - State that the intake holds the rate at two lanes only.
   * - LR-5
     - On the reference mix the leaf unit, at about 150 cycles a treelet,
       is busier than the collapse unit that the text names as the limit.
     - medium
     - Name the leaf unit and give the figure, about 0.33.
   * - LR-6 to LR-10
     - The queue derivation, the remainder rules, the summary stage, the
       block hand-off and the treelet start-up are worded so that an
       implementer can read them wrongly.
     - medium or low
     - Restate each, with the counts worked.
   * - LR-11
     - A lone one-triangle leaf with vertex 1 equal to vertex 0 writes a
       zero delta for vertex 2 (leaf unit's bench, sharing on).
     - high
     - A read of the list entry under compare takes the vertex from the
       compare stage. ``make leaf-latency`` checks every block it writes.
   * - LR-12
     - The egress's ready from ``out_arb`` reached the whole field sequence
       through the line's hold in the same cycle, 50 ps over at 666.6 ps.
     - medium
     - The hold reads registers only, at one cycle of fields per block
       hand-off. ``unshared_rate`` still meets its goal.
   * - LR-13
     - A remainder's base index was read from its record in the cycle of its
       placement, in front of the vertex read.
     - medium
     - Its first record and base index are registered in the cycle before
       its placement, when its slot counts are formed.
   * - LR-14
     - The walk of a mapped piece chose its first record behind the late
       header read, in front of the map writes.
     - medium
     - The choice at the piece's first record and at the walk's own record
       are formed side by side and selected last.


4. Review of release 1.1
========================

A review of release 1.1 raised the four findings RV-1 to RV-4, and the
work of release 1.2 found RV-5 to RV-7. The table gives each with its
answer. The run record of release 1.2 gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - ID
     - Failing case
     - Severity
     - Fix
   * - RV-1
     - The mutant that holds the collapse unit's ``busy`` at 0 survives
       sign-off's mutant run. A lane's busy is the OR of its units' busy
       outputs and of its occupancy, which counts a treelet from its header
       until its last node record and leaf block have left the lane, and
       collapse works only inside that time, so neither the lane's gate
       nor the status register changes.
     - low
     - The gate check follows each lane's collapse unit by instance name
       and requires ``busy`` in every lane cycle from a treelet's hand-over
       to the hand-out of its last node and leaf. Its fault case
       (``make gate-idle-collapse-fault``) applies the mutant to a copy of
       the RTL and fails in the first cycle after the hand-over. The design
       is unchanged. Sign-off's bench reads the ports only and still cannot
       see the mutant.
   * - RV-2
     - The specification put each SRAM's clock pin about 40 ps before the
       mean register arrival, and the routed trees put the staging FIFO's
       clock pins after it.
     - medium
     - The specification now states what the flow builds and what it gives
       at SS and FF, with the consequence for the SRAM paths (section 14).
   * - RV-3
     - Hold repair added 10,624 buffers to R6, 8.2% of its cells, with no
       count by cause.
     - low
     - ``make hold-buffers`` counts them by the class of their chain. It
       gives the baseline for a later recovery job, and nothing was
       reduced for its own sake.
   * - RV-4
     - The README's picture named no tile.
     - low
     - The picture names the tiles, the SRAMs by their unit, the notch and
       the pin groups.
   * - RV-5
     - The run records read the overflow of the first global route from a
       report that the later incremental routes of the stage overwrite.
       R6's seven edges were those of its last route, and its first route
       left five.
     - medium
     - The route stage keeps the router's count of the first route and its
       report apart from the later ones.
   * - RV-6
     - The B0 round read the constraints before its extraction, so its port
       budgets counted from a register chosen on unextracted wires.
     - low
     - The round reads the constraints again after extraction and gives
       the reference register's arrival and the mean arrival at each corner.
   * - RV-7
     - The pin placer placed the pins again in every layout, so release
       1.2's first netlist moved 1,127 of the 1,185 signal pins from their
       release 1.1 places within the same edges and spans. Release 1.1's
       integration notes had kept release 1.0's spans.
     - high
     - The floorplan places the signal pins from a pin file frozen from
       release 1.1's floorplan, and the layout check fails any stage whose
       pins leave their frozen layer and box. The staging pair was lowered
       5.4 um, since the frozen pins brought the overflow back to the
       notch's inner corner (run record of the route overflow, section 8).


5. Review of release 1.2
========================

The review of release 1.2 asked for the hold buffers' area and power to be
recovered at their causes and for the last overflow edge to be closed. The
work of release 1.3 found HR-1 to HR-7. The table gives each with its
answer and the run that covers it. The run record of release 1.3 gives the
figures.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - ID
     - Failing case
     - Severity
     - Fix
   * - HR-1
     - The bar on ``*xp*_ASAP7*`` also kept out the delay cells HB1xp67 to
       HB4xp67, so hold repair built its delay from BUFx2 and BUFx4.
       R10's 9,629 hold buffers took 793.2 um2.
     - medium
     - The bar is written out by gate kind, and the delay cells serve hold
       repair from the clock tree on, while placement's repair leaves them
       out. R11, and every later run.
   * - HR-2
     - Scan links between clock leaves took 2,656 buffers in R10. The
       timer's derates on the parted clock paths outweigh the flops'
       clock-to-output time wherever two leaves part high in the tree.
     - medium
     - Each chain orders its leaves in windows of eight, leaves under one
       parent together and siblings by falling arrival. R12 had 1,272
       scan-link buffers. R15 has 1,888 with the same order, and that rise
       was not traced.
   * - HR-3
     - The SRAM branches were chosen before any parasitics were estimated,
       so branches that looked 40 ps early arrived up to 10 ps late, and
       the SRAM inputs took 2,121 hold buffers.
     - medium
     - The branches are chosen on estimated wires for 100 ps early, each
       SRAM pin is measured and moved for up to three passes, and a feed
       buffer beside the branch's driver keeps the long wire off the
       branch. R15's SRAMs arrive 68 to 121 ps early at SS and their inputs
       take 30 buffers.
   * - HR-4
     - The ``bu_data`` inputs need about 57 ps at FF behind their port
       buffers, since the input minimum delay counts from the reference
       register's early arrival and the capture register's late arrival
       carries the derates with no reconvergence credit.
     - low
     - None beyond the delay cells, which took the class from 178.5 to
       60.7 um2 (R15). Useful skew on the port registers was not tried:
       the tree builder offers none on chosen registers, and the paths
       that the port registers launch would give up the same time.
   * - HR-5
     - Flop-to-flop paths through one inverter under parted clock paths
       took 1,710 buffers in R10.
     - low
     - None beyond the delay cells, which took the class from 136.1 to
       104.5 um2 (R15).
   * - HR-6
     - R10's clock tree was 37 ps shorter than R8's at SS and its register
       clock slew higher, with no explanation.
     - low
     - Traced: the tree builder filled its leaf clusters further in R10
       (18.5 registers a leaf against 12.5) at the same register density,
       so the tree has fewer levels and drives more registers from each
       leaf. Trial R16 held the clusters to 12 registers, which lengthened
       the tree by 25 ps and brought the slew from 35.9 to 26.2 ps at TT,
       but cost 137 um2 and 0.94 mW of clock power and gave no hold
       buffers back, so the builder's own clusters stay.
   * - HR-7
     - R10's first global route left one edge one track over the reserve
       on the east pin edge of lane 0's lower treelet SRAM.
     - low
     - R12 to R16 leave no edge over the reserve, and the pending row is
       removed. No placement or channel change was made, and the margin
       at that pin edge was not measured.

6. Review of the plan for release 1.4
=====================================

The plan's revision after release 1.3 puts spare cells into the base of A0
and B0, raises the core reset's minimum low time, and makes B1's counters
clear on a read in metal alone. One reading of that revision found DR-18
to DR-20 and three lesser points, all accepted. The table gives each with
its fix and the run or test that covers it. The run record of release 1.4
gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - A spare flip-flop held by dont_touch stops the tree builder, so the
       A0 rebuild would stop at the clock tree and B0 and B1 would never
       be built.
     - high
     - Every spare is placed fixed. dont_touch is set on the combinational
       spares, the ties and the tie nets only. The layout check confirms
       after the tree, after routing and after each B0 round that no spare
       moved, was resized or rebuffered, or lost its ties.
     - R17 built through the tree with 193 spare flops. ``make
       check-layout-cts``, ``check-layout``, each round's check and
       ``check-layout-fault``, which moves, resizes, unties and rebuffers
       one spare each
   * - DR-19
     - A core reset of 16 cycles that starts just after the core raises
       ``bridge_ack`` can end before the register side has taken the word
       and lowered its request. The core then performs the access again
       and reloads ``bridge_rdata`` near the capture edge, so the word can
       tear, in every database.
     - high
     - The minimum low time of ``core_rst_n`` is 32 ``core_clk`` cycles in
       every database (specification, section 10.3, 21 cycles at 1.5 GHz
       before margin and 29 with every synchronizer a cycle late). The
       interface states that a read pending at a core reset returns the
       value before or after it.
     - Bench run ``resets`` at 32 cycles in each cycle of a read and a
       write. ``make bridge-hold``, and ``bridge-hold-fault``, which fails
       the read word with 16 cycles on a copy whose acknowledge
       synchronizer resolves a cycle late
   * - DR-20
     - A spare flop outside every chain leaves the logic that a later fix
       builds on it without scan, and one clocked from the nearest leaf
       may sit behind a lane's clock gate.
     - medium
     - The spare flop is the design's scan flop with D tied low and SE on
       ``scan_en``, stitched into the chain that passes it, and clocked
       from ``core_clk`` ahead of every gate.
     - ``make scan-shift`` through every chain with the spares in it, and
       the layout check's chain balance and ungated clock of each spare
       flop (0 behind a gate in R17)
   * - DR-L1
     - The plan gave the spare area as a share without deriving it from
       what was placed.
     - low
     - The specification, section 13.1, derives the count and area from
       R17's placed groups.
     - Section 13.1 and the place stage's ``spare_tiles.rpt``
   * - DR-L2
     - A ``structure`` entry for spare cells in the sign-off configuration
       would be read as a waiver.
     - low
     - None is added. The sign-off command needs none.
     - The ``structure`` check of R17, which passed with the spares
   * - DR-L3
     - Spares spread by a plain lattice would miss the channels in front
       of the SRAM pin edges, where most of each lane's logic lies.
     - low
     - Each tile takes its share by row area, and the lane tiles' lattice
       covers their channels.
     - The layout picture of R17, and the place stage's tile report

7. Review of release 1.4
========================

The review of release 1.4 found one regression, one rise in hold buffers
and five lesser points, and building B1 again on the new B0 found one more.
All are accepted. The table gives each with its fix and the run or test
that covers it. The run record of release 1.5 gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - A0's clock tree grew from 2,263 buffers in R15 to 3,769 in R17, and
       its clock power from 16.5 to 19.5 mW, with no cause found.
     - medium
     - The spare groups are fixed before the first global placement, so
       that placement flows around them. Dropped onto the finished
       placement, they moved the tree builder to small leaves everywhere.
     - Controls C1 and C2, which rebuild R15's layout byte for byte, the
       leaf comparison of ``make clock-leaves``, and R19
   * - DR-22
     - The spare flops sit on ungated leaves between flops on gated
       leaves, and their scan links took 214 hold buffers in R17.
     - low
     - Each chain takes its spare flops in one run ahead of its last flop,
       from the latest to the earliest clock arrival.
     - R19's hold buffer count by class, and the layout check's chain
       balance
   * - DR-L4
     - The RTL assertions fired at the first edge from a random start
       state, and the bench still passed, so a true failure could be
       missed in the same way.
     - low
     - Each module holds its checks off until it has seen the core reset,
       and a failed assertion fails the run.
     - ``make assertion-hold`` from random starts, and
       ``assertion-fault``, which inverts one check on a copy
   * - DR-L5
     - B1's ``read_clear`` met ``ERROR_COUNT`` increments of two in a
       clearing cycle only by chance, and ``BLOCK_COUNT``'s event at 1 of
       12 offsets.
     - low
     - The run places each counter's event at 12 offsets around the
       clearing edge, and error increments of one and two at the edge,
       and fails if any case is short. An increment of three cannot occur
       with two lanes (specification, section 17.2). The interface,
       section 4.4, gives every outcome of a cut read.
     - B1's bench run ``read_clear``, 60 of 60 offsets and 3 of 3
       increment cases
   * - DR-L6
     - The fourth mutant survivor, lane 1's collapse busy held at 0, was
       not run against the gate check.
     - low
     - ``gate-idle-mutant-4`` applies it to lane 1 alone.
     - The gate check fails on it with the collapse busy error alone
   * - DR-L7
     - The B1 ECO script cited a document that the project does not hold.
     - low
     - It cites the specification, section 17.2.
     - None needed
   * - DR-L8
     - The equivalence proof read A0's hints and RTL list, which B1's
       targets overrode.
     - low
     - Each configuration passes its own synthesis folder and RTL list.
     - The proofs of A0, B0 round 1, B1's synthesis and B1's netlist
   * - DR-L9
     - On the new B0 the layout held the node count's reset-or-clear term
       only in inverted form, and the B1 ECO stopped.
     - low
     - A spare inverter makes the term, as the script already did for an
       inverted event or increment.
     - M2, with 12 spares used and its proof and layout check passing

8. Review of release 1.5
========================

The review of release 1.5 found one fault of function, one eased bar and
eight sentences of the interface and the specification that a reader could
not settle or that were untrue, and building A0 again found one more
point. All are accepted. The table gives each with its fix and the run or
test that covers it. The run record of release 1.6 gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - A header that waited in the input skid for a lane across a write of
       ``BLOCK_FORMAT`` took the new format, where the interface, section
       5, gives it the format of its move on ``bu_``. A strip leaf held
       behind ``LANE_ENABLE`` = 0 across a write from 0 to 1 was formed
       with sharing, V = 4 against 6.
     - high
     - ``in_dist`` copies the format beside each beat at the port and
       carries it through the skid to the header's steering.
     - Bench cases ``format_hold`` inside the run ``lane_enables``, which
       failed with 48 errors on release 1.5's RTL, and R21, E10 and M3
   * - DR-24
     - The limits, the unshared stream's goal and the specification held
       a lane rate of 0.245 beats per cycle, where the requirements ask
       for one beat every four cycles.
     - medium
     - Every bar reads 0.25 beats per cycle per lane.
     - Bench runs ``workload`` (0.2941) and ``unshared_rate`` (0.2775)
       in the sign-off of R21
   * - DR-25
     - With the nine flops of DR-23 the tree builder built A0's tree with
       small leaves everywhere, 3,914 buffers against 2,352 at the same
       stage of R19, and B0's round on it ended at -0.7 ps.
     - medium
     - The clock tree stage builds the tree with and without the data
       paths and keeps the build that adds fewer cells.
     - R20, X4, X5 and R21
   * - DR-L10
     - Eight sentences of the interface (sections 1, 4.1, 4.2 and 5) and
       the specification (sections 4, 6 and 8) left the ports that are not
       only registered, the first edge of ``reg_ack``, STATUS bit 17, the
       counting moment of the input, the format's moment, the first lane
       after reset, the byte order and the checks of unreached nodes open
       or stated them wrongly.
     - low
     - Each sentence states what the RTL does, and the format's moment is
       the repaired one.
     - Read against the RTL, no design change but DR-23
