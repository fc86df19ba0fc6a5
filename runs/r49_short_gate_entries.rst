=====================================================
R49 Layout of the gate engine mends for short entries
=====================================================

1. Run
======

The gate engine of ``a826530`` could not follow lists whose entries are
shorter than its own reads of the list. Three runs added to the bench's
second set show it on that RTL, and pass on ``46a5d9a``:

.. code-block:: text

   gcl_under_34ns    mismatch port 1 list change still pending 50 ns after its change time, with 50 entries
                     of 29 ns running, and 100 us after it
   gcl_34_to_48ns    mismatch port 0 frame 1 of 86 bytes in queue 0 not started in 20000 cycles after it
                     could at edge 7589, latest 8145 with 3 list cycles, 40 entries of 34 ns with every gate open
   gcl_100_to_199ns  mismatch port 0 frame 1 of 1400 bytes in queue 7 not started in 20000 cycles after it
                     could at edge 9814, latest 10800 with 1 list cycles, 64 entries of 120 ns with queue 7
                     closed in the last

The mends are in ``2ed7400``, ``0db93be``, ``3838d34`` and ``46a5d9a``
(README, RTL freeze table). The engine grows by 145 flops a port, and the
synthesized area from 2,619,438 to 2,702,133 um2.

R49 lays out the RTL of ``3838d34``, which has every mend but the survey of
the admin list of ``46a5d9a``, with the flow of ``a826530``, from
synthesis: ``make gds DESIGN=tsn_bridge FLOW_THREADS=8`` on cores 0 to 7.
R49B ran ``make gds DESIGN=tsn_bridge_revb FLOW_THREADS=5`` on the same
RTL beside it and was stopped after its global placement, to free its cores
for the function checks of both revisions. Two earlier starts of both, on
``0db93be`` and ``2ed7400``, were stopped in placement when the RTL changed.

2. Placement and starting utilization
=====================================

.. code-block:: text

   FLOW scan flops 32487, plain flops left 0
   FLOW clock gates inferred: 336
   FAIL utilization 55.0% of the free core at the start (3174024 um2 cells), target 51% +/- 3; 58.1% at global_place
   CHECK 8 passed, 1 failed
   setup_wns_ns           -0.026      (placement)
   setup_tns_ns           -0.087
   FLOW trial global route overflow 1

Revision B's global placement reads 61.2% at the start (3,528,649 um2 of
cells) against its 55% +/- 3. On the RTL of ``81818ee`` the two were 53.4%
and 59.4%. The flops that the mends add (the later closes of the scout, 112
flops a port, are the largest part) cannot be taken out without losing a
mend: with the scout's later closes tied off, the unit bench reads 2,526 ns
for the 44-ns list of gcl_34_to_48ns, whose frames need 2,560 ns, and
revision A would still start at about 54.2%. The miss stands in
``signoff/pending``.

3. Clock tree and global route
==============================

.. code-block:: text

   FLOW clock balance: latest 3.263 ns, target for the earliest 2.863 ns
   setup_wns_ns           0.034       (after the tree's repair)
   hold_wns_ns            0.043
   FLOW global route overflow 0
   FLOW repair on the global routes 16.1 min, 435 cells added
   FLOW timing ahead of the antenna repair: tns max -25.396, worst slack max -0.351, worst slack min 0.030
   FLOW antenna diodes on the global routes 907, 1.8 min
   FLOW antenna nets after the diodes on the global routes 390
   setup_wns_ns           -0.426      (global route database written)
   setup_tns_ns           -37.440
   hold_wns_ns            -0.010
   utilization            0.6552

The tree's repair meets setup and hold, as in R48. The repair on the global
routes ends at -0.351 ns (R48: -0.002 ns), and the antenna repair costs
another 0.075 ns.

4. Detailed route
=================

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 59990 violations.
       Completing 100% with 31593 violations.      (1st)
       Completing 100% with 30561 violations.      (2nd)
       Completing 100% with 1006 violations.       (3rd)
       Completing 100% with 15 violations.         (4th)
       Completing 100% with 0 violations.          (5th, guides tiles)
   FLOW detailed route 146.9 min
   FLOW detailed route violations 0
   FLOW antenna nets after the first detailed route 502

The route ends clean, but in 146.9 minutes against R48's 77.7: its first
two iterations left about 30,000 violations each, and only the third
brought them down. The route ran twelve router threads on eight cores for
its first 80 minutes and on twelve after that, beside the function checks
of both revisions, so its time is not comparable with R48's. To reach the
finish stage within the session, the make that ran the flow was stopped
while the router ran on (the router writes its own database), and
``make gds DESIGN=tsn_bridge FLOW_THREADS=8 ECO_ROUNDS=1`` took the flow on
from the ECO stage with one round instead of three.

5. ECO round
============

.. code-block:: text

   FLOW round 1: hold -0.221 ns, setup -0.435 ns, antenna nets 502 before
   FLOW round 1 sizing pass 1: 35 cells, setup -0.028 ns
   FLOW round 1 sizing pass 2: 0 cells, setup -0.028 ns
   FLOW hold buffers 47
   FLOW setup buffers 1
   FLOW antenna diodes 563, at the gates of 502 nets
   FLOW round 1 detailed route 40.5 min
   FLOW round 1 route violations 0
   FLOW round 1: antenna nets after 57

On the extracted parasitics of the detailed route, sizing 35 cells takes
setup from -0.435 to -0.028 ns (R48's round 1: -0.228 to -0.170 ns), and
the round routes clean with 57 antenna nets left (R48: 56). The finish
stage reads this round's database.

6. Finish
=========

.. code-block:: text

   mode   corner    setup_wns    setup_tns   hold_wns     hold_tns
   func   slow         -0.006       -0.008      0.093        0.000
   func   typical       1.850        0.000      0.044        0.000
   func   fast          2.594        0.000     -0.004       -0.005
   shift  slow         27.185        0.000      0.093        0.000
   shift  typical      28.151        0.000      0.044        0.000
   shift  fast         28.682        0.000     -0.004       -0.005
   utilization            0.6559
   instances              396020
   gds build/tsn_bridge/final.gds with 555 cells

At 65.6% utilization and 396,020 instances, setup misses by 0.006 ns (TNS
-0.008 ns) at the slow corner and hold by 0.004 ns at the fast corner,
against R48's -0.290 ns and -0.018 ns. Round 1 left 57 antenna nets.

.. image:: r49_routed.png
   :width: 100%

7. Not run
==========

The full sign-off, the scan shift and the four-state reset of R49 were not
run in the session. R49's RTL (``3838d34``) lacks the survey of the admin
list of ``46a5d9a``, so its bench on the netlist would fail the gates run's
check of a queue that no entry closes after a step in the first cycle of
the list. Its netlist was synthesized with the flow of ``a826530``, so the
``rtl`` check would still see the clock gates that ``194337e`` mends. R49B
did not go past global placement.

8. Checks on the final database
===============================

.. code-block:: text

   CLOCK latest   2.843 ns at gen_port[0].u_ingress.refill_wait[3]$_DFF_PN1_/CLK
   CLOCK earliest 2.221 ns at u_buffer.bank_data[55]$_DFF_P_/CLK
   PASS insertion_delay 2.843 ns within 3.000 ns
   FAIL skew 0.622 ns over 0.600 ns
   OPEN  antenna      0 of 1 items passed, 298 s
         fail nets: 57 nets break an antenna rule: net10440 on Metal3 at _173341_/A_N (ratio 237.05, at most 200.00), ...

``make clock-tree-report`` and ``signoff run signoff/tsn_bridge.toml
--only timing,antenna,routing`` were run from the checkout of ``3838d34``
that built R49. The skew misses by 0.022 ns with the bank row's data
registers earliest, as in R48 (0.620 ns).

The same partial sign-off's timing groups, on its own extraction:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place52762/X 314.4 fF (at most 300)
   OPEN  slack        36 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.005835 ns, gen_port[2].u_ingress.word_pending[0]$_DFF_PN0_/Q to
              u_buffer.gen_bank[7].u_station.grant_moved[5]$_DFF_PN0_/D; 3 of 69592 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.004362 ns, gen_port[4].u_scheduler.u_gate_engine.sync_count[0] to
              sync_count[1] (scan input); 2 of 69507 endpoints miss

Sign-off's slack equals the finish stage's (-0.006 and -0.004 ns). The
worst setup path is no longer in a gate engine but from port 2's ingress
into bank 7's station, and the hold misses lie on a scan input inside port
4's gate engine. The sdc, constrained, exceptions and clocks items of the
timing group had not reported when this record was written.
