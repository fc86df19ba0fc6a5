==================================
R18 First finished detailed route
==================================

1. Run
======

The detailed route of R16 section 7 (placement of ``33bbb62`` with the
repair's buffer chains removed, flow of ``82486be``, no setup repair after
the tree) ran to its end at ten threads: four iterations of the router, one
round of antenna repair on the detailed routes, the route after it, then
the final database and the GDS.

2. Detailed route
=================

The four iterations took 150 minutes after 10 minutes of pin access:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 127,875
   * - 1
     - 53,509
   * - 2
     - 50,280
   * - 3
     - 5,431

Of the last 5,431, 4,244 are on Metal2 (2,284 shorts and 1,950 spacing
violations). Over half lie in one band of about 400 x 150 um just north of
the bank row in the middle of the die (x 1,500 to 1,900 um, y 800 to
950 um), where 3,594 cells fill 66% of the area, most of them the
crossbar's logic and 450 fanout buffers. Violations by 250 um bin:

.. code-block:: text

          y, x     1250  1500  1750  2000  2250  2500  2750  3000
          1500       22    37    38    17    33   214     6    64
          1250       15    54    32    13    32   118    60     3
          1000        9    82    96     4     1     2    36     .
           750        1  2091   883    58     4   123     9     7
           500        .    11     .     .     .     2     .     .

3. Antenna round
================

After the four iterations, 1,121 nets broke the antenna rule. One round of
repair on the detailed routes put in 2,283 diodes, and the route after it
rerouted the whole design: its first iteration ended with 104,938
violations, like a fresh route, and with the two iterations that the flow
then allowed it ended at 28,303 violations (44.7 minutes), 12,823 of them on
Metal2. 121 nets still break the rule, with ratios up to 416 against 200.
The first route was not kept as a checkpoint. The flow now writes it
(``detail_route_first.odb``) and gives the route after an antenna round as
many iterations as the first (commit ``450d7e0``).

4. Final database and GDS
=========================

Extraction and the final netlist took 6 minutes, and the GDS 35 seconds.
The sign-off's logic and power checks and the scan shift could not read the
final netlist: the tree builder of ``flow/clock_trunk.tcl`` gives each
buffer and the net it drives one name, which a Verilog module cannot hold
(``Cannot add cell `\clk_gated_0' because a signal with the same name was
already created``). The final stage now renames the 4,903 such nets
(commit ``06ebfcf``), and was run again on the same routed database.

Timing on the extracted parasitics, slow corner (``reports/final_timing.rpt``
of the flow):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - -5.213 ns, -1,394.0 ns
   * - hold WNS
     - -0.174 ns
   * - insertion delay, skew (``scripts/clock_tree_report.tcl``, extracted)
     - 1.582 ns, 0.414 ns

The worst setup path runs from the register file's state register to the
enable of port 5's control clock gate, through an ``sg13g2_nand2_1``, an
``sg13g2_nor2_2`` and an ``sg13g2_o21ai_1`` that drive long wires for 2.2,
2.8 and 3.2 ns. This database had no setup repair after the tree, which the
flow now runs (R16 section 5). The clock tree meets both limits on the
extracted parasitics, where the estimate from the placement had given
3.220 and 0.667 ns (R15).

The routed layout (``runs/routed.png``) shows the Metal5 wires packed over
the two middle bank pairs, where the crossbar's east-west wires cross the
bank row:

.. image:: routed.png

5. Sign-off
===========

The sign-off ran in parts side by side, each with its own output folder,
from a checkout of ``2694190`` (the RTL of this placement) with the flow of
``82486be``: the function checks, the layout and decks checks and the
timing checks on the first final database, and the logic, power and gate
simulation checks, and the timing checks again, on the final database with
the clock nets renamed. A check that "fails" only because its row in
``signoff/pending`` has nothing left to fail is counted as passed below.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants
     - pass (bench 16 of 16, mutants 27 of 30 and 18 of 20)
   * - gatesim
     - pass: every bench run on the synthesized and the final netlist
   * - equiv, rtl
     - pass, with ``scan_en`` held at 0
   * - structure
     - pass, with the revision A constant ``tx<p>_tuser[1]`` and the
       ignored ``hburst``, ``hprot`` and ``htrans[0]`` listed
   * - crossings
     - pass, with the request, acknowledge and interrupt synchronizers,
       the held data on both sides and both resets listed
   * - size
     - fail: 1.4999e5 cells, buffers and ties aside, against 96,000
   * - placement, grid, corners, clocks, sdc, constrained, exceptions
     - pass
   * - parasitics
     - pass once the clock nets are renamed (4,838 nets had no parasitics
       before)
   * - power
     - pass: 198.4 mW on the workload (145.6 mW internal, 52.8 mW
       switching, 48.2 mW in the clock network, 25.3 mW in the macros)
   * - antenna
     - fail: 121 nets, ratio up to 416 against 200
   * - electrical
     - fail: 1,108 pins over the slew limit and 573 over the capacitance
       limit at the slow corner, worst the bank read data registers
       (931 fF against 300 fF)
   * - slack
     - fail: setup -6.593 ns at the slow corner (3,427 of 61,459
       endpoints), -0.200 ns at the typical one, +2.061 ns at the fast
       one; hold -0.094, -0.127 and -0.142 ns (15, 29 and 62 endpoints);
       recovery -0.118 ns on 8 endpoints
   * - lvs
     - fail: 1,551 shorts, a supply short among them, from the router's
       violations; opens, ports and devices pass
   * - macros
     - pass
   * - ir
     - pass: 0.052% (0.618 mV) at 198.4 mW on the workload, fed over the
       339 TopMetal1 pin shapes of each supply as ideal sources
   * - routing
     - fail: 13 rules, most Metal2 shorts (8,268) and spacing (4,984) and
       Metal3 shorts (4,819)
   * - drc
     - fail: 10 rules, M2.b 3,379, M4.b 517, M3.b 198, M5.b 158, M5.e 89,
       M2.a 44 and a few via and grid markers (kit's main rules, 20 minutes
       for the front end and 20 for the back end)

The sign-off's own clock figures are 1.323 ns mean arrival of
``core_clk`` at the slow corner, 0.524 ns of skew and 119 ps of clock slew.

6. Project checks on the final netlist
======================================

``scripts/clock_tree_report.tcl`` passes on the extracted database (1.582 ns
and 0.414 ns). The scan shift fails on the final netlist: its trace takes
each leaf inverter of the tree for a clock of its own, so chains 0 to 6
"mix clocks", and the shift took 128 to 130 cycles more than each chain's
length, while chain 7 (``fabric_clk``) passes. The trace must follow the
tree to its root, and the cause of the longer shift is not known yet.

7. Open
=======

* The router leaves 28,303 violations, half of them in the crossbar band
  north of the middle banks. That band needs less density or more room
  before the next route.
* Antenna repair must go in before the detailed route, or its route must be
  given the full iterations, since a round reroutes the whole design. On
  the global route of ``0d4dab7`` (R17), with the route derates of R16,
  one round of repair there took 4.5 minutes (1,318 diodes and 493
  jumpers) and left 479 of 1,101 nets, where on ``41e73cb`` (R15) it had
  stopped with GRT-0232 after 90 minutes.
* Setup after the route (-6.593 ns) comes mostly from weak gates on long
  wires that the flow of ``82486be`` did not repair after the tree; the
  flow now does (R16 section 5), and the placement of R17 is 0.228 ns short
  before the tree.
* Hold misses at every corner (worst -0.142 ns) show that the hold margin
  of 0.03 ns at the tree is too small.
