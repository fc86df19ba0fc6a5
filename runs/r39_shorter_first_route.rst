==============================================
R39 Revision A with a shorter first route
==============================================

1. Run
======

The machine that held R37's and R38's databases was replaced while R37's
detailed route ran, and every build folder went with it. R39 rebuilds
revision A from synthesis with the flow of ``35a1856``, whose only change
from R37's scripts (``d1dec1c``) is the first global route's congestion
iterations, cut from 60 to 25 after R37's probe (section 4.2 of R37's
record). The stages ran with ``make <stage> DESIGN=tsn_bridge
FLOW_THREADS=8 ECO_ROUNDS=1`` (twelve threads in the router), one after
the other, and R34 and R37 are the references. Probes ran beside it
outside make at three threads (section 4).

2. Placement and tree
=====================

Synthesis gives 159,017 cells in the units, and every stage to the tree's
repair gives R34's and R37's figures to the last digit: 58.99% and
197,950 instances placed, -0.291 / -6.798 ns and a trial route overflow
of 29; -0.648 / -12.342 ns and hold +0.034 ns after the tree's repair
(``reports/place.figures``, ``reports/cts_repair.figures``). Synthesis to
the tree's repair took 77 minutes.

3. Global route
===============

.. list-table::
   :header-rows: 1

   * - figure
     - R34 (60 iterations)
     - R37 (60 iterations)
     - R39 (25 iterations)
   * - first global route overflow
     - 33
     - 65 (Metal5 only)
     - 26 (Metal5 21, Metal4 5)
   * - time of the first route
     - \-
     - about 35 minutes
     - 8.9 minutes
   * - WNS / TNS / hold on it, before repair (ns)
     - -2.359 / -1,009.0 / -0.732
     - -3.889 / -904.5 / -0.298
     - -2.341 / -870.3 / -0.167
   * - design repair on the global routes
     - \-
     - 515 slew, 448 capacitance violations; 791 buffers, 258 cells resized
     - 511 slew, 447 capacitance violations; 787 buffers on 756 nets, 257
       cells resized
   * - setup repair on the global routes
     - \-
     - from -2.001 ns over 1,852 endpoints; 978 cells in all
     - 1,827 endpoints; 209 buffers, 482 cells resized; 993 cells in all
   * - time of both repairs
     - 91.9 minutes
     - 86.5 minutes
     - 41.0 minutes
   * - legalisation after the repair
     - \-
     - 494 cells moved, the farthest 149.3 um
     - 499 cells moved, the farthest 88.1 um
   * - hold repair on the global routes
     - from -0.732 ns, 58.6 minutes, 574 cells
     - from -0.298 ns, 21.9 minutes, 201 cells
     - 98 endpoints, 4.4 minutes, 101 cells
   * - ahead of the antenna repair: WNS / TNS, hold (ns)
     - \-
     - -0.877 / -85.1, +0.030
     - -0.877 / -77.0, -0.007
   * - antenna nets: before, after jumpers, after diodes (diodes)
     - \-, \-, 356
     - 1,070, 728, 389 (850)
     - 1,083, 731, 373 (847)
   * - database written: utilization, instances
     - \-
     - 62.05%, 198,946
     - 62.03%, 198,858
   * - database written: WNS / TNS / hold (ns)
     - -1.093 / -143.4 / -0.146
     - -0.865 / -111.0 / -0.043
     - -0.865 / -114.1 / -0.043

The route stage took 65 minutes (R37: about 2 hours). Its database reads
-0.865 ns like R37's, on the same path: from the shaper register
``cbs_credit[96]`` through 45 cells of the credit comparison to port 4's
``credit_clear``, where the last ``sg13g2_nand3_1`` takes 1.344 ns and
the flop's setup 0.655 ns. The next misses start at the port
``tx0_tready`` (-0.725 ns into ``tx0_tdata[0]``), through the hold
delay cell ``hold52755`` (0.655 ns) ahead of the port's buffer, as in
R34. The worst hold miss is again bank 7's ``write_data[4]`` into its
``A_DIN`` (-0.043 ns at the fast corner).

4. Probes
=========

4.1 Congestion iterations on this machine
-----------------------------------------

The stage's first route, run alone on R39's tree at three threads with
60 iterations (the setting of ``d1dec1c``), overflows by 33 and reads
-2.359 / -1,008.984 ns and hold -0.732 ns in 32.4 minutes: R34's figures
exactly. So this machine repeats R34's route, R37's machine did not, and
on one machine the 25 iterations of ``35a1856`` leave less overflow (26
against 33) and better timing (-2.341 against -2.359 ns, TNS -870.3
against -1,009.0 ns, hold -0.167 against -0.732 ns) than 60, in a
quarter of the time. The worse hold after 60 iterations is what made
R34's hold repair take 58.6 minutes.

4.2 The Metal5 walls over the bank row
--------------------------------------

R37's first route had walls of global cells with a Metal5 capacity of 0
over the banks. Their cause is now found. A first route with no
congestion iterations, on the placed database (written to DEF and read
again with the kit's views), shows the same walls: 8 to 33 global cells
each at x = 921.6, 1,152, 1,461.6, 1,692, 1,994.4 to 2,001.6, 2,224.8,
2,534.4 and 2,764.8 um, one column in each 512x64 bank, 34 to 57 um in
from the bank's pin edge.

.. list-table::
   :header-rows: 1

   * - trial (first route, no congestion iteration, on the placement)
     - Metal5 resource
     - Metal5 overflow
     - global cells in the walls
   * - the placed database, as in the flow
     - 1,867,644
     - 2,131
     - 202
   * - the same, less the supply vias over the banks that cross a global
       cell edge (3,743 via shapes)
     - 1,870,897
     - 2,088
     - 187
   * - the same, less every supply shape over bank 2 (508 shapes)
     - 1,868,305
     - 2,102
     - 197, 27 of them over bank 2
   * - the placement read from DEF with the kit's abstracts
     - 1,867,644
     - 2,134
     - 199
   * - the same with a copy of the 512x64 abstract without its 64 Metal4
       obstruction bars at y 39.085 to 45.205 um (macro frame)
     - 1,869,544
     - 1,740
     - 0
   * - the same with a copy of the 512x64 abstract without any Metal4
       obstruction
     - 2,169,885
     - 1,632
     - 0

The walls come from the bank macro's own abstract, not from the grid: the
abstract's Metal4 obstruction joins its stripes with bars across the whole
macro at y 39.085 to 45.205 um, which lie 39 to 45 um from the pin edge
in each turned bank, and the global router takes Metal5 capacity away
above the macro's Metal4 obstruction, all of it above those bars. The
macro has no Metal5 shape, and a Metal5 wire over the bars is legal, so
the walls are the global router's and not the layout's: the detailed
router crosses them. The copies of the abstract were used in the probe
only; the flow keeps the kit's abstract, which the detailed router, the
extraction and LVS need as it is. With 25 iterations only 11 wall cells
are left in R39's first route (6 at 1,461.6 and 5 at 2,224.8 um).

The route stage of ``b1b60fe`` routes over copies without the bars (R40's
record, section 4). Its first route alone, on R39's tree at three threads
outside make (the stage's script up to the figures before repair), takes
2.2 minutes and overflows by 0, against 26 in 8.9 minutes, and reads
-2.196 ns, TNS -779.9 ns and hold -0.109 ns before repair (R39: -2.341 ns,
-870.3 ns, -0.167 ns). The whole stage of ``b1b60fe`` then ran on R39's
tree at eight threads outside make, into a scratch folder:

.. list-table::
   :header-rows: 1

   * - figure
     - R39's stage (``35a1856``)
     - the stage of ``b1b60fe``
   * - first route overflow, time
     - 26, 8.9 minutes
     - 0, 1.5 minutes
   * - design and setup repair: violations, cells, time
     - 511 slew, 447 capacitance, 1,827 endpoints; 993 cells, 41.0 minutes
     - 427 slew, 413 capacitance, 1,759 endpoints; 893 cells, 15.8 minutes
   * - hold repair
     - 98 endpoints, 101 cells, 4.4 minutes
     - 42 endpoints, 42 cells, 1.0 minute
   * - antenna nets: before, after jumpers, after diodes (diodes)
     - 1,083, 731, 373 (847)
     - 1,072, 731, 366 (834)
   * - database written: utilization, WNS / TNS / hold (ns)
     - 62.03%, -0.865 / -114.1 / -0.043
     - 61.94%, -0.891 / -91.4 / -0.003
   * - whole stage
     - 65 minutes
     - 24 minutes

Its worst path is R39's (``cbs_credit[96]`` to port 4's
``credit_clear``, -0.891 ns), the next from the filter's
``lookup_state[1]`` to ``fwd_req_destination[25]`` (-0.649 ns). Its
detailed route and sign-off have not been run.

5. Detailed route and ECO
=========================

The detailed route stage ended at 0 violations in 81.2 minutes, its
passes at 101,022, 36,149, 32,890, 1,204, 99, 20, 12, 12 and 0 (R34:
101,493 to 0 in 85.0 minutes). 468 nets break the antenna rule after it,
as after R34's. The stage's own timing figures have no extracted
parasitics and are not quoted. The ECO stage ran one round
(``ECO_ROUNDS=1``):

.. code-block:: text

   FLOW round 1: antenna nets before 468
   FLOW antenna diodes 502, at the gates of 468 nets
   FLOW nets routed again: 468 with diodes, 3511 port and macro pin nets
   FLOW round 1 detailed route 19.2 min
   FLOW round 1 route violations 0
   FLOW round 1: antenna nets after 23

The router's passes in the ECO stage ended with 9,718, 1,097, 716, 16, 2
and 0 violations.

6. Finish and sign-off
======================

The finish stage times each mode and corner in a session of its own on
the extracted parasitics of the ECO stage's database:

.. code-block:: text

   mode   corner    setup_wns    setup_tns   hold_wns     hold_tns
   func   slow         -0.986      -57.270     -0.135       -0.141
   func   typical       1.582        0.000     -0.109       -0.124
   func   fast          2.533        0.000     -0.100       -0.215
   shift  slow         27.325        0.000     -0.135       -0.141
   shift  typical      28.114        0.000     -0.109       -0.124
   shift  fast         28.541        0.000     -0.100       -0.215

The sign-off ran with ``make signoff-run DESIGN=tsn_bridge ECO_ROUNDS=1
SIGNOFF_ARGS=--record`` on the final database, and beside it the other
steps of ``make signoff`` (``clock-tree-report``,
``test-clock-tree-report``, ``check-floorplan`` and
``test-check-floorplan`` at the global placement, ``project-checks``),
one after the other in a second shell. Its slack equals the finish
stage's to the picosecond in every mode and corner.

.. list-table::
   :header-rows: 1

   * - check
     - result on R39
   * - routing
     - pass
   * - drc, lvs
     - pass (3 and 14 items; the kit's SRAMs are black boxes)
   * - antenna
     - open: 23 nets (ratio up to 433.86 against 200)
   * - slack
     - open: setup -0.986 ns at the slow corner (324 of 61,999 endpoints,
       TNS -57.27 ns), from port 5's ingress ``frame_valid`` to the
       filter's ``decide_queue[1]``; hold -0.135, -0.109 and -0.100 ns at
       the slow, typical and fast corners on 2 to 5 endpoints, the worst
       bank 7's ``write_data[4]`` into its ``A_DIN[4]``
   * - electrical
     - open: 23 slew pins at the slow corner (3.48 ns against 2.507 ns),
       10, 7 and 4 capacitance pins (bank 5's ``write_data[36]`` register
       at 525.4 fF against 300 fF)
   * - clocks, ir, power, corners, parasitics, sdc, constrained,
       exceptions, macros, grid, placement, crossings, structure, size,
       gatesim, rtl, equiv, bench, coverage, mutants, design, lock
     - pass (power 207.88 mW; static drop over the TopMetal1 pins)
   * - goals
     - pass (3 items)
   * - rebuilt, frozen, levels, faults, record
     - not applicable (no view to rebuild, nothing frozen, no hardened
       block, no fault listed; 15 figures written to ``runs/signoff.csv``)
   * - verdict
     - SIGNOFF OPEN: 26 passed; open: antenna, slack, electrical

The project's own checks on the same database:

.. code-block:: text

   CLOCK sinks 29490 (29473 register pins, 17 SRAM pins)
   CLOCK latest   3.034 ns at admin_cycle_time[76]$_DFF_PN0_/CLK
   CLOCK earliest 2.324 ns at u_buffer.gen_bank[4].u_station.u_bank.macro/A_CLK
   FAIL insertion_delay 3.034 ns over 3.000 ns
   FAIL skew 0.709 ns over 0.600 ns
   CHECK 9 passed, 0 failed                  (check-floorplan, 51.5% utilization)
   RESULT PASS scan shift of build/tsn_bridge/final.v (8 chains)
   project checks: 4 passed, 0 failed        (scan shift and four-state reset, with their failing cases)

Against R34's finish stage (-0.804 ns, hold +0.016, -0.003 and -0.035
ns) the route of R39 is 0.18 ns worse in setup and 0.10 to 0.15 ns worse
in hold, on other paths: R39's worst setup path runs from a port's ingress
into the filter's decision, and its hold misses sit on two bank data
inputs, which the route stage had left at -0.043 ns on the global routes.
R33's project clock figures were 2.968 ns and 0.625 ns.

.. image:: r39_routed.png
   :alt: Routed layout of R39: eight banks turned in pairs along the south
         edge, list memories in the north band

.. image:: r39_global_route_congestion.png
   :alt: Routing congestion of R39's global routes

7. Open
=======

- The setup miss at the slow corner, the hold misses into two bank data
  inputs, the 23 antenna nets and the electrical pins stay open; the ECO
  stage puts in diodes only, one round of it ran, and timing repair on
  the routed database is still left out (R35).
- The project's clock script fails both limits (3.034 ns, 0.709 ns).
- The walls of section 4.2 are the global router's: the route stage of
  ``b1b60fe`` routes over copies of the abstracts without the bars; on
  revision A its route stage (overflow 0, -0.891 ns, hold -0.003 ns, 24
  minutes) has run, its detailed route has not.
