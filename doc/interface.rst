.. ===========================================================================
.. interface.rst
.. Ports, registers and handshakes of the encoder
.. ===========================================================================

=====================================
Mandala-BVH node encoder: interface
=====================================

1. Ports
========

Every output is driven straight from a register, and every input goes
straight to registers, except ``l2_ready``, which also selects the next
contents of the L2 output registers, and ``scan_en``. The table lists the
ports with their edge of the outline and their clock.

================ ===== ====== ========== =====================================
Port             Dir   Width  Clock      Function
================ ===== ====== ========== =====================================
core_clk         in    1                 core clock
reg_clk          in    1                 register port clock
core_rst_n       in    1      async      core reset, active low
reg_rst_n        in    1      async      register port reset, active low
bu_valid         in    1      core_clk   build-unit beat valid
bu_ready         out   1      core_clk   encoder takes the beat
bu_last          in    1      core_clk   final beat of a treelet
bu_data          in    512    core_clk   beat
l2_valid         out   1      core_clk   L2 write beat valid
l2_ready         in    1      core_clk   L2 takes the beat
l2_addr          out   42     core_clk   beat address [47:6]
l2_data          out   512    core_clk   beat data
reg_req          in    1      reg_clk    register request
reg_we           in    1      reg_clk    write when 1, read when 0
reg_addr         in    10     reg_clk    word address
reg_wdata        in    32     reg_clk    write data
reg_ack          out   1      reg_clk    register acknowledge
reg_rdata        out   32     reg_clk    read data, valid while reg_ack is 1
scan_en          in    1      shift      scan shift enable
scan_in          in    16     shift      scan chain inputs
scan_out         out   16     shift      scan chain outputs
================ ===== ====== ========== =====================================

The ``bu_`` ports are on the west edge, the ``l2_`` ports on the south edge,
and the register, clock, reset and scan ports on the north edge west of the
notch. The edges that face the notch carry no pins.

2. Build-unit input
===================

A beat moves when ``bu_valid`` and ``bu_ready`` are both 1 at a rising edge
of ``core_clk``. ``bu_ready`` is a register output and may fall while
``bu_valid`` is 1. The beat formats, the treelet checks and the errors are
given in the specification, sections 3 and 9. The build unit may hold
``bu_valid`` low between any two beats.

3. L2 write output
==================

A beat moves when ``l2_valid`` and ``l2_ready`` are both 1 at a rising edge
of ``core_clk``. Once ``l2_valid`` is 1 the beat and its address stay until
they move. Each record is written once, as two beats in a row, first the
beat at the record's address and then the one at the address plus 64.

Records of one lane leave in the order in which the lane forms them. Records
of different lanes interleave by whole record, and their order is free. The
L2 side must not rely on any order of records. A node record may leave
before or after the leaf blocks that it points to.

4. Register port
================

4.1 Handshake
-------------

The port is a four-phase handshake in the ``reg_clk`` domain.

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds them until ``reg_ack`` is 1.
2. The encoder performs the access in the core domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host lowers ``reg_req``, and the encoder then lowers ``reg_ack``.
4. A new request may start once ``reg_ack`` is 0.

Counting the first ``reg_clk`` edge that samples ``reg_req`` high as edge 1,
the edge that raises ``reg_ack`` is one of edges 6 to 12. A register read
returns the value at one ``core_clk`` edge during the access.

4.2 Register map
----------------

Addresses are word addresses. An address that the table does not name reads
0 and ignores writes, and so does a bit that a register does not name. Only
write data bits 0 to 2 are ever stored. The columns give the access type and
the value after a core reset.

======= ================ ====== ========= =============================================
Addr    Name             Type   Reset     Bits
======= ================ ====== ========= =============================================
0x000   LANE_COUNT       RO     LANES     [3:0] number of lanes
0x001   LANE_ENABLE      RW     all ones  [LANES-1:0] lane may take new treelets
0x002   BLOCK_FORMAT     RW     0x1       [0] vertex sharing, [2:1] minimum delta
                                          width code
0x003   STATUS           RO     0x20000   [LANES-1:0] lane holds a treelet,
                                          [16] staging FIFO holds data,
                                          [17] input hunting for a header
0x004   TREELET_COUNT    RC     0         treelets accepted whole
0x005   NODE_COUNT       RC     0         node records written
0x006   BLOCK_COUNT      RC     0         leaf blocks written
0x007   ERROR_COUNT      RC     0         treelets dropped
0x008   STALL_COUNT      RC     0         cycles with l2_valid 1 and l2_ready 0
======= ================ ====== ========= =============================================

``STATUS`` bit 17 is set by a core reset and by each error that starts the
hunt, and is cleared when ``in_dist`` steers a header to a lane.

RC counters are 32 bits and wrap at 2^32. The access that clears them depends
on the database (section 4.3). The input counts a treelet in ``TREELET_COUNT``,
and an error that it finds in ``ERROR_COUNT``, when ``in_dist`` passes the beat
on or drops it, which can be cycles after the beat moves on ``bu_``. A node
record or leaf block counts when its second beat moves on ``l2_``.

4.3 Counters by database
------------------------

An access to a counter takes effect at its access edge, the ``core_clk``
edge at which the core side raises its acknowledge. A read returns the
count as it stands at that edge, without the event of the cycle that ends
there. The table gives what clears a counter in each database and
what becomes of the event of the clearing cycle.

========== ============================ ===================================
Database   Cleared by                   Event of the clearing cycle
========== ============================ ===================================
A0, B0     a write of any value         lost
B1         a read, or a write of any    counted in the new value, 0 or 1,
           value                        and 0 to 2 for ``ERROR_COUNT``
========== ============================ ===================================

In A0 and B0 a host samples a counter by reading it and then writing it.
The events between the two access edges are lost, 58 or 59 ``core_clk``
cycles of events at 1.44 GHz and 61 or 62 at 1.5 GHz for a host registered
on ``reg_clk`` that writes at once (specification, section 17.1). In B1 a
read alone samples and clears a counter, and the reads of a run add up to
the exact total of its events. A read or write of any other address clears
no counter in any database.

``ERROR_COUNT`` gains at most 2 in one cycle, one for an error found at the
input and one for a treelet dropped by a lane, because the two lanes never
drop a treelet in the same cycle (specification, section 17.2).

4.4 Reads cut by a reset
------------------------

A read is cut when a reset meets it after the host has raised ``reg_req``
and before the host has seen ``reg_ack``. A read that meets a core reset
completes with the word of an access before or after the reset. A
register-port reset ends the read, and the host gets no acknowledge for it.
In B1 the read's access edge, where the core side performs it, also clears
the counter. Which outcome of each cut occurs is free. The word returned
always comes from exactly one access, as long as ``core_rst_n`` is held low
for at least its minimum of 32 ``core_clk`` cycles (specification, sections
10.2 and 10.3).

The table gives every outcome of a cut read of a counter, with what the
counter holds afterwards. "From an edge" includes the event of the cycle
that ends at that edge. A core reset clears every counter in every
database.

============= =========== ==================== =================== ====================
Reset         Access edge Word returned        Counter afterwards  Counter afterwards
                                               in A0 and B0        in B1
============= =========== ==================== =================== ====================
core          before the  the count at the     the events from the the events from the
              reset       access edge          end of the reset    end of the reset
core          after the   the count from the   the events from the the events from the
              reset       end of the reset to  end of the reset    read's access edge
                          the access edge
register port performed   none                 unchanged           the events from the
                                                                   read's access edge,
                                                                   and the count before
                                                                   it is lost
register port none        none                 unchanged           unchanged
both together either      none                 the events from the the events from the
                                               end of the core     end of the core
                                               reset               reset
============= =========== ==================== =================== ====================

An access whose edge falls before a core reset, and whose acknowledge the
register side has not yet taken when the reset lowers it, is performed again
after the reset. Its word is then the count from the end of the reset, as in
the second row. A register-port reset that reaches the port before the
request has passed to the core side leaves the read unperformed. A read of
any other register returns the value before or after a core reset in the
same way and changes nothing.

5. Shared resources
===================

The cases below meet on one register, lane or port. Each gives the outcome,
or states that the order is free.

* A write of ``LANE_ENABLE`` during traffic takes effect at the next header
  that ``in_dist`` steers. A lane that is disabled while it holds a treelet,
  or while one streams into it, finishes that treelet and writes all its
  records. With every lane disabled, ``bu_ready`` falls once the input skid
  is full, and no beat is lost.
* A write of ``BLOCK_FORMAT`` during traffic takes effect for the treelets
  whose header moves on ``bu_`` after the write's access edge (section 4.3).
  A treelet keeps that format however long its header waits for a lane.
* A write to a counter in the same cycle as an event that the counter counts
  clears it. In A0 and B0 the event is lost, and in B1 it is counted in the
  new value. A read in such a cycle returns the count without that event.
  In B1 the read also clears the counter, which then holds the event.
* A read of a counter during traffic returns a value between the counts
  before and after the access.
* Records from different lanes leave in a free order (section 3).
* Two requests on the register port cannot overlap, because of the
  handshake.
* A write pending on the register port when a core reset arrives completes
  after the reset ends. The register then holds either its reset value or
  the written value, and which one is free. A write cut by a register-port
  reset leaves the old or the new value, and which one is free.
* A read pending on the register port when a core reset arrives returns
  either the value before the reset or the value after it, and which one is
  free. A read cut by a register-port reset returns nothing, and in B1 it
  either clears its counter or leaves it untouched, and which one is free.
  Section 4.4 gives every outcome and what the counter holds after each.
* A core reset that arrives between the two beats of a record may leave the
  first beat alone on ``l2_``. The L2 side drops records written during a
  core reset.
