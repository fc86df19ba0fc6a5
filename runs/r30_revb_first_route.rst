=====================================================
R30 Revision B through the tree and the global route
=====================================================

1. Run
======

``FLOW_THREADS=4 make DESIGN=tsn_bridge_revb cts_repair`` in a clean clone
of ``042a184``, then ``make DESIGN=tsn_bridge_revb global_route`` after
the clone was brought to ``ebbc318`` (the global route stage of R29), with
revision A's scripts, outline, pins, macros and grid and the bank row's
keep-out opened beside the row (R26). Revision A's figures are R28's, from
the same scripts up to the tree's repair.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A (R28)
     - revision B (R30)
   * - global placement, utilization / instances
     - 51.5% / 153,195
     - 58.2% / 174,980
   * - placement, utilization / instances
     - 58.6% / 196,840
     - 66.4% / 223,638
   * - placement, WNS / TNS (ns), trial overflow
     - -0.275 / -12.4, 4
     - -1.129 / -968.4, 269
   * - after the tree's repair, utilization
     - 60.5%
     - 68.9%
   * - after the tree's repair, WNS / TNS / hold (ns)
     - -0.794 / -39.0 / +0.044
     - -1.990 / -428.4 / +0.042
   * - first global route overflow (60 congestion iterations)
     - 27
     - 733

Revision B's netlist has 179,765 cells in its units (``FLOW cells in
units`` of its synthesis), against the corrected planned size of 165,000.
Placement adds about the same number of repair buffers to both revisions
(43,645 and 48,658), so revision B reaches the global route at 68.9% of
the free core, where revision A is at 60.5% and already evenly near
capacity in the north half (R28). Its first global route overflows by
733, against 27.

The repair on the global routes, inside the router's incremental mode as
in R29, took 51.1 minutes and added 760 cells, and the incremental route
3.2 minutes.

.. list-table::
   :header-rows: 1

   * - global routes
     - revision A (R29)
     - revision B (R30)
   * - WNS / TNS (ns)
     - -1.468 / -266.7
     - -2.131 / -133.8
   * - hold (ns, fast corner)
     - -0.393
     - -0.436
   * - pins over the slew / capacitance limit
     - 15 / 5
     - 65 / 4
   * - antenna nets ahead of the jumpers
     - 882
     - 1,123

Revision B's worst path is not a long net but its depth: 27 cells from an
express context's ``cells_moved`` register in port 3 to the buffer
manager's ``u_link.forward``, through the cut-through state that the patch
adds, with one 1.5 ns buffer on a long net among them. Its detailed route
was not started, because the route overflows by 733.

2. Not run
==========

Revision B's detailed route, ECO stage, finish, sign-off and views were
not run.
