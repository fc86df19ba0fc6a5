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
corner, the gate having been moved away from the buffer that it drives.
The hold repair ran ahead of the legalisation and could not see it.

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
  nets are routed, so that it sees the clock gates where the legalisation
  left them, and legalises with the other cells held;
- keeps the antenna diodes of ``77c1192`` after the jumpers.

The congestion that detours any net routed again in the north half, and
the clock tree's insertion delay over 3.0 ns, are not changed by it.

4. Not yet run
==============

The detailed route of R31 was running when this record was written. Its
finish, GDS, sign-off and the project's checks follow in the same make
command.
