.. ===========================================================================
.. routed_layout.rst
.. First routed layouts and their whole sign-off runs
.. ===========================================================================

==========================================
Run record: routed layouts and sign-off
==========================================

1. Runs
=======

Each run took the full-size block from the RTL through synthesis, the scan
swap, placement with chain stitching, clock trees, routing, fill and the GDS
merge, and then ran the sign-off command whole, in both modes at SS, TT and
FF. The flow took about two and a half minutes of wall time at eight
threads in R4 (synthesis 17 s, placement 31 s, clock trees 36 s, routing
51 s, fill 8 s, GDS 15 s).

======= ========== ============================================================
Run     Commit     Layout
======= ========== ============================================================
R1      140a189    first routed layout, with the outline that 8389b62 froze
R2      ab60902    frozen outline and RTL, with the fixes of section 3
R3      837855a    SRAM clock pins behind buffers of their own (section 6)
R4      1b09b30    R3 with the SRAM clock buffers renamed (section 6)
======= ========== ============================================================

The flow's own figures for R4 are below, at SS with OCV, from each stage's
``summary.rpt``. Cell counts leave out taps and fill.

======================== ========== ========== ============ ========== ========
Stage of R4              Cells      Registers  Cell area    WNS (ps)   SLVT
======================== ========== ========== ============ ========== ========
global placement         104,505    29,170     18,095 um2   -385.1     0%
placement                104,461    29,170     18,023 um2   0          10.0%
clock trees, unrepaired  106,472    29,170     18,404 um2   -245.2     9.7%
clock trees, repaired    114,718    29,170     19,093 um2   0          7.7%
global routes            114,718    29,170     19,093 um2   -1.1       7.7%
routed, repaired         118,000    29,170     19,373 um2   0          6.3%
======================== ========== ========== ============ ========== ========

2. Clock trees and scan
=======================

In R4 the ``core_clk`` tree reached its registers after 423.8 to 451.5 ps at
the tree builder's estimate, with 27.7 ps of skew and at most 39.2 ps of
slew at a register. The ``reg_clk`` tree took 162.8 to 169.3 ps. The mean
arrival over a sample of 400 registers was 291.8 ps at SS by the timer.
Each SRAM clock pin has a buffer of its own, fed from a branch that arrives
between 234.3 and 241.1 ps, against an aim of 236.8 ps, which is the mean
less the 40 ps offset and an estimated 15 ps for the buffer. Before repair
the worst paths were the enables of clock gates, which the gates' early
clock leaves short.

Chains stitched by location alone needed 20,657 hold buffers in a trial of
the clock tree stage (12,311 scan inputs missed hold). Reordered by clock
leaf after the tree, 6 to 13% of the links in a chain change leaf, and hold
repair in R4 inserted 261 and then 7,930 buffers.

Global routing left one gcell edge one track over its 10% reserve, with
free tracks in it, and the router ended with no violation.

3. R1 sign-off and what changed for R2
======================================

The whole run on R1 ended before its DRC and mutation checks, once the
misses below were known. Slack passed in all 36 items, and so did the
clocks check, with the port registers within their 30 ps of the mean
arrival. The table gives each miss and its fix in R2.

============ ============================================= ==========================================
Check        R1 figure                                     Fix in R2
============ ============================================= ==========================================
structure    69 unread inputs                              listed under [[allow]]: beat bits 470 to
                                                           509 and write data above bit 2 are read by
                                                           no function, as the specification says
crossings    48 bridge crossings unlisted                  listed: request and acknowledge as
                                                           synchronizers, held fields as qualified
electrical   108 scan enable pins over 0.32 ns at SS,      scan_en tree held after its repair, and
             worst 0.469 ns                                repaired again on global routes
ir           VDD 4.28% at (275.0, 141.2)                   M5 straps carried up to the arm's top rail
                                                           on the notch edge, with their vias
gatesim      every run from a random and an all-ones       the specification and the bench ignore the
             start, an L2 beat in cycle 1                  L2 side until the power-up reset ends
============ ============================================= ==========================================

The R1 router check was clean. The first routed trial had left four M4
spacing markers where stacked SRAMs abutted, now 1 um apart, and two where
grid wires ended on the notch obstruction. The obstruction now starts
108 nm inside the notch edges, which also keeps the new vias on the arm's
top rail at the spacing of wide metal.

4. Trial of a placed trunk
==========================

The clock structure that the specification then gave placed a trunk of
buffers from the clock pin to one tap per tile, with each lane's clock gate
at its tap, and had the tree builder build below each tap. Trial T1 did that
on the placed database of R2: a root buffer at the pin, a tap buffer at the
middle of each of the four tiles, every sink of the pin moved to its tile's
tap, and trees built on the four tap nets and on every net behind a clock
gate. The tree builder then balanced each of those nets alone. The trees
behind the gates ended 39 to 145 ps below their gates, and the registers of
``core_clk`` arrived between 163.1 and 799.5 ps, 636 ps apart, with WNS
-268.8 ps and TNS -94.2 ns before repair against -251.5 ps and -18.1 ns for
the single tree of R2. R2 therefore keeps the tree builder's single tree
under its 25 ps bound, and the placed trunk stays open.

5. R2 sign-off
==============

R2 ran ``make signoff SIGNOFF_RECORD=--record`` on commit ab60902, with the
sign-off command at ``-j 4``. It took 71 minutes, most of it in the DRC
deck. Its verdict was SIGNOFF FAIL with 26 checks passed and two failed.
The excerpt below is the command's own summary of the failures.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2955 s
           fail slew/func/TT: 71.984 ps (at most 60),
             gen_lane[1].u_lane.u_leaf_comp.tag_first[2]$_DFF_P_/CLK; 1 of 29170 pins over
   FAIL  gatesim      11 of 22 items passed, 3031 s
           fail synth/test=workload: fails from seed1: BENCH FAIL: 1 errors,
             first: write outside expected addresses ... ERROR cycle 3
   SIGNOFF FAIL bvh_encoder (not signed off): 26 passed; failed: gatesim, clocks

The table gives the main figures of R2.

============================== ============================================
Figure                         R2
============================== ============================================
Setup slack, func              7.7 ps at SS, 103.5 ps at TT, 146.6 ps at FF
Hold slack, func and shift     26.7 ps at SS, 21.8 ps at TT, 12.6 ps at FF
Setup slack, shift             5.67 ns at SS
Clock latency at SS            419 ps (core_clk), 161 ps (reg_clk)
Clock skew                     76 ps
Port register spread           18.2 ps from the mean (bar 30 ps)
Clock slew at a register, TT   72.0 ps (bar 60 ps)
Power, workload at 1.44 GHz    95.9 mW, of which SRAMs 30.4 mW
Static IR drop                 VDD 1.40%, VSS 1.41% (bar 2%)
DRC, LVS, routing              no violation
Coverage                       100% of lines and branches
Mutants                        90% general, 90% control
Cells placed, logic            120,915 placed, 95,816 logic
============================== ============================================

The register over the clock slew bar sat on a leaf whose driver also fed an
SRAM clock pin 46 um away, and the SRAM clock pins themselves read up to
142 ps at TT. From R3 on, each SRAM clock pin has a buffer of its own beside
it. The gate-level bench on the synthesized netlist failed from its first
random start only, on a whole record in cycle 3, before the power-up reset
had reached the L2 registers. The scoreboard now drops L2 beats until the
power-up reset first ends, as the specification (section 10.2) allows.

6. R3 and R4 sign-off
=====================

R3 stopped in every check that reads the final netlist. The SRAM clock
buffers and their output nets shared the names ``clock_sram_N``, which the
written Verilog cannot hold, so synthesis of the netlist for the gate-level
bench, the equivalence, RTL, structure and crossing checks and the power
run stopped with an error, and the parasitics check failed on the same
names. Placement, grid, routing, LVS, electrical and slack passed, and the
run was stopped before its clock, DRC and mutation checks. R4 is the same
layout with the buffers renamed ``clock_sram_buffer_N``. The flow's own
equivalence check had passed on the R3 netlist, since its reader keeps
cells and nets apart.

R4 ran ``make signoff SIGNOFF_RECORD=--record`` on commit 1b09b30, with the
sign-off command at ``-j 6``. It took about 60 minutes, and its figures are
in ``runs/signoff.csv``. The excerpt below is the command's verdict.

.. code-block:: text

   SIGNOFF PASS bvh_encoder: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The project's own checks that ``make signoff`` runs after it all passed:
the floorplan, layout and route checks, the scan flush through all 16
chains and the four-state check on the RTL and the final netlist, each with
its fault case failing as it must. The table gives the main figures of R4.

============================== ============================================
Figure                         R4
============================== ============================================
Setup slack, func              5.0 ps at SS, 92.8 ps at TT, 141.6 ps at FF
Hold slack, func and shift     29.7 ps at SS, 20.3 ps at TT, 9.6 ps at FF
Setup slack, shift             5.66 ns at SS
Clock latency at SS            419 ps (core_clk), 161 ps (reg_clk)
Clock skew                     40 ps
Port register spread           16.3 ps from the mean (bar 34.7 ps)
Clock slew at a register, TT   29.2 ps (bar 60 ps)
Power, workload at 1.44 GHz    95.2 mW, of which SRAMs 30.4 mW
Static IR drop                 VDD 1.39%, VSS 1.43% (bar 2%)
DRC, LVS, routing              no violation
Coverage                       100% of lines and branches
Mutants                        90% general, 90% control
Cells placed, logic            118,000 placed, 95,816 logic
============================== ============================================

Two items stay open and stand in ``signoff/pending``: the one
gcell edge over the global routing reserve (section 2) and the placed clock
trunk (section 4).
