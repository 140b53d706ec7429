.. ===========================================================================
.. release_1_6.rst
.. Block format repair, A0, B0 and B1 again, release 1.6
.. ===========================================================================

=====================================================================
Run record: block format repair and release 1.6
=====================================================================

1. Scope
========

Release 1.6 repairs the moment at which a treelet takes its block format,
restores the lane-rate bar of the requirements, and builds A0, B0 and B1
again on the repaired RTL. Ports, pins, outline, constraints, margins and
the spare groups are those of release 1.5. Every flow run used eight
threads unless the table says otherwise. The table names the runs of this
record.

====== ========= ============================================================
Run    Commit    What it is
====== ========= ============================================================
R20    none      the repaired RTL on release 1.5's flow
X4     none      R20's placed database, clock tree built without the data
                 paths, four threads
X5     none      R19's placed database rebuilt from 329a385, clock tree
                 built without the data paths, six threads
R21    1088e49   the repaired RTL with the clock tree stage of section 4,
                 the A0 layout of release 1.6
E10    1088e49   B0 ECO round 1 on R21
B8     1088e49   B0 sign-off of E10
M3     1088e49   the B1 metal-only ECO on E10, the B1 database
====== ========= ============================================================

X4 and X5 stopped after the clock tree stage. X4 was then routed to the
end and gave R21's final database, and neither was committed.

2. Block format repair
======================

The interface, section 5, binds a write of ``BLOCK_FORMAT`` to the
treelets whose header moves on ``bu_`` after the write's access edge.
``in_dist`` took the format when it steered a header to a lane instead,
which can be any number of cycles later while the header waits in the
input skid for an enabled lane or a free slot. A strip leaf of two
triangles held behind ``LANE_ENABLE`` = 0 across a write of
``BLOCK_FORMAT`` from 0 to 1 was formed with vertex sharing, V = 4, where
the rule gives V = 6.

``in_dist`` now copies ``block_format`` beside each beat in its boundary
register, carries it through both skid entries, and loads the treelet's
format from the head entry when it steers the header. That adds three flops
at the port and six in the skid, 30,553 registers against 30,544.
``LANE_ENABLE`` still acts at the next header that ``in_dist`` steers, as
the interface states, and no other register setting reaches a lane, so no
other setting had the same fault.

The bench's scoreboard now expects each treelet's format as it stood when
the header moved on ``bu_``, from the access edge of each write
(specification, section 17.1). The new cases run inside the bench run
``lane_enables``, since B1 already holds the 12 bench runs that the limits
allow, and alone as ``+test=format_hold``. They hold a header in the skid
across a write with no lane enabled and with all four treelet slots busy,
each in both directions, write while a steered treelet streams in, and
place a header at each edge from one before to two after the access edge.
The table gives the runs of the repair, each on the simulator.

==================== ============== ============== ===========================
Bench run            RTL            Cycles         Result
==================== ============== ============== ===========================
``format_hold``      release 1.5    5,718          BENCH FAIL, 48 errors
``lane_enables``     release 1.5    18,164         BENCH FAIL, 48 errors
``format_hold``      repaired       5,718          BENCH PASS
``lane_enables``     repaired       18,152         BENCH PASS
==================== ============== ============== ===========================

On release 1.5's RTL the failing probes were the two cases without a lane,
the two with every slot busy and the boundary probes at one edge before and
at the access edge, in both directions. The probes one and two edges after
the edge and the streaming case passed on both RTLs, as they must. The
other nine runs of the bench kept their cycle counts, and ``lane_enables``
grew from 12,449 to 18,152 cycles. A bench that takes the access edge one
edge early or late, or moves the expected boundary by one edge, fails
``format_hold`` on the repaired RTL. B1's bench patch applies with offsets
alone, and B1's ``lane_enables``, ``format_hold`` and ``read_clear`` pass.

3. Lane-rate bar
================

The requirements ask each lane to take one input beat every four cycles.
The limits now hold 0.25 beats per cycle for ``lane_beats_per_cycle``, and
the unshared stream's goal, the specification (section 12), the README and
the design review say 0.25, where release 1.5 held 0.245. The bench
measures 0.2941 on the reference workload and 0.2775 on the unshared
stream, both above the bar, in the sign-off runs of section 7.

4. A0 on the repaired RTL
=========================

R20 ran the repaired RTL through release 1.5's flow. Its clock tree stage
built the tree the builder's other way, with small leaves everywhere, and
the table compares it with R19 and R21 at that stage. R19's figures are
from its placed database rebuilt from commit 329a385, which gave R19's
final database again.

================================ ============= ============= =============
Clock tree stage                 R19           R20           R21
================================ ============= ============= =============
Tree buffers of ``core_clk``     2,352         3,914         2,215
Leaf buffers                     2,047         3,097         1,964
Largest slew at a register       40.5 ps       32.9 ps       39.5 ps
Latency                          443 to 469 ps 432 to 457 ps 407 to 438 ps
Skew, builder's figure           25.7 ps       24.9 ps       30.4 ps
Hold buffers of the stage        2,963         3,710         3,141
================================ ============= ============= =============

The nine new flops moved the placement a little, and the builder switched
its way of building for the whole tree, as it did for the spares of release
1.4 (run record of release 1.5, section 3). X4 built the tree on R20's
placement without looking at the data paths, and took 2,215 buffers. X5
did the same on R19's placement and took 3,168 buffers on 2,697 leaves
with a largest slew of 32.9 ps, where the build with the data paths had
taken 2,352. Neither way therefore gives the smaller tree on every
placement. The clock tree stage now builds the tree both ways inside
trials that it takes back, builds again the way that added fewer cells,
and keeps it. On the repaired RTL it keeps the build without the data
paths, and R21's tree is X4's cell for cell. The stage takes 77 s against
55 s.

R20 was routed to its end, with 129,780 placed cells and 20,808.0 um2
without the spares. ECO round 1 on it at 666.6 ps ended at -0.7 ps at SS
in the router's timer, and its round report gave 22.9 mW of clock tree
power at the slow corner, against 19.0 mW for R21 in the same report.
R20 was not signed off.

The table compares R21 with R19. Power, leakage, slack, skew, slew and IR
drop are the sign-off command's, from the whole runs of the two releases.
Tree buffers, leaf nets and sinks a leaf are counted on the routed
database through the buffers and gates of the tree, and R19's were
counted again on its rebuilt database in the same way. Hold buffers are
from ``make hold-buffers``.

================================ ============= =============
Figure                           R19           R21
================================ ============= =============
Tree buffers of ``core_clk``     2,376         2,239
Leaf nets                        1,890         1,708
Sinks a leaf                     16.2          18.0
Clock power, workload            16.69 mW      17.04 mW
Power, workload at 1.44 GHz      100.8 mW      101.7 mW
Leakage                          0.249 mW      0.281 mW
Skew of ``core_clk``             35.8 ps       47.1 ps
Port register spread             11.4 ps       16.7 ps
Clock slew at a register, TT     39.3 ps       35.2 ps
Setup, func, SS, TT and FF       16.3, 100.4   19.5, 113.2
                                 and 143.6 ps  and 156.8 ps
Hold at FF, func and shift       13.4 ps       7.6 ps
Hold buffers                     5,691         6,170
Placed cells                     129,771       130,676
Placed cells without spares      126,876       127,781
Cell area                        20,780.9 um2  20,854.9 um2
Cell area without spares         20,524.8 um2  20,598.8 um2
SLVT share                       9.0%          11.8%
Static IR drop, VDD and VSS      1.56% and     1.48% and
                                 1.30%         1.35%
================================ ============= =============

R21's tree has 137 fewer buffers and 182 fewer leaf nets than R19's, with
18.0 sinks a leaf, yet it draws 0.35 mW more clock power, 17.04 mW against
the aim of 16.9 mW that release 1.5 set. Its leaves are driven by larger
buffers, 953 BUFx8 and 551 BUFx4 against R19's 746 and 836, with 735 and
794 BUFx12. The skew of 47.1 ps has no limit of its own, and the port
registers lie within 16.7 ps of the mean arrival against the limit of 34.7
ps. Setup gains 3.2 ps at SS. Hold falls to 7.6 ps at FF with 479 more
hold buffers, most of them in the classes of buffers into D pins and
other. The SLVT share rises from 9.0% to 11.8%, under the cap of 28% and
the A0 aim of 20%.

5. B0 and B1 on the new A0
==========================

Round 1 ran on R21 as E10 at 666.6 ps. It began at -15.7 ps at SS with 66
failing endpoints, swapped 251 cells to SLVT, resized 31 and moved 15, and
ended at 3.3 ps in the router's timer, with 0 router violations. It
changed no spare. The B1 ECO ran on E10 as
M3 with the script of release 1.5 unchanged. It used 9 spares, four OA21,
one inverter, three AO21 and one NOR2, routed 43 nets again, changed no
instance and left 0 router violations. The table compares them with
release 1.5's E9, B7 and M2.

================================ ================== ==================
Figure                           E9, B7 and M2      E10, B8 and M3
================================ ================== ==================
Cells changed or moved           409, 0.32%         297, 0.23%
Cell area added                  0.7 um2, 0.003%    1.4 um2, 0.007%
SLVT share of B0                 9.3%               12.0%
B0 setup, func, SS, TT and FF    11.0, 91.2 and     5.7, 99.9 and
                                 132.6 ps           142.4 ps
B0 hold at FF, func and shift    13.3 ps            7.1 ps
B0 power, workload at 1.5 GHz    103.5 mW           104.5 mW
B0 clock power                   17.4 mW            17.7 mW
B0 static IR drop, VDD           1.63%              1.54%
B1 spares used                   12                 9
B1 nets routed again             46                 43
B1 setup, func, SS, TT and FF    11.3, 92.5 and     5.7, 100.6 and
                                 132.7 ps           142.2 ps
B1 hold at FF, func and shift    13.3 ps            6.9 ps
================================ ================== ==================

6. Sign-off
===========

``make signoff SIGNOFF_RECORD=--record`` ran once, as one command, at six
jobs from a clean clone of commit 1088e49, in 3 h 17 min, the first 45
minutes beside a run of continuous integration. It rebuilt A0, B0 and B1
from the RTL and signed them off one after the other. The table gives each
result.

======== ========= ================================================ ==========
Run      Database  Sign-off command                                 Own checks
======== ========= ================================================ ==========
R21      A0        SIGNOFF PASS, 28 passed, record of 23 figures    all passed
B8       B0, E10   SIGNOFF PASS, 29 passed, record of 24 figures    all passed
M3       B1        SIGNOFF PASS, 29 passed, record of 22 figures    all passed
======== ========= ================================================ ==========

The sign-off command's verdict lines of the three runs read as follows.

::

    SIGNOFF PASS bvh_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bvh_encoder_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bvh_encoder_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A0's mutant check caught 28 of 30 mutants and 18 of 20 control mutants,
with the same four survivors, 21, 23, 94 and 99, as in release 1.5. The goals
check read 0.2941 beats per cycle per lane on the reference workload and
0.2775 on the unshared stream, against 0.25. B1's bench run ``read_clear``
met 60 of 60 clearing offsets and 3 of 3 increment cases. The round's own
checks, its fault case, the routed-layout gate and the equivalence proof
passed after B8, and B1's layout check and proof after M3. The final
databases of the clone were the same files as those built beside it in the
working tree, byte for byte for A0's and B1's DEF.

``--release`` ran on A0 from the same clone, moved to commit d14ad95,
which adds the record, in 67 minutes at six jobs. It gave SIGNOFF PASS
with 29 checks passed, among them the record check with 25 of 25 items
within 2% of ``runs/signoff.csv``, and its mutant check left the same four
survivors. B0's and B1's ``--release`` were not run, for want of time for
two more runs of about an hour.

::

    SIGNOFF PASS bvh_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

7. Open items
=============

- ``--release`` was not run on B0 or B1 of release 1.6. A0 passed it.
- A0's clock power is 17.04 mW, 0.14 mW over the aim of 16.9 mW that
  release 1.5 set and met with 16.69 mW. The tree is smaller than R19's
  but drives its larger leaves with larger buffers. No further attempt was
  made.
- The first global route of R21 leaves one gcell edge over the 10% reserve
  by one track, with free tracks, in front of lane 1's treelet buffer.
  Detailed routing ends clean. No attempt was made on it.
- Hold slack falls to 7.6 ps in A0, 7.1 ps in B0 and 6.9 ps in B1, from
  13.3 to 13.4 ps in release 1.5, with 479 more hold buffers in A0. The
  cause was not traced.
- The tree builder's choice between its two ways of building still follows
  the placement. The stage now keeps the smaller of two builds, and a
  placement on which both builds take small leaves would pass unnoticed
  but for the tree's cell count in the stage's log.
- The bench takes each ``BLOCK_FORMAT`` write's access edge from the
  specification's edge counts (section 17.1) for a host whose last
  acknowledge has fallen before the next request. The slots-busy case rests
  on the lane timing of two lanes.
- An ``ERROR_COUNT`` increment of three in a clearing cycle is not met by
  the bench, since it cannot occur with two lanes by the reading of the RTL
  in the run record of release 1.5, section 8.2. No proof covers that
  reading.
