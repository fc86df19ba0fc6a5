==========================================
R35 ECO trials on R33's routed database
==========================================

1. Run
======

R35 is a set of trials of the ECO stage on R33's detailed route
(``detail_route.odb``, 0 router violations, 493 antenna nets), each in an
OpenROAD session of its own outside make, at six or eight threads. They
look for the cause of the two failures that had kept the stage from
finishing on any database: the router's refusal of diagonal wires
(DRT-1010, R27, R28, R32) and the jump of its first pass to about a
million violations (R28). The stage of this commit (``flow/eco.tcl``)
follows from them.

2. Diagonal wires
=================

The routed database keeps a point with an extension of 0 where a wire
ends on a port or a macro pin. 3,513 of R33's 197,832 routed nets hold
such points (5,165 points, all of extension 0): 741 nets on ports and
2,772 on macro pins. A reading of every wire with the router's own path
rules finds no diagonal segment, yet on the database read back the
router's first pass stopped on 109 diagonal segments of untouched port and
macro pin nets (trial G, the stage with the repair and the diodes), as on
R32. The error joins the truncated start of one stored path with the start
of the next, for example on ``net23310``:

.. code-block:: text

   stored    PATH Metal2 | POINT_EXT 2046960 561120 0 | POINT 2048160 561120
             PATH Metal2 | POINT 2048160 555505 | POINT 2048160 561120
   refused   [ERROR DRT-1010] Unsupported non-orthogonal wire
             begin=(2046.96, 561.12) end=(2048.16, 555.505), layer Metal2

Written again with plain points (a Python rewrite of the 3,513 wires that
checked each against the stored one), the database routed with 575
diodes without a diagonal segment, but the router then found 15 of the
rewritten nets that it had touched without their pin connections
(DRT-0206, trial E), since a truncated end is how it recognises a wire
ending on a pin. The stage therefore destroys the wires of every net that
holds an extension point and lets the router lay them again on their own
guides. No net of the 3,452 to 3,471 routed so has a fanout above 9.

3. First pass at a million violations
=====================================

.. list-table::
   :header-rows: 1

   * - trial
     - changes
     - nets routed again
     - router passes
   * - H
     - 575 diodes, port and macro pin nets routed again, guides kept
     - 493 and 3,471
     - 14,286, 1,366, 887, 11, 0 violations; 26.9 minutes with pin access;
       antenna nets 493 to 36
   * - I
     - the resizer's repair (292 design buffers, 63 hold buffers, 276
       cells sized up, 110 pin swaps) and 573 diodes, with pin guides made by
       hand
     - 1,940 and 3,452
     - 957,756 violations at 30% of the first pass; stopped
   * - K
     - as I, with the guides of the changed nets from the global router's
       incremental mode in place of the hand-made ones (182 more nets
       routed again by it)
     - 1,940 and 3,452
     - 957,125 violations at 30% of the first pass; stopped
   * - L
     - setup repair by sizing and pin swaps only, no new nets
     - \-
     - the resizer crashed in the global router's callback
       (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``)

The jump comes with the resizer's changes whichever guides the changed nets
get, and not with the diodes. Its cause is not found. The stage now puts
in diodes only, in rounds that each run in a session of their own, and
the setup, hold and electrical repair stays in the stages before the
detailed route. On trial I's repair the estimated setup slack at the slow
corner had gone from -1.233 ns to -0.703 ns and hold from -0.073 ns to
+0.020 ns before the route.

4. Second round
===============

Trial N runs the stage of ``3e7abeb`` (round 2, six threads) on H's
database. Its 36 antenna nets got 40 diodes, and the 36 nets and the 3,503
port and macro pin nets were routed again.

.. code-block:: text

   FLOW round 2: antenna nets before 36
   FLOW antenna diodes 40, at the gates of 36 nets
   FLOW nets routed again: 36 with diodes, 3503 port and macro pin nets
   FLOW round 2 detailed route 31.4 min
   FLOW round 2 route violations 0
   FLOW round 2: antenna nets after 7

The router's passes ended with 7,341, 520, 276, 12, 1, 1 and 0
violations. Two rounds thus take R33 from 493 antenna nets to 7, with the
route clean after each.

5. Not run
==========

No trial was signed off, and none went through the finish stage, so the
timing of the routes with diodes, and whether the kit's deck agrees with
the router on them, is not known from these trials. The cause of the
first pass's jump with the resizer's changes is not found.
