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

3. Not run
==========

The trial's database was not signed off, and its antenna nets were not
checked; its timing was read in one session with both corners loaded,
not a mode and corner a session as in the finish stage. The ECO stage of
the flow is unchanged: hold repair in it, as in this trial, is the next
step for the hold misses of ``signoff/pending``.
