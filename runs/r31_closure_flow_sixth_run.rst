=====================================================
R31 Closure flow, sixth run (hold and diodes on the routes)
=====================================================

1. Run
======

R29's databases were lost with the machine that ran them, so R31 starts
from a clean clone. It is ``FLOW_THREADS=8 make signoff DESIGN=tsn_bridge
ECO=0 SIGNOFF_ARGS=--record`` in a clean clone of ``32efec5``, whose global
route stage repairs hold inside the router's incremental mode and
legalises the repaired design without holding the unchanged cells. A
second copy of the global route stage, from ``77c1192`` (the same script
with antenna diodes added after the jumpers), ran at four threads on a copy
of the same tree outside make. Figures are from the stage reports, setup at
the slow corner and hold at the fast corner.

The stages up to the tree's repair gave R28's figures to the last digit:
placement 58.61% of the free core, 196,840 instances, WNS -0.275 ns, TNS
-12.405 ns and a trial overflow of 4; after the tree's repair 60.54%, WNS
-0.794 ns, TNS -39.043 ns and hold +0.044 ns. On the repaired tree, with
placement estimates, the project's clock tree script reads an insertion
delay of 3.156 ns, over the 3.0 ns limit, and a skew of 0.389 ns (``make
clock-tree-report CLOCK_STAGE=cts_repair``). The latest sink's clock passes
21 trunk and H-tree inverters (2.27 ns from the pin to the region tap),
then a region inverter, a clock gate (0.173 ns) and the buffer that the gate
drives (0.149 ns).

2. Global route
===============

The first route took 35.5 minutes at eight threads and overflows by 27, as
in R28 and R29: 22 on Metal5 and 5 on Metal4. The router's congestion
report names 58 gcells with horizontal congestion, 51 of them over the bank
row (x 921.6 to 2,340 um), most in a few columns over banks 0 to 2.

.. list-table::
   :header-rows: 1

   * - global route
     - R29 (``ebbc318``)
     - R31 (``32efec5``, then ``77c1192``)
   * - first route: WNS / TNS / hold (ns)
     - -9.365 / -1,695.8 / -0.393
     - -9.365 / -1,695.8 / -0.393
   * - design repair at 80% of the limits
     - 630 buffers on 480 nets
     - 640 buffers on 479 nets, 169 cells resized
   * - setup repair, four passes over a fifth of the endpoints
     - (not in the log kept)
     - -2.037 to -1.269 ns, 1,098 to 104 endpoints, TNS -17.2 ns
   * - hold repair at a margin of 0.03 ns, scan enable free
     - none
     - 363 endpoints, 7 buffers, then RSZ-0064
   * - repair time, cells added
     - 36.2 minutes, 738
     - 95.3 minutes, 1,110
   * - legalisation
     - unchanged cells held: 1,301 cells moved, up to 399.5 um
     - unheld: 13,552 cells moved, up to 163.7 um
   * - incremental route
     - 0.6 minutes
     - 10.9 minutes
   * - WNS / TNS (ns)
     - -1.468 / -266.7
     - -10.236 / -410.2
   * - hold (ns)
     - -0.393
     - -0.125
   * - pins over the slew / capacitance limit
     - 15 / 5
     - 278 / 71
   * - antenna nets: first route, after jumpers, after diodes
     - 882, 615, none
     - 853, 592, 41 (650 diodes, 250 cells moved, 1.9 minutes)

Unheld, the legaliser made room for the repair's cells by moving ten times
as many cells by a few sites each, and the incremental route then routed
the nets of every moved cell again in the crowded north half. Some of them
detoured by millimetres. The worst path, from ``u_filter.lookup_state[2]``
to the port register ``fwd_req_destination[26]``, takes 7.475 ns in one
``sg13g2_a221oi_1`` whose two-pin net has its pins 363 um apart (Manhattan)
while the longer sides of its route guides add up to 5,925.6 um. The worst
slew (13.45 ns at ``wire29809/A``) is a net of the same kind, 526 um
between pins and 7,970.4 um of guides. The repair had left the design at -1.269 ns before the
legalisation.

The worst hold miss changed kind: from ``word_data`` of port 5's ingress to
a staging register of bank 7's station, whose capture clock passes a
clock gate that takes 0.444 ns from clock to gated clock at the fast
corner. The gate and the buffer that it drives stand where the tree left
them, 17 um apart, so the delay comes from the gated clock's net as routed;
its route was not looked at. The hold repair ran ahead of the legalisation
and the incremental route, and did not see this miss.

The antenna diodes are the one clear gain. Inside the incremental mode
they moved 250 cells and took the nets over the rule from 592 to 41 in 1.9
minutes, where R19's diodes outside it routed 65,692 nets again.

The two copies of the stage gave byte-identical timing reports up to the
antenna repair, so the run's global route database was replaced by the
copy with the diodes (``77c1192``), and make went on from it to the
detailed route. Every other stage is that of ``32efec5``.

3. Changes for the next run
===========================

From these figures the global route stage of ``9788b23``:

- holds the unchanged cells again in the legalisation after the setup
  repair (R29's -1.468 ns against R31's -10.236 ns);
- repairs hold in an incremental window of its own, after the repaired
  nets are routed, so that it judges the routes that the legalisation and
  the incremental route left, and legalises with the other cells held;
- keeps the antenna diodes of ``77c1192`` after the jumpers.

The congestion that detours any net routed again in the north half, and
the clock tree's insertion delay over 3.0 ns, are not changed by it.

That stage was judged at the global route on a copy of R31's tree, run at
three threads outside make with the scripts of ``9788b23``:

.. list-table::
   :header-rows: 1

   * - global route of ``9788b23`` on R31's tree
     - figure
   * - first route overflow
     - 27
   * - setup repair: cells added, legalisation
     - 738 in 60.8 minutes; 464 cells moved, up to 399.5 um
   * - hold repair in its own window
     - 361 endpoints, 11 hold buffers, 27.1 minutes; no cell moved
   * - WNS / TNS / hold (ns)
     - -1.468 / -269.2 / +0.021
   * - antenna nets: first route, after jumpers, after diodes
     - 897, 624, 325 (693 diodes, 210 cells moved, 4.5 minutes)

Setup is R29's again, and hold passes on the global routes for the first
time. The diodes took fewer nets below the rule than on the unheld
database (325 left against 41); why has not been looked into.

4. Detailed route and final timing
==================================

The detailed route took 93.2 minutes at twelve threads. Its four
iterations ended with 157,483, 64,446, 59,793 and 4,988 violations (R29's
first two: 144,095 and 59,234). Of the 4,988, 2,988 are shorts and 1,989
spacing, 3,797 of them on Metal2, and 381 name a supply net. Counted in
squares of 500 um, they lie all over the north half, most between y 1,000
and 1,500 um at x 500 to 1,500 and 2,000 to 2,500 um (2,184); below y 500
um, over the bank row, there are 17.
After the route 188 nets break the antenna rule (197 pins), against 41 on
the global routes: the router's wires differ from the global routes that
the diodes were placed for.

.. image:: r31_routed.png

The picture is drawn from the final DEF by ``scripts/layout_picture.py``,
as ``make picture`` does.

The finish stage's timing, each mode and corner in a session of its own on
that corner's parasitics, is given in the following table (ns).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - WNS
     - TNS
     - hold
   * - func, slow
     - -16.808
     - -6,287.1
     - -0.071
   * - func, typical
     - -6.101
     - -519.5
     - -0.205
   * - func, fast
     - -0.234
     - -0.234
     - -0.240
   * - shift, slow / typical / fast
     - met
     - 0
     - -0.071 / -0.205 / -0.240

The worst path is the one of the global routes: the ``sg13g2_a221oi_1`` on
the detoured net takes 11.614 ns once the net is routed, and its load
3.460 ns more. The worst setup and hold path of each mode and corner, from
the sign-off's timing, are in ``runs/reports/r31_worst_paths.rpt`` (made by
``scripts/worst_paths.py``); the sign-off's slack equals the finish stage's
in every mode and corner.

On the extracted parasitics the project's clock tree script reads an
insertion delay of 3.760 ns, at a staging register of bank 7's station
behind a clock gate, and a skew of 1.387 ns, from 2.373 ns at bank 4's
macro clock pin (``make clock-tree-report``, in the run). Both fail (3.0
and 0.6 ns).

.. image:: r31_global_route_congestion.png

The congestion map of the global route is drawn by the global route stage
and scaled to 700 pixels with ImageMagick (``convert -resize 700x -colors
64``). The north half is evenly near capacity; the bank channels and the
strips beside the row are not.

5. Sign-off
===========

The sign-off ran inside ``make signoff``. After 1,445 s the kernel's
out-of-memory killer stopped it, while two layout trials ran beside it
(its own processes take about 35 GB during the GDS checks). The checks that
had not reported were run again on the same files with ``signoff run
signoff/tsn_bridge.toml --only macros,grid,routing,power,ir,drc,lvs,clocks,
sdc,constrained,exceptions,levels,goals,faults`` into a folder of their own,
with nothing else running. Because of the stop, the run wrote no
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, equiv, coverage, gatesim,
       placement, parasitics, corners, mutants, crossings, rtl
     - pass
   * - grid, power, macros, exceptions, constrained, sdc
     - pass (second run)
   * - antenna
     - open: 188 nets, cumulative ratio up to 730.36 against 200
   * - electrical
     - open, 6 of 19: 1,078 slew and 403 capacitance pins at the slow
       corner, worst the detoured nets (17.38 ns, 1,174 fF)
   * - slack
     - open, 27 of 39: the figures of section 4, recovery -1.025 ns at the
       slow corner, output hold -0.008 ns at ``tx5_tkeep[0]``
   * - clocks
     - open, 13 of 16: 33 clock pins over 150 ps at the typical corner
       (worst 357.31 ps), port skew 0.627 ns against 0.5 ns (58 of 2,005
       port registers)
   * - drc
     - open, 3 of 12: 9 rules fail, M2.b 1,044, M4.b 104, M3.b 67, M5.b
       23, M2.a 15, M5.e 8, V2.b 2, Metal2 off grid 2 and V2.a 1 (R19: 7
       rules, M2.b 1,213); the kit's extra rules and density not run
   * - lvs
     - open, 13 of 14: 493 shorts, supply shorts among them (VDD and VSS
       with signal nets), from the router's violations
   * - ir
     - pass: static drop 0.07% on VDD (0.883 mV) and 0.09% on VSS (1.12
       mV), each rail fed over its 339 TopMetal1 pin shapes; the first run
       since the grid kept one stripe in three of the stacks over the
       turned banks
   * - routing
     - open, 4 of 18: Metal2 shorts 1,890 and spacing 1,706, Metal3
       shorts 452, Metal4 shorts 285 and spacing 127, and a few cut, minimum
       area and off-grid faults, many against VDD and VSS
   * - goals
     - error in the second run only: its goals read figures (frame
       interval, gate latency, die area) that the checks left out of that
       run measure, so they were not judged
   * - levels, faults
     - not applicable (no hardened block, no listed fault)

The second run ends ``SIGNOFF FAIL tsn_bridge (not signed off)``, and
reads 207.71 mW on the workload.

The project's own checks in the same make command: the floorplan and scan
check passes (51.5% at global placement), the scan shift passes through all
eight chains of the final netlist, the four-state reset check passes, and
each rejects its bad cases; the clock tree check fails (section 4).

6. The ECO stage's router explosion, narrowed
=============================================

The ECO stage could not be run on any database because the router's first
pass ends with millions of violations (R28). Two runs of the detailed
router on R31's routed database, at four threads, each with one iteration
(``detailed_route -droute_end_iter 0``), after a one-off diagnostic script,
not kept in the repository, had destroyed the wires of the first nets of
the database that are signal nets with guides and without a port:

.. list-table::
   :header-rows: 1

   * - wires destroyed
     - pin access, pass
     - violations after the pass
   * - none
     - 18.0 minutes, 7 minutes
     - 4,988 (the stored route's own)
   * - 200 signal nets without a port, their stored guides kept
     - 15.8 minutes, 7 minutes
     - 5,561

So the router reads the stored routes back correctly, and routes again
nets whose wires were destroyed on their own guides with 573 more
violations, not millions. What the ECO stage adds to this is a guide stack
on Metal1 to Metal5 at every pin of a changed net, L-shaped guides to pins
outside the old guides, and the port and macro pin nets, so the explosion
should come from one of those. A third run, with the wires of the 741 port
nets destroyed, was stopped during its pin access to leave memory to the
sign-off; it and a run with the pin stacks are the next diagnostics.

