=========================================
R36 Revision B with the closure flow of R33
=========================================

1. Run
======

R36 runs revision B from synthesis in a clean clone of ``7744fa8`` with
``FLOW_THREADS=4 make global_route DESIGN=tsn_bridge_revb``. It takes the
flow changes since R30 through the shared scripts: rail stacks on one
TopMetal1 strap in four, the clock trunk step of 800 um with the region
inverter on the clock-gate level, port buffers at placement, the Metal5
estimate from R33's extraction and the route stage's report on the routes
that it writes. Its bank row keep-out was already open beside the row.
R30 is the reference.

2. Figures
==========

.. list-table::
   :header-rows: 1

   * - figure
     - R30
     - R36
   * - instances after global placement, utilization
     - \-
     - 174,980, 58.20%
   * - utilization, WNS / TNS placed (ns)
     - 66.4%, -1.129 / -968.4
     - 66.65%, -1.039 / -1,017.0
   * - trial route overflow
     - 269
     - 166
   * - port slice density
     - \-
     - 0.673 to 0.749
   * - utilization, WNS / TNS, hold after the tree's repair (ns)
     - 68.9%, -1.990 / -428.4, +0.042
     - 69.34%, -1.616 / -480.9, +0.040
   * - first global route overflow
     - 733
     - 376 (Metal5 193, Metal4 145, Metal3 38)
   * - WNS / TNS, hold on the first global route (ns)
     - \-
     - -12.597 / -5,479.3, -0.332

Every port has a buffer of its own after placement. The first global
route has half of R30's overflow, but its timing with the Metal5 estimate
is far from met, so the route stage's repair takes long at four threads.

The route stage's design repair inserted 1,145 buffers and resized 334
cells, and its setup repair then began at -5.473 ns over 4,149 endpoints,
on the worst fifth of them (egress context data registers of port 0 the
worst).

3. Not run
==========

The run was still in the global route stage's setup repair when this
record was written. No detailed route, sign-off or views of revision B
exist.
