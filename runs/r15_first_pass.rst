==============================================
R15 First pass after placement of 41e73cb
==============================================

1. Run
======

The placement of commit ``41e73cb`` (R13: macro capture registers held at
their pins, WNS -1.914 ns, trial route overflow 165) was taken through the
stages after placement with the flow scripts of commit ``ef77d8c``, which
carry the clock tree of R14. The stages were run one by one on the same build
folder, not by make, because the tree scripts changed after the placement.

2. Clock tree and repair
========================

The tree and the repair after it give the following figures (slow corner,
parasitics estimated from the placement).

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
   * - insertion delay, skew (``scripts/clock_tree_report.tcl``)
     - 3.220 ns, 0.667 ns
     - \-
   * - setup WNS
     - -5.762 ns
     - -2.258 ns (no setup repair)
   * - hold WNS
     - -0.309 ns
     - +0.005 ns
   * - utilization
     - 58.2%
     - 59.2%

The tree stage took 3.5 minutes. repair_design added 5,777 buffers in 149
nets (the scan enable tree among them) in 7.8 minutes, and hold repair took
0.5 minutes.

3. Global route
===============

The derates of R13 (Metal2 0.3, Metal3 0.2, Metal4 0.1, Metal5 0.05) were
first tried on the database of R11 after the tree, where they took the
overflow from 16,001 to 1,899. On this placement the route after the tree
overflows by 338, 314 of it on Metal5 (``reports/r15_global_route.rpt``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          987957        556245           56.30%             0 /  0 /  0
   Metal3         1443441        753710           52.22%             1 /  0 /  8
   Metal4         1276768        444467           34.81%             0 /  1 / 16
   Metal5         1797748        568712           31.63%             3 /  0 / 314
   Total          5505914       2323134           42.19%             4 /  1 / 338

Before repair 1,178 nets break the antenna rule. One round of repair
inserted 511 jumpers and 1,580 diodes, and the legalisation of the diodes
moved enough cells to reroute 64,805 nets. That reroute ran for 90 minutes
and stopped with ``[ERROR GRT-0232] Routing congestion too high``, so the
stage failed. A copy of the flow with the repair left out routed the same
database again in 8 minutes, and its detailed route was started from it.

4. Open
=======

* The detailed route (ten iterations at most, eight threads) had 174,459
  violations after its first iteration, which took 79 minutes, and had not
  ended when this record was written. Fill, GDS and the full sign-off of
  this database have not run.
* Antenna repair does not complete on this route. Its diodes need room that
  the placement does not leave, so the repair must run with fewer moves, or
  the diodes must be planned before the global route.
* Setup is not repaired after the tree, and port registers stand far from
  their pins (R13).
