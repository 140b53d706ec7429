.. ===========================================================================
.. release_1_4.rst
.. Spare cells, B1 metal-only ECO and sign-off of release 1.4
.. ===========================================================================

=====================================================================
Run record: spare cells, the B1 metal-only ECO and release 1.4
=====================================================================

1. Scope
========

Release 1.4 keeps the RTL, model, ports, pins, outline and constraints of
release 1.3, with the flow's margins. It places spare cell groups in the
base of A0 and B0, raises the core reset's minimum low time to 32
``core_clk`` cycles in the specification and the bench, and builds B1,
whose five counters are cleared by any access, from B0 in metal and vias
alone. Every layout ran at eight threads, and every ECO round and the B1
ECO at four. The table names the runs of this record. Runs of the B1
database take the prefix M, since B1 already names a run of release 1.0.

====== ========= ============================================================
Run    Commit    What it is
====== ========= ============================================================
T1     none      R15's flow with 144 spare groups behind a 10 um pin band, a
                 trial
R17    f9a65d9   R15's flow with 193 spare groups, the A0 layout of release
                 1.4
T2     none      R17 with the tree builder's clusters held to 20 sinks
T3     none      R17 with a clock slew aim of 29.3 ps
T4     none      R17 with a clock slew aim of 38.5 ps
T5     none      R17 without the spare flops
T6     none      R17 with the spares movable, through the clock tree
E8     f9a65d9   B0 ECO round 1 on R17
B6     38dc086   B0 sign-off of E8, by ``make signoff-b0``
M1     38dc086   the B1 metal-only ECO on E8, the B1 database, signed off by
                 ``make signoff-b1``
====== ========= ============================================================

Commits after f9a65d9 changed checks, benches, the B1 scripts and documents
but no script of A0's layout, and the layouts that ``make signoff`` rebuilt
from commit 38dc086 on a clean clone are R17 and E8, with the same final DEF
as R17 byte for byte, and M1. T2 to T4 were run from R17's placement with
one line added to the clock tree stage, and T5 and T6 with one line of the
spare script changed. None of them was committed.

2. Spare cells
==============

The placement stage places the groups after the first global placement and
before the scan stitch and the clock tree (specification, section 13.1).
Each tile takes one group for every 225 um2 of its rows, on a lattice that
clears the macro halos, the blockages, the taps and a band of 5 um around
each signal pin, drawn finer where a tile needs it. T1 used one lattice for
the whole block and a 10 um band, and placed 144 groups, 0.97% of the cell
area. Its rows held 234 to 330 um2 for each group, since the bands took the
lattice's points along the pinned edges of the control and output tiles.
The table gives R17's groups by tile.

============ ======= ================= =====================
Tile         Groups  Row area          Row area per group
============ ======= ================= =====================
lane0        69      15,467.3 um2      224.2 um2
control      34      7,669.9 um2       225.6 um2
out          21      4,612.9 um2       219.7 um2
lane1        69      15,467.3 um2      224.2 um2
============ ======= ================= =====================

The 193 groups hold 2,895 cells in 256.1 um2, 1.2% of the function's cell
area. The layout check found every spare fixed at its place on its master
with its ties after the clock tree, after routing and after round 1, and
all 193 spare flops on ungated branches of ``core_clk``, so no flop is
listed behind a gate. The scan stitch took the spare flops into chains 0 to
14, which hold 2,044 or 2,045 flops each, 0.0% apart. The layout picture in
``doc/layout.png`` marks each spare cell.

3. A0 against release 1.3
=========================

The table compares R17 with R15. Power, leakage, slack, skew and slew are
the sign-off command's, from the whole runs of release 1.3's and release
1.4's ``make signoff``. The counts without spares and the hold buffers are
from ``make hold-buffers``, and the spares' share of clock power from
``make run-figures`` at TT with the timer's default activity.

================================ ================== ==================
Figure                           R15                R17
================================ ================== ==================
Placed cells                     126,439            131,943
Placed cells without spares      126,439            129,048
Cell area                        20,487.8 um2       21,005.2 um2
Cell area without spares         20,487.8 um2       20,749.1 um2
Hold buffers                     5,389, 343.3 um2   6,503, 410.9 um2
Power, workload at 1.44 GHz      100.5 mW           103.7 mW
Clock power                      16.53 mW           19.51 mW
Leakage                          0.294 mW           0.288 mW
Setup, func, SS, TT and FF       18.9, 107.7 and    16.8, 112.1 and
                                 149.3 ps           151.2 ps
Hold at FF, func and shift       12.7 ps            12.6 ps
Skew of ``core_clk``             41.6 ps            32.2 ps
Port register spread             17.1 ps            14.1 ps
Clock slew at a register, TT     35.9 ps            31.1 ps
Static IR drop                   1.41%              1.47%
First global route               none over          none over
================================ ================== ==================

The table gives the hold buffers by class, each as count and area.

========================== ================== ==================
Class                      R15                R17
========================== ================== ==================
Scan link                  1,888, 116.1 um2   2,776, 172.8 um2
Behind ``bu_data``         762, 60.7 um2      557, 45.1 um2
Into SRAM inputs           30, 1.7 um2        0, 0.0 um2
Buffer or inverter into D  1,701, 104.5 um2   1,969, 119.7 um2
One OAI22 into D           130, 7.6 um2       177, 10.3 um2
Flop into logic            18, 1.1 um2        44, 2.6 um2
Other                      860, 51.5 um2      980, 60.3 um2
Total                      5,389, 343.3 um2   6,503, 410.9 um2
========================== ================== ==================

No spare is counted as a hold buffer. The spare flops take 214 of R17's
scan-link buffers, 85 ahead of their scan inputs and 129 behind their
outputs, since each sits on a leaf of an ungated branch between flops on
gated leaves. The rest of the rise in scan links follows the new tree.

The workload power rose by 3.2 mW, and the clock power by 3.0 mW of it. The
spares' own share is small. ``make run-figures`` gives the spare flops
0.519 mW of 26.0 mW of clock tree power at TT with the timer's default
activity (2.0%), with 51 tree cells that drive only spare flops, and the
spares 2.3 uW of 1,820 uW of leakage there. The rest follows the tree
builder's leaves, which the table traces.

========================= ======= ======= ======= ======= ======= ======= =======
Tree of ``core_clk``      R15     R17     T2      T3      T4      T5      T6
========================= ======= ======= ======= ======= ======= ======= =======
Tree buffers              2,263   3,769   2,988   4,140   3,315   3,514   4,195
Leaf nets                 1,668   2,760   2,286   3,022   2,335   2,504   3,166
Sinks per leaf            18.3    11.1    13.4    10.2    13.1    12.2    9.7
========================= ======= ======= ======= ======= ======= ======= =======

The builder aims each leaf at a slew of 32.6 ps at the registers where the
rows have room, and eases the aim where they lack it, up to 64 sinks a
leaf. R15's leaves reached 29 sinks, and R17's mostly 5 to 11. T2 held the
clusters to 20 sinks and T3 and T4 set the aim by the clock path's
transition limit, and none came back to R15's tree. T5 left the spare flops
out, so that the tree had R15's sinks, and still took 3,514 buffers. T6
placed the spares movable and took 4,195 buffers, counted at the clock tree
stage, where T6 stopped. Neither the spare sinks nor the spares' fixed
status therefore sets the tree. The builder's easing follows the legalized
placement around the leaves, which any inserted cell perturbs, and what
made it ease less in R17 was not found. R17's tree stands. Its skew and
slew are the lowest of any A0 layout, and its clock power the highest.

4. B0 against release 1.3
=========================

Round 1 ran again on R17 as E8, within its limits. The table compares it
with E7 and B5 of release 1.3. The round's own figures are from its report,
and slack, power and IR are the sign-off command's.

================================ ================== ==================
Figure                           E7 and B5          E8 and B6
================================ ================== ==================
Cells changed or moved           485, 0.38%         414, 0.31%
Cell area added                  2.5 um2, 0.012%    1.1 um2, 0.005%
SLVT share                       14.5%              12.6%
Setup, func, SS, TT and FF       8.6, 91.3 and      11.4, 100.1 and
                                 135.0 ps           137.9 ps
Hold at FF, func and shift       12.7 ps            13.1 ps
Power, workload at 1.5 GHz       103.3 mW           106.6 mW
Clock power                      17.2 mW            20.3 mW
Static IR drop                   1.47%              1.52%
================================ ================== ==================

B6 gave SIGNOFF PASS with 29 checks passed, and the round's own checks
passed with their fault cases. The round changes no spare. Its own check
counts 0 spares changed or moved, and the layout check passes on its
database. The equivalence checker proved the round's netlist equal to the
RTL. The B0 power rises by 3.3 mW over B5, as A0's does over R15, and the
clock power by 3.1 mW of it.

5. B1
=====

5.1 Change in gates
-------------------

In B1 an access of either kind to a counter clears it at the access edge,
and the events of that cycle count in the new value (specification,
section 17). ``eco/b1/rtl.patch`` makes the change in a copy of
``csr.sv``, and ``eco/b1_eco.tcl`` builds it on E8. The script finds the
nets of the change by their function. It simulates the cones of the 160
counter registers and their clock gates on 1,024 patterns from the Liberty
functions, so its only anchors are register names and the register
addresses of the shared parameters. The table lists the rewiring.

=============== ============================================================
Counter         Rewiring
=============== ============================================================
all five        The clear term's input on the access write moves to the
                access state net. The clock gates' enables then open on a
                read clear with no further change. B0 carries a copy of the
                stall count's clear term, so six inputs move.
treelet, node,  A spare OA21 computes the clear term or the inverted count,
block, stall    and the event, and drives the count input of the low
                register's AND2, whose clear input moves to an inverted
                reset net. The treelet count has no net that carries its
                event, so a spare inverter makes one.
error           Each of the three low registers takes a spare AO21 of its
                increment bit, the clear without reset and its old data. A
                spare NOR2 makes the clear without reset, and two increment
                bits need a spare inverter.
=============== ============================================================

A first version forced the error adder's count operand to zero on a clear.
It kept the function but put the clear on the carry into the upper bits,
which missed setup by up to 331 ps at SS, and the script stopped on it.

5.2 Spare cells used and nets rerouted
--------------------------------------

The ECO used 11 of the 2,316 free combinational spares, four OA21, three
inverters, three AO21 and one NOR2. No buffer or delay cell was needed. The
table gives each with what it serves and the distance between their
centres.

===================== =========== ========= =================================
Spare                 Kind        Distance  Serves
===================== =========== ========= =================================
spare_102_or_and      OA21x2      7.4 um    treelet count bit 0
spare_102_inverter_1  INVx1       1.7 um    treelet event, into that OA21
spare_97_or_and       OA21x2      13.6 um   node count bit 0
spare_93_or_and       OA21x2      21.8 um   block count bit 0
spare_98_or_and       OA21x2      20.0 um   stall count bit 0
spare_97_and_or       AO21x1      12.5 um   error count bit 0
spare_102_and_or      AO21x1      13.9 um   error count bit 1
spare_102_inverter_0  INVx1       1.5 um    error increment bit 1
spare_93_and_or       AO21x1      26.0 um   error count bit 2
spare_93_inverter_1   INVx1       1.4 um    error increment bit 2
spare_102_nor_1       NOR2xp33    0.3 um    clear without reset
===================== =========== ========= =================================

Forty-six nets were routed again, 11 new nets from spare outputs, 7 spare
tie nets and 28 existing nets that lost or gained a pin. The used spares
and the touched tie nets lost dont_touch, and the other 2,305 spares keep
it. The ECO stage took 20 s on four threads and the GDS merge 16 s.

5.3 Checks
----------

The script fails unless the counters and gates compute B1's function and
222 other register and gate inputs behind the touched nets are unchanged,
no instance differs from E8 in master, place, orientation or status, the
router and wiring checks find nothing, no changed path falls below its
margin and no pin goes over a limit. Each of these was seen to fail once on
a bad input (an OA21 input on the wrong net, a cell moved by one site, the
first version above, and a slew limit lowered to 5 ps). The layout check
holds the 11 used spares to their place and master and the rest to their
ties. The equivalence checker proved M1's netlist equal to the patched RTL
with scan held off, and gave no proof for the A0 netlist against it. The
sign-off command's frozen check passed its six items against E8's final
database, base layers included.

5.4 Slack and power
-------------------

The table gives the sign-off command's worst slack of M1 against E8 at
666.6 ps, in ps.

======================== =========== ===========
Slack                    E8 (B6)     M1
======================== =========== ===========
Setup, func, SS          11.4        11.4
Setup, func, TT          100.1       98.2
Setup, func, FF          137.9       137.9
Hold, func, FF           13.1        13.1
Setup, shift, SS         5,679.5     5,679.6
Hold, shift, FF          13.1        13.1
======================== =========== ===========

M1 draws 106.6 mW on the workload at 1.5 GHz, as E8 does to 0.01 mW, and
its static drop is 1.52% on VDD and 1.48% on VSS, as in B6. The frozen
check found 0 changes in each of base layers, ports, pins, pin order,
outline and clock tree against E8.

6. Core reset and benches
=========================

The bench's ``resets`` run now holds ``core_rst_n`` low for 32 cycles,
ends three rounds from a random state with both resets, and sweeps a core
reset, alone and with the register reset, over each of the 63 ``core_clk``
cycles of a ``STALL_COUNT`` read and a ``BLOCK_FORMAT`` write, with each
word checked against the value before or after the reset. ``make
bridge-hold`` wraps the bench in a top that fails when the register side
takes ``bridge_rdata`` within two ``reg_clk`` periods of a change. A
zero-delay run always resolves the acknowledge synchronizer at its first
edge, and then the read word fails only at 14 or 15 cycles. On a copy whose
synchronizer resolves a cycle late, 16 cycles failed the word at 6 of 263
captures, 4 of them with the reset after the acknowledge, and 24 and 32
passed. ``make bridge-hold-fault`` requires that failure.

B1's bench adds the run ``read_clear``. Under random back-pressure and
malformed treelets the host reads the five counters in a loop, and the sums
must equal the port counts exactly. A read and a write meet an event of each
counter, and register-port resets cut a read of each counter at 16 offsets.
On A0's RTL the run fails, with reads that add up to 1,587 against 83
treelets at the ports. Of the 80 cut reads, 45 returned the count and 35
cleared it unread, and none left it untouched, since the register reset
reaches the register side only after it has raised its request.

7. Clock-gate mutants
=====================

The sign-off command's mutant run leaves four survivors, as in release 1.3,
because its bench reads only the ports. Three are on clock-gate enables.
The gate check now also holds ``scan_en`` high at rest and requires an edge
behind every gate in each cycle. The table gives each mutant against the
check.

=========================================== ============ =====================
Mutant                                      Before       Now
=========================================== ============ =====================
Arbiter gate's test enable inverted (21)    caught       caught at rest and in
                                                         shift
Arbiter gate's enable stuck at 1 (23)       caught       caught at rest
``stall_event`` inverted in busy (94)       caught       caught at rest
=========================================== ============ =====================

``make gate-idle-mutants`` applies each to a copy of the RTL and passes only
when the check fails with the listed errors. The fourth survivor, lane 1's
collapse busy held at 0 (99), is not on a clock gate. The check's collapse
fault case holds collapse's busy at 0 and fails, but that mutant itself was
not run against the check.

8. Sign-off
===========

``make signoff SIGNOFF_RECORD=--record`` ran once from a clean clone of
commit 38dc086, with the sign-off command at six cores. It rebuilt A0, B0
and B1 from the RTL in 6 minutes of stages, and A0's run R17 gave SIGNOFF
PASS with 28 checks passed in 49 minutes, with the record written. Every own
check then passed with its fault case. The target then ran the B0 and B1
sign-offs side by side with A0's own checks. In their timing step the two
took all 48 GB of the machine, the kernel killed one sign-off process, and
both runs failed, which failed the target. The layout checks, round checks
and both equivalence proofs of B0 and B1 passed in that run.
``make signoff-b0`` and ``make signoff-b1``, each with the record and eight
cores, then ran one after the other in the same clone. The sign-off target
runs them so since commit 0f3ccb4, and that form was not run whole.

The table gives each configuration's verdict.

============= ====== ============================================= ===========
Configuration Run    Verdict                                       Time
============= ====== ============================================= ===========
A0            R17    SIGNOFF PASS, 28 checks passed, record        49 min
                     written, every own check passed
B0            B6     SIGNOFF PASS, 29 checks passed, record        41 min
                     written, the round's own checks passed
B1            M1     SIGNOFF PASS, 29 checks passed, record        46 min
                     written, its layout check and proof passed
============= ====== ============================================= ===========

The A0 report quotes "SIGNOFF PASS bvh_encoder: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record", and the B0 report
"SIGNOFF PASS bvh_encoder_b0: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record". The B1 report quotes "SIGNOFF PASS bvh_encoder_b1:
29 passed; not applicable: antenna, rebuilt, levels, faults, record". Its
bench passed 16 of 16 items with ``read_clear``, its coverage was 100% of
lines and branches, and its mutants were caught at 93% and 90%, with the
same four survivors as A0's. The record check is not applicable in a run
that writes the record. ``--release`` was not run on any configuration,
since three more whole runs of about 45 minutes each did not fit the time
left after the reruns.

CI on a clean clone of commit f986ddc with an empty HOME passed 31 of 31
steps in 32 minutes, beside the A0 sign-off run, with the B1 ECO through
detailed routing, its layout check and its proof, the bridge targets, the
gate mutants and the views of all three databases.

9. Open items
=============

The items below stay open or were noticed and left alone.

- ``--release`` was not run on A0, B0 or B1, and the sign-off target was
  not run whole in its sequential form (section 8).
- R17's clock power is 3.0 mW above R15's, from a tree of 3,769 buffers
  against 2,263. Trials T2 to T6 excluded the spare sinks and the spares'
  fixed status as the cause, and the builder's easing was not traced
  (section 3).
- R17 has 888 more scan-link hold buffers than R15, 214 of them at the
  spare flops. The rest was not traced.
- The B1 ECO repairs hold with spare delay cells, but has no setup or slew
  repair with spare buffers. It stops on a setup miss instead, and none
  occurred.
- The read word hold fails at 16 cycles only on a copy whose acknowledge
  synchronizer resolves a cycle late. On the RTL as written, a zero-delay
  run fails at 14 and 15 cycles and passes at 16.
- With the simulator's random start state, assertions in ``out_arb``,
  ``stage_fifo``, ``leaf_comp`` and ``vertex_scan`` fire at the first edge,
  before the reset reaches their flops. The bench passes.
- In ``read_clear`` no cut read left its counter untouched, an
  ``ERROR_COUNT`` increment of 2 or 3 in a clearing cycle was met only by
  chance, and ``BLOCK_COUNT`` met its event in 1 of 12 offsets.
- The fourth mutant survivor (99) was not run against the gate check, and
  the sign-off command's equivalence still rests 90 compare points on
  random cycles, as in release 1.3.
- B1's bench fills the sign-off command's limit of 12 bench runs.
- ``tools/equiv.mk`` takes its synthesis hints and RTL list from A0's
  variables, which ``eco/b1.mk`` sets per target for B1's proofs.
