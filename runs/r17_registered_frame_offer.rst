=========================================
R17 Placement with the registered offer
=========================================

1. Run
======

``make place`` of commit ``0d4dab7`` (the port's frame-end offer to the
filter from a register, R16 section 6; the flow with chain removal and
setup repair after the tree), eight threads, then the clock tree, the
repair after it and the global route by the flow's stage scripts on the
same build folder.

2. Results
==========

Timing repair at placement started from -6.890 ns and ended at -0.161 ns
in about an hour, against 100 minutes and -0.762 ns for ``33bbb62`` (R16).
It left no chain of four or more repair buffers. The placed figures are
compared with those of R16 in the following table (slow corner, estimated
parasitics).

.. list-table::
   :header-rows: 1

   * - figure
     - ``33bbb62``, chains removed (R16)
     - ``0d4dab7``
   * - setup WNS, TNS after placement
     - -1.163 ns, -29.5 ns
     - -0.228 ns, -6.05 ns
   * - endpoints with negative slack
     - 220
     - 87
   * - hold WNS after placement
     - -0.580 ns
     - -0.543 ns
   * - utilization at global placement, after placement
     - 51.0%, 58.0%
     - 51.0%, 57.9%
   * - trial global route overflow
     - \-
     - 155
   * - setup WNS, TNS after the tree and repair
     - -2.374 ns, -254.7 ns (no setup repair)
     - -0.388 ns, -3.3 ns
   * - hold WNS after the tree and repair
     - +0.005 ns
     - +0.005 ns
   * - global route overflow after the tree
     - 829
     - 823 (741 on Metal5)
   * - nets over the antenna ratio at global route
     - 1,186
     - 1,101

The placed WNS is within the -0.42 ns that the trial netlist allows. The
endpoint groups still failing are short of timing by 0.23 ns at most
(``reports/r17_place_endpoints.rpt``): the bank stations' pending flags
into the ports, the receive ready, the shapers' gate states and the gate
engines' close times. On global-route parasitics the design reads -1.361 ns
of setup and -0.294 ns of hold at the fast corner, which the detailed
route and extraction are expected to move back by part of the 0.6 ns seen
in other designs on this kit.

The port slices stand at 66.7% to 73.6% density, and
``scripts/check_floorplan.tcl`` passes 8 of 8 on the global placement
(utilization 51.0%, channels 143.7 to 144.2 um, eight chains of 4,196 and
95 flops).

3. Open
=======

* This placement has not been routed. The detailed route of R16 runs on the
  placement of ``33bbb62``.
* Hold after the global route (-0.294 ns) shows that the hold margin of
  0.03 ns set before the route is too small.
