=====================================================
R28 Closure flow, fourth run (global route)
=====================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``4cef27c``: the
RTL of R27 (``a0c74c6``) with the hold repair after the tree at 0.05 ns
without breaking setup, and both global routes at 60 congestion
iterations. Figures are from the stage reports of the run, at the slow
corner, with the corners' wire capacitance (x1.12) from the tree's repair
on. The run was stopped as its detailed route started, because timing on
the global routes was far from met (section 2).

.. list-table::
   :header-rows: 1

   * - stage
     - R27
     - R28
   * - placement, WNS / TNS (ns), trial overflow
     - -0.275 / -12.4, 4
     - -0.275 / -12.4, 4
   * - after the tree's repair, WNS / TNS / hold (ns)
     - -1.391 / -230.1 / +0.134
     - -0.794 / -39.0 / +0.044
   * - first global route, overflow (congestion iterations)
     - 1,045 (10)
     - 27 (60)
   * - first global route, WNS / TNS (ns), before the repair
     - not reported
     - -9.365 / -1,695.8
   * - repair on the first route: nets, buffers
     - 225 cells
     - 245 nets, 313 buffers, 95 resized
   * - final global route overflow (60 iterations)
     - 107
     - 23
   * - final global routes, WNS / TNS / hold (ns)
     - -12.387 / -3,356.1 / -0.518
     - -6.888 / -1,470.6 / -0.474
   * - pins over the slew / capacitance limit on the final routes
     - 735 / 172
     - 184 / 64
   * - antenna nets on the global routes, before and after jumpers
     - 791 / 514
     - 910 / 595

2. Global route
===============

With 60 congestion iterations on both routes the overflow is nearly gone
(27, then 23), but timing on the routes is far worse than after the tree,
already before the repair on them (-9.365 ns). The worst path, from
``gen_port[2].u_ingress.frame_ended`` to ``ready_copy``, is slow on a few
long nets, not on its depth.

.. code-block:: text

   Fanout  Cap (pF)  Delay (ns)  Pin
        2    0.462     1.861     gen_port[2].u_ingress.frame_ended/Q
        8    0.505     1.044     fanout40801/X (sg13g2_buf_4)
        8    0.389     1.140     _294137_/Y (sg13g2_inv_2)
        1    0.448     3.723     _511438_/Y (sg13g2_a22oi_1)

The net of ``_511438_`` spans 652 um between its two pins, and the net of
``_294128_`` (3.8 ns on the final routes) spans 444 um but has 235 route
guides. The congestion map shows the north half of the core evenly near
capacity, so the router's congestion iterations take the overflow out by
detours, and every detour lengthens a net that the tree's repair had
judged from placement. The repair on the first route, at the Liberty
limits (2.51 ns, 0.30 pF), found 203 slew and 98 capacitance violations
and did no setup repair, and the final route then detoured the nets
again: 184 pins over the slew limit remained.

3. Trials on R28's tree
=======================

Each trial started from the run's ``cts_repair.odb`` in a folder of its
own, at four threads, with the stage's settings except the change named.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow of the first route
     - WNS / TNS (ns)
   * - the run's first route
     - 27
     - -9.365 / -1,695.8
   * - timing-driven route, 10% of the nets critical
     - 27
     - -9.365 / -1,695.8 (no change)
   * - timing-driven route, 30% of the nets critical
     - 51
     - -11.075 / -2,224.4
   * - CUGR in place of FastRoute (34 s)
     - 57,358 wire overflow
     - -6.047 / -1,906.5
   * - first route, design repair at 80% of the limits
     - 27
     - -2.023 / -359.9 (630 buffers in 480 nets)
   * - and two passes of setup repair
     - 27
     - -1.037 / -17.1 (105 endpoints)
   * - design repair at 80%, four setup passes, then a full second route
     - 27
     - -11.816 / -975.9, 201 slew and capacitance pins
   * - the same inside the router's incremental mode
     - 27 (after it: not reported)
     - -1.468 / -266.7, 20 slew and capacitance pins

The timing-driven route did not help, and CUGR left the design far from
routable. Repair on the first route with a fifth of the limits in hand
found 379 slew and 271 capacitance violations, and with setup repair on
the routes' parasitics reached -1.037 ns, read with the repaired nets on
placement estimates. Routed again in full, the repaired design lost it
all (-11.816 ns), because the router's detours fall on other nets each
time. Inside the incremental mode (``global_route -start_incremental
-allow_congestion`` ahead of the repair, ``-end_incremental
-allow_congestion`` after the legalisation), only the touched nets are
routed again, in 0.6 minutes, and the design reads -1.468 ns on its
routes. The TNS rises from -17.2 to -266.7 ns at the legalisation, which
moved 1,301 new and resized cells by up to 399.5 um with every other cell
locked. Without ``-allow_congestion`` at the start of the incremental
mode, the repair stopped on the first net that it routed again (GRT-0232,
routing congestion too high).

The global route stage now repairs inside the incremental mode, with
slew and capacitance margins of 20% and four passes of setup repair over
the worst fifth of the failing endpoints (``ebbc318``). The incremental
route prints no usage table, so the overflow recorded is the first
route's.

4. ECO stage on R19's route
===========================

The router's incremental mode routes in its first three passes only the
nets without wires, and takes the others as they are. Three trials on
R19's detailed route, at four threads, looked for the jump from 0 to
about a million violations seen in R27's trials.

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed again
     - first pass
   * - guides kept only on the nets without wires (185,433 nets lose
       theirs)
     - 7,985
     - 0 at 20%, 979,002 at 30% (33 minutes); stopped
   * - no repair and no diodes: port and macro pin nets only
     - 3,532
     - 0 at 20%, 1,099,648 at 30%, unchanged at 40% and 50%; stopped
   * - the same, to the end of the first pass with its report
     - 3,532
     - 4,121,405 at its end (50 minutes)

The router reports its count only after each batch of work, and R19's
own first pass rose in the same steps (25,210 at 30%, 50,808 at 60%,
99,587 at its end), so the jump belongs to no one region. The violations
are spread over every layer.

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing   131613      0  15804      0  80350      0   8278
   Min Area        567107      0 166593      0  87011      0   5459
   Short           176136     25 278524     27 737089    121 861765

The stored routes are not the cause. The router's own checker
(``drt::check_drc``) finds 21 violations in a box of 200 by 200 um of
R19's database as read back, the same with the fill taken out and put
back, and no stored wire of the 192,891 nets has a step that is not
orthogonal. The wire that the router refused in R27's first trial
(DRT-1010, Metal3 on ``net33262`` from 450.72, 1615.53 to 449.76,
1616.16 um) is not in the database, which holds that net on Metal2 with
orthogonal steps, so the refusal comes from the router's writing back of
a net that it routed again. The nets routed again in these trials
include the scan enable, the resets and the test mode, which reach every
region of the die. The guides, the repair's cells and the diodes are not
the cause either. Which part of the router's pass yields four million
violations from 3,532 nets is not yet found, and the ECO stage has not
finished on any database.

5. Not run
==========

The detailed route, the ECO stage, the final timing, the sign-off and the
project's clock tree and port checks were not run on R28.
