.. ===========================================================================
.. runs.rst
.. Table of the layout runs
.. ===========================================================================

=====================
Layout runs
=====================

1. Table
========

Each row is one run of the flow on the full-size block. Hold, overflow and
DRC are blank for runs that stopped before the stage that measures them.
Setup figures are at SS with OCV and uncertainty, and hold at FF. For the
routed runs, WNS and hold are the sign-off command's worst slack, except
R1's hold, which the route gate measured. Overflow counts the gcell edges
over the 10% reserve of the first global route, each by one track and
with free tracks in it. DRC is the router's check.

======= ============ ======= ========= ========= ========= ========== ======= ============ =============
Run     Stage        LANES   WNS (ps)  TNS (ns)  Hold (ps) Overflow   DRC     Cell area    Record
======= ============ ======= ========= ========= ========= ========== ======= ============ =============
P1      placement    4       -36.3     -12.96                                 48,577 um2   trial_placement
P2      placement    2       0         0                                      17,909 um2   trial_placement
P3      placement    2       0         0                                      18,046 um2   trial_placement
R1      routed       2       met       0         13.4      4 edges    0       19,827 um2   routed_layout
R2      routed       2       7.7       0         12.6      2 edges    0       19,642 um2   routed_layout
R4      routed       2       5.0       0         9.6       1 edge     0       19,373 um2   routed_layout
E0      R4 at B0     2       -21.5     -0.58     9.6                          19,373 um2   b0_start
E1      ECO round 1  2       1.7       0         9.6                  0       19,373 um2   b0_eco
E2      ECO round 1  2       3.1       0         9.6                  0       19,373 um2   b0_eco
E3      ECO round 1  2       8.2       0         9.6                  0       19,374 um2   b0_eco
R5      signed off   2       5.0       0         9.6       1 edge     0       19,373 um2   release
B1      B0 signed    2       8.2       0         9.6                  0       19,374 um2   release
L1      routed       2       0.6       0         12.1                 0       21,183 um2   leaf_unit
L2      routed       2       2.5       0         13.7                 0       20,728 um2   leaf_unit
L3      routed       2       2.5       0         13.0                 0       20,932 um2   leaf_unit
L4      routed       2       3.8       0         13.8                 0       20,918 um2   leaf_unit
R6      signed off   2       8.1       0         11.9      5 edges    0       20,873 um2   leaf_unit
E4      ECO round 1  2       7.5       0         13.4                 0       20,878 um2   leaf_unit
B2      B0 signed    2       7.5       0         12.1                 0       20,878 um2   leaf_unit
R7      routed       2       13.4      0         4.1       0          0       21,126 um2   release_1_2
R8      signed off   2       10.9      0         8.8       1 edge     0       21,239 um2   release_1_2
E5      ECO round 1  2       9.8       0         10.3                 0       21,240 um2   release_1_2
B3      B0 signed    2       11.2      0         8.8                  0       21,240 um2   release_1_2
R9      routed       2       16.5      0         7.4       3 edges    0       21,341 um2   release_1_2
R10     signed off   2       11.2      0         10.7      1 edge     0       20,932 um2   release_1_2
E6      ECO round 1  2       9.2       0         13.3                 0       20,934 um2   release_1_2
B4      B0 signed    2       10.5      0         10.7                 0       20,934 um2   release_1_2
R11     routed       2       10.9      0         8.9       2 edges    0       20,601 um2   release_1_3
R12     routed       2       22.0      0         8.6       0          0       20,531 um2   release_1_3
R13     routed       2       -16.7     -0.16               0          0       20,720 um2   release_1_3
R15     signed off   2       18.9      0         12.7      0          0       20,488 um2   release_1_3
R16     routed       2       26.5      0         9.3       0          0       20,624 um2   release_1_3
E7      ECO round 1  2       7.9       0         13.6                 0       20,490 um2   release_1_3
B5      B0 signed    2       8.6       0         12.7                 0       20,490 um2   release_1_3
T1      routed       2       24.9      0         12.6      0                               release_1_4
R17     signed off   2       16.8      0         12.6      0          0       21,005 um2   release_1_4
T2      routed       2       met       0                   0                               release_1_4
T3      routed       2       met       0                   1 edge                          release_1_4
T4      routed       2       met       0                   0          0                    release_1_4
T5      routed       2       met       0                   0                               release_1_4
T6      clock tree   2       met       0                                                   release_1_4
E8      ECO round 1  2       11.4      0         13.1                 0       21,006 um2   release_1_4
B6      B0 signed    2       11.4      0         13.1                 0       21,006 um2   release_1_4
M1      B1 signed    2       11.4      0         13.1                 0       21,006 um2   release_1_4
C1      routed       2       met       0                   0          0       20,488 um2   release_1_5
C2      routed       2       met       0                   0          0       20,488 um2   release_1_5
X1      clock tree   2                                                                     release_1_5
X2      clock tree   2                                                                     release_1_5
X3      clock tree   2                                                                     release_1_5
K1      clock tree   2                                                                     release_1_5
D1      clock tree   2                                                                     release_1_5
D2      clock tree   2                                                                     release_1_5
D3      clock tree   2                                                                     release_1_5
R18     routed       2       met       0                   1 edge     0       20,762 um2   release_1_5
R19     signed off   2       16.3      0         13.4      0          0       20,781 um2   release_1_5
E9      ECO round 1  2       11.0      0         13.3                 0       20,782 um2   release_1_5
B7      B0 signed    2       11.0      0         13.3                 0       20,782 um2   release_1_5
M2      B1 signed    2       11.3      0         13.3                 0       20,782 um2   release_1_5
R20     routed       2       met       0                                      21,064 um2   release_1_6
X4      clock tree   2                                                                     release_1_6
X5      clock tree   2                                                                     release_1_6
R21     signed off   2       19.5      0         7.6       1 edge     0       20,855 um2   release_1_6
E10     ECO round 1  2       5.7       0         7.1                  0       20,856 um2   release_1_6
B8      B0 signed    2       5.7       0         7.1                  0       20,856 um2   release_1_6
M3      B1 signed    2       5.7       0         6.9                  0       20,856 um2   release_1_6
======= ============ ======= ========= ========= ========= ========== ======= ============ =============

Runs E0 to E3 are timed at the B0 period of 666.6 ps, E0 on the routed
R4 database and E1 to E3 after one ECO round on it. R5 is the whole A0
sign-off run of release 1.0 on R4's layout, rebuilt unchanged, and B1 the
whole B0 sign-off run of E3's layout. Their WNS and hold are
the sign-off command's slack check. The syntheses that set ``LANES`` are in
the record synthesis_size.

Overflow is the router's count after the first global route. The run
records before release 1.2 read it from the report of the stage's last
incremental route, which gave R6 seven edges (design review, RV-5), and
R6's row now gives its first route, rebuilt from commit 770ca20.

Runs L1 to L4 and R6 are the RTL with the single-scan leaf unit, each
layout after one RTL change at the cause of the paths that the B0 round
left. Their WNS and hold up to L4 are the route gate's, in the router's
timer, which reads a few ps worse than the sign-off command. E4 is ECO
round 1 on R6, in the router's timer at 666.6 ps, and B2 the whole B0
sign-off run of E4's layout. Overflow was counted for R6 alone among
these.

R7 to R10 are release 1.2. R7 holds every unit in its tile by placement
regions, and its WNS and hold are the sign-off command's slack check. Its
B0 round missed by 7.5 ps, so it was not released. R8 keeps release 1.1's
floorplan, E5 is ECO round 1 on R8 in the router's timer at 666.6 ps, and
B3 the B0 sign-off of E5. R8's netlist moved the pins, so R9 places
release 1.1's pins from a frozen pin file, with the sign-off command's
slack check for its WNS and hold. R10 is R9 with the staging pair lowered
5.4 um and is the release layout, E6 is ECO round 1 on R10 in the router's
timer, and B4 the B0 sign-off of E6 (run record: closure and sign-off of
release 1.2).

R11 to R16 are release 1.3, each on release 1.2's floorplan and frozen pins.
R11, R12 and R16 were judged by the sign-off command's slack, electrical,
clocks and power checks alone, R13's WNS, TNS and hold are the route stage's
in the router's timer, with hold not measured, and R15 is the release
layout. R14, R15's layout with its SRAM feed nets named as their buffers, is
not listed, since the power check's netlist reader refused it. R16 held the
tree builder's clusters to 12 registers and was not committed. E7 is ECO
round 1 on R15 in the router's timer at 666.6 ps, and B5 the B0 sign-off of
E7 (run record: hold cell recovery and sign-off of release 1.3).

R17 to M1 are release 1.4. Each A0 layout carries the spare cell groups, and
the cell areas of R17, E8, B6 and M1 hold their 256.1 um2. T1 placed 144
groups from one lattice for the block and was judged by the sign-off
command's slack and electrical checks, and R17 is the release layout. T2 to
T4 varied the tree builder's leaves on R17's placement, T5 left out the
spare flops and T6, which stopped after the clock tree, placed the spares
movable. Their WNS is the flow's in the router's timer, with hold not
measured and the router's DRC kept for T4 alone. None of them was committed.
E8 is ECO round 1 on R17, with the sign-off command's slack check at 666.6
ps, B6 the B0 sign-off of E8, and M1 the B1 database, built from E8 by the
metal-only ECO and signed off with its own configuration (run record: spare
cells, the B1 metal-only ECO and release 1.4). Runs of the B1 database take
the prefix M, since B1 names a run of release 1.0 above.

C1 to M2 are release 1.5. C1 rebuilds release 1.3's commit on the
installed tools and C2 the current flow with the spare step off, and both
give R15's final DEF. X1 to X3 add the spare groups to C2's placed
database in three ways and stop after the clock tree, and K1 and D1 to D3
build R17's tree again under other bounds. R18 fixes the groups before
global placement, and R19 adds the spare flops' run at each chain's end and
is the release layout, signed off within ``make signoff``. E9 is ECO round
1 on R19 with the sign-off command's slack at 666.6 ps, B7 the B0 sign-off
of E9 and M2 the B1 database built from E9. The WNS of C1,
C2 and R18 is the flow's in the router's timer, with hold not measured.
None of the X, K and D runs nor R18 was committed (run record: clock tree
recovery and release 1.5).

R20 to M3 are release 1.6, on the RTL with the block format repair. R20
ran release 1.5's flow, and its tree builder took the way of small leaves.
X4 built the tree on R20's placement without the data paths and X5 on
R19's placement rebuilt from commit 329a385, and both stopped after the
clock tree. R21 keeps the smaller of the two builds and is the release
layout, signed off within ``make signoff``. E10 is ECO round 1 on R21 with
the sign-off command's slack at 666.6 ps, B8 the B0 sign-off of E10 and M3
the B1 database built from E10. R20's WNS is the flow's in the router's
timer, with hold not measured. Neither R20 nor the X runs was committed
(run record: block format repair and release 1.6).
