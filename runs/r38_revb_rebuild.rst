==========================================
R38 Revision B rebuilt on a new machine
==========================================

1. Run
======

R38 rebuilds revision B from synthesis beside R37, with the committed
flow of ``d1dec1c`` and ``FLOW_THREADS=4 make <stage>
DESIGN=tsn_bridge_revb``. R36 (the same scripts on the machine before) is
the reference.

2. Figures
==========

Every figure to the first global route equals R36's:

.. list-table::
   :header-rows: 1

   * - figure
     - R36
     - R38
   * - cells in the units after synthesis
     - \-
     - 179,765
   * - instances after global placement, utilization
     - 174,980, 58.20%
     - 174,980, 58.20%
   * - utilization, WNS / TNS placed (ns), trial route overflow
     - 66.65%, -1.039 / -1,017.0, 166
     - 66.65%, -1.039 / -1,017.0, 166
   * - utilization, WNS / TNS, hold after the tree's repair (ns)
     - 69.34%, -1.616 / -480.9, +0.040
     - 69.34%, -1.616 / -480.9, +0.040
   * - first global route overflow, WNS / TNS, hold (ns)
     - 376, -12.597 / -5,479.3, -0.332
     - 376, -12.597 / -5,479.3, -0.332

Unlike revision A's (R37), revision B's first route repeats on the new
machine. It took 71 minutes at four threads. The cause of its -12.597 ns,
a net of 170 um between its pins routed over about ten times that length
in the north band, is in R37's record (section 4.3).

3. Not run
==========

The route stage's design repair on revision B's global routes was
running when this record was written. No detailed route, sign-off or
views of revision B exist.
