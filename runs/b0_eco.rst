.. ===========================================================================
.. b0_eco.rst
.. B0 timing ECO rounds on the routed A0 database
.. ===========================================================================

==================================
Run record: B0 timing ECO
==================================

1. Runs
=======

Each run is round 1 of the ECO (``make eco-round1``) on the routed A0
database of run R4, with the functional constraints at a core period of
666.6 ps and the clock tree as built. The round reads the database,
extracts parasitics, fixes and holds the 2,782 cells of the clock trees,
and then works through the failing setup endpoints worst first. On the
worst path of each it swaps LVT cells to SLVT, slowest stage first, then
tries larger sizes, then (from E3) larger sizes for cells that drive slow
edges on paths near the margin, and last buffers on long nets. Every change is kept only if
it gains setup slack at the endpoint and leaves hold at FF through the cell
at 10 ps or no worse than before, and only while the round's limits allow
it. Legalization, routing of the touched nets, fill and the router's check
follow. The whole round takes about 30 s on four threads, and the GDS
merge 19 s.

========= ========= ======================================================
Run       Commit    Round
========= ========= ======================================================
E0        e8cc059   none: the A0 database timed at 666.6 ps
                    (``runs/b0_start.rst``)
E1        133c786   round 1, setup repaired to 5 ps in the router's timer
E2        770351d   round 1, setup repaired to 10 ps in the router's timer
E3        27bb912   E2, with larger sizes for cells that drive slow edges
                    on paths within 10 ps of the margin
========= ========= ======================================================

The sign-off figures come from ``make signoff-b0-slack``, which runs
``signoff run signoff/bvh_encoder_b0.toml --only slack,electrical,clocks``
on the round's DEF with ``-j 4``. It took about 58 minutes, 46 of them in
the clock check. For E2 it was stopped in the clock check, after slack and
electrical had passed, since E3 replaced E2.

2. Before and after
===================

The table gives round 1 before (E0) and after each run. Setup is at SS and
hold at FF, both in the functional mode, as the sign-off command reads
them. Failing endpoints are those that miss setup at SS.

============================= ========== ========== ========== ==========
Figure                        E0 (start) E1         E2         E3
============================= ========== ========== ========== ==========
Setup WNS at SS               -21.5 ps   1.7 ps     3.1 ps     8.2 ps
Setup TNS at SS               -576.2 ps  0          0          0
Failing endpoints             110        0          0          0
Hold at FF                    9.6 ps     9.6 ps     9.6 ps     9.6 ps
Cells swapped to SLVT                    258        451        450
Cells resized                            0          2          16
Cells moved                              0          0          9
Cells added                              0          0          0
Counted share of 118,000                 0.22%      0.38%      0.40%
Cell area added                          0.0 um2    0.1 um2    1.5 um2
SLVT share                    6.31%      6.52%      6.69%      6.69%
============================= ========== ========== ========== ==========

The counted share adds the cells with a new master to the cells moved, as
sign-off's frozen figures count them, so a resized cell that moved counts
twice.

The limits of a round are 4% of the placed cells changed or moved, 1% of
the cell area added (193.7 um2) and 28% SLVT, so round 1 used a tenth of
its change budget and under 1% of its area. No change was refused for
hold, no cap was reached and the router ended with no violation. The
router's own timer read -26.2 ps and 1,217.7 ps of TNS at the start, and
after E3 8.8 ps of setup at SS and 11.5 ps of hold at FF. The SS setup and
FF hold rows above are the sign-off command's.

The round's report gives its changes against the limits. The lines below
are E3's, from ``build/bvh_encoder_b0/round1/round.rpt``.

.. code-block:: text

   Round 1 changes against the limits
     placed cells at the start    118000
     cells swapped to SLVT        450
     cells resized                16
     cells added                  0
     cells removed                0
     cells moved                  9
     cells changed or moved       466
     counted as sign-off counts   475, 0.40% (limit 4%)
     cell area at the start       19372.9 um2
     cell area added              1.5 um2, 0.008% (limit 1%)
     SLVT share                   7891 of 118000 cells, 6.69% (cap 28%)
     changes refused for hold     0
     caps reached                 none
     router violations            0

3. From E1 to E3
================

E1 repaired setup to 5 ps in the router's timer, which read the start
4.7 ps worse than the sign-off command, and so was expected to leave about
10 ps at sign-off. It took 258 swaps, and sign-off passed every slack item
with 1.7 ps at SS, on a path that the round had not touched:

.. code-block:: text

   pass setup/func/SS 0.001687 ns (at least 0),
     gen_lane[1].u_lane.u_leaf_comp.u_vertex_scan.step_delta[51]$_DFFE_PP_/QN to
     gen_lane[1].u_lane.u_leaf_comp.u_vertex_scan.prefix_count[2][3]$_SDFFE_PP0P_/D

The router's timer gave that endpoint 6.1 ps, through another start
register (``step_delta[41]``), with 33.0 ps of clock reconvergence credit
where sign-off gave its own path 27.6 ps. The two timers therefore differ
by about 5 ps on one path, in either direction, so E2 repaired to 10 ps.
It took 451 swaps and sized two cells up in place, and sign-off read only
3.1 ps at SS, again on a path that the round had left alone:

.. code-block:: text

   0.0031 slack (MET)
     gen_lane[1].u_lane.u_leaf_comp.tag_valid[2]$_SDFF_PP0_ to
     gen_lane[1].u_lane.u_leaf_comp.u_vertex_scan.step_delta[36]$_DFFE_PP_/D

Its last two stages are inverters of size 1 that drive long nets of 15.2
and 12.7 fF, with slews of 167 and 138 ps at SS. There sign-off read 71.3
and 91.7 ps where the router's timer read 71.6 and 86.3 ps, and 8.0 ps
against 6.4 ps on the wire into the register, so the router's timer was
6.6 ps faster on those stages alone and gave the endpoint 10.1 ps. The
disagreement is largest on slow edges, and a larger margin alone would
spend swaps on paths that do not need them. E3 therefore keeps E2's moves
and then sizes up each cell whose output slew is over 100 ps on the worst
path of every endpoint within 10 ps of the margin, with the same checks on
setup gain and FF hold. That sized 14 more cells, among them the second
inverter above (now ``INVx6``), moved nine of them in legalization and
routed 43 nets again. Sign-off reads 8.2 ps at SS, now on the input path
from ``l2_ready`` into the arbiter's head registers, whose outside budget
is half the period, and 9.6 ps of hold at FF, on the same staging FIFO
path as A0. E3 closes B0 in one round.

The table gives E3's sign-off figures in each mode and corner. Every item
of the slack (36), electrical (13) and clock (16) checks passed.

============== ============ ============
Mode, corner   Setup        Hold
============== ============ ============
func, SS       8.2 ps       29.7 ps
func, TT       91.0 ps      20.3 ps
func, FF       132.0 ps     9.6 ps
shift, SS      5.67 ns      29.7 ps
shift, TT      5.76 ns      20.3 ps
shift, FF      5.80 ns      9.6 ps
============== ============ ============

The port registers lie within 16.3 ps of the mean clock arrival at SS,
against the bar of 33.3 ps (5% of 666.6 ps), and the clock slew at the
registers is 29.2 ps at TT, as in A0, since the tree did not change. The
command's last lines were:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 707 s
   PASS  slack        36 of 36 items passed, 710 s
   PASS  clocks       16 of 16 items passed, 2498 s
   figures: period_ns=0.6666 setup_slack_ns=0.008208 hold_slack_ns=0.009617

4. Checks of E3
===============

The project's own checks ran on E3 with ``make -k check-round1
check-round1-fault check-round1-route equiv-round1``. The table gives the
result of each. E2 passed the same checks.

======================= ========================================================
Check                   Result
======================= ========================================================
Floorplan, scan, SLVT   every item passed, SLVT 6.7% of 118,000 cells against
                        the cap of 28%, A0's aim of 20% not applied
Round limits            475 of 118,000 counted, 0.40% against 4%; 1.5 um2
                        added to 19,372.9 um2, 0.008% against 1%
Fault case              a copy with every twentieth cell moved one site, every
                        third LVT cell swapped to SLVT and every fortieth cell
                        copied failed ``slvt_share`` (37.0%), ``changed_share``
                        (38.02%) and ``area_growth`` (2.437%), as it must
Routed-layout gate      every item passed in both modes at 666.6 ps, setup
                        8.8 ps at SS, hold 11.5 ps at FF, no router violation,
                        no open
Equivalence             the round's netlist equals the RTL with ``scan_en``
                        held at 0
======================= ========================================================

Three more partial sign-off runs were made on E3. ``--only
frozen,placement,goals`` passed the frozen table (ports, logic, clock tree,
pins, pin order and outline unchanged since the A0 DEF), placement, and
the goals on the changed share (0.0040 against 0.04) and the area growth
(1.00008 against 1.01). It counted 466 cells with a new master and 9 moved, none added or
removed, as the round's own report does, and 1,101 nets with
changed wires, more than the 43 nets that the round routed again, since
the router also mends their neighbours. The goals on the period and the
lane rate had no figure in that run, since slack and bench were not run,
and stood as errors there. ``--only power`` ran the workload with
``core_clk`` at 0.666 ns against the 0.6666 ns that the functional mode
signs off, and gave 97.8 mW (95.2 mW for A0 at 1.44 GHz). It reads the
B0 design description that make writes, whose ``core_clk`` period is
0.6666 ns. With the A0 description the workload would run at 0.6944 ns,
as the A0 power run states. ``--only design`` passed its 14 items on that
description. The slack run's ``period_ns`` figure reads 0.6666.

5. What was not run
===================

The whole B0 sign-off run (``make signoff-b0``) was not made, so DRC, LVS,
IR drop, the bench and gate-level simulation, equivalence and the RTL
check, crossings, the SDC, constraint and exception checks, and the goal on
``period_ns`` in the same run as the other goals have not judged B0. The
A0 configuration now includes the parts that it shares with B0 from
``signoff/bvh_encoder.common.toml``. It passes ``signoff validate`` and the
lock check, but it was not run whole again.

The buffering move has never kept a buffer. In a trial round on R4 with
buffers as the only move, the four long nets that qualified all lost slack
with one, so each was taken back, and the routing of a kept buffer's nets
is untried. A trial with sizes as the only move left 13 endpoints failing
after routing, at worst -8.1 ps, so swaps come first. No second round was
needed, so a round on a round's database has not run.
