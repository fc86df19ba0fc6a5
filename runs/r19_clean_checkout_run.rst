=====================================
R19 Clean-checkout run to sign-off
=====================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the repository
with an empty build folder, at twelve router threads and eight elsewhere.
The clone was made at ``3a20442``. Synthesis to placement ran there, and
the clone was then moved forward to ``4ac4420`` while the stages from the
clock tree on had not started or had failed. The commits in between
changed only the global route and detailed route stages (and scripts that
no stage reads), so every result is the one that a clean checkout of
``4ac4420`` gives. The RTL is that of ``0d4dab7``, and the placement is
the one of R17 to the last figure (WNS -0.228 ns, TNS -6.054 ns, hold
-0.543 ns, trial overflow 155).

One restart in between found a changed settings file, since ``ac7098e``
had edited a comment in it, and began synthesis again. It was stopped
within ten seconds, the settings file was put back as it was
(``27c5d9c``), and the synthesis stamp that the restart had rewritten was
given back its old content and date. Make then reran the clock tree and
its repair, which gave the same figures as a run of the same stages on
the R17 placement in another folder.

2. Clock tree and repair
========================

The tree and the repair after it gave the following figures at the slow
corner on placement parasitics (``reports/cts_repair.figures``), against
those of R17, whose flow held hold repair to a margin of 0.03 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - R17 (``0d4dab7``)
     - R19
   * - setup WNS, TNS after the tree and repair
     - -0.388 ns, -3.3 ns
     - -0.437 ns, -4.17 ns
   * - hold WNS after repair
     - +0.005 ns
     - +0.133 ns (margin 0.15 ns)
   * - hold buffers
     - \-
     - 2,109
   * - utilization after repair
     - \-
     - 59.8%

repair_design added 5,769 buffers on 143 nets in 2.6 minutes, setup repair
took 0.8 minutes and hold repair 0.8 minutes.

3. Global route and antennas
============================

The global route after the tree overflowed by 922, 846 of it on Metal5
over the middle banks. The congestion map shows one band across the die's
middle, from the north band down to the bank row, where the crossbar's
logic sits between the port slices and the middle bank pairs. On the
global routes setup read -0.741 ns (TNS -102.2 ns) and hold -0.133 ns.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          701447        436904           62.29%             0 /  1 /  3
   Metal3         1367822        742965           54.32%             3 /  0 / 34
   Metal4         1276768        545596           42.73%             0 /  1 / 39
   Metal5         1797748        627056           34.88%             3 /  0 / 846
   Total          5143785       2352521           45.74%             6 /  2 / 922

1,108 nets broke the antenna rule on the global routes. Antenna repair
with diodes, in the same session as the route, put in 1,230 diodes and
then rerouted 65,692 nets whose cells the legaliser had moved. It had not
ended after 35 minutes (in a run of the same stages on the R17 placement)
and was stopped. Jumpers alone took 3.3 minutes and left 809 nets over the
rule, with no cell moved. The third iteration inserted nothing, so more
iterations give nothing without diodes.

The jumper repair left two problems for the next stages, each met once and
mended in the flow:

.. list-table::
   :header-rows: 1

   * - tool line
     - cause
     - fix
   * - ``[ERROR EST-0005] Run global_route before estimating parasitics for global routing.``
     - the global routes cannot be read for parasitics after the repair
     - timing on the global routes is read ahead of the repair (``0780f6c``)
   * - ``FLOW-ERROR global_route.odb holds no global routes``
     - ``grt::have_routes`` reads no routes back from the saved guides,
       although 192,837 nets have guides
     - the stage counts the guides in the database (``2e1868b``)
   * - ``[ERROR DRT-0352] Input route guides are congested.``
     - the repair saves 14,438 of the 1,970,248 guides with a congested
       mark; the route of R18, with the same overflow but no marks, was
       routed
     - the marked guides are made again unmarked before the route
       (``4ac4420``)

The last fix lets the router start on a global route with overflow, as in
R18. The overflow itself stays open.

4. Detailed route
=================

Four iterations of the router took 99.9 minutes at twelve threads, against
150 minutes at ten for R18:

.. list-table::
   :header-rows: 1

   * - iteration
     - R18 violations
     - R19 violations
   * - 0
     - 127,875
     - 135,080
   * - 1
     - 53,509
     - 57,127
   * - 2
     - 50,280
     - 54,861
   * - 3
     - 5,431
     - 5,819

Of the last 5,819, 3,478 are shorts and 2,330 spacing violations, and
4,606 lie on Metal2 (678 on Metal3, 346 on Metal4, 186 on Metal5). As in
R18, over half (3,341) lie in the band just north of the middle bank
pairs, from x = 1,500 to 2,250 um and y = 750 to 1,000 um. Violations by
250 um bin (lower left corner of each bin):

.. code-block:: text

          y, x   1250  1500  1750  2000  2250  2500  2750  3000
          1500     35    41    16     9    30   138    53     .
          1250     33    64    47    40     .   177     .    81
          1000     49    37    10   115    11     8    36     2
           750      8  1855  1043   443     5    16    16    13
           500      .     1     1     2     .     1     .     .

No antenna round followed the route. 853 nets break the antenna rule on
the detailed routes, against 809 on the jumpered global routes.

5. Final database
=================

Timing on the extracted parasitics at the slow corner, from the flow's
``reports/final_timing.rpt``, is compared with R18 in the following
table.

.. list-table::
   :header-rows: 1

   * - figure
     - R18
     - R19
   * - setup WNS, TNS
     - -5.213 ns, -1,394.0 ns
     - -2.229 ns, -661.0 ns
   * - hold WNS
     - -0.174 ns
     - -0.179 ns

The worst setup path runs from a bank read data register
(``u_buffer.bank_data[461]``, 1.875 ns from clock to output) through an
``sg13g2_a221oi_1`` and an ``sg13g2_nand2_1`` whose output wire to port 4's
egress context takes 4.064 ns and 1.901 ns. The crossbar's read data nets
are much longer on the routes than on the placement's estimate, and no
repair runs after the global route. The routed layout shows Metal5 packed
over the two middle bank pairs, as in R18:

.. image:: r19_routed.png

6. Sign-off
===========

The sign-off ran in full as the last step of ``make signoff`` (``signoff
run signoff/tsn_bridge.toml --out build/signoff/tsn_bridge --record``), in
both modes at the slow, typical and fast corners. Its results are given in
the following table. A check that fails only on an item listed in
``signoff/pending`` is reported as open.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, structure, bench, equiv, rtl, crossings, mutants,
       coverage, grid, placement, gatesim, power, parasitics, corners
     - pass (bench 16 of 16, gatesim 24 of 24, equiv and rtl with
       ``scan_en`` held at 0)
   * - size
     - open: 1.5019e5 cells, buffers and ties aside, against 96,000
   * - antenna
     - open: 853 nets, cumulative ratio up to 2,043 against 200
   * - electrical
     - open: 1,326 pins over the slew limit and 666 over the
       capacitance limit at the slow corner (68 and 409 at the typical
       corner, 7 and 210 at the fast one), worst
       ``u_buffer.bank_data[437]`` at 805.9 fF against 300 fF
   * - slack
     - open: setup -3.302 ns at the slow corner, 2,874 of 61,474
       endpoints; setup met at the typical and fast corners; hold
       -0.042, -0.120 and -0.139 ns at the slow, typical and fast
       corners, on 2, 2 and 12 endpoints
   * - clocks
     - fail: 24 of 29,467 clock pins over the 150 ps slew limit at the
       typical corner, worst 271.73 ps at
       ``gen_list[1].u_list.access_read_data[7]``, in both modes
   * - constrained, exceptions, sdc, macros, ir, goals
     - pass (static IR drop with ideal supplies on the TopMetal1 pins)
   * - routing
     - open: 12 rules of the checker fail, most Metal2 shorts (2,348) and
       spacing (2,042) and Metal3 shorts (555), and 1,284 shorts between
       nets
   * - drc
     - open: 7 rules fail, M2.b 1,213, M4.b 108, M3.b 73, M5.b 27, M2.a
       20, M5.e 8 and V3.b 1, all at the router's violations
   * - lvs
     - open: 366 shorts, a supply short among them; opens, ports and
       devices pass
   * - record
     - fail only because its row in ``signoff/pending`` had nothing left
       to fail; the run wrote 15 figures to ``runs/signoff.csv``, among
       them 199.0 mW of power and 317,272 mapped cells, and the row is
       taken out
   * - lock
     - not applicable in this run, because the clone stood in a folder
       with no locked limits beside it. The same check passed on
       ``889c713`` in its checkout (``--only
       lock,design,bench,coverage,mutants``)

7. Project checks
=================

The project's own checks ran after the sign-off as part of ``make
signoff``, with the following results. Make counted the sign-off, the
clock tree report and the project checks as failed and the clock tree
report's failing cases as passed (``1 passed, 3 failed``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion delay and skew (``scripts/clock_tree_report.tcl``,
       extracted, slow corner)
     - fail: 3.182 ns latest arrival, at
       ``gen_list[1].u_list.access_read_data[7]``, against 3.0 ns, and
       1.174 ns of skew against 0.6 ns, over 29,406 sinks (17 of them SRAM
       pins); the earliest arrival is 2.007 ns
   * - its failing cases
     - pass: tight limits and a database without a tree are rejected
   * - scan shift of the final netlist
     - pass: every chain at its traced length (4,196 on chains 0 to 6, 95
       on chain 7) with no bit in error, in 167 s
   * - its failing cases (open chain, clock gate off, inverted clock
       leaf, swapped clock plan)
     - pass: each is rejected for its own reason
   * - four-state reset simulation of the synthesized netlist
     - fail: ``tx<p>_tlast`` is unknown for 998 of the 1,000 cycles after
       reset on all six ports, while ``tx<p>_tvalid`` is low; the other
       35 control outputs are known
   * - its failing case (``irq`` without its reset)
     - not run, because make stopped at the failing check

In the transmit multiplexer the beat fields, ``tx_tlast`` among them, load
whenever the output register is free, so that their enable stays one gate
from ``tx_tready``. With no beat offered they load the egress contexts'
unknown data, and ``tx_tlast`` follows it while ``tx_tvalid`` is low. The
check counts ``tx_tlast`` as a control output, so it fails. The RTL is not
changed in this run.

The sink with the latest clock is the same one that has the worst hold
miss and the worst clock slew. In R18 the same tree gave 1.582 ns and
0.414 ns, which points to the routing of the leaf net that serves this
sink and 23 others, not to the tree's structure. That net has not yet
been examined.

The scan check of this run is that of ``ce63020``. Its earlier version read
each leaf inverter of the tree as a clock of its own and printed the count
of compared bits in place of the measured length, which made the final
netlist of R18 look 128 to 130 cycles long. That netlist passes with the
mended check.

8. Still open
=============

- The crossbar band north of the middle bank pairs holds over half of the
  router's violations in R18 and R19, and Metal5 over those banks carries
  almost all of the global route's overflow. The band needs less cell
  density or fewer east-west crossings over the banks before the route.
- No repair runs on the global routes. The crossbar read data nets are far
  longer on the routes than on the placement's estimate (797 fF on the
  worst), which gives most of the slew, capacitance and setup misses.
- The hold misses lie on scan data inputs. The worst is captured by the
  sink with the late, slow clock of section 7, whose 24 leaf pins also fail
  the clock slew limit and the project's insertion delay and skew limits.
- Diodes on the global routes need either a route of the moved nets that
  ends, or a repair in a session of its own, whose guides were not
  checked against the moved pins.
- ``tx<p>_tlast`` is unknown after reset while ``tx<p>_tvalid`` is low
  (section 7).
- The run's clone stood beside no locked limits, so its lock check was
  not applicable; the next clean run is made beside the repository.
