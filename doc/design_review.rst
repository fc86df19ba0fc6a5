.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

==========================================
Matariki-TSN bridge core: design review
==========================================


1 Findings
==========

The design was reviewed against its requirements before the RTL was written.
Findings R1 to R13 concern the architecture and floorplan, and R14 to R19 the
detailed rules that followed. Each finding is kept here with its failing case,
its severity, the fix or the reason for none, and the testbench run
(``+test=NAME``) or the run record in ``runs/`` that covers it. A row is closed
when its test or run exists and passes. Rows whose fix is not yet built or
whose figure is not yet derived say so in the fix column.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With every port registered at its pin and no logic in front, a ready
       sampled at one edge acts only at the next, so the transmit and lookup
       output registers lose or repeat a beat. An AHB read after an IDLE cycle
       returns stale data with OKAY, and the ERROR owed during a core reset
       cannot start.
     - high
     - Outputs come from registers with at most a buffer. ``tx<p>_tready`` and
       ``fwd_req_ready`` are load enables of their output registers, and the
       AHB address phase is decoded into ``hreadyout`` and ``hresp``.
     - test=mixed (``tx<p>_tready`` randomly low), test=host (reads after
       IDLE), test=resets (access during ``core_rst_n``)
   * - R2
     - Independent bank arbiters grant one port two banks in one cycle while
       its bus carries one word, so a bank writes a wrong word. On reads, two
       words reach one crossbar register together and one is lost.
     - high
     - One staging register per port at each bank station, each word sent
       once to its own station. One read request per port (R14).
     - test=multicast
   * - R3
     - With striping by cell number, words of one port meet in one bank two
       cycles apart. The reads there delay the write, and ``rx<p>_tready``
       drops about three times per 1518-byte frame.
     - medium
     - Word ``j`` is stored in bank ``(s + j) mod 8``, with ``s`` continuing
       the port's rotation and kept in the descriptor and head state.
     - test=mixed
   * - R4
     - The fit test added 24 bytes to a length that already holds the FCS and
       ignored the latency to the pins, so a frame passing with zero slack
       ended about 29 ns after its gate closed.
     - medium
     - Wire time ``(L + 20) x 3.2 ns`` against the time to close less the
       transmit offset (275 ns plus ``MAC_LATENCY``).
     - test=gates
   * - R5
     - With one egress context per port, a hold window opening 120 cycles into
       a 590-cycle preemptable frame cannot start its express frame, and the
       window is lost.
     - high
     - An express and a preemptable context per port, beats interleaved and
       marked on ``tx<p>_tuser[0]``, express selection during a preemptable
       frame, no preemptable beat while ``tx<p>_hold`` is high.
     - test=hold
   * - R6
     - With one free cell left, an append writes its ``LINK`` word in the
       cycle in which ingress pops it, so the head becomes a stale pointer
       into a queued frame and the chain leaks.
     - high
     - Drops are freed through the one release pipeline. Ingress takes cells
       from a prefetch queue, and the free list is never read below two
       cells.
     - test=exhaust
   * - R7
     - A dequeue of a one-frame queue reads the tail descriptor while an
       enqueue writes it. The two-port macro leaves that read undefined, so a
       chain is released twice and the new frame is lost.
     - high
     - The head state is loaded from the enqueue's data when the enqueue
       writes the descriptor being read, in the same cycle or within the read
       latency. The two-port wrappers forward a write to a read of the same
       word.
     - test=queues
   * - R8
     - Revision B: egress waits for whole cells, so a write held at a busy
       bank makes ``tx<p>_tvalid`` fall inside a cut-through frame.
     - high
     - Built in ``eco/`` with B1: a frame is chosen only with 12 words
       stored, each word is read once the next is stored, and a frame whose
       next word is late ends on a cut-off beat with ``tx<p>_tuser[1]``.
     - revb test=mixed (ingress slowed to one beat in 4 or 2 cycles inside
       cut-through frames, with the gap check), passing on the RTL of
       ``7849d54``
   * - R9
     - Revision B: with a queue maximum SDU of 256 bytes, a 1518-byte express
       frame passes the fit test and ends 4.0 us after its gate closes.
     - medium
     - Built in ``eco/`` with B3: the fit test uses ``QUEUE_MAX_SDU``, and a
       cut-through frame that reaches the smaller of the stream's and the
       queue's maximum SDU ends there with ``tx<p>_tuser[1]`` and is counted.
     - revb test=filter and test=gates (oversize frames, queue limits and
       the fit test on ``QUEUE_MAX_SDU``), passing on the RTL of
       ``7849d54``
   * - R10
     - Two stacked pairs of bank rows leave about 416 um for both channels,
       their halos and logic, while the crossbar's signals need about 378 um
       of tracks per channel, entering only from the channel ends.
     - high
     - Banks turned 90 degrees in four pin-facing pairs with vertical
       channels, no macro above a channel, channels sized by track count
       before the outline is fixed.
     - run records R03 (channel track count, macro placement), R04
       (placement, picture), R06 (trial global route) and R09 (floorplan
       study), R11 (keep-out over the bank row), R15 (global route after
       the tree, 338 overflow, 314 of it on Metal5 over the banks, with the
       macro capture registers held at their pins), R16 (route derates,
       829 overflow, detailed route 127,875 violations after its first
       iteration), R17 (823 overflow on ``0d4dab7``, 741 on Metal5 over
       the middle banks), R18 (first finished route, 28,303 violations,
       half in the crossbar band north of the middle banks) and R19 (run
       from a clean checkout, 922 overflow, 846 of it on Metal5 over the
       middle banks, and 5,819 router violations, 3,341 of them in the
       same band). Open: no detailed route has finished clean
   * - R11
     - A 300 um north band gives each port slice 0.16 mm2 for about 0.13 mm2
       of cells, 81% before the tree and repair and 99% with revision B at
       ``CBS_PER_PORT = 4``.
     - high
     - North band about 450 um deep, sized for revision B at
       ``CBS_PER_PORT = 4``.
     - run records R04, R13 and R17: placed density per port slice 0.67
       to 0.74 on commit ``0d4dab7`` (revision A only)
   * - R12
     - The unit table added up to 33,750 cells, not 32,000. With utilization
       counting the macros, 51% for revision A and 55% for revision B with 8%
       more logic cannot both hold in one outline.
     - medium
     - Unit table corrected to the first synthesis (about 130,000 logic
       cells). Utilization is the cell area over the core less the macros.
     - run records R05 (cell count per unit), R03 (outline at 51%) and
       R17 and R19 (51.0% measured at global placement of ``0d4dab7`` by
       ``scripts/check_floorplan.tcl``, which in R19 also measures the
       frozen outline, a core of 3,873.60 x 1,935.36 um)
   * - R13
     - Measure the 3.0 ns insertion delay and 0.6 ns skew with goals on the
       latency and skew figures of the sign-off command.
     - none
     - Not adopted. Those figures count the registers only and leave out the
       clock pins of the 15 macros, while the limits apply to every sink. A
       project script measures them, and the run record compares its figures
       with the command's.
     - ``scripts/clock_tree_report.tcl`` and run records R08 (3.853 ns and
       1.302 ns on the placement of R06) and R18 (1.582 ns and 0.414 ns on
       the first routed database, extracted, where the command gives a mean
       arrival of 1.323 ns and 0.524 ns of skew over the registers) and
       R19 (3.182 ns and 1.174 ns, both from one leaf net with 24 late
       sinks, so the row is open again)
   * - R14
     - A port's two read contexts could return two words in one cycle through
       two banks, and a bank could see 12 readers at once.
     - high
     - One ungranted bank read per port, shared by both contexts with express
       first. The longest wait is 5 cycles for a read and 18 cycles for a
       write.
     - test=hold, test=multicast
   * - R15
     - A preemptable beat waiting at the pins with ``tx<p>_tready`` low blocks
       express traffic once hold is asserted, because an offered beat cannot
       be withdrawn.
     - high
     - Preemptable beats stop being loaded when the hold request rises, and
       ``tx<p>_hold`` rises only in the first cycle in which no preemptable
       beat is offered.
     - test=hold
   * - R16
     - An egress frame runs dry after its first word when its second read
       waits at a busy bank, leaving a gap inside the frame. Round robin
       bounds each read but not a run of reads, so a port at line rate
       behind ports with slower MACs can fall to half its rate.
     - high
     - Built, open until the testbench covers it. The bank read priority
       rotates one port per cycle with bank offsets 0, 1, 3, 4, so a read
       waits at most 5 cycles whatever the other ports do and finds its
       slot at the next bank 1 or 2 cycles later. A frame's first beat also
       waits for the grants of its first four reads, and a word reaching an
       empty FIFO goes straight to the output register. While both contexts
       are active each reads only in the cycle before its own slot, and the
       context at the pins wins a shared slot. Section 8.1.2 of the
       specification derives a margin of 0 or more for every word of the
       context at the pins. Since ``2199697`` a context also reads only in
       its own slots while its frame is at the pins and from a start in that
       mode to its first beat, the slot of each queue's first bank is
       registered a cycle ahead so that a start hands over its first read at
       once, and the express context always wins a shared slot. The express
       first beat is then at most 4 cycles late (plus 1 for interleaving)
       with a preemptable frame on the line, and the three pending reads of
       a resuming preemptable frame are handed over by F+11, F+19 and F+20
       against F+20, F+22 and F+25 for the shortest express frame (section
       8.1.2). Open: the resume bound rests on the derivation, since the
       directed run does not reach three lost slots.
     - derivation in section 8.1.2 and the strict gap check of every run
       (test=mixed and test=multicast carry the bank contention traffic;
       on the RTL of commit bd8f2c1 they fail with 5 and 1,083 gaps). The
       directed run test=express_start fails on the RTL of ``007f4c0`` (95
       first beats late, the latest 28 cycles after the opening against 19)
       and passes on ``2199697`` (latest 12, seeds 1 to 3);
       test=preemptable_resume passes on both (789 and 792 resumes, no
       gap). Both are extra runs that the sign-off's bench check does not
       run
   * - R17
     - Revision B: a cut-through frame that has to wait in its queue cannot
       have its length or error stored.
     - medium
     - Built in ``eco/``. A cut-through frame is offered straight from the
       ingress only while its queue is empty. If it ends before it is
       selected, it is enqueued normally with its length, or dropped on
       error. Open: an offer let through while a frame is being enqueued is
       exposed for 3 to 4 cycles, and no run reaches that window.
     - revb test=queues (waiting frame, a frame that ends behind a closed
       gate, three offers to one queue), passing on the RTL of ``7849d54``
   * - R18
     - The gate look-ahead had no storage for the gate changes it passes, and
       its horizon was shorter than a maximum frame plus the transmit offset.
     - high
     - A look-ahead ring of 22 slots, a 5,500 ns horizon (a maximum frame
       and the largest transmit offset need 5,464.4 ns) and a time to close
       that is exact for entries of 256 ns or more (specification, section
       3.1). Entries read ahead before a backward step of ``ptp_time`` that
       start after a later change time are trimmed before the cut
       (``5a2653c``). After a forward step the engine finds the entry that
       holds a landing time (L + 12) x 64 ns ahead and is back in step
       within 100 + 8 L cycles instead of running the skipped entries, and
       a list of entries shorter than its reads is found again in the same
       way (``2ed7400``).
     - test=gates (with a list change after a backward step, which fails
       with 4 mismatches on the RTL before ``5a2653c``, and forward steps
       over cycles and into a long entry); test=hold (a queue open through
       short entries); gcl_under_34ns, gcl_34_to_48ns and gcl_100_to_199ns
       of the second bench, which fail on the RTL of ``a826530``
   * - R19
     - Descriptors can run out before cells, and a multicast frame enqueued to
       only some of its destinations leaks its cells.
     - high
     - Descriptors for all destinations are reserved before the first
       enqueue. If they are not available, the whole frame is dropped and
       counted.
     - test=exhaust
   * - R20
     - The receive ready registers of every port are decided through the
       filter's header and frame grants and the buffer manager's link grant
       of the same cycle, so the whole filter decision lies in each port's
       ready cone. On the placement of ``8d639a9`` (R23) the worst setup
       path runs from the filter's decision state to ``rx4_tready`` at
       -1.696 ns.
     - high
     - The ready registers are decided as if no header, frame end or link
       were taken in that cycle, so a register freed in a cycle opens the
       parser one cycle later, inside the two-beat skid buffer. The word
       register's handover stays in the decision, because ``word_ready``
       only selects a registered staging flag. On the synthesized netlist
       without wires the worst ready path goes from 0.842 ns of slack
       (44 cells from ``u_filter.entry_head``) to 2.674 ns (30 cells from
       the port's own ``frame_ended``). No register of the filter is left
       in the cone, and of the buffer manager only the staging and held
       cell flags, read from their registers (``a0c74c6``, run record
       R24). Open: revision B carries the same change, and its test=queues
       fails because the part's second list change now comes within
       5,500 ns of its base time and is refused
     - run record R24 and every bench run. test=workload, test=mixed and
       test=filter fail on any low ``rx<p>_tready`` at line rate. The
       egress streams of test=filter and test=queues move and their
       revision A signatures are recorded again
   * - B1
     - Revision B: a frame chosen on its first cell leaves its first beat
       about 7 cycles later, while word 8 can be stored about 20 cycles
       after word 7 and its read waits 5 more, so ``tx<p>_tvalid`` falls
       inside the frame or a waiting preemptable beat is loaded into it. A
       gap of about 40 cycles in ``rx<p>_tvalid`` runs the context dry.
     - high
     - A frame is chosen only with 12 words stored, where 8 are needed
       (specification, section 5.3), and each word is read only once the
       word after it is stored. A frame at the pins whose next word is not
       at hand when the MAC takes a beat ends on a cut-off beat with
       ``tx<p>_tuser[1]``, counted in ``TX_ERRORS``, so neither a gap nor a
       preemptable beat falls inside it. Built in ``eco/``, and the revision
       B testbench of ``0c18863`` passes all 12 runs on the RTL of
       ``7849d54`` (``signoff run signoff/tsn_bridge_revb.toml --only
       design,bench``)
     - revision B testbench, revb test=mixed (line rate under the worst
       bank contention with the gap check, and a slow receiving MAC inside
       claimed frames)
   * - B2
     - Revision B: the context reads the second cell's link at the start of
       the frame, before the ingress has linked that cell. After an ingress
       gap the read returns the free list's successor, words 8 to 15 come
       from a foreign cell with ``tx<p>_tuser[1]`` clear, and the release
       frees the wrong chain.
     - high
     - The receiving port counts the links it has written, and the context
       walks from a cell only once that count shows its link, never in the
       first two cycles of a frame. The chain is freed from the receiving
       port's end record (last cell and cell count). Built, and passes the
       revision B testbench (see B1)
     - revb test=mixed (slow receiving MAC after the first cell) and revb
       test=exhaust (every cell free at the end)
   * - B3
     - Revision B: revision A drops a stream frame over its stream's maximum
       SDU only at the frame end, after a cut-through frame has left, so a
       stream limited to 200 bytes on an express queue of 1,522 bytes
       forwards 600-byte frames intact.
     - high
     - The notice carries the stream's maximum SDU, and the frame is cut off
       at the smaller of it and ``QUEUE_MAX_SDU`` with ``tx<p>_tuser[1]``,
       counted in ``TX_ERRORS``. The receiving port counts it in
       ``DROP_FILTER`` as in revision A. The fit test keeps the queue's
       maximum SDU. Built, and passes the revision B testbench (see B1)
     - revb test=filter (stream frames over their stream limit and under the
       queue's, late errors)
   * - B4
     - Revision B: release assumes that a copy starts only after its frame
       is stored and counted. A cut-through frame dropped for exhaustion, a
       multicast frame that errs or fails its reservation with one copy
       sent, or a frame truncated at 24 cells frees cells under a copy in
       flight or never frees them.
     - high
     - Only unicast frames are cut through, and a claimed frame takes no
       descriptor and no reference count. Its egress port frees the chain
       once, with ``FREE``, after both the copy and the receiving port's end
       record are complete. The multicast and reservation cases cannot
       arise. Built, and passes the revision B testbench (see B1)
     - revb test=exhaust (exhaustion and truncation during cut-through,
       every cell free at the end) and revb test=filter (late errors)
   * - B5
     - Revision B: the north band already holds the port slices at about
       the density it allows, and most of the added logic sits around the
       selection path there, in the frozen outline at 55%.
     - high
     - Closed. The soft keep-out over the bank row now ends at the outer
       banks' halos for revision B only (``bank_row_keepout`` in
       ``flow/tsn_bridge_revb.tcl``), so the pockets beside the row
       (0.98 mm2 less the macros) take cells at global placement. With the
       whole row kept out, global placement had raised its target density
       from 0.70 to 0.87, and with the pockets open it needs 0.72. Placed,
       the six port slices are at 0.673 to 0.739 against the limit of
       0.85, the middle region at 0.723 and the pockets at 0.672 and
       0.729. The trial route overflows by 263, all on Metal5 and all but
       one over the bank row, against 229,244 in R25, and placed WNS is
       -0.975 ns (TNS -404.9 ns) against -9.379 ns. No fence, padding or
       deeper band was needed. Revision A's floorplan and power grid are unchanged.
       Left open elsewhere: placed timing does not meet, and the
       utilization check fails on the netlist's size (58.2% against
       55% +/- 3)
     - run records R20 (synthesis, per-unit counts), R25 (trial
       placement) and R26 (region plan, global placement and placement,
       trial routes, revision A floorplan comparison)

The project's own clock tree script fails on a database without a tree and
on limits that no tree meets (``make test-clock-tree-report``).
