==============================================
R44 Area recovery for the mends
==============================================

1. Run
======

R43 left revision A's current RTL (``3dff25b``) at 57.3% of the free core
at global placement, against 51% +/- 3, so the floorplan and scan check
failed, in CI too. R44 finds where the area went and takes it back in
the RTL of ``b9759db`` and its synthesis script, then runs both revisions
through the flow: ``make gds DESIGN=tsn_bridge ECO_ROUNDS="1 2"
FLOW_THREADS=8`` and ``make gds DESIGN=tsn_bridge_revb ECO_ROUNDS="1 2"
FLOW_THREADS=4`` side by side in a checkout of ``b9759db``, and CI's checks
of the placed database (``make check-floorplan test-check-floorplan``,
the early sign-off) beside them.

2. Where the area is
====================

On R43's netlist the flops are 63% of the cell area after scan insertion
(32,745 ``sg13g2_sdfrbpq_1`` at 63.5 um2), and the six gate engines hold
10,596 of them (1,766 a port: 638 in the look-ahead ring, 238 in the
copies of ``now``, 224 in the close search, 103 in the copy of the admin
values). The netlist has 15,688 flops with a load enable, each of which
takes a multiplexer in front of it; a 64-bit register synthesized alone
takes 16.4 um2 more a bit with an enable than without.

The synthesis script mapped with a delay target against the library's
wire load model (``map -B 0.9``, then ``buffer``, ``upsize`` and
``dnsize``). The floorplan removes every buffer that synthesis leaves,
so those passes add nothing that stays, but the delay-oriented mapping
does. The gate engine alone, mapped by the flow's scripts with each
candidate, gave these combinational areas (flops 89,894 um2 throughout,
buffers left out):

.. list-table::
   :header-rows: 1

   * - ABC script
     - combinational area (um2)
   * - ``strash; dch; map -B 0.9`` (before, without the buffering and
       sizing passes that the floorplan undoes)
     - 104,907
   * - ``&nf -a`` after ``&fraig``, ``scorr``, ``dc2``
     - 98,828
   * - ``strash; dch -f; amap``
     - 95,953
   * - ``strash; ifraig; dc2; dch -f; amap`` (after)
     - 93,852

3. Changes
==========

- ``rtl/gate_engine.sv``: each of the 22 slots is loaded through a
  ``clock_gate`` that is open while the slot is free, instead of a load
  multiplexer on each of its 25 bits; 132 clock gates in all.
- ``rtl/gate_engine.sv``: the admin base time, cycle time and length are
  read from the register file, which must not be written while a change
  is pending (interface description, section 8.2), instead of a copy of
  103 flops a port.
- ``flow/abc_area.script``: ``strash; ifraig; dc2; dch -f; amap``.

4. Figures
==========

.. code-block:: text

   FLOW scan flops 32127, plain flops left 0
   PASS utilization 53.3% of the free core (3072057 um2 cells), target 51% +/- 3
   CHECK 9 passed, 0 failed
   PASS check_floorplan rejects tests/cases/floorplan_wrong_layers.tcl
   PASS check_floorplan rejects tests/cases/floorplan_wrong_outline.tcl
   PASS  sdc          21 of 21 items passed, 400 s
   SIGNOFF PARTIAL tsn_bridge (not signed off): 4 passed; not applicable: placement

.. list-table::
   :header-rows: 1

   * - figure
     - ``3dff25b`` (R43)
     - ``b9759db`` (R44)
   * - instances at the floorplan
     - 171,494
     - 145,049
   * - scan flops
     - 32,745
     - 32,127
   * - cell area at global placement (um2)
     - 3,302,402
     - 3,072,057
   * - utilization of the free core, revision A
     - 57.3%
     - 53.3%
   * - utilization of the free core, revision B (scan stage)
     - 64.1% (global placement)
     - 59.6%

Of the 230,345 um2, the area mapping gives about 120,000 (the floorplan's
total instance area fell from 4,558,187 to 4,437,980 um2 with ``strash;
dch -f; amap`` alone on R43's RTL, and the script taken, with ``ifraig``
and ``dc2`` ahead, maps the gate engine 2% smaller still), and the RTL
changes the rest. On the RTL of
``b9759db`` the sign-off's function checks pass for revision A (bench 16
of 16, coverage 99.2% of lines and 98.1% of branches, mutants 26 of 30
and 19 of 20 with the survivors of R43's RTL) and revision B's bench
passes 16 of 16.

Revision B still misses its 55% +/- 3 by 1.6 points; it stays in
``signoff/pending``.

5. Placement
============

The area mapping makes paths deeper: revision A's placement repair starts
from -9.723 ns over 5,599 endpoints (R43: -7.669 ns over 5,575; R42:
-10.247 ns over 2,859), the worst endpoint in port 2's close search
(``close_start``). The placement stage's buffering took about 45 minutes
(20,228 buffers in 6,981 nets, 4.9% of the area).
