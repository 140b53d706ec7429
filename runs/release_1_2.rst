.. ===========================================================================
.. release_1_2.rst
.. Closure and sign-off of release 1.2
.. ===========================================================================

===============================================
Run record: closure and sign-off of release 1.2
===============================================

1. Scope
========

Release 1.2 keeps the RTL, ports, function and outline of release 1.1. It
synthesizes with the instance paths kept in the cell names, tries to hold
every unit in its tile by placement regions, and closes A0 and B0 again.
This record gives the layouts, the sign-off runs and the figures that the
review of release 1.1 asked for. The floorplan attempts and run R7, which
held every unit in its tile, are in the run record of the route overflow,
sections 5 to 7. Every layout ran at eight threads and every ECO round at
four.

The table names the runs of this record.

====== ========= ============================================================
Run    Commit    What it is
====== ========= ============================================================
R7     cf88f23   A0 layout with the tile regions, not released
R8     0865f6a   A0 layout of release 1.2, release 1.1's floorplan
E5     0865f6a   B0 ECO round 1 on R8
B3     0865f6a   B0 sign-off of E5, within ``make signoff``
====== ========= ============================================================

2. Synthesis with instance paths
================================

Synthesis keeps every module's instance path in its cells' names while it
optimizes across the borders, and writes the netlist flat (tools README,
section 3). The table compares it with release 1.1's flat names on the same
RTL, each placed by release 1.1's flow.

============================== ================ ================
Figure                         Flat names       Instance paths
============================== ================ ================
Synthesized cells              108,085          110,406
Synthesized cell area          16,784 um2       16,964 um2
Placed cells                   116,593          118,488
Setup at placement, SS         met              met
SLVT at placement              9.3%             9.1%
============================== ================ ================

The equivalence proof of sign-off and of ``make equiv`` covers the new
netlist, and sign-off's size, design, structure and rtl checks read it as
written.

3. A0 closure
=============

R8 is release 1.1's floorplan with the new netlist. Its route stage weighs
no net by slack in the first global route, which leaves one edge one track
over the reserve against five in R6 (run record of the route overflow,
section 7), and repair on the extracted wires keeps 10 ps of setup in hand
for B0, since the rounds may not resize registers. Without the margin,
R7's round had left B0 at -24.1 ps, and with it at -7.5 ps. 

The sign-off run judged R8 in both modes at SS, TT and FF. It is closed
at 694.4 ps by class as follows.

- Setup in func is met by 10.9 ps at SS, the 10 ps margin of routing's
  repair, and the ten worst paths are port paths from ``l2_ready`` (below).
  Shift has over 5.6 ns at every corner.
- Hold is met by 8.8 ps at FF in both modes, where routing's repair aims
  at 10 ps. The worst path ends at a lane 0 SRAM input, which section 4
  explains.
- SLVT is 9.3% of the cells against the A0 aim of 20%, since the setup
  margin swapped more cells than R6's closure.
- The port registers lie within 16.6 ps of the mean clock arrival at SS,
  against 34.7 ps, and the clock slew at the registers is 26.8 ps at TT,
  against 60 ps.
- The static IR drop is 1.42% on VDD and 1.37% on VSS, against 2%.

The table compares R8 with R6. R6's figures are those of the run record of
the single-scan leaf unit, section 4, but for its first route, which was
rebuilt from commit 770ca20. R8's are those of the sign-off run in
``make signoff`` and of ``make run-figures`` on its parasitics, which
counts each tile's cells and SRAMs by their centres. The first route of R6
was repeated alone on its clock tree database to name its edges, and the
report put them at (168.15, 140.79) and (172.71, 140.79) um, by the notch's
inner corner. R8's one edge is at (244.53, 64.41) um, 8 tracks of M6 over
lane 1's treelet column with 9 used.

============================== ======================== ========================
Figure                         R6                       R8
============================== ======================== ========================
Setup slack, func              8.1, 99.2 and 145.8 ps   10.9, 94.5 and 137.0 ps
                               at SS, TT and FF         at SS, TT and FF
Hold slack, func and shift     11.9 ps at FF            8.8 ps at FF
Port register spread           14.5 ps                  16.6 ps
Clock slew at a register, TT   29.6 ps                  26.8 ps
Mean ``core_clk`` arrival      434.9, 323.4 and 259.6   456.4, 338.9 and 271.5
                               ps at SS, TT and FF      ps at SS, TT and FF
Power, workload at 1.44 GHz    102.0 mW                 102.7 mW
Static IR drop                 VDD 1.72%, VSS 1.55%     VDD 1.42%, VSS 1.37%
Cells placed                   129,494                  133,892
Cell area                      20,873 um2               21,239 um2
SLVT                           5.6%                     9.3%
Utilization of the L           61.3%                    61.9%
Utilization of the tiles       not measured             lane 0 61.0%, control
                                                        45.6%, output 77.4%,
                                                        lane 1 60.9%
First global route             5 edges, 5 tracks, at    1 edge, 1 track, at
                               the notch's inner corner lane 1's treelet column
Coverage, mutants              100% and 100%, 93% and   100% and 100%, 93% and
                               90%                      90%
============================== ======================== ========================

The ten worst setup paths at SS in the flow's timer, on the sign-off
run's parasitics, all start at ``l2_ready``, whose outside budget is half
the period, and end at the output arbiter's ``head_data`` register, with
8.9 to 12.4 ps of slack. Each carries 52 to 83 ps of hold buffers, which
hold repair put on the port's early path, and 6 to 24 ps of wire. R6's ten
worst were mostly adder logic in the lanes' area keys, and one was an
``l2_ready`` path with 106 ps of hold buffers (run record of the
single-scan leaf unit, section 4). The worst hold path at FF, 8.9 ps, runs
from lane 0's input register ``beat_held[98]`` to the write data pin
``wd_in[98]`` of its treelet SRAM ``u_ram_0``, with 28.0 ps of wire,
against 11.8 ps for R6's into a triangle SRAM.

4. SRAM clock arrivals
======================

``make run-figures`` read R8's database with the sign-off run's
parasitics, one corner a session, and gives each SRAM's clock arrival
against the mean register arrival, taken midway between early and late.
The mean was 456.3 ps at SS and 271.6 ps at FF. The table gives the
arrivals in ps. Release 1.1 did not measure them by SRAM. Its integration
notes put the latest ``core_clk`` pin at TT and FF on a triangle buffer
SRAM and the staging FIFO's pins 16 to 22 ps after the mean at SS.

============================================== ========== ==========
SRAM                                           SS         FF
============================================== ========== ==========
Lane 0, ``u_treelet_buf.u_ram_0``              +17.2      +14.8
Lane 0, ``u_treelet_buf.u_ram_1``              +10.5      +7.6
Lane 0, ``u_tri_buf.u_ram_0``                  +6.6       +5.0
Lane 0, ``u_tri_buf.u_ram_1``                  +14.1      +10.1
Lane 0, ``u_tri_buf.u_ram_2``                  +4.5       +0.5
Lane 1, ``u_treelet_buf.u_ram_0``              -30.9      -19.0
Lane 1, ``u_treelet_buf.u_ram_1``              -35.7      -20.3
Lane 1, ``u_tri_buf.u_ram_0``                  -28.5      -15.5
Lane 1, ``u_tri_buf.u_ram_1``                  -28.8      -14.7
Lane 1, ``u_tri_buf.u_ram_2``                  -30.2      -16.3
Staging FIFO, ``u_ram_0``                      +14.8      +12.4
Staging FIFO, ``u_ram_1``                      -4.0       -1.5
============================================== ========== ==========

The specification (section 14) now states what the flow builds and what
these arrivals cost. Lane 1's SRAMs find early branches near their pins.
Lane 0's and one of the FIFO's do not, so their inputs need more hold
repair, and the SRAM class of the hold buffers grew from 2,229 in R6 to
2,814 in R8. The SRAM clock-pin slew was 29.1 ps at SS and 20.9 ps at TT.

5. Hold buffers by class
========================

``make hold-buffers`` follows each chain of hold buffers from its source to
its sinks and counts the buffers by the first class that fits. The table
gives R6, rebuilt from commit 770ca20, and R8.

========================== ================ ================
Class                      R6               R8
========================== ================ ================
Scan link                  2,453 (23.1%)    3,555 (29.9%)
Behind ``bu_data``         2,219 (20.9%)    2,058 (17.3%)
Into SRAM inputs           2,229 (21.0%)    2,814 (23.7%)
Buffer or inverter into D  1,850 (17.4%)    1,836 (15.5%)
One OAI22 into D           915 (8.6%)       172 (1.4%)
Flop into logic            159 (1.5%)       144 (1.2%)
Other                      799 (7.5%)       1,299 (10.9%)
Total                      10,624 (8.2% of  11,878 (8.9% of
                           129,494 cells)   133,892 cells)
========================== ================ ================

Most of R6's buffers behind ``bu_data`` sit between the input ports'
buffers and the input registers, and most of its SRAM class reaches the
SRAM through one inverter behind a register. The review's tracing had put
these under "buffer or inverter into D" and "flop into logic". The new
netlist shapes the input registers' next-state logic otherwise, so the
OAI22 class falls and AO32 sources rise among the others. Nothing was
reduced in this release.

6. B0
=====

Round 1 ran on R8 at 666.6 ps (run E5). Its report gives the port
reference after the round's own extraction: the register
``gen_lane[1].u_lane.u_ingress.delay_data[525]`` at 455.7 ps at SS, equal
to the mean register arrival of its timer, against a mean of 456.5 ps in
the sign-off run B3, 0.8 ps apart. The round took the worst setup slack at
SS from -15.5 ps over 147 endpoints to 9.8 ps in the router's timer. It
changed or moved 414 of 133,892 placed cells as sign-off counts them
(0.31% against 4%), 378 swaps to SLVT, 23 new sizes and 13 moves, added
1.6 um2 of cell area (0.007% against 1%) and left SLVT at 9.6% of the
cells (cap 28%). No change was refused for hold.

B3 judged E5 under the B0 configuration and gave SIGNOFF PASS with 29
checks passed. The table gives its figures.

============================== ============================================
Figure                         B3
============================== ============================================
Period of ``core_clk``         0.6666 ns (goal at most 0.6666)
Setup slack, func              11.2 ps at SS, 89.4 ps at TT, 127.8 ps at FF
Hold slack, func and shift     8.8 ps at FF
Mean ``core_clk`` arrival      456.5, 338.9 and 271.5 ps at SS, TT and FF
Port register spread           16.6 ps from the mean (bar 33.3 ps)
Clock slew at a register, TT   26.8 ps
Power, workload at 1.5 GHz     105.6 mW
Static IR drop                 VDD 1.47%, VSS 1.43% (bar 2%)
Changed or moved share         0.0031 (goal at most 0.04)
Cell area growth               1.00007 of the start (goal at most 1.01)
Lane rate, workload, unshared  0.2922 and 0.2775 beats per cycle per lane
============================== ============================================

7. One sign-off command
=======================

``make signoff SIGNOFF_RECORD=--record`` ran once, as one command, on a
clean clone of commit 0865f6a with the build folder empty. It rebuilt the
layout from the RTL, ran the A0 sign-off at ``-j 4`` (SIGNOFF PASS, 28
passed), every own check with its fault case, ECO round 1 and the whole B0
sign-off (SIGNOFF PASS, 29 passed), and then the round's own checks, its
routed-layout gate and its equivalence proof. It exited 0 after 159 minutes. The record renewed
the A0 and B0 rows of ``runs/signoff.csv``. The verdicts were:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4138 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bvh_encoder: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4716 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bvh_encoder_b0: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

The mutant run still lists the survivor that holds the collapse unit's
busy at 0, since its bench reads the ports only. The own gate check fails
on it (design review, RV-1).

One item stays open in ``signoff/pending``, so the command was not run
again with ``--release`` on either configuration. A first ``make signoff``
on commit 2836db5 was stopped after its A0 sign-off, since CI's run of
that commit had found two faults in the project's checks: the layout
check's fault case expected the tile check without the regions, and the
GDS read-back counted a cell's text outside the outline. Both were mended
in commit 0865f6a.

A CI run on a clean clone of commit 0865f6a with an empty home folder
passed all 25 of its steps in 1,557 s, the hand-off views of A0 and B0
included.
