============================================
R12 Second timing rework and new outline
============================================

1. Changes
==========

The placed paths of R07 section 4 (WNS -3.265 ns, 4,669 endpoints worse than
-0.42 ns) were worked unit by unit:

* every ``rx<p>_*`` input is registered at its pin, behind a two-beat skid
  buffer with a registered ``rx<p>_tready`` (specification 2.1), and the
  egress context decodes its own head fields
* the queue manager carries head loads one-hot, lands tail moves a cycle
  later and keeps six tail copies apart, the counters split their
  incrementer, the filter takes the forwarding answer at the pins, and each
  port's copy release has its own slot
* the gate engine registers its pop decision, splits its upper increments
  and compares the upper half of ``now`` a cycle ahead (gate events at least
  two cycles apart, interface 8.1)

The bench passed after each change (12 of 12 runs, frame_cycles 28.51,
gate_latency_cycles 7 on commit ``0ab336a``). The cell area at global
placement rose from 2.582 to 2.941 mm2, so the core was sized again for 51%
(specification 8.8): 3,873.60 x 1,935.36 um. The keep-out of R11 stayed in.

2. Results
==========

The runs are compared in the following table. All figures are at the slow
corner before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - utilization (global / detailed placement)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - trial route overflow
   * - R07 section 4, RTL ``b41ef80``
     - 3,686.40 x 1,844.64
     - 50.9% / 60.8%
     - -3.265
     - -7,061.3
     - -0.630
     - not finished
   * - keep-out, RTL of ``a211d3f`` (receive pins only)
     - 3,686.40 x 1,844.64
     - 54.1% / 62.2%
     - -3.849
     - -7,706.7
     - -0.487
     - 22,248
   * - ``70b993b``
     - 3,873.60 x 1,935.36
     - 51.0% / 58.8%
     - -1.009
     - -297.9
     - -0.506
     - 4,042

The worst paths of ``70b993b`` are in ``reports/r12_place_worst.rpt``. They
are the filter's decide stage reached from a bank station's write flag
through the ingress frame-end logic (-1.009 ns), the release slot
(-1.000 ns), the gate engine's change-time compare (-0.938 ns) and the
``ptp_time`` input into each gate engine (-0.691 ns, 135 endpoints). About
400 endpoints in 36 register groups are worse than -0.42 ns. Hold misses
(-0.506 ns) are the bank write registers into the macros, which the repair
after the tree takes. ``check_floorplan.tcl`` passes on the global placement
(8 of 8 checks) and ``signoff run --early`` passes (sdc, constrained,
exceptions) on the placed database.

In the smaller outline the keep-out left the rest of the core too full: its
global route after the tree overflowed by 101,269, against 42,352 without
the keep-out (R11). The larger outline is judged after the tree in R11.

3. Open
=======

Placed WNS is 0.59 ns short of the -0.42 ns target. The register groups
above are the next RTL work.
