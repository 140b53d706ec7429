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
