.. ===========================================================================
.. integration.rst
.. What the chip needs to place the encoder
.. ===========================================================================

================================================
Mandala-BVH node encoder: integration notes
================================================

1. Block
========

``bvh_encoder`` is one flat hardened block on ASAP7 with two encoder lanes
and 12 SRAM macros. One instance sits in each graphics processing cluster,
beside the cluster's texture tag array, which takes the northeast corner of
the block's bounding box. Signals route on M2 to M7 inside the block, and M8
and M9 over it belong to the chip's power grid. Three databases are
handed over: A0 at 1.44 GHz, B0 at 1.5 GHz, which is A0 after timing ECO
rounds, and B1, which is B0 with a change of its counters in metal alone
(section 8).

Figures in these notes come from the A0 database of run R21, release 1.6.
The clock latencies and pin positions were read from it by ``make views``,
which writes every view in section 9, and the other figures are those of
the sign-off run R21 within ``make signoff`` (run record of release 1.6).

2. Outline and pins
===================

2.1 Outline
-----------

The outline is an L. The notch in the northeast corner holds no rows, cells,
wires or grid on any layer, and the tag array abuts the block on both notch
edges. The outline was frozen at RTL freeze and is the same in A0, B0 and
B1.
The table gives its figures in um, with the origin at the southwest corner.

==================== ====================
Figure               Value
==================== ====================
Bounding box         336.744 x 240.300
Notch corner         (173.394, 141.210)
Notch                163.350 x 99.090
Area of the L        64,733 um2
==================== ====================

The abstract's size is the bounding box, because the kit's technology LEF
defines no overlap layer that could give it the L. The abstract therefore
holds no obstruction in the notch on any layer beyond the rails on the
notch edges, which straddle them by less than 0.108 um as at the die edge.
The chip's placer must let the tag array overlap the bounding box there.

2.2 Pins by edge and layer
--------------------------

Every signal pin sits on the edge that faces the logic behind it, and the
two edges that face the notch carry none. The pins are frozen at their
places in release 1.1. The floorplan places them from the pin file
``flow/pins.tcl``, which ``make freeze-pins`` wrote from release 1.1's
floorplan rebuilt from commit 770ca20, and the layout check fails any
stage whose pins leave their frozen layer and box. The table groups the
pins, with the span of their centres along the edge (``reports/pins.rpt``
of the views lists every bit).

==================== ====== ===== ========== ==========================
Ports                Edge   Bits  Layers     Span along the edge (um)
==================== ====== ===== ========== ==========================
``bu_*``             west   515   M4, M6     y = 74.6 to 152.3
``l2_*``             south  556   M5, M7     x = 100.0 to 169.4
``reg_*``            north  77    M5, M7     x = 142.3 to 161.0
``core_clk``         north  1     M5         x = 97.8
``reg_clk``          north  1     M5         x = 143.6
``core_rst_n``       north  1     M5         x = 85.5
``reg_rst_n``        north  1     M5         x = 142.2
``scan_en``          north  1     M5         x = 137.9
``scan_in``          north  16    M5, M7     x = 4.1 to 4.9
``scan_out``         north  16    M5, M7     x = 164.1 to 167.7
==================== ====== ===== ========== ==========================

Write data bits 3 to 31 of the register port, which no register reads,
lie outside that span, at the two ends of the north edge west of the
notch, at x = 5.0 to 6.0 and 168.9 to 169.4 um. The ports and their
protocols are given in the interface document.

Release 1.1's notes gave the spans of release 1.0's layout, since the pin
placer then placed the pins again in every layout. Its own pins, which this
table gives, lie elsewhere on the north edge for the register port, the
clocks, the resets and the scan outputs. Release 1.2's netlist first moved
1,127 of the 1,185 signal pins again (run R8), before the pins were frozen
(design review, RV-7).

3. Power
========

3.1 Supply pins
---------------

The block has one supply, VDD, and its ground VSS. Both are pins on M7
only, as vertical straps from the south edge to the north edge, or to the
notch in the arm east of it. The table gives the straps as the abstract
holds them.

============== ================================================
Figure         Value
============== ================================================
Layer          M7, vertical
Width          0.544 um
Pitch          21.6 um for each net
VSS centres    x = 2.0 + 21.6 k um, k = 0 to 15
VDD centres    x = 2.8 + 21.6 k um, k = 0 to 15
Length         full height for k = 0 to 7, up to the notch at
               y = 141.2 um for k = 8 to 15
============== ================================================

Below M7 the block's own grid has straps on M5 and M6, rails on M1 and
followpins on M2. Each SRAM's M4 supply bars join the M5 straps that cross
it.

3.2 Feed points
---------------

The chip feeds the block from horizontal M8 straps that cross the M7
straps, with vias at every crossing of the same net. The block's IR drop
was analysed for the M8 straps below, in the block's coordinates. The
sign-off configuration's power sources are these crossings, which
``flow/feed_points.tcl`` generates from the grid (``make feed-points``).

============== ================================
Figure         Value
============== ================================
Layer          M8, horizontal
Pitch          21.6 um for each net
VDD centres    y = 5.4 + 21.6 k um
VSS centres    y = 16.2 + 21.6 k um
Feed points    144 on VDD, 136 on VSS
============== ================================

If the chip's straps fall elsewhere, the feed points must be generated
again at the chip's positions and the drop analysed again.

3.3 IR drop
-----------

The specification allows a static drop of 2% per rail. In a hierarchy the
drops of the levels add, so the limit is shared. The block's share is its
measured drop from the feed points, and the chip's grid from its bumps to
the M8 straps must keep within the rest. Each SRAM is counted as 2.5 mW,
and the power run reads copies of the macros' timing views without their
own internal and leakage power, so that no SRAM is counted twice. The table
gives the figures of the sign-off run R21, at TT.

============================ ============ ============
Figure                       VDD          VSS
============================ ============ ============
Limit per rail               2%           2%
Block's drop, its share      1.48%        1.35%
Left to the chip             0.52%        0.65%
============================ ============ ============

The drops are of the 0.7 V supply, 10.4 mV on VDD and 9.4 mV on VSS. The
block draws 101.7 mW in that run, 30.6 mW of it in the 12 SRAMs and 17.0 mW
in the clock tree.

4. Clocks
=========

4.1 Periods
-----------

Both clocks enter on the north edge and are asynchronous to each other. The
table gives their periods in each mode.

============ =================== ============ ===================================
Clock        func                shift        Domain
============ =================== ============ ===================================
core_clk     694.4 ps (A0),      10 ns        everything but the register port
             666.6 ps (B0)
reg_clk      4 ns                10 ns        register port
============ =================== ============ ===================================

4.2 Clock latency
-----------------

The port budgets count from the mean clock arrival at the block's
registers, so the chip must clock its own registers on the block's port
paths that much after the edge at the block's clock pin. The table gives
the latency from an ideal edge at the pin, measured by ``make views`` on
the A0 database of R21 with one corner loaded in each session and the
parasitics extracted from the routed layout. The mean is taken over the
registers, the earliest and latest arrivals over every clock pin with the
5% derates, and the last column gives the Liberty models' clock-tree delay
at an ideal edge, early and late.

========= ====== ========== ========== ========== ==================
Clock     Corner Mean (ps)  Earliest   Latest     Model, early/late
========= ====== ========== ========== ========== ==================
core_clk  SS     390.4      262.7      442.2      276.5 / 421.2
core_clk  TT     290.2      198.8      329.9      209.2 / 314.2
core_clk  FF     232.5      160.6      265.9      169.1 / 253.2
reg_clk   SS     110.6      98.8       124.5      104.0 / 118.6
reg_clk   TT     82.0       73.2       92.6       77.1 / 88.2
reg_clk   FF     65.5       58.2       74.6       61.3 / 71.1
========= ====== ========== ========== ========== ==================

The earliest ``core_clk`` pin is the clock pin of a triangle SRAM, lane 1's
``u_ram_1`` at SS and lane 0's ``u_ram_0`` at TT and FF, which are clocked
early on purpose. The models' early clock-tree delay follows these SRAM pins.
The latest pin is a base vertex register of lane 0's vertex scan at SS and a
register of lane 1's ingress at TT and FF. Each SRAM's arrival is given in
section 14 of the specification. Sign-off drives the clock pin through the
``BUFx4_ASAP7_75t_R`` of the constraints and extracts the layout on its own,
and read a mean ``core_clk`` arrival of 403.4, 300.2 and 240.8 ps at SS, TT and
FF in R21. The port registers lie within 16.7 ps of the mean in that run,
against 33 ps, 5% of the B0 period. The clock tree is frozen for B0 and B1,
whose own views hold their latencies.

4.3 Port budgets
----------------

The table gives the time left outside the block on each port, counted from
the mean arrival of section 4.2, in ps. The early delay is 0 on every port.
The constraints assume that ``BUFx4_ASAP7_75t_R`` drives each input and
that each output carries 10 fF, in both modes.

============================= ===== ========== ========== ========== ==========
Ports                         Mode  Input A0   Output A0  Input B0   Output B0
============================= ===== ========== ========== ========== ==========
``bu_*``                      func  312.5      312.5      300.0      300.0
``l2_*``                      func  347.2      347.2      333.3      333.3
``reg_*``                     func  1,600      1,600      1,600      1,600
``scan_en``, chains 0 to 14   func  312.5      347.2      300.0      333.3
chain 15                      func  1,800      2,000      1,800      2,000
every port                    shift 4,000      4,000      4,000      4,000
============================= ===== ========== ========== ========== ==========

The ``bu_*`` budgets are 45% of the core period, the ``l2_*`` budgets 50%,
and the shift budgets 40% of the 10 ns shift period. Chain 15 runs on
``reg_clk``.

5. Resets
=========

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the
pins. Each enters through its own synchronizer and reaches the flops as a
synchronous reset, so its clock must run while it is low. The table gives
the minimum low time from the specification, section 10.2.

============ ============================================== =================
Reset        Minimum low time, with its clocks running      Clears
============ ============================================== =================
core_rst_n   32 ``core_clk`` cycles                         lanes, input,
                                                            output and
                                                            registers
reg_rst_n    8 ``reg_clk`` cycles and 16 ``core_clk``       register port
             cycles
============ ============================================== =================

The core minimum holds for A0, B0 and B1 alike and replaces the 16 cycles of
releases up to 1.3. It lets the register side finish a read that a core
reset meets before the core side can repeat it, so that the read word never
mixes two accesses. It assumes ``reg_clk`` at 4 ns, and a slower register
clock needs a longer reset (specification, section 10.3).

When both resets start together, as at power-up, ``core_rst_n`` must rise
no earlier than ``reg_rst_n``. Either reset may also be applied alone at
any time. While ``core_rst_n`` is in effect ``bu_ready`` and ``l2_valid``
are low. At power-up the outputs take any value until the reset reaches
the flops, so the L2 side must ignore them until ``core_rst_n`` rises. A
treelet may start in the first ``core_clk`` cycle after the core reset
ends, and a register access in the first ``reg_clk`` cycle after the
register reset ends.

6. Test
=======

The block has full scan in 16 chains between ``scan_in[N]`` and
``scan_out[N]``, shifted with ``scan_en`` at 1, which also opens every
clock gate. Both clocks shift at 100 MHz. The table gives the chains.

=========== ============ ====================================
Chains      Clock        Flops in each chain
=========== ============ ====================================
0 to 14     core_clk     2,044 or 2,045
15          reg_clk      72
=========== ============ ====================================

No chain changes clock, and no chain ends on the first stage of a
synchronizer. Each chain's output is the inverted output of its last flop,
because the scan flops have only an inverted output, so a chain of L flops
returns its input L shift clocks later, inverted L times.

7. Estimates
============

The SRAMs have one typical timing view, which every corner reads with a 10%
derate. The figures below rest on it and are estimates.

* The block's own slack at SS and FF on paths into and out of the SRAMs,
  and the models' minimum period, which covers those paths.
* The SRAM clock pins' arrivals in section 4.2, since their buffers drive
  the pin capacitance of that view.

The port arcs of the Liberty models start and end at registers beside the
pins and cross no SRAM, and the register latencies of section 4.2 do not
depend on the SRAM views. The IR drop counts each SRAM as 2.5 mW rather
than with its view's power.

8. A0, B0 and B1
================

B0 is A0's routed database after timing ECO rounds that resize cells, swap
flavours and add buffers, and move cells only where legalization places a
resized one. The outline, pins, supply grid, feed points, macros,
registers, scan chains and clock tree are frozen. B1 is B0 with one change
of function, made in metal and vias alone on B0's base layers, pins and
clock tree. Its status counters are cleared by a read as well as by a
write. The table gives what differs for the chip.

==================== ================== ================== ==================
Item                 A0                 B0                 B1
==================== ================== ================== ==================
core_clk period      694.4 ps           666.6 ps           666.6 ps
``bu_*`` budgets     312.5 ps           300.0 ps           300.0 ps
``l2_*`` budgets     347.2 ps           333.3 ps           333.3 ps
Netlist and wiring   run R21            A0 with the ECO's  B0 with the
                                        changes            metal ECO's
                                                           changes
Counters cleared by  a write            a write            a read or a write
==================== ================== ================== ==================

Software that samples the counters must know the database. On A0 and B0 it
reads a counter and then writes it, and loses the events between the two
accesses. On B1 a read alone samples and clears a counter, and a write
still clears it (interface document, section 4.3).

B0's changed-instance count, SLVT share and IR drop, and B1's spare cells
and rerouted nets, are given in the run record of release 1.6 (round E10,
runs B8 and M3). The base layers of all three carry 193 spare cell groups
(specification, section 13.1), whose combinational outputs are left open.
The SPEF files therefore list about 2,370 drivers without a load, 2,375 in
A0 and B0 and 2,366 in B1, where 9 spares are in use.

9. Hand-off views
=================

``make views`` builds the views of the three databases into
``build/views/a0``, ``build/views/b0`` and ``build/views/b1``. A0 comes from
the final database of the flow, B0 from the last ECO round under
``build/bvh_encoder_b0``, or from the round database that ``B0_LAYOUT``
names, and B1 from the metal-only ECO under ``build/bvh_encoder_b1``, both
at the 666.6 ps period. The views are built, never committed. The table
lists them.

============== ============================== =====================================
View           Files                          Content
============== ============================== =====================================
GDS            ``bvh_encoder.gds``            layout of the block, with each SRAM
                                              as an empty cell that the chip fills
                                              with the macro's own layout
LEF            ``bvh_encoder.lef``            abstract with the bounding box, the
                                              pins and the M7 supply pins, M1 to
                                              M7 closed over the L with the
                                              block's own shapes in a 1 um band
                                              along the outline, and the notch,
                                              M8 and M9 free
Liberty        ``bvh_encoder_ss.lib``,        timing model of each corner
               ``_tt.lib``, ``_ff.lib``
Netlist        ``bvh_encoder.v``,             final netlist with scan, without and
               ``bvh_encoder.phys.v``         with fill, decap, taps and supply
                                              connections
SPEF           ``bvh_encoder_ss.spef``,       parasitics of the routed block
               ``_tt.spef``, ``_ff.spef``
SDC            ``bvh_encoder_func.sdc``,      flat constraints of each mode with
               ``bvh_encoder_shift.sdc``      the clock tree built
============== ============================== =====================================

Each Liberty model is written in a session that loads only its own corner,
with the parasitics extracted from the routed layout, and from the
functional constraints without ``set_driving_cell``. With several corners
loaded, a model can carry the slow clock-to-output at the fast corner, and a
driver counted into the arcs makes hold at the top look better than flat
timing. The kit has one set of extraction rules, so the three SPEF files
hold the same resistance and capacitance. The SDC files keep the block's
port drivers and loads, and name the register nearest the mean clock
arrival as the reference of every port delay.

Every view is read back once, and a view that fails to load fails the
target. The LEF and the three models are read in a fresh session, their
pins are compared, and a wrapper around the model is timed at each corner,
where clock-to-output must rise from FF through TT to SS. Both netlists are
linked against the kit's views, each SPEF is read under its own name on the
logical netlist with every loaded net annotated, both SDC files are read
with the expected periods, and KLayout reads the GDS with ``bvh_encoder``
as its only top cell and its geometry within 0.05 um of the outline. Cell
labels are texts and are not counted, since one cell's label lies 63 nm
below the outline in R8. ``make views-fault`` plants one fault in each kind
of view and requires each check to fail.

On the layouts of release 1.6, ``make views`` built and read back the views
of A0 (R21), B0 (round E10) and B1 (M3) in 10 min 24 s at 3 threads within
continuous integration on commit 1088e49, beside a sign-off run, 3 min 21
s, 3 min 28 s and 3 min 32 s for each.
