=================================================
R34 Main's flow with port buffers and Metal5 estimate
=================================================

1. Run
======

R34 is the first run of ``main`` after R33, from synthesis in a clean
clone of ``7744fa8`` with ``make signoff DESIGN=tsn_bridge ECO=0
SIGNOFF_ARGS=--record`` at the default threads (eight, twelve in the
router), taken on from the detailed route by the same clone brought to a later
commit, whose only script change is the ECO stage of ``3e7abeb``. It takes three changes that R33 did not:

- a buffer on every port at placement (``01d73bd``, ``95ef17b``);
- the estimates' Metal5 capacitance from R33's extraction, 2.08e-4 pF/um
  against the platform's 0.857e-4 (``73bb290``);
- the global route stage's figures taken on the routes that it writes
  (``0a0ac7d``).

The RTL and every other script are R33's. Figures are from the stage
reports at the slow corner, R33 being the reference.

2. Placement and tree
=====================

.. list-table::
   :header-rows: 1

   * - figure
     - R33
     - R34
   * - utilization, instances (placed)
     - 58.82%, 197,260
     - 58.99%, 197,950
   * - WNS / TNS placed (ns)
     - -0.291 / -6.451
     - -0.291 / -6.798
   * - trial route overflow
     - 31
     - 29
   * - ports without a buffer of their own
     - 233 (at sign-off)
     - 0
   * - WNS / TNS / hold after the tree's repair (ns)
     - -0.944 / -16.6 / +0.034
     - -0.648 / -12.3 / +0.034

The port slices place at 0.578 to 0.712 density (``place_slices.rpt``).

3. Global route
===============

The first route overflows by 33 (R33: 38), all on Metal5 over the bank
row. Timed on it with the new Metal5 estimate, the design reads far worse
than R33's did with the platform's value, which is what the change is for:
the repair now sees the long crossbar nets at their extracted weight.

.. list-table::
   :header-rows: 1

   * - figure (first global route, before repair)
     - R33
     - R34
   * - setup WNS / TNS (ns)
     - -1.468 / -265.5
     - -2.359 / -1,009.0
   * - hold WNS (ns)
     - -0.131
     - -0.732 (839 endpoints, bank 1's ``A_DIN[59]`` the worst)
   * - setup repair on the global routes
     - 35.0 minutes, 353 cells
     - 91.9 minutes, 991 cells

The hold repair on the global routes then ran 58.6 minutes and added 574
cells, leaving -0.157 ns, and the antenna windows put 849 diodes in
(1,103 antenna nets, 737 after the jumpers, 356 after the diodes). Timed
on the database that the stage wrote:

.. code-block:: text

   stage                  global_route
   utilization            0.6217
   instances              199331
   setup_wns_ns           -1.093
   setup_tns_ns           -143.433
   hold_wns_ns            -0.146
   route_overflow         33
   antenna_nets           356

The worst setup path starts at the port ``tx0_tready`` (3.3 ns of input
delay) and passes a hold delay cell that the repair put ahead of the
port's buffer:

.. code-block:: text

   3.300    6.254 ^ input external delay
   0.021    6.275 ^ tx0_tready (in)
   0.626    6.901 ^ hold53170/X (sg13g2_dlygate4sd3_1)
   0.390    7.291 ^ input24709/X (sg13g2_buf_4)
   ...
   0.001   11.491 ^ gen_port[0].u_egress.gen_context[0].u_context.stored[1]$_DFFE_PN0P_/D

The hold misses that the new estimate shows come with a later clock: the
calibrated Metal5 value was fitted on the crossbar's signal nets, and the
trunk and H-tree run on Metal4 and Metal5 with double spacing, where it
likely overstates the capacitance. This has not been measured.

4. Detailed route and later
===========================

The detailed route stage ended at 0 violations in 85.0 minutes, its
passes at 101,493, 35,847, 33,346, 1,177, 26 and 0 (R33: 99,206 to 0 in
85.1 minutes). 468 nets break the antenna rule after it (R33: 493). The
stage's own timing figures have no extracted parasitics and are not
quoted. The run went on with the ECO stage of ``3e7abeb`` at one round
(``ECO_ROUNDS=1``), then the finish stage and the sign-off.

.. code-block:: text

   FLOW round 1: antenna nets before 468
   FLOW antenna diodes 517, at the gates of 468 nets
   FLOW nets routed again: 468 with diodes, 3509 port and macro pin nets
   FLOW round 1 detailed route 21.1 min
   FLOW round 1 route violations 0
   FLOW round 1: antenna nets after 20

The router's passes in the ECO stage ended with 9,598, 1,056, 720, 12
and 0 violations. This is the first ECO stage to finish inside make.

5. Final timing
===============

The finish stage times each mode and corner in a session of its own on
the extracted parasitics of the ECO stage's database (``final.figures``,
the same method that gave the sign-off's figures to the picosecond on
R19 and R33).

.. list-table::
   :header-rows: 1

   * - figure
     - R33 (routed, no ECO)
     - R34 (one ECO round)
   * - setup WNS / TNS, slow corner (ns)
     - -1.753 / -297.9
     - -0.804 / -66.9
   * - setup WNS, typical and fast corners (ns)
     - +1.815, +2.436
     - +1.446, +2.184
   * - hold WNS, slow, typical and fast corners (ns)
     - +0.038, +0.003, -0.025
     - +0.016, -0.003, -0.035
   * - pins over the slew and capacitance limits, slow corner
     - 303 and 158
     - 19 and 5
   * - antenna nets
     - 493
     - 20

The worst setup path now runs inside port 0's egress, from
``gen_context[1].u_context.outstanding[1]`` to
``gen_context[0].u_context.words_left[7]`` (-0.804 ns). The routed hold
misses are small (-0.035 ns at most) after the 574 hold cells of the
global route stage; whether the -0.732 ns of the first global route came
from a clock that the calibrated estimate makes later than the routed one
has not been measured. The worst slew pins are a
wire buffer's input and its driver at 3.44 ns against 2.51 ns, and the
capacitance misses are bank data registers at 0.40 pF against 0.30 pF.

6. Not run
==========

The sign-off of R34 started after the finish stage and had not ended
when this record was written. The checks that had ended by then:

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench, equiv, coverage, grid
   OPEN  antenna      0 of 1 items passed
         fail nets: 20 nets break an antenna rule: net29786 on Metal4 ...
         (ratio 201.11, at most 200.00), _134915_ on Metal3 (ratio 203.20),
         net34626 on Metal4 at bank 1's A_DIN[32] (ratio 244.27) and 17 more

The sign-off's antenna count equals the ECO stage's. Its routing, DRC,
LVS, timing, electrical and clock figures are not known, and the
project's clock script and checks were not run on R34.
