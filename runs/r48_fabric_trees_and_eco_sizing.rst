============================================================
R48 Trees behind the fabric gates, setup margins, ECO sizing
============================================================

1. Run
======

R47 (``runs/r47_timing_driven_placement.rst``) routed the RTL of
``81818ee`` clean but left setup at -0.317 ns and hold at -0.125 ns, with
the host port's clock gates on ``fabric_clk`` driving their registers
without a tree. R48 takes R47's databases up to placement (the RTL of
``81818ee``, the flow of ``7c7e237``; the input stamps of those stages are
unchanged by the commits below) and runs ``make gds DESIGN=tsn_bridge
FLOW_THREADS=8`` from the clock tree stage, with:

- ``088b530``: the tree builder is given ``fabric_clk`` and the nets
  behind its clock gates; the tree's repair keeps 0.6 ns of setup in hand
  (``tree_setup_margin_ns``); the repair on the global routes covers every
  failing endpoint (``-repair_tns 100``) with 0.1 ns in hand.
- ``557234b``: each ECO round sizes cells on the worst path to every
  endpoint below +0.05 ns by swapping masters in the database, with the
  extracted wires kept, then legalises them with the other cells held and
  routes their nets again.

Revision B (R48B) runs the same commits from its placement of the RTL of
``663512d`` (revision B's patch of ``cd079c1``) with six threads.

A clock leaf balance on the global routes (``e2fce64``, reverted in
``d930035``) was tried first: buffers made in the database inside the
router's incremental mode left the resizer's next command stopped on
EST-0104 (inconsistent parasitics state), on R48's tree and on two trials
that made them in the repair's own incremental window or as signal nets,
and the resizer's ``insert_buffer`` crashed in the legaliser (signal 8 in
``dpl::Opendp::pointOffMacro``). On revision B the first attempt also
moved the latest sink from 3.489 to 3.886 ns, because some of the drivers
that it delayed drive other tree cells as well. Both runs were stopped
and started again from the global route stage without it.

2. Clock tree and global route
==============================

.. code-block:: text

   FLOW fabric_clk nets for the tree builder: 4
   [INFO RSZ-0094] (tree repair, margin 0.6 ns)
   0*    | ... | -2.040 | -213.1 | -217.3 | 1838 | u_filter.event_port\[2\]$_DFFE_PN0P_/D
   final | ... |  0.113 |  -81.8 |    0.0 |  554 | gen_port\[5\].u_scheduler.u_gate_engine.entry_duration\[26\]$_DFFE_PP_/D
   FLOW global route overflow 0
   0*    | ... | -0.687 | -114.6 | -108.9 | 1078 | gen_port\[5\].u_scheduler.u_gate_engine.entry_duration\[29\]$_DFFE_PP_/D
   final | ... |  0.004 |  -82.2 |    0.0 |   29 | gen_port\[2\].u_scheduler.u_select.recently_selected\[3\]$_DFF_PN0_/D
   FLOW repair on the global routes 8.8 min, 299 cells added
   FLOW timing ahead of the antenna repair: tns max -0.002, worst slack max -0.002, worst slack min 0.030
   FLOW antenna nets after the jumpers on the global routes 777
   FLOW antenna diodes on the global routes 916, 0.8 min
   FLOW antenna nets after the diodes on the global routes 366

With the tree's margin the global routes read -0.687 ns before their
repair (R47: -0.961 ns), and the repair over every endpoint meets setup
(-0.002 ns, TNS -0.002 ns) with hold +0.030 ns. The antenna repair then
costs 0.38 ns: the database written reads -0.386 ns (TNS -3.7 ns) and hold
-0.059 ns at 63.4% utilization (R47: -0.430 ns, -0.325 ns ahead of the
antenna repair), so the 0.1 ns kept for it is too little.

The fabric_clk registers arrive 1.855 to 2.228 ns on the tree's placement
estimates with clock slews of 0.11 ns at most (R47: 2.28 ns of slew behind
the gates).

R48B's global route database reads -0.719 ns (TNS -111.8 ns) and hold
+0.023 ns at 70.8% utilization, 1,188 diodes and 426 antenna nets. Its
detailed route (12 router threads on six cores) ends with 0 violations in
145.3 minutes and 581 antenna nets; its ECO stage runs with ``6b331ae``:

.. code-block:: text

   FLOW round 1: hold -0.361 ns, setup -0.449 ns, antenna nets 581 before
   FLOW round 1 sizing pass 1: 139 cells, setup -0.273 ns
   FLOW round 1 sizing pass 6: 1 cells, setup -0.122 ns
   FLOW hold buffers 29
   FLOW setup buffers 3
   FLOW antenna diodes 640, at the gates of 581 nets

Its round 1 route, the later rounds, its finish stage and its sign-off had
not ended when this record was written.

3. Detailed route and ECO
=========================

.. code-block:: text

   FLOW detailed route 77.7 min
   FLOW detailed route violations 0
   FLOW antenna nets after the first detailed route 491
   FLOW round 1: hold -0.384 ns, setup -0.228 ns, antenna nets 491 before
   FLOW round 1 sizing pass 1: 42 cells, setup -0.170 ns
   FLOW round 1 sizing pass 2: 0 cells, setup -0.170 ns
   FLOW hold buffers 43
   FLOW antenna diodes 552, at the gates of 491 nets
   FLOW round 1 detailed route 25.4 min
   FLOW round 1 route violations 0
   FLOW round 1: antenna nets after 56

The detailed route reads -0.228 ns on its extracted parasitics, against
-0.386 ns on the global routes. Sizing stops at -0.170 ns: the worst path
left (port 2's gate engine, from ``admin_base_time[129]`` to
``close_start[109]``) runs through an ``sg13g2_nand4_1`` on 0.077 pF with
1.389 ns of slew (1.220 ns of delay), and the kit has no stronger
``nand4``. From ``3f32e5e`` a round puts an ``sg13g2_buf_4`` beside such a
driver (output slew over 0.5 ns, no stronger drive) to take all its loads,
after the resizer's hold repair, since the resizer stops on EST-0104 after
edits made in the database. On round 1's input that makes one buffer, and
the round's cells legalise and get guides. R48's round 2 ran with ``3f32e5e``;
its round 1 ran with ``557234b``.

.. code-block:: text

   FLOW round 2: hold -0.053 ns, setup -0.210 ns, antenna nets 56 before
   FLOW round 2 sizing pass 1: 16 cells, setup -0.210 ns
   FLOW hold buffers 6
   FLOW setup buffers 1
   FLOW antenna diodes 64, at the gates of 56 nets
   [ERROR GRT-0116] Global routing finished with congestion.

Round 2 stopped at the end of its incremental global route, which the ECO
stage ran without ``-allow_congestion`` (mended in ``6b331ae``). R48's
finish stage therefore takes round 1's database: ``eco_1.odb`` was copied
to ``eco.odb`` and ``flow/finish.tcl`` and ``flow/gds.py`` were run by
hand with make's variables, because the ECO stage's input stamp no longer
matches ``flow/eco.tcl`` and ``make`` would run the ECO stage again. The
sign-off and the project's checks below read that build without ``make``.

4. Finish
=========

.. code-block:: text

   mode   corner    setup_wns    setup_tns   hold_wns     hold_tns
   func   slow         -0.290       -1.916      0.086        0.000
   func   typical       1.820        0.000      0.055        0.000
   func   fast          2.636        0.000     -0.018       -0.018
   shift  slow         27.307        0.000      0.086        0.000
   shift  typical      28.208        0.000      0.055        0.000
   shift  fast         28.737        0.000     -0.018       -0.018

At 63.5% utilization and 394,816 instances, setup misses by 0.290 ns
(TNS -1.916 ns) at the slow corner, still through the ``sg13g2_nand4_1``
of section 3 (port 2's gate engine, ``admin_base_time[129]`` to
``close_start``), against R47's -0.317 ns (TNS -4.683 ns); hold misses by
0.018 ns at one endpoint at the fast corner, against R47's -0.125 ns at
every corner. The flow's report lists no pin over the fanout or
capacitance limit (R47: 138 and 2). Round 1 left 56 antenna nets.

5. Project checks on the final database
=======================================

.. code-block:: text

   CLOCK latest   2.803 ns at u_buffer.gen_bank[1].u_station.gen_lane[0].moved_copy[5]$_DFF_P_/CLK
   CLOCK earliest 2.183 ns at u_buffer.bank_data[55]$_DFF_P_/CLK
   PASS insertion_delay 2.803 ns within 3.000 ns
   FAIL skew 0.620 ns over 0.600 ns
   RESULT PASS 8 chains                        (scan shift of build/tsn_bridge/final.v)
   RESULT PASS four-state reset of build/tsn_bridge/synth.v
   CHECK 9 passed, 0 failed                    (floorplan and scan check, global placement)

The skew misses by 0.020 ns (R47: 0.057 ns), with the bank row's data
registers earliest, as section 1 of R47's record describes.

.. image:: r48_routed.png
   :width: 100%

The function checks on the current sources, each with its own output folder
(``signoff run ... --only lock,design,bench,coverage,mutants -j 2``):

.. code-block:: text

   tsn_bridge       PASS bench 16 of 16 (the runs took 41 s in all); coverage lines 99.5%, branches 98.6%;
                    mutants all 93.3%, control 95.0%; survivors 10, 29, 104
   tsn_bridge_revb  PASS bench 16 of 16; coverage lines 99.6%, branches 98.8%;
                    mutants all 90.0%, control 95.0%; survivors 0, 11, 22, 104

6. Sign-off
===========

``signoff run signoff/tsn_bridge.toml --out build/signoff/r48 --record -j 8``
from the repository, on the build of sections 3 and 4 (about 58 minutes):

.. code-block:: text

   PASS lock, design, size, structure, equiv, crossings, coverage, bench, grid, parasitics,
        corners, placement, lvs, power, drc, macros, gatesim, exceptions, clocks, constrained,
        sdc, mutants, ir, routing, goals
   OPEN  antenna      fail nets: 56 nets break an antenna rule (filter_release_count[2] on Metal4, ratio 335.26)
   OPEN  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; u_buffer.bank_data[457]$_DFF_P_/Q 305.1 fF (at most 300)
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.28967 ns, admin_base_time[129]$_DFF_PN0_/Q to
                      gen_port[2].u_scheduler.u_gate_engine.close_start[109]$_DFFE_PP_/D; 8 of 67857 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.018396 ns, ptp_time[61] to gen_port[5].u_scheduler.u_gate_engine.now[61]
   FAIL  rtl          fail registers: 10691 of 31346 registers' next states differ from the RTL: cbs_credit[0], ...
                      fail macros: 9 of 3666 macro inputs differ from the RTL: u_queues.u_desc.macro/B_ADDR[0], ...
                      note: 136 registers of the RTL have no partner; 9 registers of the final netlist have no partner
   SIGNOFF FAIL tsn_bridge (not signed off): 25 passed; failed: rtl; open: antenna, slack, electrical

Sign-off's slack equals the finish stage's (-0.290 ns, -0.018 ns). The
clocks check passes, with the fabric_clk port skew and clock slews of R47
mended. The ``rtl`` check, run here for the first time since the clock
gates of ``b1d5446``, fails: of the points it did not prove, 9,408 are
registers whose next states differ, 21 undecided, 1,292 unmatched and 145
registers found on one side only, the first of them ``cbs_credit``, whose
registers sit behind a clock gate that synthesis infers. Its outputs,
clocks and resets are proved equal, and ``equiv`` and ``gatesim`` (the
bench on the synthesised and the final netlists) pass. The cause is not
found; the failure is listed in ``signoff/pending``. The run's figures are
in ``runs/signoff.csv``, which the sign-off wrote.

Of the 9,408 differing registers, 5,568 sit behind a clock gate that
synthesis inferred (of the 6,734 registers behind such gates in
``synth.v``), 3,567 behind no inferred gate (the first of them the gate
engines' ``change_done``, ``change_pending`` and ``oper_cycle_time``, which
synthesis does not gate), and 273 could not be found by name in
``synth.v``; a script outside the repository read the sign-off's list of
unproved points and the synthesised netlist's clock nets for this count.
The unmatched registers (1,292, among them ``enqueue_valid``,
``filter_release_valid`` and ``fwd_req_valid``) feed many of the others, so
the count does not yet say whether the netlist or the proof is at fault.
