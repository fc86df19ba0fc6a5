==================================================
R40 Revision B with a shorter first route
==================================================

1. Run
======

R40 rebuilds revision B from synthesis beside R39, with the flow of
``35a1856`` (25 congestion iterations in the first global route, where
R36 and R38 ran 60) and ``make <stage> DESIGN=tsn_bridge_revb
FLOW_THREADS=4``. R38 (the scripts of ``d1dec1c``) is the reference.

2. Figures
==========

Every figure to the tree's repair equals R36's and R38's (174,980
instances and 58.20% after global placement, 66.65% and -1.039 / -1,017.0
ns placed with a trial route overflow of 166, 69.34% and -1.616 / -480.9
ns with hold +0.040 ns after the tree's repair). The first global route:

.. list-table::
   :header-rows: 1

   * - figure
     - R38 (60 iterations)
     - R40 (25 iterations)
   * - overflow
     - 376 (Metal5 193, Metal4 145, Metal3 38)
     - 654 (Metal4 294, Metal5 234, Metal3 122, Metal2 4)
   * - time at four threads
     - 71 minutes
     - 22.2 minutes
   * - WNS / TNS / hold, before repair (ns)
     - -12.597 / -5,479.3 / -0.332
     - -12.021 / -4,911.4 / -0.666

On revision B the shorter route leaves 1.7 times the overflow of the
longer one, with timing that is as far from met. 645 of its 654
overflows lie over the bank row (y under 800 um), and 552 of the 646
global cells that overflow have no capacity left: 221 of them in the
walls of R39's record (section 4.2), at x = 921.6, 1,152, 1,461.6, 1,692,
2,224.8, 2,534.4 and 2,764.8 um, and most of the rest in upright global
cells over the banks beside the walls, where no upright signal layer is
left. Revision B's nets thus cross the bank row far more than revision
A's, and the walls, which are the global router's reading of the banks'
Metal4 obstruction and not the layout's, stand where most of its
overflow lies. Whether the congestion iterations would route round them
once the walls are gone was not tried.

3. Probe: the abstracts without the Metal4 bars
===============================================

R39's record (section 4.2) finds the walls in the SRAM abstracts' Metal4
obstruction bars. The same first route (25 iterations, two threads) on
revision B's tree, written to DEF and read again with the kit's views:

.. list-table::
   :header-rows: 1

   * - abstracts
     - overflow
     - time (minutes)
   * - the kit's
     - 661 (Metal4 299, Metal5 211, Metal3 151)
     - 12.4
   * - the 512x64 bank's without its 64 Metal4 bars
     - 3 (Metal5 2, Metal3 1)
     - 8.0

4. The route stage over abstracts without the bars
==================================================

The route stage of ``b1b60fe`` (``flow/route_abstract.tcl``) writes
run-time copies of all five SRAM abstracts without their Metal4 bars
(16 to 64 each) and of their Liberty views under names of their own into
the build folder, moves the 15 macros onto them for the global routes and
the repairs on them, and gives every macro its kit master back, with the
copies' libraries removed, before it writes the database. A trial of the
mechanics on R39's tree (a first route with no congestion iteration)
wrote and read back a database with the kit's five SRAM libraries and
masters only, and the same slack before and after the move (-0.648 ns).
The old stage's run on revision B was stopped in its setup repair, and the
new stage ran at four threads on the same tree, outside make (the build
folder's other stamps were kept), with the flow's settings and the
revision's constraints:

.. code-block:: text

   FLOW macros on route abstracts: 15
   FLOW global route overflow 3

Its first route took 18.1 minutes and reads -6.783 ns, TNS -2,693.4 ns and
hold -0.191 ns before repair, against -12.021 ns, -4,911.4 ns and -0.666
ns over the kit's abstracts. The design repair then found 663 slew and 501
capacitance violations (805 and 513 over the kit's abstracts), put in
1,009 buffers on 873 nets and resized 298 cells, and the setup repair on
3,491 endpoints put in 367 buffers and resized 598 cells: 61.7 minutes
and 1,352 cells for both. The legalisation after them moved 624 cells,
the farthest 215.1 um.

The hold repair on the repaired routes found 404 endpoints and put in
248 hold buffers (11.7 minutes, 258 cells), which left -2.528 ns, TNS
-635.6 ns and hold +0.003 ns ahead of the antenna windows. The jumpers
took the antenna nets from 1,151 to 866 (8.9 minutes), and 1,007 diodes
inside the incremental route to 404. The stage then gave the 15 macros
their kit masters back (``FLOW macros back on the kit's abstracts: 15``)
and wrote its database, whose figures are:

.. code-block:: text

   stage                  global_route
   utilization            0.7032
   instances              226452
   setup_wns_ns           -4.225
   setup_tns_ns           -1352.627
   hold_wns_ns            -0.064
   route_overflow         3
   antenna_nets_before    1151
   antenna_nets           404
   antenna_diodes         1007

This is the first global route database of revision B since R30. Its
worst path runs inside port 0's egress context 1, from
``select_queue[1]`` to ``words_left[7]``, through a ``sg13g2_nor2_2`` of
1.515 ns and a wire buffer of 2.218 ns on a long net; recovery misses of
up to -0.432 ns from the core reset synchronizer into ``default_vid``
registers are reported with it. The stage took 113 minutes at four
threads (the first route 18.1, the repairs 61.7 and 11.7 minutes). 

.. image:: r40_global_route_congestion.png
   :alt: Routing congestion of R40's global routes over abstracts without
         the Metal4 bars: the whole north half is near full, the fullest
         column runs north from the middle bank channel

5. Not run
==========

No detailed route, sign-off or views of revision B exist. Revision A's
route stage has run with the abstracts without the bars up to its first
route only (R39's record, section 4.2).
