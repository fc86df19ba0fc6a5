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
+0.023 ns at 70.8% utilization, 1,188 diodes and 426 antenna nets.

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
the round's cells legalise and get guides. R48's rounds 2 and 3 run with
``3f32e5e``; its round 1 ran with ``557234b``. The ECO stage's input stamp
holds ``557234b``'s script, so ``make`` in this build would run the ECO
stage again; the sign-off below reads the build without ``make``.

The function checks on the current sources, each with its own output folder
(``signoff run ... --only lock,design,bench,coverage,mutants -j 2``):

.. code-block:: text

   tsn_bridge       PASS bench 16 of 16 (the runs took 41 s in all); coverage lines 99.5%, branches 98.6%;
                    mutants all 93.3%, control 95.0%; survivors 10, 29, 104
   tsn_bridge_revb  PASS bench 16 of 16; coverage lines 99.6%, branches 98.8%;
                    mutants all 90.0%, control 95.0%; survivors 0, 11, 22, 104
