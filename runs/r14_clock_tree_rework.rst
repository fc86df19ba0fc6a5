==========================================
R14 Clock tree rework below the H-tree
==========================================

1. Cause
========

On the placement of ``70b993b`` the tree of R08 reached 3.834 ns of
insertion delay and 1.301 ns of skew (``scripts/clock_tree_report.tcl``,
slow corner, parasitics estimated from the placement). The latency of single
sinks was broken into stages by walking each clock path in OpenSTA.

.. list-table::
   :header-rows: 1

   * - part of the path
     - R08 tree
   * - pin to first trunk cell
     - 0.186 ns
   * - trunk to the core centre
     - 7 ``sg13g2_inv_16``, 0.17 to 0.19 ns per 480 um, 1.437 ns in all
   * - H-tree to the region roots
     - 7 ``sg13g2_inv_16``, reaching 2.40 to 2.61 ns
   * - below the region root, latest sink (bank 0 ``A_CLK``)
     - six levels of the tree builder (0.71 ns) and a ``sg13g2_buf_4`` leaf
       with eight loads (0.43 ns), 3.834 ns

Each repeater costs 0.07 to 0.13 ns at the slow corner, set mostly by input
slews of 0.15 to 0.2 ns, so the trunk and H-tree need about 0.4 ns a
millimetre over the 5.4 mm from the south-west pin to the far regions. Most
of the excess was below the taps: the builder's six levels, and the clock
gates (``sg13g2_slgcp_1``, the strongest in the kit) driving whole groups.

2. Fix
======

The trees below the taps are now built by ``flow/clock_trunk.tcl`` itself:

* three levels of inverters with a fanout of eight below each tap, driven
  from the last H-tree node, with ``sg13g2_inv_16`` on the two upper levels
* a clone of each clock gate for every eight of its registers in a region,
  each driving one ``sg13g2_buf_8`` placed beside it, and the gates moved
  back beside their buffers after legalisation (437 had been pulled away)
* every SRAM clock pin on a leaf of its own in its region's tree
* repeaters every 400 um on the trunk and H-tree, with the clock's parity
  fixed at the first trunk cell
* the tree builder kept for ``fabric_clk`` only

Each attempt was one run of ``flow/cts.tcl`` on the same placement and one
run of the report script (about 4 minutes at two threads). The main steps
are listed below.

.. list-table::
   :header-rows: 1

   * - attempt
     - insertion delay (ns)
     - skew (ns)
   * - R08 tree
     - 3.834
     - 1.301
   * - builder buffer distance 100 um
     - 3.703
     - 1.170
   * - four fixed inverter levels below each tap, SRAM leaves of their own
     - 3.463
     - 0.869
   * - gates cloned for every eight registers, a buffer beside each
     - 3.282
     - 0.703
   * - tap inverters from the last H-tree node, three levels
     - 3.239
     - 0.669
   * - gates moved back beside their buffers, repeaters every 400 um
     - 3.160
     - 0.629
   * - repeaters every 300, 250 or 350 um
     - 3.242, 3.282, 3.192
     - 0.629

The repair after the tree on the same placement found 109 hold misses and
added 110 hold buffers, against 844 and 1,427 with the R08 tree, and ended
at +0.011 ns of hold slack. Setup after the tree (no setup repair) was
-2.007 ns against -2.915 ns. The 207 clock gates became 1,571.

3. Open
=======

Neither limit is met on the estimate: the trunk and H-tree take about
2.37 ns to the last node, ungated registers need 0.55 ns below it and gated
ones 0.8 ns. The estimate gives every clock net the platform's clock wire
(2.49 ohm/um, 0.145 fF/um) whatever its layer and width, so no wide-wire
rule was added. The figure that counts is the report on the extracted
routed database. Equivalence and scan were not run on the cloned gates in
this study. On the placement of ``41e73cb`` the same tree gives 3.220 ns
and 0.667 ns (R15).
