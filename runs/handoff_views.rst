.. ===========================================================================
.. handoff_views.rst
.. Hand-off views of the R4 database
.. ===========================================================================

======================================
Run record: hand-off views of R4
======================================

1. Runs
=======

The views were built from the routed A0 database of run R4 with 3 threads.
The B0 target was pointed at the same database, since no ECO round existed
yet, so its views carry the 666.6 ps period on A0's layout. The table gives
the runs, with the scripts as committed.

====== ===================================================== ========================
Run    Command                                               Result
====== ===================================================== ========================
V1     ``make views B0_DIR=build/bvh_encoder/final``         A0 and B0 views, every
                                                             read-back check passed,
                                                             6 min 41 s
V2     ``make views-fault``                                  all seven faults named,
                                                             1 min 51 s
====== ===================================================== ========================

The steps of A0 in V1, each in a session of its own, took the times below,
205 s in all, from the ``.time`` file of each log. B0's took 193 s.

=============================== ========== ===========
Step                            Wall (s)   Peak (GB)
=============================== ========== ===========
Abstract, netlists, pin list    3.9        0.9
Constraints of func             10.8       1.5
Constraints of shift            11.2       1.5
Timing model at SS              24.1       1.4
Timing model at TT              22.0       1.4
Timing model at FF              25.8       1.4
Abstract and models read-back   1.6        0.1
Logical netlist and SPEF        80.8       2.0
Physical netlist                17.7       1.0
GDS                             7.4        0.7
=============================== ========== ===========

2. Abstract
===========

The layout holds the notch as an obstruction on every layer, M8 and M9
included. The abstract written as it stood carried that obstruction, and
so closed M8 and M9 over the notch and every signal layer in it, where the
tag array sits. Written to close every layer in use instead, it closed the
whole bounding box, notch, M8 and M9 included. The abstract session
therefore removes the notch's obstructions, which it does not save, and
adds obstructions over the L on M1 to M7 that stop 1 um inside the outline,
where the block's own shapes stay, so that the chip reaches the pins from
outside. The read-back found 27,696 obstruction shapes, none more than the
rails' 0.108 um inside the notch and none on M8 or M9.

3. Timing models
================

On this database the model writer gave the same slow model, byte for byte
but the library name, with and without ``set_driving_cell`` in the
constraints, and it refused a session with two corners loaded unless one
was named. The views are written as planned all the same, one corner a
session without port drivers. The read-back timed a wrapper around each
model with a propagated clock and no load on the outputs, and read the
clock-to-output below.

====== ============== ============
Corner Earliest (ps)  Latest (ps)
====== ============== ============
FF     278.8          361.3
TT     354.3          462.6
SS     485.0          634.6
====== ============== ============

The SS model's minimum period is 692.8 ps, within A0's 694.4. B0's trial
model gives the same figure, since A0's layout does not meet B0's 666.6 ps
before the ECO.

4. Clock latency
================

The latencies of the integration notes, section 4.2, come from V1. Sign-off
read a mean ``core_clk`` arrival 9 to 13 ps later in R4. A session like
those of V1, with the constraints' ``BUFx4_ASAP7_75t_R`` on the clock pin,
read 411.9 ps at SS and 241.7 ps at FF against 405.5 and 238.8 ps without it,
so the driver accounts for half of the difference at SS and a third at FF.
The rest lies between sign-off's own extraction and timing and the views'.

The same session listed the SRAM clock pins, each midway between its early
and late arrival. The specification, section 14, places them about 40 ps
before the mean of the registers, and only lane 0's come near that. The
table gives their offset from the mean, negative where a pin is early.

=================== ================ ================
SRAMs               SS (ps)          FF (ps)
=================== ================ ================
lane 0, five        -35.5 to -17.1   -22.7 to -7.7
lane 1, five        -15.0 to -1.5    -5.6 to +5.7
staging FIFO, two   +16.1 to +22.4   +10.2 to +16.6
=================== ================ ================

R4 passed sign-off with its SRAM paths, so nothing was changed here. A late
SRAM clock narrows the hold margin of the SRAM's inputs and the setup
margin of its read data, so the B0 rounds, which check every change
against hold at FF, should watch the staging FIFO's paths.

5. Not run
==========

B0's own views were not built, since no ECO round had written its
database. No chip-level session placed or routed the abstract, so the pin
access through the 1 um band is untried. The sign-off command was not run,
because the views change nothing in the database.
