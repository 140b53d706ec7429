.. ===========================================================================
.. route_overflow.rst
.. Global route edge over the reserve at the notch corner
.. ===========================================================================

==============================================
Run record: global route overflow at the notch
==============================================

1. Finding
==========

The first global route of run R4 left one gcell edge one track over the
10% reserve, with free tracks in it, and detailed routing ended clean. The
edge is horizontal, in the gcell from (168.15, 140.79) to (168.72, 141.36)
um. That is the northeast corner of the staging SRAM ``u_stage_fifo.u_ram_1``
(x 135.19 to 168.44, y 57.17 to 141.17), 5 um west of the notch's inner
corner at (173.394, 141.210). Every net between the north tiles and the far
arm must turn there below M5, since the SRAM blocks M1 to M4 up to the
north tile's edge and the notch blocks every layer east of it.

The nets in the gcell were traced to their cells. The far lane's input
registers (``gen_lane[1].u_lane.u_ingress.beat_held`` and ``delay_data``)
and part of its ingress logic were placed in the control tile, at x 150 to
172 um and y 142 to 165 um, north of the notch edge. The bus stage ahead of
that lane (``u_in_dist.gen_stage[2]``) sits in the top rows of the arm, at
x 205 to 265 um and y 139 um, and the stage before it near x 150 um. The
lane's 512-bit beat therefore crosses the inner corner three times, into
the arm to the bus stage, back north to the lane's registers, and into the
arm again to the lane's buffers.

2. Attempts
===========

Five changes were tried on the R4 database's inputs, each through the
first global route, with the RTL of commit 9863604 and eight threads. The
table gives the edges over the reserve in the first global route.

===== ============================================== =========================
Try   Change                                         First global route
===== ============================================== =========================
R4    none                                           1 edge, 1 track over
A1    staging pair lowered 5.4 um below the control  1 edge, 1 track over, now
      tile, for a routing channel above it           at the inner corner
A2    a placement region holding the far lane's      stopped with overflow on
      cells in the arm, chosen by instance name      28% of the die
A3    cell density capped at 50% in 12 um boxes at   placement check failed
      the inner corner
A4    placement density 0.68 in place of 0.60        2 edges, 2 tracks over
A5    the A2 region with the far lane's logic cones  stopped with overflow on
      added, traced from its registers               19% of the die
===== ============================================== =========================

A1 moved the edge east to the inner corner itself, and the incremental
routes after repair left three edges there, at (172.71, 139.65) with 26
tracks for 27 nets and at (194.37, 139.65) inside the arm's top rows. A2
held only the 10,829 cells that synthesis names after the lane, which are
its registers, and left their logic free, so every register to logic net
crossed the corner: one gcell there asked for 1,068 tracks against 19. A3
put 103 fixed edge caps and taps under the partial blockages, which the
placement check does not allow. A4 gave better timing at global route
(-11.2 ps against -51.3 ps, 4.5% SLVT) but two edges over. A5 added every
logic cell whose cone reaches the far lane's registers and no other, 19,932
cells in all. The rest of the lane's logic reaches shared registers too and
stayed free, so 13,955 nets still had to cross into the arm over 4,075
tracks, and placement lost 81 ps.

3. Outcome
==========

The floorplan of R4 stands, and the edge stays in ``signoff/pending`` with
its figure and cause. The fix at the cause is a region that holds the whole
far lane, logic included, in the arm. Synthesis is flat and names the
lane's logic cells by number only, and a trace of its register cones finds
only half of them, so the region needs a netlist that keeps the lane's
hierarchy, which was not tried. Detailed routing has ended clean at that
corner in every routed run.

4. Layout of the single-scan leaf unit
======================================

The first global route of run R6, on the RTL with the single-scan leaf
unit, left seven gcell edges over the reserve by eight tracks in all. The
table lists them from the router's congestion report, each a horizontal
edge of a gcell 0.57 um square. The report names the gcell at (172.71,
140.79) twice, with two capacities, and both are counted.

=========================== ========== ======= =======
Gcell, lower left (um)      Capacity   Usage   Over
=========================== ========== ======= =======
(172.71, 140.79)            17         18      1
(172.71, 140.79)            23         25      2
(169.86, 140.79)            31         32      1
(173.28, 141.36)            4          5       1
(173.28, 141.93)            4          5       1
(173.28, 142.50)            4          5       1
(173.28, 143.07)            4          5       1
=========================== ========== ======= =======

All seven lie within 4 um of the notch's inner corner at (173.394,
141.210), the corner of section 1, and the last four run up the notch's
west edge above it, where the notch's obstruction leaves four tracks. The
leaf unit adds about 6,000 synthesized cells to each lane, and the far lane's
beat still turns that corner three times, so the cause is the one of
section 1. No new attempt was made, and detailed routing ended clean.

5. The first global route, measured again
=========================================

The router keeps the name of its congestion report for the later routes of
a stage, so the report that sections 1 to 4 read was the one of the last
incremental route, after repair on the extracted wires, and not of the
first route. Its own count after the first route tells the two apart. The
route stage now keeps the first route's count in ``first_route.rpt`` and its
report, where it writes one, in ``first_congestion.rpt``. The table gives
both for the release 1.1 layout, rebuilt from its commit 770ca20 byte for
byte (run R6 again), in the router's count of edges over the reserve.

=============================== =============================== ===============================
Run                             First global route              Last incremental route
=============================== =============================== ===============================
R6 (commit 770ca20)             5 edges, 5 tracks               8 edges, 9 tracks
=============================== =============================== ===============================

6. Units held in their tiles
============================

Release 1.2 keeps each unit's instance path in its cells' names (tools
README, section 3), so a query finds every cell of a lane, of the output
arbiter with its FIFO, of the register port and of each bus stage. Each
tile then becomes a placement region, which the legalizer treats as a fence
for its own cells and as closed to all others. Cells of no named unit, such
as the top's glue and the placer's buffers, join the tile that holds most of
the cells and pins they share a net with, and cells that repair or the tree
builder adds later join the unit whose path they carry or else the tile
where they stand. The tiles cover the L, so the first global placement
sizes and buffers the netlist freely, and a second one with the regions
leaves the netlist alone.

Each attempt below ran through routing at eight threads, or seven from
A12 on, and the table gives the router's count of edges over the reserve
after the first route and after the last incremental route, with the
route stage's worst setup slack in the router's timer. The logs of A6 to A8
were not kept, and their figure is the number of over-capacity entries in
the last route's report, as in section 4.

===== ============================================== ============== ============== ==========
Try   Change over the try before                     First route    Last route     Route WNS
===== ============================================== ============== ============== ==========
A6    regions by tile; staging pair under a 20 um    not kept       45 entries     0 ps
      bus channel; control tile cut to 40 um with
      the output tile reaching up under it
A7    control tile whole; output tile 12 um into     not kept       30 entries     0 ps
      the far arm for the east SRAM's pins
A8    pair at R6's height; far lane's bus stage in   not kept       71 entries     -174 ps
      a 15 x 50 um box at the arm's southwest
      corner, so the beat passes under the pair
A9    A7 with the far lane's bus stage in a 15 um    0              216 edges      0 ps
      box at the arm's west entry, y 110 to 138;
      channel 25 um
A10   bus channel in no region, so that no cell of   3 edges        2 edges        0 ps
      the FIFO stands in it
A11   distributor's core in a 20 x 86 um box at      3 edges        9 edges        0 ps
      the west edge
A12   core's box 40 x 43 um below lane 0's           4 edges        2 edges        -35 ps
      triangle column
A13   A12 with the first bus stage in a 25 um box    7 edges        3 edges        -25 ps
      at lane 0's east edge
A14   A12 with a 20 um channel                       2 edges        4 edges        0 ps
A15   A14 with the core's box 30 um wide             1 edge         2 edges        0 ps
A16   A15 with a 16 um channel                       0              0              -40 ps
A17   A16 with the output tile 15 um into the arm    0              1 edge         0 ps
===== ============================================== ============== ============== ==========

A6 and A7 moved the overflow away from the notch's inner corner, but the
staging FIFO's logic filled the channel, since the channel joins the pins on
the pair's two sides, and in A7 the bus stage registers sat in the top rows
under the notch edge, so the beat ran along it. A8 crossed the beat with the
FIFO's east strip at the pair's southeast corner and lost 900 ps in
placement. A9 put the far lane's stage at the arm's west entry at the height
of the channel, and no report since has named an edge near the notch
corner. A10 kept the FIFO's cells out of the channel, which left 551 nets in
the channel's hot edges against 180 for the beat. From A10 on the remaining
edges held one track each and moved between lane 0's triangle column, where
M6 alone crosses it, and the pair's corners.

A17 was then taken into the flow, with three more changes, each at a cause
that its layout showed. Repair adds tie cells named after a lane's SRAM pin,
and in A17 four of them stood just outside their lane's tile, so a new cell
now joins the unit whose path it carries before it joins by location. Lane
0's treelet pair faces its tile's east edge with 4 um of the lane's rows in
front of it, so lane 0's region reaches 10 um into the north row there. With
these two the first route left one edge one track over, at lane 0's
triangle column, where ingress and distributor nets cross between the
column's two sides. The first route now weighs no net by its slack, and it
leaves no edge over the reserve. Repair on the global routes follows, and
the later incremental routes keep the weights off too.

7. Run R7 and the release layout
================================

Run R7 is A17 with those three changes and with routing's repair keeping
10 ps of setup in hand for B0, at commit cf88f23. Every unit lies in its
tile by the layout check, the far lane's beat enters the arm once below the
notch edge, and the first global route leaves no edge over the reserve. The
later incremental routes left 14 edges each, and detailed routing ended
clean. The sign-off command's slack and electrical checks passed on it,
with 13.4 ps of setup at SS and 4.1 ps of hold at FF.

B0 did not close on R7. Round 1 took the start at 666.6 ps from -17.3 ps
over 379 endpoints to -7.5 ps over seven, all in lane 0's leaf unit, and a
second round reached -7.4 ps. Each of the seven runs from a register of the
vertex scan to a slot register of the leaf unit, through cells that the
rounds had already swapped to SLVT and sized. The launch clock arrives at
443.6 ps and the capture clock at 372.7 ps at SS, which costs 40 ps after
the common path's pessimism is given back, and a round may touch neither
registers nor the tree. The tree builder reported 54.5 ps of skew on R7
against 25.6 ps on R6 and 27.2 ps on the release layout, with the same
bound of 25 ps. A bound of 15 ps built the same tree.

The release layout therefore keeps release 1.1's floorplan, with the
synthesis that keeps instance paths, the first route that weighs no net by
slack and the 10 ps setup margin. Its first global route leaves one gcell
edge one track over the reserve, over the west edge of lane 1's treelet
column at (244.53, 64.41) um, and none near the notch's inner corner. Round
1 of B0 takes it from -15.5 ps over 147 endpoints to 9.8 ps. The row
``global_route_overflow`` stays in ``signoff/pending`` with that figure.

8. Release 1.1's pins frozen
============================

The pin placer placed the pins again in every layout, and R8's netlist
moved 1,127 of the 1,185 signal pins within their edges and spans. The
floorplan now places release 1.1's pins from a frozen pin file, and the
layout check holds every stage to it (integration notes, section 2.2). Two
layouts ran with the frozen pins at eight threads, each through detailed
routing and sign-off's slack and electrical checks. The table gives the
router's count for their first global routes.

====== ========= ========================================= =========================
Run    Commit    Change                                    First global route
====== ========= ========================================= =========================
R9     8f03017   release 1.1's pins frozen                 3 edges, 3 tracks over
R10    7e93f12   R9 with the staging pair lowered 5.4 um   1 edge, 1 track over
                 below the notch edge
====== ========= ========================================= =========================

R9's report names one gcell, (168.15, 140.79) um, with a horizontal
capacity of 5 against 7 used and a vertical one of 23 against 24. It is
the staging SRAM's northeast corner of section 1. The far lane's ingress
again placed 4,384 of its cells in the control tile north of the notch
edge, against 5,424 in the arm, and its nets share the gcell with the
output arbiter's. Release 1.1's pins hold the build unit's pins within
half a tile of the row boundary, and the input distributor's cells follow
them into the north row, 3,100 of its 4,537, so the beat reaches the far
lane from the north, as in section 1.

R10 lowers the staging pair by 5.4 um, which A1 tried on R4. The pair's
top edge then lies 5.4 um below the notch edge, and M1 to M4 are free
above it for the nets that turn between the control tile and the arm. The
router's report names one gcell, (90.63, 156.18) um, with a horizontal
capacity of 7 against 8 used. It lies on the east pin edge of lane 0's
lower treelet SRAM, where the SRAM's own nets meet the distributor's nets
that cross the pin edge, and nothing is over the reserve near the notch.
R10 also placed fewer cells after repair, 130,732 against 134,706 in R9,
and its setup slack at SS in sign-off's slack check was 11.2 ps against
16.5 ps, with hold at FF 10.7 ps against 7.4 ps. R10 is release 1.2's
layout, and the row ``global_route_overflow`` stays in ``signoff/pending``
with its one edge. Detailed routing ended clean on both.

9. The last edge closed
=======================

Release 1.3 changed hold repair, the scan order and the SRAM clock
branches, and left the floorplan, pins and placement settings as they
were. The table gives the router's count for the first global route of
each of its layouts, all at eight threads.

====== ========= ========================================= =========================
Run    Commit    Change                                    First global route
====== ========= ========================================= =========================
R11    4f7994a   delay cells for hold repair, scan         2 edges, 2 tracks over
                 windows, SRAM branches on estimated wires
R12    bf586bf   scan windows grouped by clock parent      none over the reserve
R13    78f4f94   SRAM branches moved on measured arrivals  none over the reserve
R15    3358838   SRAM feed buffers                         none over the reserve
====== ========= ========================================= =========================

R11's two gcells, (90.63, 159.03) and (90.63, 160.17) um, lie on the same
east pin edge of lane 0's lower treelet SRAM as R10's, each with 9
horizontal tracks used against 8. The report names nets of the treelet
buffer, of the input distributor and its bus stage, ``bu_data[3]``,
buffer nets and top-level nets. R11 and R12 differ only in the scan order,
so the edge sat at the reserve's margin. From R12 on nothing is over the
reserve, and the row ``global_route_overflow`` is removed from
``signoff/pending``. The usage at that pin edge below the reserve was not
read. Detailed routing ended clean on every layout (run record of release
1.3, section 6).
