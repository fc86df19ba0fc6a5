=============================================
R37 Revision A rebuilt on a new machine
=============================================

1. Run
======

The machine that held R34's databases was replaced, and every build
folder went with it. R37 rebuilds revision A from synthesis with the
committed flow of ``d1dec1c`` (R34's scripts, with the ECO stage of
``3e7abeb``), stage by stage with ``make <stage> DESIGN=tsn_bridge`` at
the default threads (eight, twelve in the router). Beside it, three
probes ran on its tree's database outside make, at four threads
(section 4). The figures come from the stage reports at the slow corner,
R34 being the reference.

2. Placement and tree
=====================

Synthesis gives 159,017 cells in the units (``FLOW cells in units``), and
every stage to the tree's repair gives R34's figures to the last digit:

.. list-table::
   :header-rows: 1

   * - figure
     - R34
     - R37
   * - utilization, instances (placed)
     - 58.99%, 197,950
     - 58.99%, 197,950
   * - WNS / TNS placed (ns), trial route overflow
     - -0.291 / -6.798, 29
     - -0.291 / -6.798, 29
   * - WNS / TNS / hold after the tree's repair (ns)
     - -0.648 / -12.3 / +0.034
     - -0.648 / -12.342 / +0.034

The placement stage took about 55 minutes (most of it in its design and
timing repair), the tree and its repair about 15.

3. Global route
===============

The first global route of the same database does not repeat R34's: it
overflows by 65 where R34's overflowed by 33, and the probe of section 4
routes the same database at four threads to the same 65, so the route
repeats on this machine at either thread count but not across the two
machines. All 65 overflows lie on Metal5 in 39 global cells over the
bank row, each with a capacity of 0 and a usage of 1, in columns at x =
1,152, 1,461.6, 1,692, 1,994.4 to 2,001.6 and 2,224.8 um (y from 90 to
750 um): walls of global cells with no Metal5 track left, which any net
that crosses the bank row on Metal5 overflows.

.. list-table::
   :header-rows: 1

   * - figure
     - R34
     - R37
   * - first global route overflow
     - 33
     - 65 (Metal5 only)
   * - WNS / TNS / hold on it, before repair (ns)
     - -2.359 / -1,009.0 / -0.732
     - -3.889 / -904.5 / -0.298
   * - design repair on the global routes
     - \-
     - 515 slew and 448 capacitance violations; 791 buffers on 754 nets,
       258 cells resized
   * - setup repair on the global routes
     - \-
     - from -2.001 ns over 1,852 endpoints (370 repaired) to -0.888 ns,
       TNS -134.4 ns, 445 endpoints
   * - time of both repairs, cells added
     - 91.9 minutes, 991 cells
     - 86.5 minutes, 978 cells
   * - legalisation after the repair
     - \-
     - 494 cells moved (resized cells), the farthest 149.3 um

The hold repair on the repaired routes then started at -0.298 ns (TNS
-7.08 ns, bank 1's ``A_DIN[54]`` the worst) and took 21.9 minutes and 201
cells (R34: from -0.732 ns, 58.6 minutes, 574 cells), leaving setup at
-0.877 ns (TNS -85.1 ns) and hold at +0.030 ns ahead of the antenna
windows. The jumpers took the antenna nets from 1,070 to 728, and 850
diodes inside the incremental route to 389. Timed on the database that
the stage wrote:

.. code-block:: text

   stage                  global_route
   utilization            0.6205
   instances              198946
   setup_wns_ns           -0.865
   setup_tns_ns           -110.963
   hold_wns_ns            -0.043
   route_overflow         65
   antenna_nets_before    1070
   antenna_nets           389
   antenna_diodes         850

against R34's -1.093 ns, -143.4 ns, hold -0.146 ns and 356 antenna nets.
The worst setup path runs from the shaper register ``cbs_credit[96]`` to
port 4's ``credit_clear`` (-0.865 ns); the next ones start at the port
``tx0_tready`` (-0.668 ns), into port 0's egress contexts and
``tx0_tdata``. The worst hold misses are bank 7's ``write_data[4]`` into
its ``A_DIN`` (-0.043 ns) and a scan path into ``default_vid[44]``
(-0.033 ns) at the fast corner.

.. image:: r37_global_route_congestion.png
   :alt: Routing congestion of R37's global routes: the north band and the
         mouths of the bank channels are the fullest; the overflow lies over
         the bank row


4. Probes on the tree's database
================================

4.1 Placement estimates against the global routes
-------------------------------------------------

A session of its own read the tree's repaired database, timed it on the
placement estimates, routed it with the stage's settings and timed it on
the global routes, first with the estimates' Metal5 value from R33's
extraction (2.08e-4 pF/um, the flow's) and then with the platform's
(0.857e-4 pF/um).

.. list-table::
   :header-rows: 1

   * - estimate
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - core_clk setup and hold skew (ns)
   * - placement
     - -0.648 / -12.3
     - +0.034
     - 0.940, -0.916
   * - global routes, Metal5 as extracted (the flow's)
     - -3.889 / -904.5
     - -0.298
     - 1.284, -1.186
   * - global routes, the platform's Metal5
     - -3.673 / -287.5
     - -0.344
     - 1.117, -0.953

- The worst setup path on the global routes is not a Metal5 net: it runs
  from ``u_buffer.request_valid[5]`` to bank 4's ``A_ADDR[7]``, where a
  ``sg13g2_nand4_1`` drives 0.420 pF with a slew of 7.5 ns (5.28 ns of
  delay). The next ones, from port 5's ``change_pending`` into its gate
  engine, pass cells of drive 1 on nets of 0.18 to 0.27 pF. These are
  the slew and capacitance violations that the stage's design repair
  takes out.
- The Metal5 value triples the TNS (-287.5 to -904.5 ns) but moves the
  WNS by 0.2 ns only.
- The hold misses do not come from the Metal5 value. The worst, bank 1's
  ``write_data`` registers into its ``A_DIN``, read -0.298 ns with it
  and -0.344 ns without. On the global routes the bank's clock pin comes
  0.41 ns (0.37 ns with the platform's value) after its data registers'
  clock, against 0.18 ns on the placement estimates. R34's record left
  open whether the Metal5 value made the bank clocks late and the hold
  misses pessimistic: it does not.
- The tree's latency moves with the Metal5 value (the bank 2 data
  register's clock at 2.733 ns with it and 2.151 ns without), so the
  trunk and H-tree carry long Metal5 wires, whose extracted capacitance
  at double spacing was not measured here.

4.2 Congestion iterations of the first route
--------------------------------------------

The first route of the stage runs up to 60 congestion iterations, which
took about 35 minutes here. The same route with fewer:

.. list-table::
   :header-rows: 1

   * - congestion iterations
     - overflow
     - time (minutes)
     - setup WNS / TNS, hold (ns)
   * - 10
     - 143 (Metal5 143)
     - 3.8
     - -2.313 / -865.7, -0.180
   * - 25
     - 73 (Metal5 67, Metal4 6)
     - 10.9
     - -4.025 / -876.7, -0.274
   * - 60 (the stage)
     - 65 (Metal5 65)
     - about 35
     - -3.889 / -904.5, -0.298

The last 35 iterations take 24 minutes for 8 overflows over the bank
row, where the walls of section 3 leave no track, and the timing after
them is no better. The stage's setting is unchanged in this run, so that
its database matches the committed scripts.

4.3 Revision B's first route
----------------------------

The same probe on revision B's tree (R38) gives -12.597 ns, TNS
-5,479.3 ns and hold -0.332 ns with the flow's Metal5 value, and -7.032
ns, -1,684.2 ns and -0.398 ns with the platform's. Its worst path ends
at port 4's register read word: a ``sg13g2_nor4_1`` at (3348, 1650) um
drives a ``sg13g2_nand2_2`` 170 um away, a net of 0.03 pF on the
placement estimates and 0.395 pF (10.15 ns of slew) on the global
routes, so the route of that net is about ten times its length between
pins. On revision B the congestion iterations detour short nets in the
north band by millimetres.

5. Not run
==========

The detailed route stage started on the database above at 08:10 and was
running when this record was written; the ECO, finish and sign-off
stages had not run, so no routed figure of R37 exists yet. The global
route stage's settings were left as committed, so that R37's databases
match the scripts of ``d1dec1c``: the cheaper first route of section 4.2
and a cure for the walls of section 3 are for a later run.
