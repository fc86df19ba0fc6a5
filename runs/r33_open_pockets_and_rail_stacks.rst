=====================================================
R33 Open pockets, fewer rail stacks and a longer clock trunk step
=====================================================

1. Run
======

R33 judges three changes at placement, after the tree and at the global
route, and carries them on through the detailed route:

- the bank row's keep-out opened beside the row for revision A too
  (``f96d02f``), as revision B has had it since R26;
- rail stacks kept on one TopMetal1 strap in four of each net, and on the
  others on one rail in eight of that net (``10fdbb3``);
- clock trunk and H-tree repeaters every 800 um in place of 400 um, and
  the region inverter on the level that drives the clock gates
  (``5826c89``);

and the detailed route stage's twenty iterations (``df8e8c0``). The run
is a clean clone of ``bb10bd2`` with these scripts copied in as they were
written (the same files as on ``f96d02f`` but for comments), driven by
make in steps: ``FLOW_THREADS=3 make place``, then ``make cts_repair`` at
three threads and ``make global_route`` at six. The clock and route
settings were copied in while the global placement ran, so the stamps of
the finished stages were made again by make before the tree, which then
ran without rebuilding them. Figures are from the stage reports; R31 is
the reference, with the same RTL and synthesis.

2. Power grid
=============

``reports/pdn_rail_stacks.rpt`` of the stage:

.. code-block:: text

   net    straps    rails   stacks       kept
   VDD       113      256    21493       7537
   VSS       113      257    21369       7521

Both supply nets stay in one piece (``check_power_grid``, PSM-0040). The
routing resources that the global router counts after the tree rose on
Metal2 from 701,447 (R31) to 757,055 and on Metal4 from 1,276,768 to
1,397,322.

3. Placement
============

.. list-table::
   :header-rows: 1

   * - figure
     - R31
     - R33
   * - utilization, instances
     - 58.61%, 196,840
     - 58.82%, 197,260
   * - WNS / TNS (ns)
     - -0.275 / -12.405
     - -0.291 / -6.451
   * - trial route overflow, wire length
     - 4, 19.57 m
     - 31, 20.32 m
   * - slice densities (limit 0.85)
     - 0.742 to 0.793
     - 0.571 to 0.708
   * - west and east pockets
     - 0.032, 0.016
     - 0.457, 0.532
   * - middle (y 805.8 to 1,496.9 um), north band
     - 0.780, 0.756
     - 0.675, 0.646

Region densities are cell area over the region's area less its macros,
counted on ``place.odb`` with a one-off OpenROAD script that is not kept.
The pockets hold the filter, the register file, the queue manager, the
release and link logic and part of the port logic (1,523 named cells of
the ports in the west pocket, 3,866 in the east). Of the bank stations'
named cells 10 lie in the west pocket and 78 in the east, so the pull to
the pockets that R11 met did not come back. All 31 overflowing gcells of
the trial route lie over the bank row (x 1,000 to 3,000 um) on Metal5.

4. Clock tree
=============

Twelve inverters run from the pin to the last H-tree nodes, against 18.
On the placement estimates the project's script reads an insertion delay
of 3.301 ns (R31: 3.156 ns) and a skew of 0.416 ns (0.389 ns)
(``make clock-tree-report CLOCK_STAGE=cts_repair``). The estimates give a
clock wire 2.49 ohm and 0.145 fF a micrometre (the platform's
``set_wire_rc -clock``), where Metal4 and Metal5 have 0.63 and 0.68 ohm,
so a stage of 800 um reads 0.165 to 0.223 ns there; on R31's extracted
parasitics a 400 um stage took 0.07 to 0.12 ns and a stage at 0.27 pF
0.136 ns. The latest sink is again a staging register behind a clock
gate, whose gate level now reads 0.066 pF and the gate 0.202 ns.

After the tree's repair: utilization 61.13%, WNS -0.944 ns, TNS -16.593
ns, hold +0.034 ns (R31: 60.54%, -0.794, -39.043, +0.044).

5. Global route
===============

The first route overflows by 38 (R31: 27), 37 of it on Metal5, and every
overflowing gcell lies over the bank row (x 1,000 to 2,500 um); none lies
in the north half, where R31's router left its 4,988 violations. Usage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          757055        490798           64.83%             0 /  0 /  0
   Metal3         1371762        790121           57.60%             0 /  0 /  0
   Metal4         1397322        557981           39.93%             0 /  1 /  1
   Metal5         1867644        549812           29.44%             1 /  0 / 37
   Total          5393783       2388712           44.29%             1 /  1 / 38

The repair on the global routes took 35.0 minutes and added 353 cells
(R32's trial on R31's tree: 60.8 minutes, 738 cells), and the held
legalisation moved 307 cells, the farthest 68.9 um (399.5 um). The hold
window took 9.8 minutes and 108 cells. The stage reported WNS -0.469 ns,
TNS -4.507 ns and hold +0.030 ns ahead of its antenna windows (R32: -1.468,
-269.2 and +0.021). 1,175 nets broke the antenna rule on the first
routes, 776 after the jumpers and 388 after 896 diodes, whose
legalisation moved 84 cells up to 40.7 um.

Timed again on the database that the stage wrote, in a session of its
own with the stage's parasitics (the stage of this run reports ahead of
the antenna windows, as R32's did): WNS -0.516 ns, TNS -11.016 ns, hold
-0.032 ns, against -6.215 ns on R32's. The antenna windows no longer
detour nets by millimetres. The worst path runs from the filter's
``filter_release_count[0]`` to the queue manager's
``free_descriptors[9]``, now on opposite sides of the core (filter in the
west pocket, queue manager in the east), through an ``sg13g2_a221oi_1``
and an ``sg13g2_nand4_1`` at 72 and 98 fF (1.241 and 2.094 ns). Twenty
pins are over the slew or capacitance limit, most of them bank 7's and
the link memory's data and address inputs (1.72 ns against 0.60 ns).

6. Detailed route
=================

``make signoff DESIGN=tsn_bridge ECO=0 SIGNOFF_ARGS=--record`` went on
from the global route in the same clone. The detailed route stage, with
its twenty iterations, ended with no violation in 85.1 minutes at twelve
threads, inside make. Its iterations ended with 99,206, 34,927, 33,064,
968, 21, 2 and 0 violations (R32's stage: 152,112, 60,094, 56,646 and
3,941 after its four). 493 nets break the antenna rule after it (R32:
358); the global routes had 388 after the diodes.

7. Final timing
===============

The finish stage's timing, each mode and corner in a session of its own
on that corner's parasitics (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - WNS
     - TNS
     - hold WNS
     - hold TNS
   * - func, slow
     - -1.753
     - -297.9
     - met (+0.038)
     - 0
   * - func, typical
     - met (+1.815)
     - 0
     - met (+0.003)
     - 0
   * - func, fast
     - met (+2.436)
     - 0
     - -0.025
     - -0.073
   * - shift, slow / typical / fast
     - met
     - 0
     - +0.038 / +0.003 / -0.025
     - as func

Against R32 (-10.987 ns and hold -0.332 ns) setup misses by 1.753 ns and
only at the slow corner, and hold by 25 ps at the fast corner. The worst
path is the crossbar's read data: from ``u_buffer.bank_port[24]`` to
port 0's egress ``data[23]``, where an ``sg13g2_a221oi_1`` and an
``sg13g2_nand2_1`` drive 0.163 and 0.202 pF of routed wire (2.067 and
3.175 ns). Port 0's egress now sits partly in the west pocket, so the
read data travel farther, and those two cells were not sized for it.

The two cells' nets are not detours: 671 and 850 um of wire for pins 596
and 829 um apart, 588 and 780 um of it on Metal5. On the global routes
they read 0.073 and 0.091 pF, routed 0.163 and 0.202 pF. A least-squares
fit of the extracted SPEF over 196 sampled nets longer than 100 um (one
net in 150, one-off script) gives, in pF a micrometre, Metal2 1.32e-4,
Metal3 2.07e-4, Metal4 1.75e-4 and Metal5 2.08e-4, where the platform's
estimates give 1.69e-4, 1.83e-4, 1.66e-4 and 0.857e-4. From ``73bb290``
the flow's estimates take 2.08e-4 for Metal5; with it the global route
database of this run reads those nets at 0.154 and 0.198 pF and WNS at
-1.393 ns.

.. image:: r33_routed.png

The routed layout, drawn from the final DEF by ``make picture``: the
pockets beside the bank row now hold cells (west of ``BANK0`` and between
``LINK`` and ``DESC``).

.. image:: r33_global_route_congestion.png

The congestion map of the global route, drawn by the global route stage
and scaled to 700 pixels with ImageMagick (``convert -resize 700x -colors
64``): against R31's (``r31_global_route_congestion.png``) the north half
is no longer evenly near capacity.

8. Sign-off
===========

The sign-off ran inside the same make command, with nothing else of size
beside it (``runs/signoff.csv`` is its record). The clone's
``signoff/pending`` still held the rows of R31 for routing, drc, lvs and
clocks, so those checks end FAIL only on "nothing fails under the pending
row"; every other item of them passes. The verdict is SIGNOFF FAIL with
22 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - R33
     - R32
   * - routing, drc, lvs
     - pass in every item (0 shorts, 0 opens, 590 KLayout rules, LVS of
       197,891 nets)
     - pass in every item
   * - clocks
     - pass in every item: clock slew 125.3 ps at the typical corner
       (limit 150 ps), port skew 0.252 ns (limit 0.5 ns); the pending row
       is removed
     - 45 pins over 150 ps (558 ps), port skew 0.618 ns
   * - slack
     - setup -1.753 ns at the slow corner (948 of 61,998 endpoints, TNS
       -297.9 ns), met at the typical and fast corners; hold -0.025 ns
       at the fast corner (9 endpoints, TNS -0.073 ns, into ``DESC``'s
       ``B_DIN``), met at the others; output hold met
     - setup -10.987 ns, hold -0.332 ns
   * - electrical
     - 303 slew and 158 capacitance pins at the slow corner (worst bank
       7's ``A_DIN[22]``, 2.044 ns against 0.595 ns, and
       ``fwd_req_destination[12]``, 845.2 fF against 600 fF); 233 ports
       without a buffer (the placement of ``01d73bd`` buffers them; not in
       this run)
     - 839 slew and 337 capacitance pins; 231 ports
   * - antenna
     - 493 nets, cumulative ratio up to 814.95 against 200
     - 359 nets
   * - ir
     - passes: 0.248% on VDD and 0.242% on VSS (2.98 and 2.9 mV), with a
       third of the rail stacks
     - passes: 0.074%

Passing: lock, design, size, structure, bench, equiv, coverage,
crossings, gatesim, mutants, grid, placement, power (206.6 mW), rtl,
macros, parasitics, corners, exceptions, constrained, sdc, ir and goals.
The sign-off's slack equals the finish stage's in every mode and corner;
the worst path of each mode and corner is in
``runs/reports/r33_worst_paths.rpt``.

On the extracted parasitics the project's clock tree script reads an
insertion delay of 2.968 ns (limit 3.0 ns, passes) at
``default_priority[9]`` and a skew of 0.625 ns (limit 0.6 ns, fails by 25
ps) from 2.342 ns at a gate engine register of port 5 (R32: 3.984 and
1.652 ns). The 800 um trunk step that the placement estimates read as
0.145 ns slower is faster on the routes, as R31's extracted stages
predicted.

The other project checks of the run pass and reject their bad cases: the
floorplan and scan check (9 of 9 at global placement), scan shift of the
final netlist on all eight chains, and the four-state reset check (0
unknown of 41 control outputs over 1,000 cycles). The make command ends
in failure because the sign-off and the clock script fail.

9. Changes for the next run
===========================

``main`` carries three changes that this run did not take: a buffer on
every port at placement (``01d73bd``, ``95ef17b``), the global route
stage's report from the routes that it writes (``0a0ac7d``) and the
Metal5 capacitance of the estimates (``73bb290``). Still open after R33:
the setup miss at the slow corner, the hold miss at the fast corner, the
antenna nets, which want the ECO stage on the routed database, the
electrical misses on bank 7's data inputs and the port registers, and the
project clock script's skew (25 ps over).
