==============================================
R41 Hold repair on R39's routed database
==============================================

1. Run
======

R35 left the resizer out of the ECO stage, because on R33's routed
database its changes (292 design buffers, 63 hold buffers, 276 cells
sized up, 110 pin swaps) made the router's first pass jump to about
957,000 violations, and the cause was not found. R41 is one trial of a
hold repair on R39's final database (``final.odb`` of the scripts of
``35a1856``), in an OpenROAD session of its own outside make at twelve
threads, to tell whether any resizer change breaks the incremental
route at this size. It is not part of the flow.

The session read the database with the finish stage's slow and fast
parasitics (``final_slow.spef``, ``final_fast.spef``), took the fill out,
started the global router's incremental mode, repaired hold with
``scan_en`` free (``repair_timing -hold -hold_margin 0.03
-allow_setup_violations -max_buffer_percent 1``), legalised with every
unchanged cell held, destroyed the wires of every net of a new or resized
cell, ended the incremental mode (which gave those nets new guides),
destroyed the wires of the port and macro pin nets as the ECO stage does
(R35, section 2), and ran the detailed router. The result was extracted
(``extract_parasitics`` with the platform's rules, the capacitance scaled
by 1.12 and 0.88 as in the finish stage) and timed with both corners in
one session.

2. Figures
==========

.. code-block:: text

   worst slack min -0.135        (before, with the finish stage's SPEF)
   worst slack max -0.986
   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   TRIAL new or resized cells 16, nets touched 32
   TRIAL port and macro pin nets routed again 3512
   TRIAL touched nets without guides 0
   router passes: 2,663, 274, 178, 6, 0 violations; 16.4 minutes
   worst slack min 0.030          (after, extracted)
   worst slack max -0.986
   tns max -53.584                (before: -57.270)

.. list-table::
   :header-rows: 1

   * - figure
     - R39 (sign-off)
     - R41 trial
   * - hold WNS over the slow and fast corners (ns)
     - -0.135 (slow), -0.100 (fast)
     - +0.030, the worst bank 3's ``A_DIN[42]``
   * - setup WNS / TNS at the slow corner (ns)
     - -0.986 / -57.27
     - -0.986 / -53.58
   * - router violations at the end
     - 0
     - 0

The 16 hold buffers, with guides from the global router's incremental
mode, route clean in one incremental pass; the first pass ends at 2,663
violations, fewer than the 9,718 of R39's diode round. So the global
router's incremental mode and new nets on a routed database do not by
themselves cause R35's jump; what of R35's larger change does (design
buffers on long nets, sizing, pin swaps, or the number of cells that the
legaliser moved) is still not known.

3. Setup repair by sizing
=========================

A second session on the same database tried setup repair by sizing alone
(``repair_timing -setup -sequence sizeup -max_passes 4 -repair_tns 50``),
with the global router's incremental mode not started, so that the sized
cells' nets would keep their guides. It found 305 endpoints and began on
152 of them, and crashed at its first move, as R35's trial L had with the
incremental mode started:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

So on a routed database read back from disk, any change of a cell's
master reaches the global router's database callback and crashes it,
whether or not the incremental mode was started; new buffers, as in
section 2, do not.

A third session tried setup repair by buffering alone
(``-sequence buffer``), inside the incremental mode as in section 2. It
stopped at its first moves:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver gen_port\[5\].u_ingress.frame_valid$_DFF_PN0_/Q
   [WARNING RSZ-0075] makeBufferedNet failed for driver _300150_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_359584_/Y' and net
   '_028758_' at grid (1623600, 1047600): found route to 1 pins, expected 4

The rebuffering reads each net's tree from the global routes, which on a
database read back after the detailed route are its guides, and a guide
that no longer reaches every pin stops it. Setup repair on the routed
database is therefore not possible with this resizer as it stands, by
sizing or by buffering; hold repair, which puts a buffer at the load
pins, is.

4. Not run
==========

The trial's database was not signed off, and its antenna nets were not
checked; its timing was read in one session with both corners loaded,
not a mode and corner a session as in the finish stage. The ECO stage of
the flow is unchanged: hold repair in it, as in section 2, is the next
step for the hold misses of ``signoff/pending``; the setup misses have to
be repaired ahead of the detailed route.
