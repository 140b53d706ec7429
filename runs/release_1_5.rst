.. ===========================================================================
.. release_1_5.rst
.. Clock tree recovery, B0 and B1 again, and sign-off of release 1.5
.. ===========================================================================

=====================================================================
Run record: clock tree recovery and release 1.5
=====================================================================

1. Scope
========

Release 1.5 keeps the RTL function, ports, pins, outline, constraints,
limits and margins of release 1.4, and the spare groups' count, kinds,
density and fixed status. It traces the growth of the ``core_clk`` tree
from R15 to R17 to its cause, recovers the clock power, and builds B0 and
B1 again on the new A0. Every flow run used eight threads unless the table
says otherwise. The table names the runs of this record.

====== ========= ============================================================
Run    Commit    What it is
====== ========= ============================================================
C1     c078363   release 1.3's commit rebuilt on the installed tools, the
                 first control
C2     none      bbb0658 with the spare step of placement off, the second
                 control
X1     none      C2's placed database with the 193 groups added as R17 adds
                 them, legalized, then the clock tree stage
X2     none      as X1 with the spares unconnected and free of dont_touch
X3     none      as X1 without the spare flops
K1     none      R17's placed database, clock tree with a 40 ps skew bound
D1     none      R17's placed database, clock tree with sink clusters of at
                 most 16 um
D2     none      as D1 with 20 um
D3     none      as D1 with 25 um
R18    none      bbb0658 with the groups placed before global placement,
                 the first attempt, clock tree stage at four threads
R19    1a268a3   R18 with each chain's spare flops in one run at its end,
                 the A0 layout of release 1.5
E9     98c1377   B0 ECO round 1 on R19
B7     98c1377   B0 sign-off of E9
M2     98c1377   the B1 metal-only ECO on E9, the B1 database
====== ========= ============================================================

The X, K and D runs stopped after the clock tree stage, and none of them
nor R18 was committed. C2 and X1 to X3 used the clock tree stage of
bbb0658, and K1 and D1 to D3 that of 38dc086, which is the same script.

2. Controls
===========

C1 and C2 both reached a final DEF equal to R15's byte for byte, apart
from the line that names the tool. The installed tools therefore build
release 1.3 as they did, and with the spare step off the current flow
builds release 1.3's layout. The spare step is the only cause of the larger
tree.

3. Leaf comparison
==================

``make clock-leaves`` writes one line for each leaf net of ``core_clk``
from the clock tree stage's database. A line gives the leaf's sinks,
whether a clock gate lies above it, its tile, its distances to the nearest
SRAM, signal pin and spare flop, the cell area over the row area in the
10 um square around its driver, and the worst slew at its sinks on
placement parasitics at SS. ``flow/compare_leaves.py`` sets several tables
side by side, and counts a leaf as eased when its slew is more than 0.5 ps
over the builder's aim of 32.6 ps. The table compares C1, R17 and R19 by
class of leaf, each as leaves, sinks a leaf and share eased.

========================= ================== ================== ==================
Leaves                    C1                 R17                R19
========================= ================== ================== ==================
All                       1,656, 18.4, 30%   2,748, 11.2, 0%    1,890, 16.2, 34%
Tile control              242, 18.3, 24%     399, 11.2, 0%      273, 16.1, 41%
Tile lane0                603, 18.3, 25%     1,085, 10.2, 0%    623, 17.9, 30%
Tile lane1                540, 19.4, 33%     841, 12.5, 0%      686, 15.4, 39%
Tile out                  271, 16.7, 39%     423, 10.9, 0%      308, 15.0, 26%
Gated                     1,588, 18.2, 28%   2,575, 11.2, 0%    1,766, 16.4, 36%
Ungated                   68, 22.7, 76%      173, 10.0, 0%      124, 14.0, 4%
SRAM within 10 um         443, 16.1, 33%     723, 10.3, 0%      493, 14.6, 26%
Signal pin within 10 um   77, 23.7, 47%      126, 11.7, 0%      76, 23.4, 46%
Spare flop within 10 um   none               2,485, 11.2, 0%    1,708, 16.4, 35%
Row use under 0.5         220, 18.2, 34%     352, 11.2, 0%      343, 15.2, 39%
Row use 0.5 to 0.6        652, 18.2, 31%     907, 11.2, 0%      596, 15.9, 36%
Row use 0.6 to 0.7        765, 18.7, 28%     1,400, 11.1, 0%    902, 16.8, 32%
Row use 0.7 and over      19, 18.1, 32%      89, 11.2, 0%       49, 16.9, 29%
========================= ================== ================== ==================

R17's extra leaves lie in every class alike. Its leaves are smaller in
every tile, gated and ungated, near SRAMs and pins or not, and at every row
use, and not one of them is eased, where C1 eases 24 to 39% of each class.
The median slew at a leaf's sinks is 24.9 ps in R17 and 31.1 ps in C1, and
the median span of a leaf's sinks 10.8 um against 17.7 um. The tree
builder thus chose one way of building for the whole tree, not leaf by
leaf. It states that it aims at 32.6 ps where the rows have room and eases
the aim where they lack it, and prints the same line in every run, so its
room test itself is not visible.

The X runs hold the register placement fixed. The table gives the tree
buffers that the clock tree stage reported and the largest slew at a
register.

====== ============== ================== ============================
Run    Tree buffers   Largest slew       Leaves eased
====== ============== ================== ============================
C2     2,239          39.8 ps            30%
X1     2,592          39.7 ps            20%
X2     3,235          32.9 ps            not tabled
X3     3,494          32.8 ps            0%
====== ============== ================== ============================

On one placement, the same cells added after placement, connected or not,
with or without the flops, move the builder between its two ways of
building, and X2's database was not kept for a leaf table. Which fixed
cells flip it is not predictable from the leaf classes above. The growth is
therefore a response of the builder to the spare groups dropped onto a
finished placement, which legalization then had to clear around, and not a
local shortage of room at the leaves.

The builder's own bounds do not restore the tree on R17's placement. With
the skew bound at 40 ps (K1) the tree took 2,723 buffers with 41.6 ps of
skew. Clusters held to 16, 20 and 25 um (D1 to D3) took 4,326, 4,829 and
4,485. Release 1.4's trials T2 to T6 had already varied the cluster size,
the slew aim and the spares. None was taken further.

4. Attempts on A0
=================

R18 places the 193 groups fixed before the first global placement, at the
same lattice points, so that placement flows around them. Its clock tree
stage reported 2,352 buffers, 2,047 leaf buffers and a largest slew of 40.5
ps at a register, which is the builder's eased way of building, and a
second run of the stage gave the same tree. R19 adds the chain order of
section 5, which follows the tree and leaves it as it is. R19 was first
built with its placement stage at four threads and the later stages at
eight, and the build of commit 1a268a3 at eight threads
throughout gave the same final DEF byte for byte.

The table compares R19 with R15 and R17. Power, leakage, slack, skew, slew
and IR drop are the sign-off command's, from the whole runs of the three
releases, R19's within ``make signoff SIGNOFF_RECORD=--record`` on a clean
clone of commit 98c1377. Tree buffers, leaf nets and sinks a leaf are
counted on the routed database through the buffers and gates of the tree,
and the hold buffers by ``make hold-buffers``.

================================ ============= ============= =============
Figure                           R15           R17           R19
================================ ============= ============= =============
Tree buffers of ``core_clk``     2,263         3,769         2,376
Leaf nets                        1,668         2,760         1,902
Sinks a leaf                     18.3          11.1          16.1
Clock power, workload            16.53 mW      19.51 mW      16.69 mW
Power, workload at 1.44 GHz      100.5 mW      103.7 mW      100.8 mW
Leakage                          0.294 mW      0.288 mW      0.249 mW
Skew of ``core_clk``             41.6 ps       32.2 ps       35.8 ps
Port register spread             17.1 ps       14.1 ps       11.4 ps
Clock slew at a register, TT     35.9 ps       31.1 ps       39.3 ps
Setup, func, SS, TT and FF       18.9, 107.7   16.8, 112.1   16.3, 100.4
                                 and 149.3 ps  and 151.2 ps  and 143.6 ps
Hold at FF, func and shift       12.7 ps       12.6 ps       13.4 ps
Placed cells                     126,439       131,943       129,771
Placed cells without spares      126,439       129,048       126,876
Cell area                        20,487.8 um2  21,005.2 um2  20,780.9 um2
Cell area without spares         20,487.8 um2  20,749.1 um2  20,524.8 um2
Static IR drop, VDD and VSS      1.41%         1.47% and     1.56% and
                                               1.43%         1.30%
================================ ============= ============= =============

R19's clock power is 16.69 mW, under the aim of 16.9 mW (R15's 16.53 mW
and about 2% for the spare flops), and 2.82 mW under R17's. The workload
power falls by 2.9 mW to 100.8 mW, 0.3 mW above R15. The port register
spread of 11.4 ps and the clock slew of 39.3 ps lie within their limits of
34.7 ps and 60 ps. The clock slew is back near R15's, since a third of the
leaves are eased again. The sign-off skew of 35.8 ps has no limit of its
own and lies between R17's and R15's. The first attempt met the
aim, so no further attempt was made.

5. Scan-link hold buffers
=========================

In R17 each spare flop sat in its chain where the stitch by location put
it, on a leaf of an ungated branch between flops on gated leaves, and
their links took 205 hold buffers, 76 ahead of their scan inputs and 129
behind their outputs, counted by walking the hold buffers from each spare
flop's SI and QN pins. The clock tree stage now takes each chain's spare
flops out of its order and puts them in one run ahead of the chain's last
flop, from the latest clock arrival at FF to the earliest, so that each
link within the run is safe by its order and only the links into and out
of the run cross between gated and ungated leaves. The chains keep their
flops, 2,044 or 2,045 each in chains 0 to 14. The table gives the hold
buffers by class, each as count and area, from ``make hold-buffers``.

========================== ================ ================ ================
Class                      R15              R17              R19
========================== ================ ================ ================
Scan link                  1,888, 116.1 um2 2,776, 172.8 um2 1,819, 114.0 um2
Behind ``bu_data``         762, 60.7 um2    557, 45.1 um2    697, 56.0 um2
Into SRAM inputs           30, 1.7 um2      0, 0.0 um2       0, 0.0 um2
Buffer or inverter into D  1,701, 104.5 um2 1,969, 119.7 um2 1,856, 115.2 um2
One OAI22 into D           130, 7.6 um2     177, 10.3 um2    187, 11.1 um2
Flop into logic            18, 1.1 um2      44, 2.6 um2      35, 2.1 um2
Other                      860, 51.5 um2    980, 60.3 um2    1,097, 66.4 um2
Total                      5,389, 343.3 um2 6,503, 410.9 um2 5,691, 364.8 um2
========================== ================ ================ ================

R19 has 1,819 scan-link buffers against the aim of 1,888, 36 of them at the
spare flops, 22 ahead and 14 behind. R18, with the groups placed as in R19
and the spare flops still where the stitch put them, had 1,916, so the
chain order saved 97. The total falls by 812 from R17 and stays 302 above
R15, mostly in the other class and in buffers into D pins.

6. B0 on the new A0
===================

Round 1 ran again on R19 as E9, within its limits. The table compares it
with E8 and B6 of release 1.4. The round's own figures are from its
report, and slack, power and IR drop are the sign-off command's.

================================ ================== ==================
Figure                           E8 and B6          E9 and B7
================================ ================== ==================
Cells changed or moved           414, 0.31%         409, 0.32%
Cell area added                  1.1 um2, 0.005%    0.7 um2, 0.003%
SLVT share                       12.6%              9.3%
Setup, func, SS, TT and FF       11.4, 100.1 and    11.0, 91.2 and
                                 137.9 ps           132.6 ps
Hold at FF, func and shift       13.1 ps            13.3 ps
Power, workload at 1.5 GHz       106.6 mW           103.5 mW
Clock power                      20.3 mW            17.4 mW
Static IR drop, VDD              1.52%              1.63%
================================ ================== ==================

The round began at -14.6 ps at SS with 95 failing endpoints at 666.6 ps,
swapped 395 cells to SLVT, resized 11 and moved 3, and ended at 9.8 ps in
the router's timer, with 0 router violations. It changed no spare. B7 gave
SIGNOFF PASS with 29 checks passed, and the round's own checks, its fault
case, the routed-layout gate and the equivalence proof passed after it. B0's
workload power falls by 3.1 mW from B6 and its clock power by 2.9 mW, as
A0's do from R17.

7. B1 on the new B0
===================

The B1 ECO ran on E9 as M2, with the script of release 1.4 and one change.
On E9 the layout held the node count's reset-or-clear term only in inverted
form, and the script stopped. A spare inverter beside the OA21 now makes the
term, as the script already did where it found an event or an increment only
inverted. The table compares M2 with M1.

================================ ================== ==================
Figure                           M1                 M2
================================ ================== ==================
Spares used                      11                 12
OA21, inverters, AO21, NOR2      4, 3, 3, 1         4, 4, 3, 1
Distance to the logic served     0.3 to 26.0 um     0.3 to 26.0 um
Nets routed again                46                 46
Router violations                0                  0
Instances changed                0                  0
Setup, func, SS, TT and FF       11.4, 98.2 and     11.3, 92.5 and
                                 137.9 ps           132.7 ps
Hold at FF, func and shift       13.1 ps            13.3 ps
================================ ================== ==================

The equivalence checker proved M2's netlist equal to the patched RTL, and
the layout check found the 12 spares on their masters and places with the
other 2,883 untouched.

8. Items from the review of release 1.4
=======================================

8.1 RTL assertions
------------------

From a random start state the assertions of ``out_arb``, ``stage_fifo``,
``leaf_comp``, ``vertex_scan``, ``in_dist`` and ``leaf_pack`` fired at the
first ``core_clk`` edge, in 11 of 20 starts of the bench test
``malformed`` on release 1.4's RTL, while the bench printed its pass line.
Each of these modules now holds its checks off until it has seen the core
reset at a clock edge, through a two-state flag that starts at 0 and that
only the checks read. ``clock_gate``'s assertion is checked only during
reset and is unchanged. Synthesis gives the same netlist byte for byte for
A0 and for B1, and the equivalence checker proved the unchanged A0
netlist equal to the new RTL. After the change 200 runs, 20 starts of each
of the bench's 10 tests, ended with exit 0 and no assertion.

``make assertion-hold`` runs ``malformed`` and ``leaf_split`` from three
random starts and needs exit 0, and failed on all 6 runs with release
1.4's RTL. ``make assertion-fault`` inverts the leaf packer's offset check
on a copy of the RTL, and passes only if the run exits non-zero with that
check's message while the bench prints its pass line. It did, with 5,583
failures of the check, and it fails itself when the flag is held at 0. The
README says which runs evaluate the assertions.

8.2 Clearing cases of B1
------------------------

The bench run ``read_clear`` now times each counter's event from the ports
so that it is counted 6 cycles before to 5 cycles after the clearing edge,
with a read and a write at each offset, and it checks at the ports that
each event happened in its planned cycle. It also places an
``ERROR_COUNT`` increment of one from the input, one from a lane and two
from both at the clearing edge. It counts every case met and fails if any
is short. On B1's RTL it met 12 of 12 offsets for each of the five
counters and 3 of 3 increment cases, at seed 7 and at A0's period too, in
93,398 cycles against 211,872 before. On A0's RTL it fails as before, on
the sum of reads. A copy that skips one offset of ``BLOCK_COUNT``, one
without the case of two, and an RTL copy that loses the clearing cycle's
block event each failed the run.

An increment of three cannot occur with two lanes. ``csr`` adds the input's
error, at most 1, and one drop from each lane, and the last beats of two
treelets leave the distributor at least two cycles apart while lane 1
reads the bus one stage after lane 0, so the lanes' drops are at least a
cycle apart. This rests on that reading of the RTL and was not proved. The
specification (section 17.2) and the interface (sections 4.3 and 4.4) now
say at most two. The interface's new section 4.4 gives every outcome of a
read cut by a reset, with what the counter holds after it.

8.3 Other items
---------------

``gate-idle-mutant-4`` applies the fourth survivor, lane 1's collapse busy
held at 0 but for its read and node terms, to lane 1 alone, and the gate
check fails on it with the collapse busy error alone, so the check needed
no change. The B1 ECO script cites the specification, section 17.2, and six
loose references to the plan in the README, the specification and older
run records now name the specification or the design review. The
equivalence proof takes each configuration's synthesis folder and RTL list
as arguments, and the proofs of A0, B0 round 1, B1's synthesis and B1's
netlist passed with them.

9. Sign-off
===========

``make signoff SIGNOFF_RECORD=--record`` ran once, as one command, at six
jobs from a clean clone of commit 98c1377. It rebuilt A0, B0 and B1 from
the RTL and signed them off one after the other. The table gives each
result.

======== ========= ================================================ ==========
Run      Database  Sign-off command                                 Own checks
======== ========= ================================================ ==========
R19      A0        SIGNOFF PASS, 28 passed, record of 23 figures    all passed
B7       B0, E9    SIGNOFF PASS, 29 passed, record of 24 figures    all passed
M2       B1        SIGNOFF PASS, 29 passed, record of 22 figures    all passed
======== ========= ================================================ ==========

The sign-off command's verdict lines of the three runs read as follows.

::

    SIGNOFF PASS bvh_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bvh_encoder_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bvh_encoder_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run took 49 to 52 minutes at six jobs, and its mutant check ended last,
at about 50 minutes. A0's mutant run again caught 28 of 30 mutants and 18 of
20 control mutants, with the same four survivors as in release 1.4. The
commits after 98c1377 hold the RTL assertions, which synthesis drops, B1's
bench and documents. The sign-off command's bench check on commit 92d1d3b
passed 15 of 15 items for A0 and 16 of 16 for B1, with every bench figure
equal to the record's.

``--release`` ran on A0 and then on B0 from the same clone, pulled to
commit 21c9648, whose code is the final one. A0's run gave SIGNOFF PASS
with 29 checks passed, among them the record check with 25 of 25 items
within 2% of ``runs/signoff.csv``, and its mutant check on the final RTL
left the same four survivors. B0's run on E9 gave SIGNOFF PASS with 30
checks passed, the record check with 26 of 26 items among them, and the
round's own checks passed after it. B1's
``--release`` was not run, for want of time for a third run of about 50
minutes.

::

    SIGNOFF PASS bvh_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bvh_encoder_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

10. Open items
==============

- ``--release`` on B1 was not run. A0 and B0 passed it.
- ``make signoff`` ran whole once, with ``--record``, on commit 98c1377.
  It was not run again on the final commit, whose changes after 98c1377
  are the RTL assertions, B1's bench and documents.
- An ``ERROR_COUNT`` increment of three in a clearing cycle is not met by
  the bench, since by the reading of section 8.2 it cannot occur with two
  lanes. No proof covers that reading.
- The tree builder's choice between its two ways of building stays
  sensitive to fixed cells that placement did not see. The cause is found
  at the step that placed them, not inside the builder.
- R19's hold buffers stay 302 above R15's, mostly in the other class and
  in buffers into D pins, and were not traced.
- The SRAMs are clocked 65 to 94 ps early at SS in R19 against an aim of
  100 ps, and every SRAM path meets its timing.
- A module's reset flag arms on any reset high at an edge, also a random
  pulse in the first edges while the reset synchronizers flush. None of
  the 200 runs from random starts fired an assertion.
- In ``read_clear`` the two error increments of one cycle are shown by the
  search for the clearing edge and by each value's step, not seen together
  at the ports. A register-port reset that leaves a counter untouched is
  still not reached, 0 of 80 cut reads.
