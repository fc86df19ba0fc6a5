==================================================
R13 Third timing rework and registers at their pins
==================================================

1. RTL changes
==============

The register groups of R12 section 2 were worked in the RTL:

* the gate engine feeds ``ptp_time`` straight into kept register copies,
  drops the borrow chain of its change-time compare, arms its push a cycle
  ahead and picks the time to the list end after its flops
* the bank station registers its word-pending flag, release slots arbitrate
  from kept copies, the ingress skid flags and the ``STREAM_KEY`` clear flags
  have register copies, the ``LINK`` write port is picked a cycle ahead, and
  the enqueue target is passed one-hot
* the egress context takes its cell move from a start-free read grant and
  forms its FIFO count outcomes ahead

No latency at the ports changed (bench: 12 of 12 runs, frame_cycles 28.51,
gate_latency_cycles 7). Five new immediate assertions check that each kept
copy equals its original. Each was seen to fail on a copy of the RTL with
one bad change, in a bench built with Verilator ``--assert``:

.. list-table::
   :header-rows: 1

   * - assertion
     - bad change
     - run that failed
   * - ``bank_station.sv``, word-pending flag
     - the flag is not held while a read stalls the write
     - queues, cycle 579 (9 of 12 runs fail)
   * - ``buffer_manager.sv``, link pick against link valid
     - a link being written can be picked again
     - queues, cycle 564 (10 of 12)
   * - ``egress_context.sv``, no start while reading
     - the context reports free while still reading
     - resets, cycle 654 (6 of 12)
   * - ``port_ingress.sv``, skid flag copies
     - the select copy is loaded a cycle late
     - exhaust, cycle 543 (7 of 12)
   * - ``stream_filter.sv``, clear flag copies
     - the data clear flag ends one entry early
     - workload, cycle 282 (12 of 12)

The sign-off bench runs these assertions too: ``signoff run --only
lock,design,bench`` on the last copy failed in every run with the assertion's
message. With the assertions ignored, the scoreboard alone misses the first
and the last bad change, so those two are caught by their assertions only.

2. Placement
============

The new RTL placed with the flow of ``70b993b`` was much worse than R12, and
the cause was found in the placement rather than in the logic:

.. code-block:: text

   -4.542 u_filter.event_port[*]       a chain of 60 rebuffer cells
   -3.201 gen_port[1] u_select.recently_selected[*]
                                       three sg13g2_buf_8 wire repeaters
                                       between the gate engine and selection

The placer had spread each port's units over the whole north band. Port 1's
transmit data registers stood at x 2,250 to 2,750 um, 1,500 um from their
pins in port 1's slice, and its gate engine ran from y 750 to 1,935 um.
Removing the rebuffer chain and repairing again gave -3.672 ns, so the
placement was fixed instead:

* every flop whose D input is driven by a macro output is held beside that
  pin during global placement (748 flops), because the SRAM read paths leave
  about 1 ns for the wire
* the routing layers are derated less (R15)

Holding the register behind each output pin and the few registers behind
each input pin at their pins (579 flops) was tried as well, so that each
port's logic would stay in its slice. In three runs with them held,
repair_timing stayed in its first iteration for 13 to 45 minutes (worst
endpoints ``fwd_req_destination`` at -7.219 ns and ``rx0_tready`` at
-7.827 ns after repair_design), where the run of ``41e73cb`` passed 1,200
endpoints in about 10 minutes. The port registers were taken out again
(commit ``33bbb62``), but the placement of that commit then stayed in the
first iteration for over 25 minutes as well (``rx1_tready`` at -5.646 ns),
on a machine loaded by a detailed route. The cause of these stalls is not
known, so holding the port registers is neither kept nor ruled out.

The forwarding request register became a copy of the filter's lookup
register (commit ``5f53634``), so that the key compare no longer follows it to the
east pins. Port registers away from their pins stay open: on ``41e73cb``
port 1's transmit data registers stand 1,500 um from their pins.

.. list-table::
   :header-rows: 1

   * - run
     - utilization (global / detailed)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - trial route overflow
   * - R12, RTL ``70b993b``
     - 51.0% / 58.8%
     - -1.009
     - -297.9
     - -0.506
     - 4,042
   * - RTL ``4b26af1``, flow of ``70b993b``
     - 51.0% / 58.7%
     - -4.542
     - -1,162.0
     - -0.490
     - 3,142
   * - ``41e73cb``, capture registers held
     - 51.0% / 57.8%
     - -1.914
     - -761.7
     - -0.584
     - 165

The worst groups of ``41e73cb`` are the filter's decide stage (-1.914 ns),
``rx<p>_tready`` and the ingress word data (-1.8 ns), ``tx<p>_tready`` into
the transmit data registers (-1.69 ns), transmit selection (-1.67 ns) and the
``ptp_time`` inputs (-1.24 ns). Most of them are port paths whose registers
stand far from their pins. The placement of commit ``33bbb62`` (capture
registers held, forwarding request copy) had not ended when this record was
written.

3. Assertion check in the bench
===============================

The bench was built with Verilator ``--assert`` on commit ``4b26af1`` and all
12 runs passed with no assertion message. The four older assertions
(``port_ingress.sv``, ``buffer_manager.sv``, ``port_egress.sv``,
``queue_manager.sv``) were silent as well.
