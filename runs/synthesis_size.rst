.. ===========================================================================
.. synthesis_size.rst
.. First syntheses and the choice of LANES
.. ===========================================================================

==============================================
Run record: first syntheses and lane count
==============================================

1. Runs
=======

All runs synthesized the whole block at the slow corner (SS, LVT) with
registers kept in their own polarity, at a 694.4 ps clock. Each figure below
names the run that made it.

========== ========= ================================================= ========= ==========
Run        LANES     RTL                                               Cells     Registers
========== ========= ================================================= ========= ==========
S1         4         first complete RTL                                366,188   86,141
S2         4         lane front, quantizer and egress reworked         307,192   63,949
S3         2         as S2, with the first leaf unit                   162,450   34,767
S4         2         as S3, with clock gates inferred                  128,866   34,767
S5         2         reworked leaf unit, clock gates inferred          93,386    28,687
S6         3         as S5                                             133,807   40,305
S7         4         as S5                                             175,518   51,790
========== ========= ================================================= ========= ==========

2. Diagnosis
============

S1 came to 4.6 times the planned 80,000 cells. Its registers were counted by
unit from the register instance names. Each lane held about 19,000
registers, of which the leaf unit held 6,700 in raw triangle buffers, the
collapse unit 4,600 in full child boxes, and ingress 3,600 in key pipelines.
On ASAP7 each register costs two cells, because the scan-ready flop has only
an inverted output and a kept register holds its own polarity, and a third
cell where it has a load enable. S2 showed 63,576 flops, 61,963 inverters and
44,994 AO32 hold multiplexers.

3. Fixes
========

The units were reworked to hold references rather than copies. Collapse
keeps references and keys, the quantizer fetches child boxes from the
treelet buffer, egress holds one node record and sends leaf blocks straight
from the packing line, the leaf unit keeps a 12-entry vertex store instead
of raw triangles, and the distribution bus became one shared bus of three
stages. Synthesis now turns register enables into ICG cells (run S4 against
S3), which removed most hold multiplexers.

4. Outcome
==========

The specification (section 2) sets ``LANES`` to the count nearest 80,000
cells. S5 to S7 give 93,386 at 2 lanes, 133,807 at 3 and 175,518 at 4, so
``LANES`` is 2, with 12 SRAMs. Sign-off on this machine fits about 110,000
cells, which 4 lanes would also exceed. A lane is still about 41,000 cells
against the 17,000 estimated before the RTL was written, and that gap stays
open as a weakness of the estimate.
