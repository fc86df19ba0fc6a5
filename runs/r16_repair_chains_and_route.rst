==================================================
R16 Repair buffer chains and the route's derates
==================================================

1. Runs
=======

* ``make place`` of commit ``33bbb62`` (build of R13's open question):
  placement with timing repair, eight threads. Its flow is that of
  ``2694190`` bar one comment, and its RTL is that of ``2694190``.
* The same placement taken on with the flow of commit ``82486be``: the new
  chain removal of ``flow/place.tcl`` run on the placed database, then the
  stages from the clock tree on.
* Global route experiments on the databases after the tree of ``41e73cb``
  (R15) and of ``33bbb62``, four threads each, derates as listed below.

2. The repair "stall" of R13
============================

The repair of ``33bbb62`` was not stalled. It printed no line between its
first and its 4,400th iteration, and it ended after 100 minutes (19:12 to
20:54):

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -5.646 |    -1433.5 |    -2770.6 |   2064 | rx1_tready$_DFF_PN0_/D
       4400* |      24 |     621 |      585 |      0 |   187 |    +0.2% |   -0.778 |     -103.9 |      -23.1 |   2064 | rx1_tready$_DFF_PN0_/D
       final |      24 |     675 |      585 |      0 |   194 |    +0.2% |   -0.762 |     -101.6 |      -13.0 |     63 | rx1_tready$_DFF_PN0_/D

The runs of R13 that were stopped after 13 to 45 minutes were therefore
stopped too early. After legalisation the placement read WNS -2.021 ns and
TNS -43.4 ns, with hold -0.571 ns and 58.05% utilization.

3. Chains of repair buffers
===========================

The worst path after legalisation runs from a bank station's pending flag
(``gen_port[5].u_ingress.word_pending[7]``) to the filter's frame arbiter
(``u_filter.u_frame_arbiter.priority_mask[2]``), and 6.0 ns of it are 45
``sg13g2_buf_2`` in a row, all named ``rebuffer*``, each driving only the
next. 15 such chains of four or more held 286 buffers. The flow now removes
every chain of four or more after the first legalisation, lets
``repair_design`` buffer the long wires again, and legalises once more
(``remove_rebuffer_chains`` in ``flow/common.tcl``):

.. list-table::
   :header-rows: 1

   * - step (placement of ``33bbb62``)
     - WNS (ns)
     - TNS (ns)
   * - after repair and legalisation
     - -2.021
     - -43.4
   * - chains removed
     - -1.090
     - -24.8
   * - ``repair_design``
     - -1.090
     - -24.6
   * - legalised (``place.odb`` of this run)
     - -1.163
     - -29.5

The endpoint groups worse than -0.2 ns are then (slow corner, estimated
parasitics):

.. code-block:: text

   -1.163  1 rx1_tready flop, 5 ready_copy flops, -1.073 beat_open (4)
   -1.110  rx2_tready flop          -0.593  rx3_tready flop
   -0.542  rx0_tready flop          -0.472  u_filter.decide_queue
   -0.404  filter_release_valid     -0.323  port 1 egress drain_select
   -0.299  tx1_tdata (9)            -0.277  port select recently_selected
   -0.249  queue arbiter priority_mask

Every ready path starts at a bank station's pending flag, passes the
port's frame-end record check (``record_staged``), the filter's frame
arbiter and its grant, and ends in the next-state logic of another port's
receive ready: three trips between the south bank row, the filter and the
port slices in one cycle. The RTL change that follows from this is in
section 6.

A setup repair after the tree was also tried on the database after the
tree of this run (section 5).

4. Global route derates
=======================

The detailed route of R15 (derates 0.3, 0.2, 0.1 and 0.05 on Metal2 to
Metal5) put 4.27 m of wire on Metal2 and ended its first iteration with
174,459 violations, of which 62,719 shorts and 33,944 spacing violations on
Metal2. Its second iteration was at 134,563 after 38 minutes when R15 was
written. Routes after the tree:

.. list-table::
   :header-rows: 1

   * - derates Metal2 to Metal5
     - database
     - Metal2 demand
     - overflow
     - time
   * - 0.3, 0.2, 0.1, 0.05
     - ``33bbb62``
     - 551,549
     - 301 (288 on Metal5)
     - 4.8 min
   * - 0.5, 0.25, 0.1, 0.05
     - ``33bbb62``
     - 435,458
     - 839 (734 on Metal5)
     - 6.7 min
   * - 0.65, 0.5, 0.15, 0.15
     - ``41e73cb``
     - 332,685
     - 27,685 (15,034 on Metal5)
     - 13.9 min

The route now takes 0.5, 0.25, 0.1 and 0.05 (``route_adjustment``), 21%
less Metal2 than before for 538 more overflow, nearly all on Metal5, which
the detailed router mends more easily than Metal2 beside the pins. The
placement keeps its own derates.

5. Setup repair after the tree
==============================

The tree stage of R14 and R15 left setup unrepaired, because a first pass of
repair had run for over 16 minutes. On the tree of this placement, with the
chains gone, three passes over the worst tenth of the failing endpoints
took 2.1 minutes:

.. list-table::
   :header-rows: 1

   * - after the tree of ``33bbb62`` (estimated parasitics)
     - WNS (ns)
     - TNS (ns)
   * - hold repair only (flow of ``82486be``)
     - -2.374
     - -254.7
   * - three setup passes, then hold repair
     - -1.147
     - -34.6

The worst path after the tree without setup repair is a port's
``word_bank`` register to a bank station's ``held_copy`` register, where an
``sg13g2_nand3_1`` and an ``sg13g2_inv_1`` drive long wires for 3.9 ns.
Setup repair resizes them, and the worst path is the receive ready again.
The flow now runs these passes (commit ``1b64eed``).

6. RTL change
=============

The port's offer of a frame-end record to the filter is now a register
(commit ``0d4dab7``). It is set one cycle after the record is complete and
falls in the cycle after the filter takes it, so no staging flag of the
bank stations reaches the frame arbiter in the same cycle, and the arbiter's
grant reaches the receive ready from a register. A new assertion holds the
offer to a complete record. With it the sign-off's function checks pass
(``signoff run signoff/tsn_bridge.toml --only
lock,design,bench,coverage,mutants``): bench 16 of 16, ``frame_cycles``
28.5 and ``gate_latency_cycles`` 7 as before, coverage, and mutants 27 of
30 and 18 of 20.

The resets run first failed on this RTL with ``rx0_tready high in core
reset`` for all six ports at 137,569.338 ns. The core reset had fallen in
that same time step (a debug print of the fall and of the check gave
137,569.338 ns for both), so the check on the falling clock edge raced the
reset. The check now starts at the first falling edge after the reset
falls.

7. Detailed route
=================

The placement of section 3 was taken through the tree (no setup repair, as
in the flow of ``82486be``), the global route with the new derates and the
detailed route at ten threads, by the flow's stage scripts run one by one
on one build folder. The global route overflows by 829 (735 on Metal5) and
1,186 nets break the antenna rule on it. Pin access took 10 minutes. The
first iteration took 36 minutes and ended with 127,875 violations, against
174,459 in R15:

.. code-block:: text

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0     19      0      2      0      0      0    183      0
   Metal Spacing        0      0  24600      0    696      0   2420      0   2056
   Recheck            249      0  13584      0   9783      0   7005      0   4622
   Short                0    250  27839    263  15148     41   4261    167  14665

Shorts and spacing on Metal2 fell from 96,663 to 52,439. The route was
still running when this record was written.

8. Mutant of the header slots
=============================

The mutant run of ``0d4dab7`` still listed the survivor at
``stream_filter.sv:545`` (a hit written into both header slots). In the
mutated netlist it sits on port 1, slot 0, while the filter run's case of
``681d4ef`` reached port 2, slot 1 only, so R13's hand-made copy had tested
another instance. The filter run now sends, on every port and in both
slots, a miss whose answer is held for over 200 cycles and then a hit whose
stream has a maximum SDU of 64 bytes, so that a stray write drops the miss.
A copy of the RTL with the mutant on each of the twelve port and slot
instances fails the run on all twelve (one of twelve before). The mutant
run of ``abae0e0`` catches it: 27 of 30 over all modules and 19 of 20 in
control logic, and the twelve runs take 28.4 s together.
