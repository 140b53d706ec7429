.. ===========================================================================
.. runs.rst
.. Table of the layout runs
.. ===========================================================================

=====================
Layout runs
=====================

1. Table
========

Each row is one run of the flow on the full-size block. Hold, overflow and
DRC are blank for runs that stopped before the stage that measures them.
Setup figures are at SS with OCV and uncertainty.

======= ============ ======= ========= ========= ========= ========== ======= ============ =============
Run     Stage        LANES   WNS (ps)  TNS (ns)  Hold (ps) Overflow   DRC     Cell area    Record
======= ============ ======= ========= ========= ========= ========== ======= ============ =============
P1      placement    4       -36.3     -12.96                                 48,577 um2   trial_placement
P2      placement    2       0         0                                      17,909 um2   trial_placement
P3      placement    2       0         0                                      18,046 um2   trial_placement
======= ============ ======= ========= ========= ========= ========== ======= ============ =============

The syntheses that set ``LANES`` are in the record synthesis_size.
