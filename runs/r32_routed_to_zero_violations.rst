=====================================================
R32 Detailed route to zero violations (held global route)
=====================================================

1. Run
======

R32 takes the global route stage of ``9788b23`` (held legalisation after
the setup repair, a hold window of its own, jumpers and diodes) through
the detailed route, the finish stage and the sign-off, on R31's tree.

- Checkout: a clean clone of ``bb10bd2``. Its scripts up to the tree's
  repair equal those of R31's ``32efec5`` in everything but settings that
  only the global route reads, so R31's databases of those stages were
  copied in, with their stamps made again by make.
- Global route: the database of the trial of ``9788b23``'s stage on R31's
  tree (three threads, outside make, described in R31 section 3), copied
  in by hand. ``bb10bd2`` changes a comment of that stage only.
- Then ``make signoff DESIGN=tsn_bridge ECO=0 SIGNOFF_ARGS=--record``.
  Its detailed route stage had four iterations (``droute_end_iteration``
  3). Make was stopped as the finish stage began, the router was run on
  for up to twenty more iterations on the stored route (below), and make
  went on from that database to the finish, the GDS and the sign-off.

Figures are from the stage reports and logs; setup is at the slow corner
and hold at the fast corner unless named.

2. Global route
===============

The stage's figures are R31's trial (R31 section 3): first route overflow
27, setup repair 60.8 minutes and 738 cells, held legalisation 464 cells
moved (up to 399.5 um), hold window 27.1 minutes and 373 cells, 897
antenna nets, 624 after the jumpers and 325 after 693 diodes. The stage
reported WNS -1.468 ns, TNS -269.2 ns and hold +0.021 ns.

That report was taken ahead of the jumpers and the diodes. Timed again on
the database that the stage wrote (``estimate_parasitics -global_routing``
in a session of its own), the worst slack is -6.215 ns. The worst path
ends at ``gen_port[2].u_ingress.frame_valid`` through
``_511529_`` (``sg13g2_nor4_2``), whose output net has its pins about
300 um apart and 215 route guides whose longer sides add up to 4,716 um
(6.119 ns in that cell). The windows after the timing report (jumpers,
diodes and their incremental route) routed such nets again in the crowded
north half. From ``0a0ac7d`` the stage takes its report and figures from
the routes that it writes.

3. Detailed route
=================

The stage's router took 93.4 minutes at twelve threads. Its four
iterations ended with 152,112, 60,094, 56,646 and 3,941 violations (R31:
157,483, 64,446, 59,793 and 4,988). Of the 3,941, 2,305 are shorts and
1,628 spacing, 3,000 lie on Metal2, 337 name a supply net, and 3,913 lie
north of the bank row. 358 nets broke the antenna rule after it.

The router was then run on the stored route with ``-droute_end_iter 20``
(twelve threads, one-off script, outside make; it reads the stage's
database and writes its figures the same way). After pin access (6.3
minutes) its iterations ended with 3,946, 3,949, 3,949, 1,783, 363, 67,
5, 4, 4, 1, 1 and 0 violations: none were left after twelve iterations,
in 18.4 minutes of routing and 26.7 minutes in all. 359 nets break the
antenna rule on that route. The stage now runs twenty iterations
(``df8e8c0``); the router stops earlier once no violation is left.

4. Final timing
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
     - -10.987
     - -2,135.7
     - -0.207
     - -1.055
   * - func, typical
     - -3.488
     - -4.971
     - -0.314
     - -2.223
   * - func, fast
     - met (+0.602)
     - 0
     - -0.332
     - -5.983
   * - shift, slow / typical / fast
     - met
     - 0
     - -0.207 / -0.314 / -0.332
     - as func

The worst setup path is the one of section 2: 9.272 ns in ``_511529_``
on its detoured net (0.738 pF, 3,066 um of wire for pins about 300 um
apart). The worst recovery path is the core reset's distribution, whose
``sg13g2_buf_2`` fanout buffers drive 0.33 to 0.53 pF with slews over
1 ns.

5. Sign-off
===========

The sign-off ran inside ``make signoff`` with nothing else of size beside
it but a global route at six threads (``runs/signoff.csv`` is its record).
It ends SIGNOFF FAIL with 22 checks passed. The table gives each check
that did not pass.

.. list-table::
   :header-rows: 1

   * - check
     - R32
   * - routing, drc, lvs
     - fail only because ``signoff/pending`` still had a row for them:
       every other item passes (routing 6 of 7, drc 3 of 4, lvs 14 of 15).
       This is the first routed database since R19 with a clean route,
       DRC and LVS; the rows are removed.
   * - antenna
     - 359 nets over the rule, cumulative ratio up to 1,030.85 against 200
   * - slack
     - setup -10.987, -3.488 and +0.602 ns at the slow, typical and fast
       corners (3,183 of 61,878 endpoints at the slow one); hold -0.207,
       -0.314 and -0.332 ns, from ``gen_port[5].u_ingress.word_data[28]``
       to a staging register of bank 7's station; output hold -0.011 ns at
       ``tx5_tkeep[0]``; recovery passes (+0.034 ns)
   * - electrical
     - 839 pins over the slew limit and 337 over the capacitance limit at
       the slow corner (worst 10.17 ns and 998.2 fF), and 231 ports meet
       logic with no buffer between (``core_rst_n``, ``fabric_rst_n`` and
       port outputs among them)
   * - clocks
     - 45 clock pins over the 150 ps slew limit at the typical corner
       (worst 558.34 ps at a write data register of bank 5's station),
       and port skew 0.618 ns against 0.5 ns (56 of 2,005 port registers)

Passing: lock, design, size, structure, bench, equiv, coverage,
crossings, gatesim, mutants, grid, placement, power, rtl, macros,
parasitics, corners, exceptions, constrained, sdc, ir and goals.

The sign-off's slack equals the finish stage's in every mode and corner.
The worst setup and hold path of each mode and corner are in
``runs/reports/r32_worst_paths.rpt`` (``scripts/worst_paths.py``).

On the extracted parasitics the project's clock tree script reads an
insertion delay of 3.984 ns at ``u_registers.gen_port[2].read_word[24]``
and a skew of 1.652 ns from 2.332 ns at bank 4's macro clock pin (R31's
tree and the same script: 3.760 and 1.387 ns). The
other project checks of the run pass and reject their bad cases: the
floorplan and scan check (9 of 9 at global placement), scan shift of the
final netlist on all eight chains, and the four-state reset check (0
unknown of 41 control outputs over 1,000 cycles).

.. image:: r32_routed.png

The picture is drawn from the final DEF by ``make picture``.

6. ECO trial
============

A copy of ``flow/eco.tcl`` without the rerouting of every port and macro
pin net (the suspect of the ECO stage's four million first-pass
violations in R28) was run on the continued route at six threads, outside
make. Its repair on extracted parasitics took 3.6 minutes, and it put 387
diodes at the gates of 358 nets, but the legalisation with the unchanged
cells held then failed (DPL-0036) on one cell, the resized
``gen_port[2].u_ingress.word_data[2]``, before any routing. The stage's
own script legalises the same way, so it would stop there too.

A second copy freed the held cells within 6 um of every changed cell
(22,959 cells around 1,801 changed ones). Its legalisation passed, 5,634
cells were resized or moved, 841 added and 13,269 nets were to be routed
again. The router then reported DRT-1010 (a wire step that is not
orthogonal) on port nets (``hrdata[25]``, ``irq``, ``tx1_tdata[19]``)
and on nets at macro pins, which is why the stage routes every port and
macro pin net again; R28 showed that to explode. The router part of the
question stays open.

7. Findings
===========

- The router finishes a route of this design when it is given the
  iterations: twelve more took R32 from 3,941 violations to none in 18.4
  minutes. R31's 4,988 were the stage's iteration limit, not the
  placement.
- The global route stage's timing report was taken before its last
  windows and read 4.7 ns better than the database that it wrote.
- Every class that is still open comes from routes made again in the
  crowded north half after the timing repair, and from the tree: the
  setup and slew misses on detoured nets, the capacitance misses, and the
  hold misses behind clock gates. The antenna nets are those that the
  detailed route's wires put over the rule after the diodes went in on
  the global routes.
