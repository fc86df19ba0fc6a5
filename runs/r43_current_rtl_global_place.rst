==============================================
R43 Current RTL to global placement
==============================================

1. Run
======

R43 takes the RTL of the host port, receive ready and gate engine mends
(commit ``103b710``, unchanged since, revision A) through synthesis and the
flow to global placement, and runs CI's checks of the placed database on
it: ``make global_place DESIGN=tsn_bridge FLOW_THREADS=3``, then
``make check-floorplan``, ``make test-check-floorplan`` and ``make early``
with ``CHECK_STAGE=global_place``.

2. Figures
==========

.. code-block:: text

   FLOW cells in units 163968
   FLOW scan flops 32745, plain flops left 0
   FAIL utilization 57.3% of the free core (3302402 um2 cells), target 51% +/- 3
   CHECK 8 passed, 1 failed
   PASS check_floorplan rejects tests/cases/floorplan_wrong_layers.tcl
   PASS check_floorplan rejects tests/cases/floorplan_wrong_outline.tcl
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of ``1c8845c`` (R42)
     - current RTL (R43)
   * - cells in the units (``make synth``)
     - 159,017
     - 163,968
   * - scan flops
     - 29,551
     - 32,745
   * - instances at global placement
     - 153,195
     - 171,494
   * - cell area at global placement (um2)
     - 2,971,657
     - 3,302,402
   * - utilization of the free core
     - 51.5%
     - 57.3%

3. Cause
========

The mends add 3,194 flops, 532 in each port's gate engine, most of them
the look-ahead ring, which grows from 12 to 22 slots so that the time to
close is exact for entries of 256 ns or more within the 5,500 ns horizon.
Flops without a reset each take a tie cell at placement, which the tree
stage shares later, so the instances grow by more than the cells. In the
frozen outline the area gives 57.3% of the free core, 3.3 points over the
tolerance of the floorplan check, which CI runs, so CI fails on it. The
miss stands in ``signoff/pending`` and the README's targets. The other
eight items of the check, its two failing cases and the early sign-off
pass.

4. Revision B
=============

Revision B's flow on the current RTL (``make global_route
DESIGN=tsn_bridge_revb FLOW_THREADS=4``, started after the sign-off of R42)
synthesizes to 184,720 cells in the units (174,673 before the mends) and
reaches 64.1% of the free core at global placement (3,694,195 um2 of
cells, 191,423 instances), against its planned 55% and the 58.2% of R26.

5. Not run
==========

Neither revision's current RTL has been taken past placement in this run
record; revision A's placement repair started from -7.669 ns over 5,575
endpoints (R42: -10.247 ns over 2,859) and had not ended when the record
was written.
