.. ===========================================================================
.. release.rst
.. Sign-off runs of release 1.0
.. ===========================================================================

=====================================
Run record: sign-off of release 1.0
=====================================

1. Runs
=======

Both runs judged databases that make rebuilt from the repository. The A0
layout is that of run R4, rebuilt at commit 9863604 with the same cells,
area and slack, since every stage is repeatable at its pinned thread
count. B0 is ECO round 1 on it (run E3). The two runs went side by side at
``-j 3`` each. The table gives them.

====== ========= ================================================ ==================
Run    Commit    Command                                          Verdict
====== ========= ================================================ ==================
R5     7c077f2   ``signoff run signoff/bvh_encoder.toml -j 3``    SIGNOFF PASS, 29
                                                                  checks, 105 min
R5G    current   ``signoff run signoff/bvh_encoder.toml --only    SIGNOFF PARTIAL,
                 bench,placement,goals``                          goals open
B1     8273cd6   ``make signoff-b0 SIGNOFF_J=3                    SIGNOFF PASS, 29
                 SIGNOFF_RECORD=--record``                        checks, 101 min
====== ========= ================================================ ==================

R5 ran before the goal on the unshared lane rate was added. R5G judged
that goal on the same RTL and bench and left it open:

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
           fail unshared_lane_beats_per_cycle: 0.1629 (at least 0.245) [open: ...]

R5's verdict was:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 5933 s
   PASS  drc          3 of 3 items passed, 6291 s
   PASS  mutants      2 of 2 items passed, 6299 s
   SIGNOFF PASS bvh_encoder: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

2. A0 figures of R5
===================

The table gives the main figures of R5. The ten worst paths, the hold
buffers, the SRAM clock slews and the utilization below were measured in
fresh timing sessions that load the design exactly as R5's own sessions
do, with its extracted parasitics.

============================== ============================================
Figure                         R5
============================== ============================================
Setup slack, func              5.0 ps at SS, 92.8 ps at TT, 141.6 ps at FF
Hold slack, func and shift     9.6 ps at FF
Setup slack, shift             5.66 ns at SS
Port register spread           16.3 ps from the mean (bar 34.7 ps)
Clock slew at a register, TT   29.2 ps (bar 60 ps)
SRAM clock-pin slew            20.8 ps at TT, 28.9 ps at SS
Power, workload at 1.44 GHz    95.2 mW
Static IR drop                 1.43% worst rail (bar 2%)
Coverage, mutants              100% and 100%, 90% and 90%
Cells placed, area             118,000, 19,373 um2, SLVT 6.3%
Utilization of the L           59.0% (cells without fill, decap and taps,
                               and the 12 SRAMs, over 64,733 um2)
============================== ============================================

The ten worst setup paths at SS are all on ``core_clk``. Five start at the
``l2_ready`` input, whose outside budget is half the period, and end in the
arbiter's tail data, event and valid registers or a clock gate's enable.
Hold buffers on those paths cost 24 to 73 ps. The other five are 16 to 21
stages of adder logic in the area keys of the lanes' ingress and in lane
0's box quantizer. Wire delay is 3 to 15 ps on every one of them.

============ ============================================================ ===================
Slack (ps)   Start and end                                                Unit
============ ============================================================ ===================
5.0          ``l2_ready`` to ``u_out_arb.tail_data[341]``                 output arbiter
6.3          bus stage 1 ``out_data[87]`` to lane 0 area key 0            lane 0 ingress
7.4          bus stage 2 ``out_data[125]`` to lane 1 area key 0           lane 1 ingress
9.6          ``l2_ready`` to ``u_out_arb.block_event``                    output arbiter
10.2         ``l2_ready`` to ``u_out_arb.node_event``                     output arbiter
11.4         ``l2_ready`` to ``u_out_arb.l2_valid``                       output arbiter
11.6         lane 0 area key 1 ``s3_shift[4]`` to ``key[15]``             lane 0 ingress
11.6         bus stage 1 ``out_data[125]`` to lane 0 area key 0           lane 0 ingress
12.8         ``l2_ready`` to a clock gate's enable                        output arbiter
12.9         lane 0 ``tag_side[2]`` to ``high_exp[1][0]``                 lane 0 box quantizer
============ ============================================================ ===================

The worst hold path at FF, 9.6 ps, runs from the staging FIFO's write
data register ``ram_wdata[456]`` into ``u_ram_1``'s pin ``wd_in[200]``,
against the SRAM's 50 ps of hold. Hold repair placed 11,431 buffers
(8,194 BUFx2 and 3,237 BUFx4). Walking back from every scan input through
buffers and inverters, 2,622 of them sit on scan links and 8,809 on
functional paths, of which 3,254 drive SRAM inputs.

Parasitics of the three corners are one extraction, since the kit has one
set of rules, so TT and FF differ from SS in their cells alone.

3. B0 figures of B1
===================

B1 judged round 1 (run E3) under the B0 configuration, with ``core_clk``
at 666.6 ps in the functional mode, the bench and the power run's workload
at that period, and the frozen table against the A0 DEF. The round's own
checks that ``make signoff-b0`` runs after it all passed, the equivalence
proof of the round included. The command's verdict was:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 419 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bvh_encoder_b0: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

The table gives B1's figures. ``--record`` wrote them to
``runs/signoff.csv`` under the name of the B0 configuration.

============================== ============================================
Figure                         B1
============================== ============================================
Period of ``core_clk``         0.6666 ns (goal at most 0.6666)
Setup slack, func              8.2 ps at SS, 91.0 ps at TT, 132.0 ps at FF
Hold slack, func and shift     9.6 ps at FF
Setup slack, shift             5.67 ns at SS
Port register spread           16.3 ps from the mean (bar 33.3 ps)
Clock slew at a register, TT   29.2 ps
Power, workload at 1.5 GHz     97.8 mW
Static IR drop                 VDD 1.45%, VSS 1.49% (bar 2%)
Changed or moved share         0.0040 (goal at most 0.04): 466 resized,
                               9 moved, none added or removed
Cell area growth               1.0001 of the start (goal at most 1.01)
SLVT share                     6.7% of the cells (cap 28%)
Coverage, mutants              100% and 100%, 90% and 90%
============================== ============================================

4. What was not run
===================

Neither run judged the RTL with the single-scan leaf unit, which is not in
release 1.0 (README, section 1). The hand-off views of both databases were
built and read back by ``make views`` in a CI run on a clean clone of
commit 8273cd6, which passed all 20 of its steps in about 30 minutes.
