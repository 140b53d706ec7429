.. ===========================================================================
.. release_1_3.rst
.. Hold cell recovery and sign-off of release 1.3
.. ===========================================================================

==========================================================
Run record: hold cell recovery and sign-off of release 1.3
==========================================================

1. Scope
========

Release 1.3 keeps the RTL, ports, function, outline, pins and constraints of
release 1.2, and the flow's margins: hold repair aims at 10 ps and routing
keeps 10 ps of setup for B0. It traces each class of R10's hold buffers to
its cause, changes the flow at those causes, and closes A0 and B0 again. No
macro moved. Every layout ran at eight threads and every ECO round at four.
The table names the runs of this record.

====== ========= ============================================================
Run    Commit    What it is
====== ========= ============================================================
R11    4f7994a   delay cells for hold repair, scan windows by arrival, SRAM
                 branches on estimated wires and 100 ps early
R12    bf586bf   R11 with scan windows grouped by clock parent
R13    78f4f94   R12 with SRAM branches chosen again on measured arrivals,
                 not released
R14    a6ecac1   R13 with a feed buffer at each SRAM branch, not released
R15    3358838   R14 with the feed nets renamed, the A0 layout of release 1.3
R16    none      R15 with the tree builder's clusters held to 12 registers,
                 a trial
E7     d017031   B0 ECO round 1 on R15
B5     d017031   B0 sign-off of E7, within ``make signoff``
====== ========= ============================================================

Commit d017031 changed only the pending list after R15, and the layout that
``make signoff`` rebuilt from it on a clean clone has the same final DEF as
R15, byte for byte. R16 was run with ``-sink_clustering_size 12`` added to
the tree builder's options in ``tools/layout_hooks.tcl`` and was not
committed.

2. Hold buffers by cause
========================

``make hold-buffers`` now also gives each class's cell area, the hold
buffers by master, and class 3 by the SRAM that its sinks reach. It fails
when the classes do not add up in count or in area. With one class's area
raised by 0.5 um2 in a copy of the script, it failed on R15 with "the
classes hold 2507.29 um2 against 343.29 um2 of hold buffers". R10's 9,629
hold buffers take 793.2 um2, 3.8% of its 20,932.0 um2 of logic cells, and
all are BUFx2 (6,501) or BUFx4 (3,128).

Each lead of the review of release 1.2 was checked on R10's and the later
layouts' paths in the flow's timer at FF.

- The bar on ``*xp*_ASAP7*`` kept out HB1xp67 to HB4xp67 with the weak
  gates. The bar is now written out by gate kind (A*, O*, INV, HA, MAJI,
  NAND, NOR, XNOR and XOR with fractional drives, and every x1p* cell), so
  the four delay cells serve hold repair from the clock tree on. They stay
  out of placement's repair, which buffers for slew and load. The weak gates
  stay out because their drive slows routed nets, as in synthesis. In R11
  the repair took HB1xp67 for 4,635 of 6,838 hold buffers.
- Scan links. Within one clock leaf a link needs no buffer. Between leaves,
  the clock paths part below their last common net, and the 5% early and
  late derates on both parted paths outweighed the flops' clock-to-output
  time. A sampled R11 link from lane 0's egress to lane 1's ingress parted
  after the third buffer from the root, 77 ps down the tree at FF, its
  capture flop's late arrival was 51 ps after its launch flop's early one,
  and it carried one HB3xp67. Ordering each window by falling arrival alone
  (R11) left 1,758 chains of hold buffers on scan links, against 1,986 in
  R10. Grouping a window's leaves by their parent net first (R12) left
  1,069. Every chain keeps its scan pins, clock and length, which the layout
  check holds.
- Into SRAM inputs. R10 chose the SRAM branches before any parasitics were
  estimated, against a mean register arrival of 297 ps where the routed mean
  is 420 ps at SS, so the branches that looked 40 ps early arrived up to 10
  ps late. The SRAMs' write inputs had at least 162 ps of setup at SS in R10
  and their read paths 350 ps, against an input hold of 50 ps, so the aim
  moved to 100 ps before the mean. R13 measured each SRAM pin and took
  earlier branches, and their long wires delayed the registers below those
  branches. The port budgets' reference register moved late with them, and
  ``l2_ready`` to ``l2_valid`` missed setup by 16.7 ps after routing. R14
  feeds each SRAM through a buffer beside the branch's driver, and the class
  fell to 30 buffers, 29 of them at the staging FIFO's ``u_ram_0``.
- Behind ``bu_data``. The input minimum delay is 0 at the reference
  register's early arrival, and the input register's late arrival is the
  capture edge, with no reconvergence credit between them. On a sampled R12
  path at FF the reference arrived at 243.9 ps and the capture register
  ``u_in_dist.port_data[100]`` at 280.6 ps, 36.7 ps later, of which about 26
  ps are the derates on the two full clock paths. The path needed 57 ps
  against its 8 ps of uncertainty, 6.3 ps of hold time and 10 ps of margin,
  and took one HB2xp67 behind a port buffer. Its setup slack was 235 ps in
  the same timer. Clocking the port registers up to 25 ps early would stay
  within the 33.3 ps window, but it would take the same time from the hold
  slack of the paths that the port registers launch, which was not read, and
  the tree builder offers no such skew on chosen registers. It was not
  tried, and the class takes 60.7 um2 in R15 against 178.5 um2 in R10, from
  the delay cells alone.
- Buffer or inverter into D, and the rest. Two sampled R15 paths at FF, from
  a bus stage register of the input distributor to lane 1's ingress and
  within lane 1's ingress, run from a flop through one INVx1 to a flop whose
  clock path parts from the launch flop's 73 and 120 ps down the tree. The
  capture flop's late arrival is 39 and 41 ps after the launch flop's early
  one, and each path took one delay cell. This is the scan link's cause on
  functional paths, and the chain order cannot help there. No fix beyond the
  delay cells was found. The other classes were not sampled.
- The tree and its slew are traced in section 5.

3. Figures by run
=================

The table gives the hold buffers by class in count and area for R10 and each
new A0 layout that decided something. R13 missed setup and is left out, and
R14 is R15's layout.

========================== ============== ============== ============== ============== ==============
Class                      R10            R11            R12            R15            R16
========================== ============== ============== ============== ============== ==============
Scan link                  2,656,         2,066,         1,272,         1,888,         1,952,
                           213.2 um2      129.0 um2      80.5 um2       116.1 um2      124.6 um2
Behind ``bu_data``         2,105,         1,000,         967,           762,           674,
                           178.5 um2      75.9 um2       74.0 um2       60.7 um2       58.7 um2
Into SRAM inputs           2,121,         933,           941,           30,            0,
                           184.8 um2      68.2 um2       68.9 um2       1.7 um2        0.0 um2
Buffer or inverter into D  1,710,         1,769,         1,490,         1,701,         1,630,
                           136.1 um2      111.6 um2      95.3 um2       104.5 um2      107.2 um2
One OAI22 into D           136, 10.2 um2  150, 9.0 um2   103, 6.2 um2   130, 7.6 um2   119, 7.0 um2
Flop into logic            34, 3.1 um2    43, 2.6 um2    37, 2.3 um2    18, 1.1 um2    42, 2.9 um2
Other                      867, 67.4 um2  877, 52.4 um2  769, 46.1 um2  860, 51.5 um2  838, 51.1 um2
Total                      9,629,         6,838,         5,579,         5,389,         5,255,
                           793.2 um2      448.8 um2      373.2 um2      343.3 um2      351.4 um2
========================== ============== ============== ============== ============== ==============

R15 recovers 449.9 um2, 56.7% of R10's hold-buffer area, against the aim of
half. R12 had 1,272 scan-link buffers and R15 1,888 with the same chain
order, since the tree and the order are built before the SRAM branches
change. The cause of that rise was not traced.

The next table gives the other figures. Power, leakage, slack, skew and slew
are the sign-off command's: R10's and R15's from their whole runs in
``make signoff``, and R11's, R12's and R16's from runs of the slack,
electrical, clocks and power checks alone on their layouts. Skew is the
sign-off command's spread of ``core_clk`` arrivals at the registers, and the
port register spread is measured from the mean.

============================== ============ ============ ============ ============ ============
Figure                         R10          R11          R12          R15          R16
============================== ============ ============ ============ ============ ============
Placed cells                   130,732      128,064      126,560      126,439      128,401
Cell area                      20,932.0     20,600.5     20,531.1     20,487.8     20,624.4
                               um2          um2          um2          um2          um2
Hold buffer area               793.2 um2    448.8 um2    373.2 um2    343.3 um2    351.4 um2
Power, workload at 1.44 GHz    101.7 mW     100.3 mW     100.3 mW     100.5 mW     101.5 mW
Leakage                        0.278 mW     0.242 mW     0.253 mW     0.294 mW     0.291 mW
SLVT                           10.8%        8.7%         9.7%         14.2%        13.1%
Setup, func, SS                11.2 ps      10.9 ps      22.0 ps      18.9 ps      26.5 ps
Setup, func, TT                94.4 ps      100.2 ps     109.9 ps     107.7 ps     119.9 ps
Setup, func, FF                138.4 ps     148.1 ps     151.0 ps     149.3 ps     162.5 ps
Hold at FF, func and shift     10.7 ps      8.9 ps       8.6 ps       12.7 ps      9.3 ps
Skew of ``core_clk``           45.3 ps      49.8 ps      50.4 ps      41.6 ps      31.0 ps
Port register spread           14.4 ps      17.0 ps      15.6 ps      17.1 ps      11.6 ps
Clock slew at a register, TT   37.6 ps      35.5 ps      36.5 ps      35.9 ps      26.2 ps
First global route             1 edge       2 edges      none over    none over    none over
============================== ============ ============ ============ ============ ============

Every layout of this record has less cell area and draws less workload power
than R10. R12 draws the least, 100.3 mW. R15 has the fewest hold buffers,
its SRAM inputs take 30 against 941 in R12, and its hold slack is the
widest, 12.7 ps, for 0.2 mW more than R12, most of it in the clock share.
R16's smaller clusters raised the clock share by 0.94 mW over R15 (section
5). R12, R15 and R16 each meet the aim of half of R10's hold-buffer area
with less cell area and power, and R15 is released.

4. SRAM clock arrivals
======================

``make run-figures`` read R15's database with the parasitics of its sign-off
run, one corner a session. The table gives each SRAM's clock arrival against
the mean register arrival, taken midway between early and late, in ps. The
mean was 419.7 ps at SS and 251.8 ps at FF in R10, and 423.0 ps and 253.8 ps
in R15.

====================================== ========= ========= ========= =========
SRAM                                   R10, SS   R10, FF   R15, SS   R15, FF
====================================== ========= ========= ========= =========
Lane 0, ``u_treelet_buf.u_ram_0``      -12.0     -6.8      -79.9     -45.2
Lane 0, ``u_treelet_buf.u_ram_1``      -14.4     -9.3      -85.0     -49.6
Lane 0, ``u_tri_buf.u_ram_0``          +1.0      +0.4      -76.3     -42.6
Lane 0, ``u_tri_buf.u_ram_1``          +10.3     +9.2      -68.3     -36.3
Lane 0, ``u_tri_buf.u_ram_2``          +1.7      +1.5      -97.4     -59.2
Lane 1, ``u_treelet_buf.u_ram_0``      -33.4     -20.2     -80.0     -49.1
Lane 1, ``u_treelet_buf.u_ram_1``      -35.0     -23.6     -94.9     -59.6
Lane 1, ``u_tri_buf.u_ram_0``          -24.3     -16.1     -121.0    -70.1
Lane 1, ``u_tri_buf.u_ram_1``          -25.0     -16.9     -116.8    -66.6
Lane 1, ``u_tri_buf.u_ram_2``          -18.9     -10.6     -120.2    -69.6
Staging FIFO, ``u_ram_0``              +7.2      +8.3      -75.0     -40.1
Staging FIFO, ``u_ram_1``              -7.6      -0.1      -72.4     -39.0
====================================== ========= ========= ========= =========

Lane 0's five SRAMs, lane 1's triangle SRAMs and the staging FIFO's pair
hang on the root below their clock gate, the earliest branch of their tree,
and lane 1's treelet pair on a net one buffer below it. Lane 0's triangle
SRAM ``u_ram_1`` stays 32 ps short of the aim at SS. The SRAM clock-pin slew
is 29.7 ps at SS and 21.6 ps at TT, against 29.4 and 21.2 ps in R10. The
worst hold path at FF in the flow's timer on R15's parasitics runs from the
staging FIFO's write register ``ram_wdata[427]`` to ``wd_in[171]`` of
``u_ram_1``, with 12.7 ps of slack and no hold buffer.

5. The clock tree and its slew
==============================

R10's tree was 37 ps shorter than R8's at SS and its register clock slew was
higher. Both trees come from the same tree-building step, so R8 was rebuilt
from commit ce2b65a, which reproduced its 133,892 cells and 21,238.7 um2,
and the tree builder's reports and the placed trees were compared. The table
gives them.

============================== ============== ============== ==============
Figure                         R8             R10            R16
============================== ============== ============== ==============
Clock buffers of ``core_clk``  3,174          2,239          3,788
Leaf buffers                   2,651          1,895          3,314
Mean registers on a leaf net   12.5           18.5           not counted
Leaf nets over 30 pins         27             208            not counted
Mean half perimeter of a leaf  13.6 um        19.3 um        not counted
Latency in the builder's       475.4 to       434.8 to       459.7 to
report, SS                     502.6 ps       467.6 ps       482.9 ps
Worst register slew in the     32.9 ps        39.8 ps        38.8 ps
builder's report
============================== ============== ============== ==============

The placed register density is the same in both: 455 and 459 occupied 10 um
bins with a mean of 67.1 and 66.5 registers. The builder filled its leaf
clusters further in R10, so the tree has fewer levels and fewer buffers, and
its latency is shorter. What led the builder to the larger clusters was not
found. R16 held the clusters to 12 registers. Its latency rose 25 ps, its
tree took 1,549 more buffers and 137 um2 more cell area, its clock power
rose by 0.94 mW, and its hold-buffer area did not fall. Sign-off read its
register slew at 26.2 ps at TT against 35.9 ps in R15, and its skew at 31.0
against 41.6 ps, while the builder's own report kept its worst slew at 38.8
ps before routing. The larger clusters therefore explain both the shorter
tree and the higher slew. In R15 the worst register slew is at
``entry_vertex[3][21]`` of lane 0's vertex scan, on a branch behind one of
the vertex scan's clock gates where one BUFx12 drives 25 registers over a
half perimeter of 37.3 um. R10's worst was also a register of a vertex scan.
The release keeps the builder's own clusters: the slew stays 24 ps within
its limit of 60 ps, and smaller clusters cost clock power and area and gave
no hold buffers back.

6. The last overflow edge
=========================

R10's first global route left one gcell edge one track over the 10% reserve
at (90.63, 156.18) um, on the east pin edge of lane 0's lower treelet SRAM.
R11 left two, at (90.63, 159.03) and (90.63, 160.17) um on the same pin
edge, each with 9 horizontal tracks used against 8. The report names the
nets that cross them: nets of the treelet buffer and of the input
distributor and its bus stage, ``bu_data[3]``, buffer nets and top-level
nets. R12 to R16 leave no edge over the reserve. R11 and R12 differ only in
the scan order, so the pin edge sat at the reserve's margin and moved with
the local wiring. No placement or channel change was made. The row
``global_route_overflow`` is removed from ``signoff/pending``, which is now
empty, and the reserve and the route gate stay as they are. Detailed routing
ends clean on every layout of this record.

7. A0 closure
=============

R15 is release 1.2's floorplan, pins and netlist with the flow changes of
sections 2 to 4. Its route stage keeps 10 ps of setup for B0 and aims hold
repair at 10 ps, as in release 1.2. The sign-off run in ``make signoff``
judged it in both modes at SS, TT and FF. It is closed at 694.4 ps by class
as follows.

- Setup in func is met by 18.9 ps at SS, 107.7 ps at TT and 149.3 ps at FF.
  The ten worst paths at SS in the flow's timer on the sign-off run's
  parasitics have 18.8 to 22.0 ps and run through 14 to 22 stages of the
  lanes' area keys and box quantizer, with no hold buffer on them. Shift has
  over 5.6 ns at every corner.
- Hold is met by 12.7 ps at FF in both modes. The worst path in the flow's
  timer ends at a write data input of the staging FIFO's ``u_ram_1``
  (section 4).
- SLVT is 14.2% of the cells against the A0 aim of 20%. The share rose from
  9.9% to 14.3% in routing's repair on global routes, which sizes cells on
  paths that met as well, and the leakage rose from 0.278 to 0.294 mW.
- The port registers lie within 17.1 ps of the mean clock arrival at SS,
  against 33.3 ps, and the clock slew at the registers is 35.9 ps at TT,
  against 60 ps (section 5).
- The static IR drop is 1.41% on VDD and 1.41% on VSS, against 2%.

The workload power at 1.44 GHz fell from 101.7 to 100.5 mW. The
combinational share fell by 1.40 mW with the hold buffers, and the clock
share rose by 0.22 mW, where the SRAMs' feed buffers and their wires were
added. Every own check passed on R15, each with its fault case, in the same
``make signoff``.

8. B0
=====

Round 1 ran on R15 at 666.6 ps (run E7). Its report gives the port reference
after the round's own extraction: the register
``gen_lane[1].u_lane.u_ingress.u_area_0.s2_exp[16]`` at 420.6 ps at SS,
equal to the mean register arrival of its timer, against a mean of 423.2 ps
in the sign-off run B5, 2.6 ps apart. The round took the worst setup slack
at SS from -12.9 ps over 182 endpoints, in the lanes' area keys, box
quantizers and leaf units, to 7.9 ps in the router's timer. It changed or
moved 485 of 126,439 placed cells as sign-off counts them (0.38% against
4%), with 398 swaps to SLVT, 58 new sizes and 29 moves, added 2.5 um2 of
cell area (0.012% against 1%) and left SLVT at 14.5% of the cells (cap 28%).
No change was refused for hold.

B5 judged E7 under the B0 configuration and gave SIGNOFF PASS with 29 checks
passed, followed by the round's own checks, its routed-layout gate and its
equivalence proof, which eqcheck gave as EQUIVALENT. The table compares A0
and B0 of release 1.3 with those of release 1.2, each from its
``make signoff``.

============================== ============ ============ ============ ============
Figure                         R10 (A0)     R15 (A0)     B4 (B0)      B5 (B0)
============================== ============ ============ ============ ============
Setup slack, func, SS          11.2 ps      18.9 ps      10.5 ps      8.6 ps
Setup slack, func, TT          94.4 ps      107.7 ps     89.3 ps      91.3 ps
Setup slack, func, FF          138.4 ps     149.3 ps     131.3 ps     135.0 ps
Hold slack, func and shift, FF 10.7 ps      12.7 ps      10.7 ps      12.7 ps
Mean ``core_clk`` arrival, SS  419.8 ps     423.2 ps     419.8 ps     423.2 ps
Port register spread           14.4 ps      17.1 ps      14.4 ps      17.2 ps
Clock slew at a register, TT   37.6 ps      35.9 ps      37.6 ps      35.9 ps
Power, workload                101.7 mW     100.5 mW     104.5 mW     103.3 mW
                               at 1.44 GHz  at 1.44 GHz  at 1.5 GHz   at 1.5 GHz
Static IR drop, VDD and VSS    1.47%,       1.41%,       1.52%,       1.47%,
                               1.42%        1.41%        1.47%        1.46%
Cell area                      20,932.0     20,487.8     20,933.6     20,490.3
                               um2          um2          um2          um2
Round's changed or moved share none         none         0.40% (E6)   0.38% (E7)
Round's cell area added        none         none         0.008% (E6)  0.012% (E7)
SLVT                           10.8%        14.2%        11.2% (E6)   14.5% (E7)
Lane rate, workload            0.2941       0.2941       0.2922       0.2922
============================== ============ ============ ============ ============

B0's setup slack at SS is 8.6 ps, 1.9 ps below B4's, on a path of lane 0's
leaf unit from the vertex scan's ``fast_flags[1][6]`` to ``slots[0][3]``.
Round E7 started from 182 failing endpoints at 666.6 ps against 132 for E6
and ended at 7.9 ps in the router's timer. Every B0 bar is met. Hold at SS
is met by 25.4 ps on a read path from lane 1's triangle SRAM ``u_ram_2``,
which the early SRAM clock brings forward.

9. One sign-off command
=======================

``make signoff SIGNOFF_RECORD=--record`` ran once, as one command, on a
clean clone of commit d017031 with the build folder empty. It rebuilt the
layout from the RTL, ran the A0 sign-off at ``-j 4`` (SIGNOFF PASS, 28
passed), every own check with its fault case, ECO round 1 and the whole B0
sign-off (SIGNOFF PASS, 29 passed), and then the round's own checks, its
routed-layout gate and its equivalence proof. It ended after 128 minutes
with no failed step. The record renewed the A0 and B0 rows of
``runs/signoff.csv``. The verdicts were:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3499 s
   PASS  drc          3 of 3 items passed, 3559 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bvh_encoder: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 3461 s
   PASS  drc          3 of 3 items passed, 3551 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bvh_encoder_b0: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

The sign-off command's equivalence check notes in both runs that 87 of
94,524 compare points rest on 20,000 random cycles rather than a proof, as
release 1.2's runs noted for 89. eqcheck proved ECO round 1's netlist equal
to the RTL with scan held off. The mutant run lists the same four survivors
as release 1.2's runs: the arbiter gate's test enable inverted, its enable
stuck at 1, the arbiter's ``stall_event`` inverted in its busy, and lane 1's
collapse busy stuck at 0. The testbench is locked for this job and was not
changed. The project's gate check follows the collapse unit's busy (design
review, RV-1), and whether it catches the other three was not checked in
this release.

With ``signoff/pending`` empty, the sign-off command ran once more with
``--release`` on each configuration, on the same clean clone and build.
A0's run took 63 minutes and B0's 67, and the record check compared 25
and 26 figures with ``runs/signoff.csv``. The verdicts were:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS bvh_encoder: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bvh_encoder_b0: 30 passed; not applicable: antenna,
     rebuilt, levels, faults

A CI run on a clean clone of commit d017031 with an empty home folder passed
all 25 of its steps in 1,320 s, the hand-off views of A0 and B0 included,
while B0's sign-off ran beside it.
