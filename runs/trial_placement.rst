.. ===========================================================================
.. trial_placement.rst
.. Trial placements at four and two lanes
.. ===========================================================================

==================================
Run record: trial placements
==================================

1. Runs
=======

Both runs went from the RTL through synthesis, floorplan, scan swap, global
placement, chain stitching, repair and detailed placement, and were timed at
SS with 5% OCV, 10% on the macros and 20 ps of setup uncertainty.

======= ======= ============== ========== ========= =========== ======= ==========
Run     LANES   Outline (um)   Cells      WNS (ps)  TNS (ns)    SLVT    Util.
======= ======= ============== ========== ========= =========== ======= ==========
P1      4       502.0 x 358.6  307,192    -36.3     -12.96      21.8%   58.4%
P2      2       378.0 x 270.0  94,369     0         0           7.5%    45.3%
P3      2       336.7 x 240.3  96,147     0         0           6.2%    57.0%
======= ======= ============== ========== ========= =========== ======= ==========

2. P1 at four lanes
===================

The failing paths were logic depth in the RTL, not wire. They held 450 to
620 ps of logic in the area-key stage 2 to 3, the leaf unit's placement
pointer into its field stage, the vertex scan, the quantizer and the
collapse read address, against the stage budgets of 475 to 490 ps (design
review, DR-5). Synthesis also missed the clock by 242 ps on the L2 holding
pair's select, which drives 554 multiplexer bits. Lanes spilled out of their
tiles, with 57 to 82% of each lane's cells in its own tile.

3. P2 at two lanes
==================

After the size rework and the choice of two lanes, placed timing met at SS
with 7.5% SLVT. The outline was set by the 135 um minimum lane tile height
and came out at 44.2% starting utilization, below the specification's 56%.
That outline was rejected, and the floorplan is being redrawn so that both
the utilization and the tile height hold. The holding-pair select and the
remaining stage paths are being fixed in the RTL.

4. P3 at 56%
============

The outline was redrawn from the 56% starting utilization and the 1.4:1
box. Lane 0 takes a full-height west tile of 94.2 x 240.3 um and lane 1 the
far arm of 161.5 x 140.1 um. After global placement WNS was -376.7 ps, and
repair brought it to 0 with 6.2% SLVT. The per-unit worst register slack
(``make stage-slack``) ranged from about 16 ps in ingress and 19 ps in the
leaf unit to over 500 ps in the register port. The area-key stage of
ingress is the tightest unit and is the first candidate for another stage.
