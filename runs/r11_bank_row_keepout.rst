==========================================
R11 Keep-out beside the bank row
==========================================

1. Run
======

The placed database of the reworked RTL (commit ``b41ef80``, floorplan of
R09 in the outline of R07, R07 section 4) was taken through the clock tree,
the repair after the tree and global route with the stage scripts of commit
``ed7464c``. Setup repair after the tree was left out, as in R10.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``cts``
     - 63 taps, 368 tree buffers, 903 clock gate clones; setup WNS -11.447 ns
       before repair, from cells moved out of full regions
   * - ``cts_repair``
     - repair_design 3.2 min, hold repair 0.9 min; WNS -5.990 ns,
       TNS -10,100.1 ns, hold -0.004 ns
   * - clock tree (``scripts/clock_tree_report.tcl``)
     - 26,114 sinks, insertion 3.855 ns, skew 1.420 ns (both fail)
   * - ``global_route``
     - overflow 42,352 after 10 congestion iterations, 16 min 40 s
   * - antenna repair
     - 976 nets and 1,177 pins in violation; the first round had not ended
       after 60 minutes and the run was stopped

The usage table of the router:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          620727        431589           69.53%             1 /  3 / 396
   Metal3          962667        736457           76.50%             7 /  1 / 19946
   Metal4         1072307        558823           52.11%             1 /  6 / 1153
   Metal5         1387584        837450           60.35%             7 /  1 / 20857
   Total          4043285       2564319           63.42%            16 / 11 / 42352

2. Cause
========

The overflow is horizontal and lies over the bank row. Of the 11,255
overflowing routing cells, 10,093 units of overflow sit on edges with no
capacity at all, which are the bands of supply vias along each turned bank's
pin edge. ``r11_overflow_before.png`` shows them (red horizontal, blue
vertical). The nets are the banks' write data, the staging registers' data,
the ingress words and the egress read data.

The placement explains why these nets cross the banks. All eight bank
stations' staging registers were placed in the free pocket west of
``BANK0`` (x below 750 um, below the top of the bank row), beside the ingress
of all six ports, while the egress of ports 0, 2, 3, 4 and 5 and the read
capture registers filled the pocket east of ``BANK7``:

.. code-block:: text

   cells below the bank row top       x bins of 250 um : count
   station7.gen_staging  340          0:33  250:206  500:92
   station0.gen_staging  281          0:45  250:183  500:53
   gen_port[3].u_egress  740          2750:86  3000:134  3250:520
   u_buffer.bank_data    712          2750:180  3000:464  3250:57

Every bank's write data therefore ran east over the banks west of it, and its
read data east over the banks beyond, on Metal5, the only layer left over a
bank.

3. Fix
======

``flow/macros.tcl`` now puts a soft blockage over the full width of the core
from its south edge to the top of the bank row (plus the halo). Global
placement then keeps all logic north of the row, and each bank is reached
only down its own channel. Detailed placement may still use the pockets for
repair buffers.

The keep-out was judged on the global placement of commit ``b41ef80``'s
checkpoint after the power grid, with a bounded trial route (10 congestion
iterations, four threads, nets of over 2,000 pins left out because they are
buffered later):

.. list-table::
   :header-rows: 1

   * - alternative
     - overflow Metal2 / Metal3 / Metal4 / Metal5
     - total
     - usage
   * - base (R09 floorplan)
     - 400 / 416 / 495 / 1,248
     - 2,559
     - 46.65%
   * - keep-out beside the bank row
     - 323 / 281 / 209 / 159
     - 972
     - 39.62%

With the keep-out no station or port cell stays below the row top (199
anonymous cells are left there before legalisation), station 0's staging
registers sit above its channel (x 750 to 1,250 um), and the ingress and
egress sit in the band north of the row.

4. After the tree
=================

In the outline of R07 the keep-out did not hold after repair and the tree.
With the RTL of ``a211d3f`` the trial route after placement overflowed by
22,248 and the global route after the tree by 101,269 (Metal3 33,644,
Metal5 46,994, Metal4 14,520), against 42,352 without the keep-out. The
cells it moved north raised the density there to 65.4% after the tree, and
the overflow moved to the band above the bank row and into the channels
(x 1,000 to 2,500 um, y 500 to 1,250 um). Antenna checking found 822 nets in
violation, and the run was stopped in the antenna repair. In the outline of
R12 (51.0% at global placement) the trial route after placement overflowed
by 4,042. After the tree (commit ``70b993b``, WNS -2.915 ns with setup repair
left out, hold -0.079 ns, utilization 61.7%) its global route overflowed by
16,001 (Metal2 601, Metal3 4,173, Metal4 2,084, Metal5 9,143), against 42,352
for the base, and 987 nets broke the antenna rule before repair.

The clock tree of ``70b993b`` reaches 3.835 ns of insertion delay and
1.302 ns of skew. Most register sinks lie between 3.0 and 3.5 ns, 72 come
before 2.9 ns, and the bank SRAM clock pins are the latest (3.39 to 3.84 ns),
so the trunk and H-tree themselves must get faster to meet 3.0 ns.
