.. ===========================================================================
.. b0_start.rst
.. The routed A0 database timed at the B0 period
.. ===========================================================================

=============================================
Run record: A0 database at the B0 period
=============================================

1. Run
======

The routed A0 database of run R4 (commit 1b09b30) was timed with the
functional constraints at a core period of 666.6 ps, with its clock tree as
built and parasitics extracted from the layout, in both modes at SS, TT and
FF. Nothing in the layout was changed. The command was::

    make signoff-b0-start

which runs ``signoff run signoff/bvh_encoder_b0.toml --only slack`` on the
A0 DEF. Its ``period_ns`` figure reads 0.6666. The breakdown of section 3
comes from the start of ECO round 1 (``make eco-round1``), which times the
same database in the router's timer at SS and FF.

2. Sign-off figures
===================

The table gives the worst slack of each mode and corner from the sign-off
command. Setup fails at SS alone.

============== ============ ============ ============ ============
Mode, corner   Setup        Hold         Output setup Output hold
============== ============ ============ ============ ============
func, SS       -21.5 ps     29.7 ps      92.2 ps      98.3 ps
func, TT       78.9 ps      20.3 ps      163.4 ps     66.1 ps
func, FF       127.7 ps     9.6 ps       201.3 ps     46.0 ps
shift, SS      5.66 ns      29.7 ps      5.73 ns      98.3 ps
shift, TT      5.75 ns      20.3 ps      5.80 ns      66.1 ps
shift, FF      5.79 ns      9.6 ps       5.85 ns      46.0 ps
============== ============ ============ ============ ============

At SS, 110 of 61,210 endpoints miss setup, by 576.2 ps in all. The worst
path runs from the bus stage ahead of lane 0 into the surface-area key of
lane 0's ingress:

.. code-block:: text

   fail setup/func/SS: -0.02152 ns (at least 0),
     u_in_dist.gen_stage[1].u_stage.out_data[87]$_DFF_P_/QN to
     gen_lane[0].u_lane.u_ingress.u_area_0.gap_amount[13]$_DFF_P_/D;
     110 of 61210 endpoints miss, by 0.5762 ns in all

Hold at FF is 9.6 ps, on a staging FIFO write-data register into its SRAM,
the same path as in A0, since hold does not depend on the period.

3. Failing endpoints by unit and path class
===========================================

The router's timer reads the database about 4.7 ps worse than the sign-off
command at SS (-26.2 ps against -21.5 ps), so it counts 173 failing
endpoints and 1,217.7 ps of TNS. The table below gives its failing setup
endpoints by unit, from ``build/bvh_encoder_b0/round1/round.rpt``.

============================== ========== ============ ============
Unit                           Endpoints  Worst (ps)   TNS (ps)
============================== ========== ============ ============
lane 0 ingress, area key 0     27         -21.4        -186.6
lane 0 ingress, area key 1     38         -20.0        -240.9
lane 0 box quantizer           19         -19.1        -226.6
lane 0 leaf unit, vertex scan  17         -16.9        -142.1
lane 1 ingress, area key 0     26         -26.2        -190.3
lane 1 ingress, area key 1     27         -16.0        -158.2
lane 1 box quantizer           7          -5.0         -17.0
lane 1 leaf unit               2          -15.5        -17.3
lane 1 leaf unit, vertex scan  3          -3.4         -7.7
lane 1 egress                  3          -3.5         -6.1
input distributor              1          -5.4         -5.4
output arbiter                 3          -7.4         -19.5
============================== ========== ============ ============

By path class, 170 endpoints are register to register (worst -26.2 ps,
-1,198.2 ps of TNS) and 3 are inputs (``l2_ready`` into the arbiter's tail
registers, worst -7.4 ps). No output, macro or clock gate path fails.
Hold does not fail anywhere. The worst FF hold in the router's timer is
11.4 ps.

Two thirds of the failing endpoints are in the surface-area key
(``box_area``) of both lanes, whose worst paths run through carry chains of
full adders (``FAx1``) from the bus stage. The box quantizer's exponent
stage and the vertex scan follow. The misses are small against paths of
about 500 ps of logic, so each path needs about 5% more speed.

4. Round plan
=============

A round may change or move 4% of the 118,000 placed cells (4,720, counted
as sign-off counts them), add 1% of the 19,372.9 um2 of cell area
(193.7 um2), and keep SLVT at 28% of the cells (A0 holds 7,440, 6.3%).
The plan that follows from the figures above is:

1. Swap LVT cells to SLVT on the worst path of each failing endpoint,
   worst endpoint first and slowest stage first, to 5 ps of setup slack in
   the router's timer. A swap keeps the footprint and the wires, so it
   needs no legalization and no routing.
2. Check every change against hold at FF, where A0 has under 10 ps, and
   take back any change that leaves a path through the cell under 10 ps
   and worse than it was.
3. Where swaps are not enough, size cells up, then buffer nets of 40 um or
   more that carry at least 8 ps of wire delay. Both move or add cells, so
   those are legalized with every other cell locked and the clock tree
   fixed, and only their nets are routed again.

About 170 endpoints with paths of some 20 cells each suggest a few hundred
swaps, well inside one round's limits.
