=======================================================
R50 Gate engine clock gates and the mended RTL's layout
=======================================================

1. Run
======

The gate engine mends for short entries (RTL of ``46a5d9a``) left revision
A's placement starting at 55.2% of the free core against its 51% +/- 3,
and CI's floorplan and scan check failed on it:

.. code-block:: text

   FAIL utilization 55.2% of the free core at the start (3185083 um2 cells), target 51% +/- 3; 58.3% at global_place

R50 looks for the area in synthesis, without touching the RTL, and then
lays out both revisions on the RTL of ``46a5d9a`` from synthesis with the
flow of ``7eecae4``: ``make detail_route DESIGN=tsn_bridge FLOW_THREADS=8``
on cores 0 to 7 (R50) and ``make detail_route DESIGN=tsn_bridge_revb
FLOW_THREADS=7`` on cores 8 to 14 (R50B), side by side, each in its own
build folder.

2. Synthesis trials
===================

Each trial is the flow's synthesis of revision A's RTL of ``e3c4067`` with
one change, run side by side, one core each (about 300 s). Area is that of
the mapped netlist (``synth.stat``, slow corner Liberty).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - area (um2)
     - cells
     - clock gates
     - ``mux2_1``
   * - e0
     - none (flow of ``e3c4067``)
     - 2,711,712
     - 137,750
     - 336
     - 4,939
   * - e1
     - ABC ``&nf -D 8333 -p`` (pin permutation)
     - 2,706,994
     - 137,571
     - 336
     - 4,783
   * - e4
     - ``&nf -D 8333 -a -p`` (SAT-based area mapping)
     - 2,706,994
     - 137,571
     - 336
     - 4,783
   * - e2
     - ``&st; &syn2`` ahead of ``&dch -f``, ``&nf -p -F 8``
     - 2,702,570
     - 137,935
     - 336
     - 4,780
   * - e3
     - clock gates for the gate engines' enable registers too
     - 2,642,472
     - 130,767
     - 570
     - 3,839
   * - e5
     - e1 and e3
     - 2,639,010
     - 130,646
     - 570
     - 3,784
   * - e6
     - e2 and e3
     - 2,641,697
     - 131,686
     - 570
     - 4,258
   * - e7
     - e5 with clock gates from four flops an enable, not eight
     - 2,638,696
     - 131,277
     - 751
     - 3,804
   * - e8
     - e6 with ``opt_dff -sat`` ahead of flattening
     - 2,636,386
     - 131,662
     - 570
     - 4,317

The mapping options move the area by under 0.4%. The gate engines hold a
third of the block's flops (10,854 of 32,607 ahead of mapping), most of
them load-enable registers behind a multiplexer each, which R45 left out
of the clock gating because their enables come late in the cycle and a
gate sees the clock ahead of its flops. Gating them takes 69,000 um2. e5
was taken (``7eecae4``): e7 saves 300 um2 more for 181 more gates, and
e8's ``opt_dff -sat`` removes 159 flops whose values it proves constant,
which would leave the ``rtl`` check's register pairs and the scan chains
changed for 2,600 um2. What the gated enables cost in timing is read at
placement below.

3. Placement and starting utilization
=====================================

.. code-block:: text

   FLOW scan flops 32589, plain flops left 0
   PASS utilization 54.0% of the free core at the start (3112378 um2 cells), target 51% +/- 3; 56.8% at global_place
   CHECK 9 passed, 0 failed

Revision A meets its target at the edge of its band (53.98%). Revision
B's scan netlist holds 3,475,079 um2 of cells, 60.3% of the free core
against its 55% +/- 3 (R49B: 61.2%), and stays in ``signoff/pending``.

The ``rtl`` check, run alone on R50's floorplan database (``signoff run
signoff/tsn_bridge.toml --only rtl -j 3``, 2,030 s, the database linked as
the final one in a checkout of its own), reads 6,388 of 32,258 registers
differing (R49's flow of ``194337e`` on the RTL of ``a826530``: 5,324 of
31,353) and 27 macro inputs (list memory 2's ``A_ADDR``, and the
descriptor memory's nine ``B_ADDR`` bits as before). Of the points that
differ, 4,671 lie in the six gate engines (``close_start``,
``later_start``, ``sync_word``, ``step_time``, ``oper_base`` first), 306 in
the schedulers around them (``change_done``, ``close_unknown``,
``oper_cycle_time``), and 1,411 only behind the 130 RTL and 3 netlist
registers without a partner. The gate engines now compare 905 more
registers, those behind the new clock gates.

The sign-off's ``gatesim`` on the same database passes (``signoff run
signoff/tsn_bridge.toml --only gatesim -j 3``: 24 of 24 items, the bench's
runs on the synthesized and the floorplan netlists, 2,382 s), so the gated
enables load as the RTL's multiplexers did on every run of the bench.

Placement (``make place``) repairs from -1.146 ns over 288 endpoints at
global placement to:

.. code-block:: text

   setup_wns_ns           -0.089      (R49: -0.026)
   setup_tns_ns           -0.619      (R49: -0.087)
   utilization            0.6056      (R49: 0.6188)
   FLOW trial global route overflow 3

4. Clock tree and global route
==============================

.. code-block:: text

   FLOW clock gates 906, clones 3409, gated nets 4315
   FLOW clock balance: latest 3.253 ns, target for the earliest 2.853 ns
   final | ... |   -0.084 | ... | gen_port\[3\].u_scheduler.close_unknown\[3\]$_DFF_PN0_/D   (tree's setup repair)
   setup_wns_ns -0.073, setup_tns_ns -0.422, hold_wns_ns 0.044        (cts_repair; R49 +0.034, 0.000, +0.043)
   FLOW global route overflow 0
   FLOW repair on the global routes 11.9 min, 427 cells added
   FLOW timing ahead of the antenna repair: tns max -1.422, worst slack max -0.656, worst slack min 0.032
   FLOW antenna nets on the global routes 1181
   FLOW antenna diodes on the global routes 818, 1.4 min
   FLOW antenna nets after the diodes on the global routes 387
   setup_wns_ns -1.006, setup_tns_ns -9.763, hold_wns_ns -0.090      (global_route; R49 -0.426, -37.4, -0.010)

The worst path on the global routes runs from port 4's ``now[3]`` to its
``change_due`` (-1.006 ns), 1.916 ns of it in one ``sg13g2_o21ai_1``,
which has no stronger drive; the next four (-0.827 to -0.798 ns) run from
port 0's ``select_low`` into ``sync_word`` and ``walk_lead``. The ECO stage
buffers such a driver when its slew is over 0.5 ns. The antenna repair
costs 0.35 ns here (-0.656 to -1.006 ns), as on R48.

Revision B (R50B) on the same flow, seven threads on cores 8 to 14:

.. code-block:: text

   scan stage            cell_area_um2 3475078.6, utilization 0.6027      (R49B: 0.612)
   place                 setup_wns_ns -0.087, setup_tns_ns -0.806, trial overflow 8, utilization 0.6766
   cts_repair            setup_wns_ns -0.493, setup_tns_ns -1.320, hold_wns_ns 0.024
   FLOW global route overflow 0
   FLOW repair on the global routes 48.8 min, 565 cells added
   FLOW timing ahead of the antenna repair: tns max -522.321, worst slack max -1.854, worst slack min 0.030
   FLOW antenna nets after the diodes on the global routes 387
   global_route          setup_wns_ns -1.480, setup_tns_ns -388.804, hold_wns_ns 0.006, utilization 0.7231

Its worst path on the global routes runs from list memory 2's read data
register into port 4's ``close_start``. R50B was stopped there (19:00
UTC), so that revision A's detailed route could take cores 0 to 11; its
detailed route and sign-off have not run.

5. Detailed route
=================

Revision A's detailed route (twelve route threads, moved to cores 0 to 11
once R50B had stopped) ends clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 91029.      (0th iteration; R49 96,080)
   [INFO DRT-0199]   Number of violations = 30449.      (1st)
   [INFO DRT-0199]   Number of violations = 28224.      (2nd)
   FLOW detailed route 111.5 min
   FLOW detailed route violations 0
   FLOW antenna nets after the first detailed route 521

R49 took 146.9 minutes on eight cores with the same twelve threads.

6. ECO round
============

One ECO round (``make gds DESIGN=tsn_bridge FLOW_THREADS=8 ECO_ROUNDS=1``
with the flow of ``96679b7``, whose ECO stage sizes drivers over their
capacitance limit since ``f84900e``), on the extracted wires of the
detailed route:

.. code-block:: text

   FLOW round 1: hold -0.333 ns, setup -1.350 ns, antenna nets 521, capacitance pins 1 before
   FLOW round 1 sizing pass 1: 32 cells, setup -1.252 ns
   FLOW round 1 sizing pass 6: 1 cells, setup -1.065 ns
   FLOW capacitance pins sized 1, left to buffer 0
   FLOW hold buffers 42
   FLOW setup buffers 2
   FLOW antenna diodes 583, at the gates of 521 nets
   FLOW round 1 detailed route 30.9 min
   FLOW round 1 route violations 0
   FLOW round 1: antenna nets after 53

The extracted wires read 0.34 ns worse than the global routes (R49: 0.01
ns). Six sizing passes, 40 cells in all, recover 0.285 ns, and the rest
is left on paths whose cells have no stronger drive or a slew under
0.25 ns. The capacitance repair was tried first on R49's detailed route
database, in a copy of the stage that stops before its route: it read one
pin (on R49's final database ``place52762/X``, an ``sg13g2_buf_1``) and
sized its driver. On R50 it sizes the one driver over its limit.

7. Finish stage and the project's checks
========================================

.. code-block:: text

   stage final: utilization 0.6459, instances 390264 (fill included)
   wns_func_slow_ns  -0.144   tns_func_slow_ns -0.574   hold_func_slow_ns  0.122
   wns_func_typical_ns 1.631                            hold_func_typical_ns 0.040
   wns_func_fast_ns  2.506                              hold_func_fast_ns -0.008
   wns_shift_slow_ns 26.864 (shift mode, every corner met in setup; hold as in func)
   Startpoint: gen_port[4].u_scheduler.u_gate_engine.sync_state[0]$_DFFE_PN0P_
   Endpoint: _191916__region_7_4_0   (rising clock gating-check end-point clocked by core_clk)   -0.144
   Endpoint: _191916_                                                                           -0.099
   Endpoint: _191916__region_6_4_1                                                              -0.095

The worst setup paths are clock gating checks at one of the gate engine
clock gates that ``7eecae4`` adds (port 4, enabled from the search's
``sync_state``) and at two of the tree's clones of it: the enable arrives
late in the cycle, as R45 foresaw, and the gate takes its clock ahead of
the flops. This is the timing cost of the 69,000 um2 of section 2. The
ECO stage does not size the enable paths of clock gates, since it takes
only the worst path to each endpoint whose cells have a slew over 0.25 ns.

On the final database, from the project's own scripts:

.. code-block:: text

   CLOCK latest   2.909 ns at default_vid[38]$_DFF_PN0_/CLK
   CLOCK earliest 2.270 ns at u_buffer.bank_data[262]$_DFF_P_/CLK
   PASS insertion_delay 2.909 ns within 3.000 ns
   FAIL skew 0.639 ns over 0.600 ns                 (R49: 0.622 ns)
   SCAN flops 32589, on chains 32589, on none 0     (scan trace of the scan shift check)
   TRACE PASS 0 errors

A partial sign-off (``signoff run signoff/tsn_bridge.toml --only
timing,antenna,routing -j 12``) was started on the final database:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 231 s
           fail nets: 53 nets break an antenna rule: gen_list[0].u_list.access_write_data[13] on Metal4 ...
