==============================================
R42 Route over SRAM abstracts and hold ECO
==============================================

1. Run
======

R42 takes revision A from synthesis on a new machine through the route
stage of ``b1b60fe``, which routes and repairs over run-time copies of the
SRAM abstracts without their Metal4 obstruction bars (R40), and then
through the ECO and finish stages of ``9923b82``, whose ECO round also
repairs hold. It is the first detailed route of that route stage. The RTL
and every earlier stage are those of ``1c8845c``, so the run describes the
RTL before the host port, receive ready and gate engine mends, which have
not been laid out yet. The stages ran in a checkout of ``1c8845c`` with
``flow/eco.tcl``, ``flow/finish.tcl``, ``flow/spef_corners.tcl`` and the
Makefile of ``9923b82``, by ``make <stage> DESIGN=tsn_bridge
FLOW_THREADS=8 ECO_ROUNDS=1`` (twelve threads in the router), beside
function checks and RTL work on the other cores.

2. Placement to global route
============================

Every stage up to the database that the route stage writes gives the
figures of R39 and of the route stage trial of R40's record to the last
digit: 159,017 cells in the units, 58.99% and 197,950 instances placed
(-0.291 / -6.798 ns, trial overflow 29), -0.648 / -12.342 ns and hold
+0.034 ns after the tree's repair, and a first global route without
overflow.

.. code-block:: text

   FLOW global route overflow 0
   FLOW repair on the global routes 25.8 min, 893 cells added
   FLOW hold repair on the global routes 1.3 min, 42 cells added
   FLOW timing ahead of the antenna repair: tns max -64.090, worst slack max -0.895, worst slack min 0.031
   FLOW antenna nets after the diodes on the global routes 366
   FLOW macros back on the kit's abstracts: 15

The stage took 37 minutes on a loaded machine (24 in the trial). The
database that it writes reads -0.891 ns, TNS -91.4 ns and hold -0.003 ns,
at 61.94% utilization.

3. Detailed route and ECO
=========================

The detailed route over the kit's abstracts, with the guides of the route
abstracts, ends at 0 violations in 76.1 minutes (R39: 81.2) with 459
antenna nets (R39: 468). Its extracted parasitics read setup -0.505 ns and
hold -0.090 ns, with ``scan_en`` free for hold, in the ECO round's session.

The ECO round (``flow/eco.tcl`` of ``9923b82``) extracts its input in a
session of its own, repairs hold with a margin of 0.03 ns and puts the
antenna diodes in, all under the global router's incremental mode, then
routes the nets of the new cells and the port and macro pin nets again.

.. code-block:: text

   FLOW round 1: hold -0.090 ns, setup -0.505 ns, antenna nets 459 before
   [INFO RSZ-0046] Found 65 endpoints with hold violations.
   FLOW hold buffers 66
   FLOW antenna diodes 509, at the gates of 459 nets
   FLOW nets routed again: 591 of new cells, 3498 port and macro pin nets
   router passes: 20,796, 3,032, 2,318, ..., 4, 4, 0 violations
   FLOW round 1 detailed route 19.9 min
   FLOW round 1: antenna nets after 63

Every new net had guides from the incremental global route, and the route
ends clean. The round leaves 63 antenna nets (R39's diode round: 23), some
of them on nets routed again for the hold buffers; a second round was not
run for time.

4. Finish
=========

The finish stage times each mode and corner in a session of its own on
the extracted and scaled parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - R39 (finish)
     - R42 (finish)
   * - setup WNS / TNS, slow corner (ns)
     - -0.986 / -57.27
     - -0.791 / -28.34
   * - setup WNS, typical and fast (ns)
     - +1.582, +2.533
     - +1.793, +2.671
   * - hold WNS, slow, typical, fast (ns)
     - -0.135, -0.109, -0.100
     - +0.108, +0.061, +0.005
   * - antenna nets after the ECO round
     - 23
     - 63

The worst setup path runs from port 1's ingress ``frame_ended`` to its
``rx1_tready`` register, and 1.79 ns of its 8.2 ns sit in one
``sg13g2_o21ai_1`` that drives 0.151 pF with a slew of 2.24 ns, and 0.56
ns more in a second ``o21ai_1`` on 0.086 pF. Both are weak cells on long
routed wires that the route stage's repair, which reads estimates, did
not size; the ECO round cannot size on the routed database (R41). At the
slow corner 15 pins break the slew limit (bank 2's ``write_data[16]`` and
an ECO diode on its net at 3.47 ns against 2.51 ns the worst) and 2 the
capacitance limit.

5. Sign-off and project checks
==============================

``make signoff-run DESIGN=tsn_bridge ECO_ROUNDS=1 SIGNOFF_ARGS=--record``
on the final database, with the project's checks beside it (``make
clock-tree-report``, ``test-clock-tree-report``, ``check-floorplan`` and
``test-check-floorplan`` with ``CHECK_STAGE=global_place``, and
``project-checks``), in the run's checkout outside the project folder, so
the lock check reads not applicable there.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed      (63 nets)
   OPEN  electrical   11 of 19 items passed    (15 slew pins, 2/1/1 capacitance pins)
   OPEN  slack        38 of 39 items passed    (setup/func/slow -0.79135 ns, 192 of 61999 endpoints, TNS -28.34 ns)
   PASS  drc          3 of 3 items passed
   PASS  lvs          14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF OPEN tsn_bridge (not signed off): 25 passed; open: antenna, slack, electrical
   PASS insertion_delay 2.900 ns within 3.000 ns
   PASS skew 0.592 ns within 0.600 ns
   CHECK 9 passed, 0 failed                  (check-floorplan, 51.5% utilization)
   RESULT PASS scan shift of build/tsn_bridge/final.v (8 chains)
   project checks: 4 passed, 0 failed

Hold is met at every corner and in both modes at sign-off (worst +0.005
ns), where R39 missed it by up to 0.135 ns. The sign-off's setup equals
the finish stage's to the picosecond. Power on the workload reads 207.4
mW. The project's clock script passes for the first time since R33's
insertion delay: 2.900 ns and 0.592 ns of skew (R39: 3.034 and 0.709 ns),
on the same tree scripts, so the routes of the clock nets over the route
abstracts account for it. Each check's failing case is still rejected.

6. Not run
==========

A second ECO round was not run, and setup was not repaired. Nothing of
R42 describes the current RTL.
