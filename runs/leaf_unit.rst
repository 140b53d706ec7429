.. ===========================================================================
.. leaf_unit.rst
.. Closure and sign-off of the single-scan leaf unit
.. ===========================================================================

=============================================================
Run record: closure and sign-off of the single-scan leaf unit
=============================================================

1. Change
=========

Release 1.0 left the lane rate on unshared leaves open at 0.163 beats per
cycle per lane against 0.245, and held the RTL of the single-scan leaf unit
back, since the leaf unit's own bench failed on it and its routed layout
missed setup. This record follows that RTL from the fix of its fault to
the sign-off of A0 (run R6) and B0 (run B2). Every layout here ran at
eight threads, and every ECO round at four, so that each repeats exactly.

The table lists the changes after release 1.0, each with the figure that
called for it. The specification (section 11) and the design review
(section 3, LR-11 to LR-14) describe them.

======================================== ===================================
Change                                   Reason
======================================== ===================================
Vertex store passes a one-triangle       Leaf unit's bench, once it drove
leaf's second delta vertex from the      the egress's two beats: a zero
compare stage                            delta when vertex 1 repeats vertex 0
Line's hold reads registers only         L1's ECO round ended at -49.7 ps,
                                         ``out_arb``'s ready through the
                                         hold into the walk's map
Remainder's first record and base        L2's round ended at -51.2 ps,
index registered before its placement    through the remainder's base read
Walk choices formed side by side         L3's round ended at -38.8 ps,
                                         through the header read into the map
Union minimum compare formed for both    L4's round ended at -15.2 ps into
signs in the box quantizer               the clock gate that the compare
                                         enables
ECO round keeps a change only if the     L3's round gained on each endpoint
paths through the cell's drivers are no  it worked on and slowed the walk's
worse                                    other paths, -25.5 to -38.8 ps
======================================== ===================================

2. Layouts
==========

The table gives each layout's route gate at 694.4 ps and its ECO round 1
at 666.6 ps, both in the router's timer at SS. L1 to L3 ran the ECO round
as it was at release 1.0, and L3 again with the driver guard, which L4 and
R6 also used.

====== ========== ========= ============= =========== ===========================
Run    Cells      Gate (ps) Round start   Round end   Leaf unit at the round end
====== ========== ========= ============= =========== ===========================
L1     131,846    0.6       -27.6         -49.7       -49.7 (map, walk record)
L2     127,713    2.5       -25.3         -51.2       -51.2 (map, walk record)
L3     129,651    2.5       -25.5         -38.8,      -16.7 with the guard
                                          -16.7 guard
L4     130,040    3.8       -24.1         -15.2       met, a clock gate at -15.2
R6     129,494    2.4       -25.4         7.5         met
====== ========== ========= ============= =========== ===========================

A second round on R6 (``ECO_ROUNDS="1 2"``) changed 60 cells and left the
slack at 7.5 ps, so B0 is round 1 alone (run E4).

3. Sign-off runs
================

Both runs judged databases that make rebuilt from the repository at
commit 485cb7c, side by side at ``-j 3`` each. The table gives them.

====== ========= ================================================ ==================
Run    Commit    Command                                          Verdict
====== ========= ================================================ ==================
R6     485cb7c   ``signoff run signoff/bvh_encoder.toml -j 3      SIGNOFF PASS, 28
                 --record``                                       checks, 98 min
B2     485cb7c   ``make signoff-b0 SIGNOFF_J=3                    SIGNOFF PASS, 29
                 SIGNOFF_RECORD=--record``                        checks, 98 min
====== ========= ================================================ ==================

R6's verdict was:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 5269 s
   PASS  drc          3 of 3 items passed, 5831 s
   PASS  mutants      2 of 2 items passed, 5850 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bvh_encoder: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The goals are the lane rate on the reference workload (0.2941), the
unshared lane rate (0.2775, at least 0.245) and the die area. ``--record``
wrote 23 figures to ``runs/signoff.csv`` and compared none, so ``record``
reads not applicable.

4. A0 figures of R6
===================

The table gives the main figures of R6 from its report. The paths, hold
buffers, SRAM clock slews and utilization below come from
``make run-figures``, which reads R6's database and parasitics in the
flow's timer, one corner a session. That timer reads the worst setup path
within 2 ps of the sign-off command's.

============================== ============================================
Figure                         R6
============================== ============================================
Setup slack, func              8.1 ps at SS, 99.2 ps at TT, 145.8 ps at FF
Hold slack, func and shift     11.9 ps at FF
Port register spread           14.5 ps from the mean (bar 34.7 ps)
Clock slew at a register, TT   29.6 ps (bar 60 ps)
Power, workload at 1.44 GHz    102.0 mW
Static IR drop                 VDD 1.72%, VSS 1.55% (bar 2%)
Coverage, mutants              100% and 100%, 93% and 90%
SRAM clock-pin slew            21.0 ps at TT, 29.3 ps at SS
Cells placed, area             129,494, 20,873 um2, SLVT 5.6%
Utilization of the L           61.3% (cells without fill, decap and taps,
                               and the 12 SRAMs, over 64,733 um2)
============================== ============================================

The ten worst setup paths at SS in the flow's timer are all on
``core_clk``. Seven are 15 to 20 stages of adder logic in the area keys of
the lanes' ingress, one is in lane 1's box quantizer, and one in lane 0's
leaf unit, from the walk's pick to the vertex store's release. The tenth
starts at ``l2_ready``, whose outside budget is half the period, and
carries 106 ps of hold buffers. Wire delay is 3 to 12 ps on every one of
them.

========== ================================================================ ====================
Slack (ps) Start and end                                                    Unit
========== ================================================================ ====================
6.4        area key 1 ``s3_shift[0]`` to ``key[2]``                         lane 0 ingress
8.0        area key 0 ``s2_mantissa[4]`` to ``s3_product[47]``              lane 1 ingress
8.5        area key 1 ``s3_shift[0]`` to ``key[10]``                        lane 1 ingress
8.9        ``child_step[1]`` to rounding ``s1_floor[7]``                    lane 1 box quantizer
9.7        ``l2_ready`` to ``u_out_arb.tail_data[498]``                     output arbiter
10.2       area key 1 ``s2_position[11]`` to ``s3_exp_max[7]``              lane 1 ingress
10.3       bus stage 2 ``out_data[153]`` to area key 0 ``gap_amount[9]``    lane 1 ingress
10.5       ``pick_number[1]`` to vertex store ``entry_done[1]``             lane 0 leaf unit
10.5       bus stage 2 ``out_data[153]`` to area key 0 ``gap_amount[7]``    lane 1 ingress
10.5       area key 0 ``s3_shift[9]`` to ``key[13]``                        lane 1 ingress
========== ================================================================ ====================

The worst hold path at FF, 11.8 ps in the flow's timer, runs from lane 0's
input register ``beat_held[139]`` into the triangle SRAM ``u_ram_1``'s pin
``wd_in[11]``, with 21.8 ps of wire. Hold repair placed 10,624 buffers.
Walking back from every scan input through buffers and inverters, 2,452
of them sit on scan links and 8,172 on functional paths.

5. B0 figures of B2
===================

B2 judged round 1 (run E4) under the B0 configuration, with ``core_clk`` at
666.6 ps in the functional mode, the bench and the power run's workload at
that period, and the frozen table against the A0 DEF. Round 1 changed or
moved 1,603 of 129,494 placed cells as sign-off counts them (1.24%), added
4.4 um2 of cell area (0.021%) and left SLVT at 6.8% of the cells.

B2's verdict was:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 460 s
   PASS  mutants      2 of 2 items passed, 5899 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bvh_encoder_b0: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

The round's own checks that ``make signoff-b0`` runs after it all passed,
the equivalence proof of the round included.

============================== ============================================
Figure                         B2
============================== ============================================
Period of ``core_clk``         0.6666 ns (goal at most 0.6666)
Setup slack, func              7.5 ps at SS, 93.8 ps at TT, 136.9 ps at FF
Hold slack, func and shift     12.1 ps at FF
Mean ``core_clk`` arrival      434.9, 323.4 and 259.6 ps at SS, TT and FF
Port register spread           14.5 ps from the mean (bar 33.3 ps)
Clock slew at a register, TT   29.6 ps
Power, workload at 1.5 GHz     104.8 mW
Static IR drop                 VDD 1.78%, VSS 1.61% (bar 2%)
Changed or moved share         0.0124 (goal at most 0.04): 1,573 cells
                               with a new master, 30 moved, none added or
                               removed
Cell area growth               1.0002 of the start (goal at most 1.01)
Lane rate, workload, unshared  0.2922 and 0.2775 beats per cycle per lane
============================== ============================================

6. Own checks and what was not run
==================================

The project's own checks (``make own-checks``) ran on R6's layout. Three
failed at first and were mended in the checks, not the design. The
floorplan check held the starting utilization to 56 +- 0.5%, which only
holds at RTL freeze, and the leaf unit raised it to 58.5% in the frozen
outline. Its fault case removed too few cells to fall below the new
bound. The leaf latency fault case inserted a stage that did not hold
while the line held a field. All three passed again on the same layout.

R6's mutant run caught 28 of 30 mutants and 18 of 20 control mutants, one
of them proved equivalent. Four survived. Three hold a clock gate open: the
arbiter gate's test enable inverted (``clock_gate.sv``, line 20), its busy
term stuck at 1 (``bvh_encoder.sv``, line 156) and the arbiter's stall
event inverted in its busy (``out_arb.sv``, line 471). The sign-off bench
may not look inside the design, so the project's gate check
(``make gate-idle``) counts the edges behind every gate at rest. Applied by
hand to copies of the RTL, it failed all three. The fourth, collapse's busy
stuck at 0 (``collapse.sv``, line 561), was said here to close a lane's
gate while collapse alone is busy. That is wrong, since the lane's
occupancy covers every cycle in which collapse works, and release 1.2's
gate check fails on it (design review, RV-1).

The report of R6's global route showed seven gcell edges eight tracks over
the reserve, all within 4 um of the notch's inner corner, where release 1.0
showed one. That report was the last incremental route's, and R6's first
route left five edges (design review, RV-5). No new attempt at that cause
was made, and the item stayed open (run record of the route overflow). The hand-off views of R6 and E4 were
built and read back by ``make views``. A CI run on a clean clone of commit
46ed965 with an empty home folder passed all 22 of its steps in about 27
minutes, and rebuilt R6's final DEF byte for byte.
