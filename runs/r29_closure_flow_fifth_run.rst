=====================================================
R29 Closure flow, fifth run (repair on the routes)
=====================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` in R28's clone, brought to
``ebbc318``. Its stages up to the tree's repair have inputs of the same
content as R28's, so make kept them and their figures are R28's. The
global route stage and everything after it ran again with the repair
inside the router's incremental mode (R28, section 3). Figures are from the
stage reports, at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - global route
     - R28
     - R29
   * - first route overflow (60 congestion iterations)
     - 27
     - 27
   * - repair on the routes
     - on the first route at the limits, 313 buffers, then a full second
       route (overflow 23)
     - inside the incremental route, 20% margins and four setup passes,
       738 cells in 36.2 minutes, incremental route 0.6 minutes
   * - WNS / TNS (ns)
     - -6.888 / -1,470.6
     - -1.468 / -266.7
   * - hold (ns)
     - -0.474
     - -0.393
   * - pins over the slew / capacitance limit
     - 184 / 64
     - 15 / 5
   * - antenna nets, before and after jumpers
     - 910 / 595
     - 882 / 615

The worst path goes from ``gen_port[1].u_ingress.word_valid`` to a
station's ``moved_copy`` register in bank 2, through an ``sg13g2_inv_1``
that takes 2.1 ns on a long net. The worst slew is a bank write data
register's D pin at 7.04 ns. The worst hold miss is on a scan data input in
port 1's gate engine (``change_length[6]`` to ``change_cycle_time[9]``),
whose capture clock arrives 0.67 ns after the launch clock at the fast
corner on the routes' parasitics, where the tree's repair had left +0.044
ns on estimates.

.. image:: r29_global_route_congestion.png

The congestion map is drawn by the global route stage and scaled to 700
pixels with ImageMagick (``convert -resize 700x -colors 64``). The north
half stays evenly near capacity, so the routes still detour, but the
repair now judges the routes that the detailed router follows.

2. Detailed route
=================

The detailed route started on this global route (overflow 27, WNS -1.468
ns) at twelve threads. Its first iteration ended with 144,095 violations
and its second with 59,234, about an hour in. The machine that ran it was
replaced during the third iteration, and the run's databases and logs went
with it, so R29 has no detailed route; R31 runs the same flow again from a
clean clone. The
ECO stage that follows it reroutes the port and macro pin nets, which gave
about four million violations in its first pass on R19's route (R28), so
the run is not expected to pass that stage.

3. Not run
==========

The ECO stage, the final timing, the sign-off and the project's clock tree
and port checks had not run on R29 when this record was written.
