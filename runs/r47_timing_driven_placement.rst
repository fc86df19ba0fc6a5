===================================
R47 Timing-driven global placement
===================================

1. Run
======

R46 showed port 3's gate engine spread over 1 mm at placement, with drive-1
gates on long wires on its worst paths. R47 tries the global placer's
timing-driven mode on the same netlist, so that the placer pulls the cells
of critical nets together. Both trials take R46's synthesis, floorplan,
scan and power grid databases (the RTL of ``81818ee``, the flow of
``b1d5446``) and run ``flow/global_place.tcl`` and ``flow/place.tcl`` with
four threads outside make, in checkouts with ``timing_driven`` set to 1:

- P9: the placer's own repair buffers kept (``global_placement
  -timing_driven``, which keeps them below an overflow of 1.0, that is
  always)
- P10: the same with ``-keep_resize_below_overflow 0``, so that the
  placer's repair is virtual and the placement stage buffers as before

2. Placement
============

.. code-block:: text

   P9
   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 17980 buffers in 5931 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 201571.188 um^2 (+6.32%)
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0107] Timing-driven: repair_design delta area: -48578.336 um^2 (-1.41%)
   [INFO RSZ-0038] Inserted 1424 buffers in 1397 nets.
   [INFO RSZ-0094] Found 189 endpoints with setup violations.
   0*    | ... | -0.402 | -69.7 | -27.3 | 189 | gen_port\[1\].u_scheduler.u_gate_engine.close_start\[97\]$_DFFE_PP_/D
   final | ... |  0.004 | -66.4 |   0.0 |   0 | gen_port\[2\].u_scheduler.u_gate_engine.close_start\[109\]$_DFFE_PP_/D
   FLOW trial global route overflow 5

   P10
   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [CRITICAL RSZ-2008] buffering pin u_filter.clear_data$_DFF_PN1_/Q: wire step options empty

P9's placement stage starts its repair at -0.402 ns over 189 endpoints
(R46: -6.081 ns over 2,688) and ends with setup met, and its trial global
route overflows by 5 (R46: 18). P10 stopped in the placer's second
timing-driven iteration, so the virtual mode cannot be used with this
OpenROAD.

P9's global placement holds 17,825 buffers of the placer's repair. The
floorplan and scan check, which summed the cells of the stage it reads,
then read 56.1% against 51% +/- 3 at global placement and 59.9% at
placement. The starting utilization is that of the netlist before
placement, so from ``7c7e237`` the check takes the cells of the power grid
stage's database and prints the stage's own figure beside them:

.. code-block:: text

   PASS utilization 53.4% of the free core at the start (3078688 um2 cells), target 51% +/- 3; 56.1% at global_place
   CHECK 9 passed, 0 failed

On revision B's global placement of R46's flow it reads 59.4% and fails,
as before.

3. Clock tree and global route
==============================

P9 was taken on by ``flow/cts.tcl``, ``flow/cts_repair.tcl`` and
``flow/global_route.tcl`` with six threads outside make.

.. code-block:: text

   FLOW clock gates 672, clones 3012, gated nets 3684
   FLOW clock balance: latest 3.280 ns, target for the earliest 2.880 ns
   [INFO RSZ-0094] Found 746 endpoints with setup violations.
   0*    | ... | -2.040 | -222.8 | -217.2 | 746 | u_filter.event_port\[2\]$_DFFE_PN0P_/D
   final | ... | -0.018 |  -91.6 |   -0.0 |   1 | gen_port\[5\].u_scheduler.u_gate_engine.last_start\[3\]$_DFFE_PP_/D
   FLOW global route overflow 0
   FLOW timing ahead of the antenna repair: tns max -7.191, worst slack max -0.325, worst slack min 0.030
   FLOW antenna nets after the diodes on the global routes 362

The tree's repair ends at -0.018 ns with one endpoint (R46: -1.546 ns, 702
endpoints). The global route database reads -0.430 ns (TNS -23.1 ns) and
hold -0.079 ns at 63.4% utilization and 178,178 instances (R46: -2.307 ns,
TNS -855.8 ns, 65.2%).

``7c7e237`` sets ``timing_driven`` to 1 and rewrites the comment of
``flow/global_place.tcl`` that gave the reason for leaving it off. P9's
databases were then taken into a build of ``7c7e237`` for the detailed
route and the later stages, with the input stamps of that commit written
for them: P9 ran the same commands, and the stages before global placement
do not read ``timing_driven``. A build from empty (CI, a release) runs every
stage again.

4. Detailed route, ECO and finish
=================================

``make gds DESIGN=tsn_bridge ECO_ROUNDS=1 FLOW_THREADS=8`` on that build
(route threads 12):

.. code-block:: text

   FLOW detailed route 68.1 min
   FLOW detailed route violations 0
   FLOW antenna nets after the first detailed route 485
   FLOW round 1: hold -0.385 ns, setup -0.385 ns, antenna nets 485 before
   FLOW hold buffers 51
   FLOW antenna diodes 567, at the gates of 485 nets
   FLOW round 1 detailed route 12.2 min
   FLOW round 1 route violations 0
   FLOW round 1: antenna nets after 52

   mode   corner    setup_wns    setup_tns   hold_wns     hold_tns
   func   slow         -0.317       -4.683     -0.125       -0.250
   func   typical       1.845        0.000     -0.066       -0.131
   func   fast          2.621        0.000     -0.022       -0.039
   shift  slow         27.289        0.000     -0.125       -0.250

The route ends with 0 violations at 63.4% utilization and 395,036
instances, fill included. Setup misses by 0.317 ns at the slow corner
(port 3's ``word_pending`` through a ``sg13g2_buf_2`` on 0.413 pF into a
bank station's ``moved_copy``), so the 0.325 ns left by the repair on the
global routes, which reached only a fifth of the failing endpoints, came
through to the end. Hold misses by 0.125 ns on ``hwdata`` into
``request_write_data``: the host port's clock gates on ``fabric_clk``
drive their registers without a tree (``_195304_/GCLK``: 47 loads, 0.367
pF, 2.28 ns of slew, 1.77 ns through the gate), because the tree builder
was given ``fabric_clk`` only and builds no tree below a gate whose net it
is not given.

5. Checks on the final database
===============================

``signoff run signoff/tsn_bridge.toml --only electrical,clocks`` (own
output folder) and ``scripts/clock_tree_report.tcl``:

.. code-block:: text

   OPEN  electrical   7 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _195304_/GCLK 367.1 fF (at most 300),
              u_buffer.gen_bank[2].u_station.u_bank.write_data[17]$_DFF_P_/Q 301.5 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 3 pins over; worst _195304_/GCLK 47 (at most 8), _195306_/GCLK 32
         note: antenna diodes count as capacitance, and not as fanout
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/fabric_clk: 0.67499 ns (at most 0.50001),
              u_ahb.address_write$_DFF_P_/CLK at 1.402, mean 2.077; 47 of 86 port registers over
         fail slew/func/typ_1p20V_25C: 1419.3 ps (at most 150), request_write_data[28]$_DFF_P_/CLK; 94 of 31617 pins over

   CLOCK latest   2.822 ns at gen_port[2].u_egress.gen_context[1].u_context.gen_slot[2].slot_data[60]$_DFF_P_/CLK
   CLOCK earliest 2.165 ns at u_buffer.gen_bank[5].u_station.u_bank.macro/A_CLK
   PASS insertion_delay 2.822 ns within 3.000 ns
   FAIL skew 0.657 ns over 0.600 ns

Every electrical and clock failure but one capacitance pin and the skew
comes from the three ungated-tree gates of ``fabric_clk``. The flow's own
report counts the diodes as fanout and lists 135 more nets over 8 loads,
each with diodes on it; sign-off does not count them, so nothing is
changed for those.

The core_clk sinks spread over 0.387 ns on the tree's placement estimates
(the tree's balance aims at 0.40 ns), 0.63 ns on the global routes and
0.657 ns extracted. The earliest are the bank row's data registers
(``u_buffer.bank_data``) and two SRAM clock pins, which the placement
estimates did not show as early; the global routes do.

6. What follows
===============

R48 runs from the tree with three changes (``088b530``, ``e2fce64``): the
tree builder gets the nets behind ``fabric_clk``'s gates; the tree's
repair keeps 0.6 ns of setup in hand for the global routes, and the
repair on the global routes covers every failing endpoint with 0.1 ns in
hand for the antenna repair; and the global route stage delays early
clock leaves on its own parasitics. R47 itself is not signed off.
