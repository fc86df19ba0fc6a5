.. ============================================================================
.. specification.rst : design, floorplan and derivations of the bridge core
.. ============================================================================

==========================================
Matariki-TSN bridge core: specification
==========================================


1 Design
========

The bridge core is the six-port TSN bridge of an automotive zonal Ethernet
switch. It is built in IHP SG13G2 and runs at 120 MHz. Frames arrive from six
2.5 Gb/s MACs on 32-bit AXI4-Stream, are stored in 64-byte cells of a shared
32 KiB buffer and are queued in eight traffic classes per egress port. Six
egress schedulers run IEEE 802.1Qbv gate control lists, credit-based shapers
and strict priority, and mark each frame as express or preemptable for the MAC
merge sublayer. Revision A stores and forwards every frame. Revision B adds
cut-through on express queues in the same outline and pins (section 5).

The block is implemented flat. The top module is ``tsn_bridge``, and the two
sign-off levels are ``tsn_bridge`` (revision A) and ``tsn_bridge_revb``
(revision B). Every port of the top level, the frame format, the register map
and the outcome of concurrent requests are given in the interface description.
The frame throughput target is one 64-byte frame per port every 32 cycles in
each direction on all six ports at once.

1.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their figures
are given in the following table.

==============  ==========  ===========  ====================================
Clock           Frequency   Period       Logic served
==============  ==========  ===========  ====================================
``core_clk``    120 MHz     8.333 ns     everything except the AHB slave
``fabric_clk``  60 MHz      16.667 ns    ``ahb_slave`` and its synchronizers
==============  ==========  ===========  ====================================

In the scan shift mode both clocks run at 25 MHz (40 ns). The setup
uncertainty is 0.25 ns on ``core_clk`` and 0.5 ns on ``fabric_clk``, and the
hold uncertainty is 0.05 ns on both. The clocks meet only in the AHB slave,
at its request and acknowledge handshake, its view of the core reset and the
interrupt (interface description, section 5.2).

1.2 Units
---------

The RTL is divided into the units listed below, with the cell counts of the
first synthesis at ``CBS_PER_PORT = 1`` (generic gates and flops before
mapping, run record R05) beside the estimates made before the RTL.

======================  =========  ==========  ==========  ============================================
Unit                    Instances  Cells each  Estimate    Function
                                   (R05)       each
======================  =========  ==========  ==========  ============================================
``port_ingress``        6          about 720   700         receive stream, header parse, word assembly
``stream_filter``       1          2,876       1,200       stream table lookup, forwarding lookup,
                                                           filtering, reservation and enqueue
``buffer_manager``      1          20,980      8,300       bank stations, read crossbar, cell free
                                                           list, release pipeline
``queue_manager``       1          6,499       3,000       48 queues, descriptor lists, head state
``egress_scheduler``    6          about       1,700       gate control engine, shapers, selection
                                   10,600
``port_egress``         6          about       1,100       two read contexts, output register, hold
                                   2,660
``gcl_memory``          3          113         150         list macro of a port pair, access
                                                           arbitration
``ahb_slave`` and       1          10,363      1,200       AHB-Lite slave, crossing, configuration
``register_file``                                          and counters
======================  =========  ==========  ==========  ============================================

The mapped netlist has about 130,000 logic cells, 22,189 of them flops, which
is four times the 32,000 cells of the requirements. A credit-based shaper
costs about 850 cells a port with its registers, so ``CBS_PER_PORT`` moves
the design by about 5,100 cells a step and cannot bring it near the estimate;
it is set to 1, the value nearest. The planned size is therefore corrected to
the first synthesis at ``CBS_PER_PORT = 1``, which measured 1.5019e5 cells,
buffers and ties aside, on the frozen RTL (run R19). It is 153,000 cells for
revision A, the first change after the freeze included, and 165,000 cells for
revision B, which adds about 8% more logic. The sign-off's ceiling is twice
the planned size. The largest items are the gate control list engine (about 7,900 cells a
port), the staging registers of the bank stations (3,504 flops) and the queue
head state (about 2,000 flops). SRAMs, clock gates and synchronizers are
instantiated only through their wrappers (``sram_*``, ``clock_gate``,
``sync_2ff``, ``reset_sync``).

1.3 Memories
------------

The block contains fifteen macros, all from the ``sg13g2_sram`` library of the
PDK. Their sizes and clock-to-output delays at the slow corner are listed
below.

===================  ===================================  =====  =============  ========  =================================
Instance             Macro                                Count  Size (um)      Clock to  Contents
                                                                                output
===================  ===================================  =====  =============  ========  =================================
``BANK0..BANK7``     ``RM_IHPSG13_1P_512x64_c2_bm_bist``  8      784.5 x 191.3  6.4 ns    cell words
``STREAM_KEY``       ``RM_IHPSG13_1P_256x64_c2_bm_bist``  1      784.5 x 118.8  5.2 ns    valid, VLAN ID, destination
``STREAM_PARAM``     ``RM_IHPSG13_1P_256x32_c2_bm_bist``  1      416.6 x 118.8  5.1 ns    maximum SDU, port mask, priority,
                                                                                          stream gate
``GCL0..GCL2``       ``RM_IHPSG13_1P_256x32_c2_bm_bist``  3      416.6 x 118.8  5.1 ns    admin and operational lists of
                                                                                          a port pair
``LINK``             ``RM_IHPSG13_2P_512x16_c2_bm_bist``  1      402.6 x 219.8  6.4 ns    next cell, free list, reference
                                                                                          count
``DESC``             ``RM_IHPSG13_2P_512x32_c2_bm_bist``  1      685.5 x 219.8  6.6 ns    frame descriptors
===================  ===================================  =====  =============  ========  =================================

The macros take 1.73 mm2 in all. Every macro output is captured in a register
placed at the macro pins with no logic between, because the slow-corner read
leaves too little of the cycle for anything else (section 8.7). Each macro is
clocked from the same tree branch as its capture registers.

The two-port macros leave a read of the word being written in the same cycle
undefined. The wrappers ``sram_2p_512x16`` and ``sram_2p_512x32`` therefore
return the write data in place of the macro output for that read.


2 Data path
===========

2.1 Buffer and bank stations
----------------------------

The buffer holds 512 cells of 64 bytes. A cell is eight 64-bit words, and cell
``c`` occupies address ``c`` in each of the eight banks. A frame of ``L`` bytes
has ``W = ceil(L/8)`` words, and word ``j`` holds bytes ``8j`` to ``8j+7`` with
the earlier beat in bits [31:0]. Word ``j`` is stored in cell
``chain[floor(j/8)]`` of bank ``(s + j) mod 8``, where ``s`` is the start bank
of the frame. Each ingress port continues its own rotation. Its first start
bank after reset is 0, and every frame that took at least one cell advances
the next start bank by the number of words stored, dropped frames included.
Consecutive words of a port therefore go to consecutive banks, and a port
returns to a bank only after eight words. The start bank is kept in the
descriptor and in the queue head state.

Each bank has a station holding one staging register per ingress port (a
64-bit word, its cell address and a valid bit), the bank arbiter, the write
multiplexer, a write register that drives the macro's data pins and the read
capture register inside the SRAM wrapper. An ingress
port sends each word once, to the station of its bank, so two banks can take
two words of one port in the same cycle. Every ``rx<p>_*`` input is captured
in a register at its pin, and the header parse and word assembly see a beat
one cycle after the pins. A two-beat skid buffer holds the beats that cannot
be taken at once. ``rx<p>_tready`` comes from a register and stays high while
the skid buffer has room for every beat that can still arrive, so once
receive has opened after a core reset (section 4) it falls only when the word
to be handed over finds its staging register still full, while the header
or frame-end handover to the filter or a link handover is stalled, or while a
word that opens a cell finds no held cell. Such a word waits for at most 31
cycles after the port's previous cell take, and the frame is dropped if no
cell has come by then (section 2.2). The ready registers are decided from the
port's own state, the staging flags and the held cell. A header, frame end or
link taken in a cycle is counted as still waiting in that cycle, so the
register it frees opens the parser one cycle later and no grant of the filter
or the buffer manager reaches ``rx<p>_tready`` in the cycle in which it is
given.

A port hands its frame-end record to the filter only once every word of the
frame has been written into its bank. A staged write can wait behind reads for
up to 18 cycles, and once the filter has acted the frame may be read, or its
cells freed and taken by another port. Holding the record back keeps every
read and every reuse of a cell behind the frame's own writes. The buffer
manager reports which staging registers of each port are full, and the port
marks each staged word with the parity of its frame. The offer to the filter
comes from a register, one cycle after the record is complete, and falls in
the cycle after the filter takes it, so that no staging flag reaches the
filter's frame arbiter, and through its grant the receive ready of every
port, in one cycle.

The arbiter makes one access per bank per cycle. Egress reads win over writes.
Reads rotate over the ports one per cycle (section 8.1.1), and writes are
served round robin. Each port has one ungranted read request in the buffer
manager, shared by its two read contexts with the express context first.
While the other context is active, while its own frame is at the pins and
from a start in that mode to its first beat, a context hands over a read
only in the cycle before its port's slot at the read's bank (section 8.1.2).
The request register accepts a new request when it is empty or when its
request is granted in that cycle. The
read pipeline is listed in the following table.

=====  ===================================================
Edge   Step
=====  ===================================================
E2     read request registered in the buffer manager
E3     request granted, bank clocked with the cell address
E4     read data captured in the SRAM wrapper
E5     word in the port crossbar register (``read_data_valid``)
=====  ===================================================

Because a port has one request at a time and a grant goes to one bank, two
words never reach one port in the same cycle. Section 8.1 derives the longest
waits at a bank.

2.2 Cell chains and release
---------------------------

The cells of a frame are chained through ``LINK``. A ``LINK`` word holds the
next cell in bits [8:0] and a reference count in bits [11:9], and bits [15:12]
are zero. The count of a frame is held in the word of its first cell. It is
kept in ``LINK`` rather than beside the descriptor because both ports of
``DESC`` are in use at the full enqueue and dequeue rate (section 8.2).

Free cells form a linked list through the next fields, with head and tail
registers and a count. After reset the list is 0, 1, ..., 511. Ingress takes
cells from a short prefetch queue and from one held cell per port, and the
list is never read down below two cells. A pop therefore never reads the word
that an append is writing at the tail. When a port needs a cell and none is
available, the frame is dropped, counted as a congestion drop, and the cells
it took are freed. An ingress port stores at most 24 cells (1,536 bytes) of a
frame. Beyond that an oversize frame is received to its end and discarded
without storing.

Cells are returned through one release pipeline, which accepts one operation
per cycle and executes them in order. Operations from the filter and each port's ``COPY_DONE`` enter through
one-entry registers of their own, and a ``COPY_DONE`` whose first cell matches
a ``SET_COUNT`` held in the filter's register waits until the ``SET_COUNT``
has been accepted. The
three operations are listed below.

==============  ==============================  ==================================================
Operation       Source                          Action
==============  ==============================  ==================================================
``SET_COUNT``   filter, before the first        read the first cell word, write it back with the
                enqueue of a frame              number of copies
``COPY_DONE``   egress context, after the last  read the first cell word and decrement the count.
                word of a copy is read          At zero, append the chain to the free list,
                                                otherwise write the word back with the new count
``FREE``        filter, for a dropped frame     append the chain at once
                that holds cells
==============  ==============================  ==================================================

An append is one ``LINK`` write at the old tail (next = first cell), after
which the tail becomes the last cell. Back-to-back operations on one first
cell are forwarded inside the pipeline, and a gap of one cycle is covered by
the forwarding in the ``LINK`` wrapper. Every operation that frees cells
carries their number, which is the number the ingress took for ``FREE`` and
``ceil(L/64)`` for ``COPY_DONE``. The free-cell count in ``STATUS`` is kept from these numbers
and from the cells taken by the ports.

An egress context reading cell ``k`` of a frame asks for ``LINK[k].next``
before it needs cell ``k+1``, and it may ask as soon as it starts cell ``k``.

2.3 Descriptors and queues
--------------------------

There are 48 queues, eight for each egress port, and queue 7 has the highest
priority. A descriptor is one ``DESC`` word with the fields below.

=======  ===============  =====================================
Bits     Field            Description
=======  ===============  =====================================
[8:0]    next             next descriptor of the queue
[17:9]   first cell       first cell of the frame
[28:18]  length           frame length in bytes (64 to 1522)
[31:29]  start bank       bank of word 0
=======  ===============  =====================================

Each queue has head and tail pointers, and its tail always points to an empty
descriptor. The head frame's first cell, length and start bank, its next
pointer and a valid flag are held in flops, so that the scheduler sees every
head frame without a memory read. The queue manager holds the valid flag, the
length and the next pointer. Each port slice holds a copy of the first cell,
length and start bank of its own queues, written one cycle after the queue
manager's head flops. An enqueue writes ``DESC[tail]`` with the
frame and a new empty descriptor as next, and the tail moves to the new
descriptor. A dequeue takes the head frame from the flops, moves the head to
its next pointer and reads the new head descriptor into the flops, during
which the head is not valid for three to four cycles. The old head descriptor
becomes free.

When a queue is empty, or is being emptied, or its head is being loaded from
the descriptor that an enqueue writes in the same cycle or within the read
latency, the memory forwards the enqueue's write to the head read, so the
head state is loaded with the enqueue's own data. A dequeue is registered in the port slice and again in the queue manager,
so it reaches the queue manager two cycles after the context registers it.
It is then served within 6 cycles (round robin over the ports), and the
head state is loaded within 4 more cycles while no other port waits for a
head load. The head loader takes one load a cycle, round robin over the
ports, so a load can wait up to 5 more cycles behind the other ports. A frame enqueued in the cycle of
the grant or later is loaded one cycle later than that, because the tail
moves in the cycle after the enqueue. The grant returns through two
registers, and a port issues its next dequeue in the cycle after the grant
arrives.

Of the 512 descriptors, 48 are the empty tails, so 464 can hold frames. Before
the first enqueue of a frame the filter reserves one descriptor for each
destination at once. The reservation is granted in the same cycle when enough
unreserved free descriptors exist. If it is not granted, the whole frame is
dropped, counted as a congestion drop and its cells are freed, so no frame is
ever enqueued to only some of its destinations.


3 Egress scheduling
===================

3.1 Time and gate control
-------------------------

``ptp_time`` (nanoseconds) is registered as ``now`` in each port's gate engine,
and all gate logic compares 64-bit times with ``now``. A gate event takes effect at the
second rising edge after ``ptp_time`` first shows a time at or past the event.
The first edge registers ``now``, and the second loads the gate state register.
Gate events take effect at least two cycles apart, and the interface
description, section 8, lists the exceptions.
The list format, the cycle rules and the configuration change are given in
the interface description, section 8.

Each port has two lists of 64 entries in the ``GCL`` macro of its pair. One is
operational and the other is the admin list. The engine keeps a look-ahead
ring of 22 entries ahead of the current one, with their start times. The fetch
reads the next entry and holds it until it starts within the window of
5,628 ns (the horizon of 5,500 ns and a margin of 128 ns) and a slot is free.
An entry longer than 8,192 ns is buffered as several slots with the same
gates, so that the buffered starts fit 14 bits. The fetch reads one entry at a
time, five cycles an entry, and the ``GCL`` macro serves the two engines of
its pair and the register access in turn. While a change is checked or
pending, the fetch passes through idle after each entry, for the cut and the
commit, and takes six cycles. The close scout (below) reads through the same port
of the engine in cycles in which the fetch does not read.

The time to close of queue ``q`` is registered and saturates at 8191 ns. Each
queue keeps the start of its first buffered close, which a push sets for a
queue that has none. When the head that closes a queue is popped, a probe
reads the ring from the new head, one slot a cycle. Each slot read that keeps
the queue open gives its start as a lower bound, and the slot that closes the
queue gives the close. A probe that passes the last slot with the queue open
takes the later close that the scout found for the queue, if any, and
otherwise leaves the queue to later pushes and to the close scout. The probe
reads the slot after the head while it is idle, so that the new head is read
in the cycle of the pop. A pop that closes a queue while a probe runs leaves
the queue waiting, and the waiting queues are probed from the head once the
running probe ends. Starting again at each pop would never end when entries
are popped faster than the ring is read. A queue without a buffered close has
the time to the list end while that lies within the window, and saturates
otherwise.

A close scout finds the closes beyond the list end. It reads the list on from
the list end by the duration rules of the fetch, keeps its position and cycle
remainder in 15 bits, and reads while its position lies less than 6,000 ns
ahead of ``now``. A queue is covered while no entry between the list end and
the position closes it, apart from a close that the scout recorded. The first
close found for a covered queue that has no close and no probe is recorded as
its close through the record path of the push. For a covered queue that has
a close or a probe, the first close found is kept as its later close, with
its start, until the probe takes it or the fetch buffers that entry. A
covered queue without a close or a later close saturates while the position
lies 5,500 ns or more ahead. A read is taken only if its entry started less
than 6,000 ns ahead of ``now`` during the read, so that no recorded start
lies 8,192 ns or more ahead. An entry
longer than 8,192 ns stops the scout at its start, and the queues that it
keeps open saturate. The scout starts again from the list end when the list
end passes its position, when a probe clears the close of a queue that is not
covered, and once a cycle in lists of 32,768 ns or more. A start again drops
the closes and later closes beyond the list end, which it finds again. It is
off while a change is pending and during a search, and an accepted change
probes every queue again, which drops closes found past the change time.

A queue that no entry of the operational list closes saturates in any case
while no change is pending, also while the list is behind or found again. For
this, the gates of the entries read are gathered over each cycle of the list.
A new list starts from a survey of the admin list, which reads each of its
entries once while the change is pending, through the read states of the
scout, and gathers the queues that any entry closes. A commit takes that set
if the survey has ended, and counts every queue as closing otherwise.
The time to close is exact below 5,500 ns when the entries last at least
200 ns, with the exceptions of the interface description, section 8.1, and
otherwise it can only read less (section 8.4).

A head entry that ``now`` has passed by 512 ns or more is taken as a forward
step of the time, and so is a list whose entries are shorter than the fetch
reads them, once it has fallen that far behind. The engine then holds the
pops, the gate states and the hold request, and the fit test passes no frame
of a queue that the list closes. A pending change whose time ``now`` has
passed is committed at once. The engine takes a landing time
(``OPER_LENGTH`` + 12) x 64 ns ahead of ``now``, and forms the remainder of
the time from the base of the list to the landing time by the cycle time,
one quotient bit a cycle (64 cycles), so that the cycle that holds the
landing time is known. It then reads the list from entry 0 of that cycle
without buffering it, comparing the end of each entry with the landing time,
and buffers the first entry that ends later, from the landing time on, as
the only one. The reading takes at most six cycles an entry, so it always
ends before the landing time, whatever the lengths of the entries. The
buffered entry carries the last set-and-hold or set-and-release operation
from entry 0 of its cycle, and it is popped at the landing time. Until then
the fit test passes no frame of a queue that the list closes. A landing time
before the base of the list (a change committed but not yet in force) leaves
the buffered entries to be popped in order. The interface description,
section 8.1, gives the bound, and section 8.4 derives it.

Before any list is operational after reset, every gate is open, hold is
released and no close is known.

3.2 Eligibility and selection
-----------------------------

Selection takes one cycle, and all its inputs are registers. Queue ``q`` is
eligible when every condition below holds:

* its head is valid,
* no frame of ``q`` is in service at this port (``queue_busy``),
* its gate is open,
* the credit of every enabled shaper assigned to ``q`` is not negative,
* the head frame fits before the gate closes.

The fit test is ``(L + 20) x 16 <= 5 x (TTC - OFFSET)``, which is the wire time
``(L + 20) x 3.2 ns`` against the time to close less the transmit offset.
``OFFSET = 275 + MAC_LATENCY`` in nanoseconds, where 275 ns is the fixed part
derived in section 8.5. A time to close of 8191 passes the test.

A queue belongs to the express class when its bit in
``PORT_CTRL.express_mask`` is set and to the preemptable class otherwise. Each
class picks its highest eligible queue when its read context is free, and
both classes may select in the same cycle. The class of a frame is fixed at its
selection.

3.3 Credit-based shapers
------------------------

Each port has ``CBS_PER_PORT`` shapers (1 after the first synthesis, 1 to 4 accepted). A shaper has a signed
24-bit credit, 0 after reset, which is updated every cycle while the shaper is
enabled. The first condition that holds in the following table applies.

=============================================  ==========================================
Condition for the assigned queue ``q``         New credit
=============================================  ==========================================
a frame of ``q`` is transmitting               ``max(credit - SEND_SLOPE, LO_CREDIT)``
gate of ``q`` closed                           unchanged
head valid, or credit below zero               ``min(credit + IDLE_SLOPE, HI_CREDIT)``
otherwise                                      0 if the credit is positive, else unchanged
=============================================  ==========================================

A queue is transmitting from its selection until its last beat is accepted at
the pins. Eligibility uses the registered sign of the credit. A disabled
shaper holds its credit at 0. When two enabled shapers are assigned to one
queue, both apply and both must be non-negative.

3.4 Egress contexts and hold
----------------------------

Each port has an express and a preemptable read context. On a selection the
context registers the head frame, issues the dequeue (one dequeue port per
egress port, express first) and reads the words in order, taking the cells
from the chain. A context issues a read only while its FIFO of four words,
counting reads in flight, has room. The context is free again once the last
read of its frame is granted, and ``queue_busy`` of the queue falls at the
same time. After the last word of a copy has returned, the context sends
``COPY_DONE`` to the release pipeline.

The output register at the pins takes one beat whenever it is empty or its
beat is accepted. It takes an express beat when the express context has one
ready, and otherwise a preemptable beat when there is one and hold is not in
effect. A frame's first beat leaves only when two of its words are at hand
and the reads of its first four words have been granted (every frame has at
least eight words). An express frame that starts while the preemptable
context is active leaves with its first word instead, because its later
reads are then granted in their own bank slots without waiting. A word that
arrives while the FIFO is empty is passed to the output register in the
cycle of its arrival. Section 8.1.2 shows that, with these rules,
``tx<p>_tvalid`` stays high inside a frame while the MAC takes beats at line
rate.

Hold follows the gate control list. An entry with the set-and-hold operation
raises the hold request when it becomes current, an entry with set-and-release
drops it, and set-gates leaves it unchanged. When the request rises the egress
stops loading preemptable beats, and ``tx<p>_hold`` rises in the first cycle
in which no preemptable beat is offered at the pins. A preemptable beat that
is already offered must complete first, because AXI4-Stream does not allow an
offered beat to be withdrawn. When the request falls, ``tx<p>_hold`` falls and
preemptable beats resume.


4 Resets and initialisation
===========================

Each reset pin is active low and asserted asynchronously. ``core_rst_n`` is
released through the two flops of ``reset_sync`` in ``core_clk``, and with
``test_mode`` high the pin drives the reset directly. ``fabric_rst_n`` drives
the reset of the AHB slave straight from the pin, so that the slave takes an
address phase at the first ``fabric_clk`` edge after the release. The master
keeps ``htrans`` IDLE while the pin is low, and the acknowledge has fallen
long before the release, so the next state of every slave register equals its
reset value at that edge. A release that misses the recovery time of an edge
therefore changes nothing, except in the first stages of the synchronizers,
whose second stages take it up as they do any input. The effect of each reset
alone is given in the following table.

================  =============================================================
Reset             Effect
================  =============================================================
``core_rst_n``    All core state returns to its reset value. The queues are
                  empty, the configuration registers hold their reset values,
                  the counters are zero, no list is operational and all gates
                  are open. The fabric
                  side keeps running and ends every AHB access to the core with
                  an ERROR response while it sees the core in reset.
``fabric_rst_n``  Only the AHB slave is reset, and the core keeps forwarding
                  frames. An access in flight may or may not have taken effect
                  in the core. The next access after the release works normally.
================  =============================================================

No port accepts a transfer while the logic behind it is in reset.
``rx<p>_tready``, ``tx<p>_tvalid``, ``fwd_req_valid`` and ``fwd_rsp_ready``
come from reset flops and are low while ``core_rst_n`` is asserted. While
``fabric_rst_n`` is asserted the AHB slave holds ``hreadyout`` high and starts
nothing, and the master keeps ``htrans`` IDLE (interface description, section
5.2).

Both resets must be held for at least 8 ``fabric_clk`` cycles (133 ns, which is
16 ``core_clk`` cycles), with both clocks running. The length is set by the
handshake between the domains, not by the core flops, which reset
asynchronously. The cases are these:

* Core reset alone. The fabric side sees the raw ``core_rst_n`` through two
  flops, within 3 ``fabric_clk`` cycles (50 ns), and drops its request in the
  next cycle, 67 ns after assertion at most. The request is then low before the
  core synchronizers leave reset, so the core never acts on a request that
  was raised before its reset.
* Fabric reset alone. The request is a reset flop and falls at once. The core
  sees it within 3 ``core_clk`` cycles and drops its acknowledge one cycle
  later, 33 ns after assertion at most. The acknowledge is therefore low
  before the fabric synchronizers come out of reset, so the first new request
  is not answered by the old acknowledge. The core can still capture the
  request fields at the second ``core_clk`` edge after the request falls, so
  the slave loads them only while it is about to raise a request, from
  registers that hold the address phase. The reset keeps the slave idle, so
  an address phase on the bus during the reset cannot move the cut-off
  access to another register.
* Both resets. Each domain is cleared by its own asynchronous reset. The core
  leaves reset 2 ``core_clk`` cycles after its pin rises, and the AHB slave as
  its pin rises.

After ``core_rst_n`` is released the core initialises the cell free list in
``LINK``, the descriptor free list in ``DESC`` and the valid bits of
``STREAM_KEY``. This takes 512 core cycles and a few more. Until it is done
``rx<p>_tready`` stays low and ``STATUS.init_done`` reads 0. Register accesses
work during initialisation. A stream table access waits only until the valid
bits of ``STREAM_KEY`` are cleared, about 260 core cycles after the release
and about 250 cycles before ``STATUS.init_done`` reads 1.

The free list starts its pops only when initialisation is done, one pop every
two cycles, and loads the held cells of the six ports one after another. A
frame that started at once would find its first word waiting for the held
cell, and its skid buffer would fill at line rate. Receive therefore opens
on all ports together in the cycle after every port holds its cell, which
gives the first rise of ``rx<p>_tready`` in the interface description,
section 3.2.


5 Revision B
============

Revision B allows cut-through on express queues while ``CTRL.cut_through`` is
1. Its top is ``tsn_bridge_revb``, with the ports and pins of revision A. With
the bit 0, which is its reset value, every egress stream equals revision A's
cycle for cycle, because no frame is then offered for cut-through and every
other path is unchanged. Revision B is a patch in ``eco/`` applied to a copy
of the frozen revision A RTL (``make revb-rtl``). Its equivalence with
revision A with the bit clear is shown by comparing both egress streams in
simulation, and by a sequential equivalence proof by induction where it
converges.

5.1 Operation
-------------

A frame is cut through in the following steps.

1. The filter takes the header while ``CTRL.cut_through`` is 1 and resolves
   it to exactly one destination port. It sends a notice to the receiving
   port once every earlier frame of that port has been decided and
   enqueued.
2. The receiving port opens an offer if the frame is still being received
   and storing. The offer carries the egress port, the queue, the stream's
   maximum SDU (1522 on a forwarding lookup), the first cell, and the port's
   running word and link counts at the frame's start.
3. The offer becomes valid once 12 words of the frame are stored
   (``CUT_MIN_WORDS``, section 5.3). The egress port copies it, and the
   queue becomes eligible in place of a head frame if it is express and
   empty, no frame of it is queued, and the port has no other cut-through
   frame in progress.
4. Selection is the one-cycle selection of section 3.2. The egress port
   takes the offer's fields from the receiving port and sends it a claim,
   and the express context starts the frame a cycle later, without a
   dequeue.
5. The context reads each word once the word after it is stored, and walks
   from a cell to the next once the receiving port has written that link.
6. The receiving port hands the frame end to the filter as in revision A,
   marked as claimed, and sends the end record (length, error, last cell and
   cell count) to the egress port. The filter counts the frame at the
   receiving port as revision A would, and neither reserves, enqueues nor
   frees anything for it.
7. Once the copy is complete and the end record is in, the egress port frees
   the chain with one ``FREE`` operation.

A frame that ends before it is claimed is handed to the filter unclaimed and
is enqueued, or dropped, exactly as in revision A. The offer closes at the
frame end, at a claim, and when the port runs out of cells. A claim can still
be in flight for up to 5 cycles after the offer is seen closed (offer
register, copy at the egress port, ready register, selection, claim
register), so the frame end waits a window of 8 cycles
(``CUT_CLAIM_WINDOW``) before it reaches the filter. The window runs only
after an offer, and usually overlaps the wait for the frame's last writes.

5.2 Selection and fit test
--------------------------

The fit test of a cut-through frame uses the queue's ``QUEUE_MAX_SDU``
(limited to 64 to 1522) in place of the unknown length, in whole words and
with the cut-off beat, which is ``8 x ceil(QUEUE_MAX_SDU / 8) + 4`` bytes. A
frame that is sent in full or cut off at that limit therefore ends before its
gate closes (design review R9). When several receiving ports offer frames to
one queue, the lowest port is taken, and the order between them is free.

A queue with a frame in it, or one being enqueued or loaded, takes no offer.
The queue manager reports a queue as empty one cycle after its last tail
move, and a notice waits until the earlier frames of its port are enqueued,
so a frame never overtakes an earlier frame of its own port in a queue. The
queue stays eligible through the normal rules (gate, credit, ``queue_busy``).

5.3 Stored words and the start
------------------------------

The receiving port counts the words that it has written in order. Word ``n``
of the port's running count is stored in bank ``n mod 8``, so the count
passes a word once the port's staging flag at that bank is clear, or once the
word eight places on has been handed over. The egress port follows the count
of the frame's receiving port from the base in the offer. Because the end
record can wait at the filter while the count runs on into the port's next
frame, the base of that next frame bounds the frame's own words, and a
stored word counts only below that bound. A word is read only once the word
after it is stored in the same frame, or the end is known, so that the last
word is always read as the last. The first 11 words are stored at the selection
and are read without a test.

The least count at the selection follows from the waits of section 8.1. At
line rate a word arrives every 3.07 cycles. A word formed in cycle ``f`` is
counted at the egress port by ``f + 21`` (handover, 18 cycles of write wait,
the staging flag and the count register). The read of word ``m`` must be
accepted by ``D(m-4) + 1`` (section 8.1.2), so it needs word ``m + 1``
counted by then, which holds at every word when the first beat ``F`` follows
word 0's formation by 35.4 cycles or more. The count reaches ``N`` words at
least 3 cycles after word ``N-1`` is formed, and the first beat comes at
least 9 cycles after that (offer, copy and ready registers, the selection,
the start a cycle after it, and 4 cycles from the start to the pins). The
4 cycles are those of an express start in slot mode, which leaves with its
first word (section 8.1.2), and a cut-through start is one of them. The
lead is therefore ``3.07 (N - 1) + 12`` cycles, which is enough from
``N = 9`` (36.6 cycles). ``CUT_MIN_WORDS`` is 12, which gives a lead of 45.8
cycles and a margin of 10.4 cycles over the 35.4 needed for the receive skid
and the beat pattern of the MAC. Frames that end with fewer than 12 words
stored (below 96 bytes) are never cut through. The requirement allows a
frame to be chosen once its first cell of 8 words is stored, so revision B
misses it by 4 words, about 12.3 cycles at line rate, and the miss is listed
with the design's targets.

The same lead keeps the chain walk in time. When the context moves into cell
``c`` it is at least 8 words behind the receiving port, so cell ``c + 1`` has
been taken and its link requested. The link write has the ``LINK`` write port
within a few cycles, and the next cell is known at most 16 cycles after the
walk (section 8.1.2), well before the 24.6 cycles in which the context reads
the 8 words of cell ``c``.

5.4 Ending a frame early
------------------------

A cut-through frame is cut off, and ends with ``tx<p>_tlast`` and
``tx<p>_tuser[1]`` on one cut-off beat that carries no word, when one of the
following holds:

* the end record shows a receive error, a runt or oversize frame, or a frame
  that ran out of cells,
* the end record shows a length above the smaller of the stream's and the
  queue's maximum SDU (design review B3),
* a word beyond that limit is stored before the end is known,
* the frame is at the pins and its next word is not at hand when the MAC
  takes a beat.

The last case is the only one in which the egress stream shows the
receive side's timing. The cut-off beat is loaded in place of the missing
word, so no preemptable beat is ever placed inside the express frame
(design review B1). Reads still in flight when the beat leaves are discarded
as they return. The frame is counted in ``TX_ERRORS`` and ``TX_FRAMES`` of
its egress port. A frame under its limit that ends well and is always on time
leaves unchanged, with ``tx<p>_tuser[1]`` 0.

5.5 Release of cells
--------------------

A cut-through frame is unicast, so it has exactly one copy, and no reference
count is set for it. Its cells are freed once, by its egress port, after the
copy has ended and after the receiving port's end record has arrived, which
comes only once every word and link of the frame is written. Nothing frees
them earlier, so no copy ever reads a freed cell, and a frame that is cut off
early keeps its cells until the receiving port has finished with it. The end
record gives the last cell and the cell count, which covers a frame that ran
out of cells and an oversize frame stored to 24 cells (design review B4).
Multicast frames are never cut through, and a claimed frame takes no
descriptor, so neither a multicast error nor a refused reservation can meet a
copy in flight.

5.6 Change of the enable bit
----------------------------

``CTRL.cut_through`` is sampled for each frame when the filter takes its
header. A frame whose header was taken with the bit 1 can still be claimed
after the bit is cleared, and a frame whose header was taken with the bit 0
is stored and forwarded. A change of the bit never cuts a frame off. After
the bit is cleared, the last cut-through frame has ended once every frame
received before the write has ended at the egress.

5.7 Limits of the design
------------------------

Revision B synthesizes to 174,673 cells, buffers and ties aside, which is
14% more than revision A's 153,228 and 5.9% over its planned 165,000
(``make revb-synth`` and ``make synth`` at ``0d687cb``, run record R20).
Most of the growth lies in the port slices of the north band.

The following rules keep revision B small, and each is a known limit:

* An egress port holds one cut-through frame from its selection until its
  cells are freed. The express context is held until the frame's last read
  has returned, so the next express frame of that port can start only then.
* A frame that is cut off early keeps the egress port's cut-through slot
  until its receive ends, up to one maximum frame time.
* Only frames received at or near line rate gain from cut-through. A gap of
  about 10 words in ``rx<p>_tvalid`` inside a claimed frame runs the context
  dry, and the frame is cut off.
* The derivation assumes that the transmit MAC takes beats at line rate. A
  MAC that takes a beat in every cycle drains a cut-through frame faster
  than it is received, so such a frame is cut off once its lead is used up.


6 Floorplan
===========

6.1 Outline
-----------

Utilization is the standard-cell area over the core area less the macros.
On this basis the starting utilization is 51% for revision A and 55% for
revision B, which has about 8% more logic in the same outline. The outline is
a rectangle of about 2:1 with the long edge to the north, because that edge
holds the 492 MAC pins (82 for each port). Its size is derived in section 8.8
and fixed at the RTL freeze of revision A.

6.2 Regions
-----------

The main parts are placed as follows.

================  =================================================================
Region            Contents
================  =================================================================
north band,       six port slices from west to east, each with its ingress, egress,
about 450 um      scheduler and the head state of its queues, sized for revision B
deep              at ``CBS_PER_PORT = 4``. ``GCL0`` to ``GCL2`` at its south edge,
                  each centred under its port pair with its pins facing north
south, centre     ``BANK0`` to ``BANK7`` turned 90 degrees in four pairs, each pair
                  facing a vertical channel kept free of cells, which carries
                  only the two banks' pins. The stations lie north of the bank
                  row (about 2,200 x 785 um in all)
west side         ``STREAM_KEY`` and ``STREAM_PARAM`` turned to face the stream
                  filter, the AHB slave and register file, clock and test pins
east side         ``DESC`` and ``LINK`` turned to face the queue manager and the
                  release logic, forwarding lookup and gPTP registers
================  =================================================================

Macro pins lie on one long edge. Metal1 to Metal4 are blocked over a macro, so
signals cross a macro only on Metal5, which runs horizontally. With the banks
turned, their channels run north and south like the port buses, which come
down into them on Metal2 and Metal4. Metal5 over a turned bank keeps only a
few tracks per routing cell beside the stacked supply vias, so east-west
traffic runs north of the bank row. No macro is placed above a channel.

Soft placement blockages keep the cells out of the channels, so a channel
carries only the signal pins of its two banks: clock, three enables, 9
address bits and 64 data bits in and out for each, 282 in all. Metal2 and
Metal4 give 2.8 tracks a micrometre after the global route's adjustments
(0.5 on Metal2, 0.4 on Metal3, 0.15 on Metal4 and Metal5), so a channel of
144 um holds them at about 70% use. Left open, the channels filled with
station logic and each passed 900 to 1,200 nets at its north mouth. The
trial global route of the global placement compares floorplan alternatives
by overflow and by the congestion map (``make trial-route``).

6.3 Power grid
--------------

The grid has Metal1 rails, vertical TopMetal1 straps, which are also the
supply pins of the block, and horizontal Metal5 straps. TopMetal2 is left to
the chip. The Metal4 supply pins of each macro (``VDD!``, ``VDDARRAY!``,
``VSS!``) are picked up by Metal5 straps where the macro is upright, and by
TopMetal1 straps with stacked vias where a turned macro's pins run parallel to
Metal5. The strap pitches are derived for the static IR drop limit of 2% per
rail. Over the cells, a rail reaches the straps through stacked vias on one
strap in four of its net, and on the other straps on one of its net's rails
in eight, so that the straps between leave the Metal2 to Metal5 tracks
under them to the signal routes; every rail and strap stays joined, and a
rail reaches a stack within about 69 um.


7 Clocking and test
===================

7.1 Clock tree
--------------

``core_clk`` and ``fabric_clk`` enter on the west edge at the south-west
corner. ``core_clk`` is carried by a placed trunk on Metal4 and Metal5 with a
double-width rule to the centre of the die, and then by an H-tree to taps,
below which the tree builder works. The furthest sink, in the slice of port 5,
is about 4.4 mm from the pin along the routing. The limits are given below.

===============================  ===========  ====================================
Quantity                         Limit        Scope
===============================  ===========  ====================================
insertion delay of ``core_clk``  3.0 ns       every sink, macros included, slow corner
skew of ``core_clk``             0.6 ns       every sink, macros included, slow corner
===============================  ===========  ====================================

Both figures are measured by a project script, because the latency and skew
of the sign-off command count registers only and leave out the clock pins of
the 15 macros. The run record compares the two. ``fabric_clk`` serves only
the AHB slave near the corner.

Clock gates are inferred for each enable group behind the ``clock_gate``
wrapper (``sg13g2_slgcp_1``), with the test enable driven by ``scan_en`` or
``test_mode``. Each path of the crossing between ``fabric_clk`` and
``core_clk`` passes a ``sync_2ff`` with its data held stable, and is bounded by
``set_max_delay`` of one ``core_clk`` period.

7.2 Scan
--------

Scan is full, with eight chains. Chains 0 to 6 hold the ``core_clk`` flops and
chain 7 the ``fabric_clk`` flops, so no chain crosses domains and no lockup
latch is needed. No chain ends on the first stage of a synchronizer. Shift
runs at 25 MHz, and ``test_mode`` connects every reset to its pin.


8 Derivations
=============

The figures in this section are derived from the design rules above and the
macro data. None is measured yet.

8.1 Bank arbitration
--------------------

At 2.5 Gb/s a port moves 2.6 bytes per cycle, so a 64-bit word takes 3.07
cycles.

8.1.1 Waits at a bank
~~~~~~~~~~~~~~~~~~~~~

The waits at a bank are bounded as follows.

* Read. The read priority at a bank rotates by one port every cycle. Port
  ``p`` comes first at bank ``b`` in the cycles ``t`` with
  ``(t - c_b) mod 6 = p``, where the slot offset ``c_b`` is 0, 1, 3, 4, 0, 1,
  3, 4 for banks 0 to 7. A read therefore waits at most 5 cycles, whatever
  the other ports request, and a read registered in its own slot is granted
  at once. The offsets step by 1 or 2 from one bank to the next and by 12
  round all eight, so a port's slot at bank ``b+1`` comes 1 or 2 cycles after
  its slot at bank ``b``. The buffer manager gives each port the mask of the
  banks whose slot it owns in the next cycle (``read_slot``).
* Write. Reads win over writes, so a staged word can wait for the reads of
  both contexts of all six ports (12) and for the writes of the five other
  ports. It then passes the bank's write register, which drives the macro's
  data pins and takes one more cycle when it is empty, so the word is written
  18 cycles after it was staged at the latest. The bound counts one read for
  each context, because a context comes back to a bank only eight of its own
  words later. A context that has just started a frame fills its four-word
  FIFO at once and can come back to the same bank about 17 cycles after its
  first read there, at the edge of the window. The margin below covers such a
  return.

A port hands its next word to the same bank eight words later, which at line
rate is 8 x 3.07 = 24.6 cycles. The word before has been written 6.6 cycles
before that at the latest, so one staging register per port per bank keeps
``rx<p>_tready`` high at line rate. The bound holds only while every transmit
MAC takes beats no faster than line rate, since a faster drain would let the
egress contexts read faster.

The average load is small. With 64-byte frames each port writes and reads 8
words every 32 cycles, which is 6 x 16 / 32 / 8 = 0.37 accesses per bank per
cycle. The worst frame length is 65 bytes, two cells in 32.6 cycles. Counting
each cell as eight accesses, which bounds any frame mix from above, the load is
6 x 32 / 32.6 / 8 = 0.74, and the nine words actually stored give 0.41.

8.1.2 Egress read gap
~~~~~~~~~~~~~~~~~~~~~

A read that a context hands to the buffer manager in cycle ``A`` is
registered in cycle ``A+1`` and granted in cycle ``G``, at most 5 cycles
later. Its word reaches the context in cycle ``G+3``, where it can be loaded
into the output register at once, and it is stored from ``G+4``. The port's
next read is accepted in cycle ``G`` at the earliest.

A context reads in slot mode while the other context is active, while its
own frame is at the pins, and from a start in slot mode until its first beat
is taken. It then hands over a read only in the cycle before its port's slot
at the read's bank, so the read is granted in the cycle in which it is
registered and never holds the request register. When both contexts want
the same cycle, the express context wins. The slot of each queue's first
bank is registered a cycle ahead beside the head copy, so a start can hand
over its first read in the start cycle.

The testbench MAC (``TX_LINE``) adds 8.333 / 12.8 = 0.651 of a beat to a
credit every cycle and takes a beat when the credit reaches one. It takes
beat ``i`` of a run no earlier than ``n_i`` cycles after beat 0 of the run,
where ``n_i`` is the smallest ``n`` with ``ceil(0.651 n) >= i`` (``n_2`` = 2,
``n_3`` = 4, ``n_5`` = 7, ``n_7`` = 10). Beat ``2k``, the first of word
``k``, is loaded in the cycle in which beat ``2k-1`` is taken, so word ``k``
must be at hand by then. Word ``k`` leaves the FIFO in cycle ``D_k``, in
which the MAC takes beat ``2k`` and beat ``2k+1`` is loaded. Its slot then
takes the read of word ``k+4``, which can be accepted from ``D_k+1`` and is
due when beat ``2k+7`` is taken, at ``D_k+10`` at the earliest. Word
``k+4`` is therefore on time when it is granted by ``D_k+7``.

The bound follows from these cases.

* Start. The first beat leaves in cycle ``F`` only once the reads of words 0
  to 3 are granted, so words 2 and 3 are at hand by ``F+3``. They are due at
  ``F+5`` and ``F+8``.
* Free register. A read of word ``k+4`` accepted at ``D_k+1`` is granted by
  its slot, at ``D_k+7`` at the latest.
* Busy register. If the read of word ``k+3`` is still waiting at ``D_k+1``,
  the read of word ``k+4`` is accepted at its grant, which comes no later
  than its slot ``S``. The slot of word ``k+4`` at the next bank is ``S+1``
  or ``S+2``. By induction ``S`` is at most ``D_(k-1)+7``, and ``D_k`` is at
  least ``D_(k-1)+2``, so word ``k+4`` is granted by ``D_k+7``.
* Slot mode. The read of word ``k+4`` meets its slot by ``D_k+6`` and is
  granted by ``D_k+7``, unless an express read takes that slot from a
  preemptable read, which the last two cases cover.
* Express start in slot mode. The first read is handed over in cycle
  ``A``, and the first beat leaves with the first word in cycle
  ``F = A+4``. Each later read wins its slot, which comes 1 or 2 cycles after
  the one before, so words 1, 2 and 3 are at hand by ``F+2``, ``F+3`` and
  ``F+5``. Beat 0 is taken at ``F+1`` at the earliest, so they are due at
  ``F+2``, ``F+5`` and ``F+8``.
* Preemptable read against an express start. A preemptable read that
  loses its slot ``A`` to a read of an express frame that is starting is
  retried at ``A+6``. That express frame started in slot mode with its first
  read at or before ``A``, so its first beat is loaded by ``A+4``, the cycle
  in which the lost read would have brought its word. The preemptable frame
  therefore pauses before it runs dry.
* Preemptable frame resuming. When an express frame takes the line in cycle
  ``F``, the paused preemptable frame has at most three reads pending,
  because the word at the pins stays in its FIFO. A pending read loses its
  slot only to an express read of the same bank pair in the same cycle. The
  express context comes back to a pair four of its words later, at least 12
  cycles at line rate, so a read loses at most one slot after ``F``. Its
  words leave at most 4 cycles apart, so after taking a slot of one pair it
  reaches the pair after next within 8 cycles, ahead of a third pending read
  that follows two lost slots. At most two of the three lose a slot. The
  first pending read meets its slot by ``F+5``, or ``F+11`` after a lost
  slot, the second 1 or 2 cycles after the first and the third 3 cycles
  after the first, each 6 cycles later for a lost slot, so the three are
  handed over by ``F+11``, ``F+19`` and ``F+20``. The shortest express frame
  takes its last beat at ``R >= F+23``, and the preemptable frame then needs
  the three words by ``R+1``, ``R+3`` and ``R+6``.

The following table gives the longest interval from the cycle in which a
context may ask for a word to the cycle in which the word can be loaded,
under six ports in multicast lockstep, ingress writes and any timing of the
other ports' MACs, against the time until a MAC at line rate needs the word.

==========================================  ============  ============  ======
Case                                        Word ready    Due           Margin
==========================================  ============  ============  ======
word 2, first beat in cycle ``F``           ``F+3``       ``F+5``       +2
word 3, first beat in cycle ``F``           ``F+3``       ``F+8``       +5
word 1, express start in slot mode          ``F+2``       ``F+2``       0
word 2, express start in slot mode          ``F+3``       ``F+5``       +2
word 3, express start in slot mode          ``F+5``       ``F+8``       +3
word ``k+4``, free register                 ``D_k+10``    ``D_k+10``    0
word ``k+4``, busy register                 ``D_k+10``    ``D_k+10``    0
word ``k+4``, slot mode                     ``D_k+10``    ``D_k+10``    0
first pending word, preemptable resuming    ``F+15``      ``F+24``      +9
second pending word, preemptable resuming   ``F+23``      ``F+26``      +3
third pending word, preemptable resuming    ``F+24``      ``F+29``      +5
==========================================  ============  ============  ======

No margin is negative, so ``tx<p>_tvalid`` does not fall inside a frame
while the MAC takes beats at line rate. For the preemptable class this holds
outside hold and outside an express frame at the pins, during which its
frame does not advance. Writes and the reads of other ports enter only
through the 5-cycle bound of the rotating priority, which holds whatever
they do.

The start rule adds to the time from a selection to the first beat under
contention. With one context active, the first read waits up to 5 cycles
and each of the next three reaches its slot 1 or 2 cycles after the one
before, so the first beat comes up to 7 cycles later than without
contention, within the 10 cycles of the transmit offset (section 8.5). An
express frame that starts while a preemptable frame is on the line hands
over its first read within 5 cycles and leaves 4 cycles after that, so its
first beat comes up to 4 cycles later than without contention, and a
preemptable beat still waiting at the pins adds at most 1 cycle of the 2
for interleaving. If the preemptable frame has not reached the pins, one
of its reads can hold the request register until 6 cycles after the start,
and the express first beat comes up to 10 cycles later. Without contention
the first beat still leaves at edge 7 (section 8.6).

A cell boundary adds no gap. The second cell is asked for at the start of a
frame, and every later cell one cycle after the context moves to the cell
before it. Pops use at most every second cycle of the ``LINK`` read port and
six other requesters are served round robin first, so the next cell is known
at most 13 + 3 cycles after the request. For the second cell that is 17
cycles after the start of a frame. Word 8 is due at the pins no earlier than
27 cycles after the start, for an express frame that leaves with its first
word 4 cycles after the start, which leaves the 10 cycles that its read
needs. A later cell is known at most 18 cycles after the move to the cell
before it, and its first read follows that move by eight words, 24.6 cycles
at line rate, because reads run at most four words ahead of the pins.

8.2 DESC ports
--------------

``DESC`` has one read port and one write port. An enqueue is one write
(``DESC[tail]``) and a dequeue is one read (the new head). The enqueue needs a
new empty descriptor and the dequeue frees one. In a cycle with both, the freed
descriptor is handed straight to the enqueue, and the free list is not
touched. In a cycle with only an enqueue, the read port is idle and takes the
free-list pop. In a cycle with only a dequeue, the write port is idle and
takes the free-list append. One enqueue and one dequeue therefore fit every
cycle.

The demand stays below that rate. Six ports at 64 bytes with every frame sent
to five destinations need 6 x 5 / 32 = 0.94 enqueues per cycle, and dequeues
are at most 6 / 32 = 0.19 per cycle.

8.3 LINK ports
--------------

Port A of ``LINK`` reads and port B writes. The uses are listed in the
following table.

======  =====================  ===============================================
Port    Use                    Count
======  =====================  ===============================================
A       free-list pop          one per cell taken by ingress
A       chain walk             one per cell after the first, for each copy
A       release read           one per ``SET_COUNT`` and one per ``COPY_DONE``
B       chain link             one per cell after the first, at ingress
B       release write-back     one per ``SET_COUNT`` and per ``COPY_DONE`` that
                               leaves a count above zero
B       free-list append       one per freed chain
======  =====================  ===============================================

The copies are bounded by the egress line rate, so multicast adds nothing to
the worst case. With all six ports at line rate the load is as follows.

============  ===========  ======================  ======================
Frame length  Interval     Port A per cycle        Port B per cycle
============  ===========  ======================  ======================
64 bytes      32 cycles    6 x 3 / 32 = 0.56       6 x 2 / 32 = 0.38
65 bytes      32.6 cycles  6 x 5 / 32.6 = 0.92     6 x 3 / 32.6 = 0.55
============  ===========  ======================  ======================

The 65-byte case is the worst, because it has the most cells per byte on the
wire. Pops win at port A and run at most every second cycle, and walks and
release reads share the remaining slots round robin.

8.4 Gate control list look-ahead
--------------------------------

The look-ahead must see far enough ahead that a frame which passes the fit
test with a saturated time to close still ends before the next close. The
longest frame has a wire time of (1,522 + 20) x 3.2 = 4,934.4 ns, and the
largest transmit offset is 275 + 255 = 530 ns, which sum to 5,464.4 ns. The
horizon is set at 5,500 ns, which covers the sum for every ``MAC_LATENCY``
value.

The ring holds 22 entries ahead of the current one, which cover the horizon
with entries of 256 ns or more (22 x 256 = 5,632 ns). A full ring therefore
ends at least 5,632 ns after the start of its head, which lies ahead of
``now``, and a ring that is not full pushes the next entry as soon as it
starts within the window of 5,628 ns, a few cycles before its start comes
within the horizon. A read takes 4 cycles when the macro is free and at most 6
(50 ns) when both other users of the macro request it in every cycle, far
faster than entries of 256 ns are used up. A probe reads one slot a cycle and
ends after at most 23 cycles (192 ns). With entries of 200 ns or more, no
pop falls within a probe, and the queue that it serves is closed by the
popped entry for at least 200 ns (24 cycles), so its close is known before
it opens again. With shorter entries a queue can wait for the running probe
and then be probed itself, at most 48 cycles after its close, and it can
open again before that, with a time to close that reads short. With entries
shorter than 256 ns the ring is full before it reaches the horizon, and the
scout reads on. The fetch and the scout each need one read of five or six
cycles an entry, so with entries shorter than about 100 ns the scout falls
back towards the list end, and a close beyond its position reads as the
list end. With entries shorter than the fetch's read (42 ns, or 50 ns while
a change is pending) the list falls behind ``now`` and is found again as
after a step.

After a forward step the list is found again in the following cycles, counted
from the first edge at which ``ptp_time`` shows the new time.

======  ===========================================================
Cycles  Part
======  ===========================================================
2       head against ``now``, registered, and the start of the search
1       landing time
2       base difference
1       sign check
64      remainder by the cycle time
2       wait for reads under way, walk set-up
6 k     walk of ``k`` entries, at most 6 cycles each
1       push
======  ===========================================================

The walk reads the entries of the cycle up to the one that holds the landing
time, at most ``L``, so it ends at most 73 + 6 L cycles after the new time.
The landing time lies (L + 12) x 64 ns = 92.2 + 7.68 L cycles after the
``now`` of the search's third cycle, later than the end of the walk for
every list length. The landed entry is popped at the second edge after
``ptp_time`` reaches the landing time, and the gate state register is loaded
there, at most 3 + 92.2 + 7.68 L + 2 = 97.2 + 7.68 L cycles after the new
time, within ``100 + 8 x L``. From the landing on, the fetch keeps ahead of
the list when its entries last 50 ns or more.

A configuration change counts as an entry boundary in the look-ahead. Change
times closer than the horizon are refused (interface description, section 8),
so that the engine can read into the new list before the change time enters
the horizon. A change time inside the window but beyond the horizon at the
request can find old entries already buffered past it, which are trimmed from
the tail, and the fit test then passes nothing until the commit.

8.5 Transmit offset
-------------------

The fixed part of the transmit offset is 275 ns, which is 33 cycles. It is
made up as follows.

======  ===========================================================
Cycles  Part
======  ===========================================================
8       from a scheduler's ``now`` register to the first beat at the pins
        (time-to-close register, selection, read request, bank,
        capture, crossbar, second word, output register)
10      longest waits of the first and the second read at their
        banks (2 x 5)
13      previous frame still in the output register and the FIFO
        (4 words x 3.07 = 12.3 cycles, rounded up)
2       interleaving with the other class
33      total
======  ===========================================================

The MAC's own latency is added through ``MAC_LATENCY`` (0 to 255 ns).

8.6 Gate-to-egress latency
--------------------------

The latency from a gate opening to the first egress beat, with no contention
at the banks, is counted in edges from the change of the gate state register.
The steps are listed below.

=====  ==========================================================================
Edge   Event
=====  ==========================================================================
0      gate state register changes
1      chosen queue registered (``select_valid``)
2      first read request registered in the buffer manager, dequeue pending
3      bank of the first word clocked, second read request registered,
       dequeue registered at the port slice output
4      first word captured, bank of the second word clocked
5      first word in the crossbar register, second word captured
6      second word in the crossbar register
7      first beat registered at the pins (``tx<p>_tdata``, ``tx<p>_tvalid``)
=====  ==========================================================================

Edge 6 exists only because the first beat waits for two buffered words. The
latency is 7 cycles, which meets the 7-cycle limit with no margin. The gate
state register changes at the second edge after ``ptp_time`` shows the
opening time, so at the pins the first beat appears 9 cycles after
``ptp_time`` first shows that time.

8.7 SRAM read budget
--------------------

The slow-corner clock-to-output delay of the 512-word macros is 6.4 to 6.6 ns.
With the 5% derate the worst is 6.6 x 1.05 = 6.9 ns. Of the 8.333 ns period
this leaves 1.4 ns, and after the 0.25 ns uncertainty about 1.2 ns for the
wire and the setup time. No logic fits in that, so every macro output is
captured in a register at its pins (section 1.3).

8.8 Die size
------------

The outline is sized from the measured cell area, because the units came out
about four times larger than the plan's estimates (1.3 mm2 of cells at about
35,000 cells). The cell area at global placement with scan, on the RTL of
commit ``0ab336a`` after the timing rework of the receive pins, queues and
gate engine, is 2.941 mm2, and the macros take 1.731 mm2. The core is sized
as follows.

===============  ===========================================================
Quantity         Value
===============  ===========================================================
core area        2.941 / 0.51 + 1.731 = 7.498 mm2
core outline     3,873.60 x 1,935.36 um (8,070 sites of 0.48 um, 512 rows of
                 3.78 um), 7.497 mm2
die outline      3,893.76 x 1,958.04 um (10.08 and 11.34 um margins)
utilization      51.0% of the core less the macros at global placement
                 (commit ``70b993b``)
north band       449.82 um (119 rows), 0.29 mm2 a port slice
===============  ===========================================================

Revision B, with about 8% more logic, fills the same outline to about 55%.
The outline is fixed at the RTL freeze of revision A.

9 Verification
==============

The reference model (``model/bridge_model_pkg.sv``) works at frame level. For
every received frame it computes the stream lookup, the filter decision, the
destination queues and the counters, and it runs the gate control lists, the
shapers and the fit test on ``ptp_time``. The self-checking testbench
(``tb/tsn_bridge_tb.sv``) drives the ports of ``tsn_bridge``, compares every
egress frame and register read with the model, and fails in any cycle in
which a MAC at line rate is ready and ``tx<p>_tvalid`` is low inside a frame
(section 8.1.2). Its run is chosen with ``+test=NAME``, and the runs are
listed below.

============  ==================================================================
Run           Coverage
============  ==================================================================
workload      64-byte frames on all six ports at line rate in the steady state.
              Prints ``FIGURE frame_cycles`` and gives the activity for power
latency       gate openings with no contention, and openings before, at and
              after 2^40 ns checked against the event rule of the interface
              description, section 8. Prints
              ``FIGURE gate_latency_cycles`` and checks the 9 cycles from
              ``ptp_time``
multicast     six ports in lockstep sending multicast to the same banks.
              Copies of one frame ending in the same and consecutive cycles,
              chains freed exactly once. 1518-byte broadcast from all ports
              with express, and one line-rate port against five slow MACs
mixed         starts with 1518-byte and 1000-byte frames placed two banks
              apart, then 1518-byte and 65-byte frames with multicast,
              ``rx<p>_tready`` high at line rate, ``tx<p>_tready`` randomly
              low, no gap inside a frame
filter        stream table hits and misses, maximum SDU, stream gate,
              forwarding lookup order and the limit of 8 outstanding requests,
              runt, oversize and error drops and their counters
exhaust       free cells held at 0 to 2 while frames are released and dropped,
              descriptor exhaustion and reservation, all 512 cells free at the
              end
gates         gate control lists, frames that just fit and just fail a closing
              gate, configuration changes, entries shorter than 512 ns, list
              access and its ERROR cases
shaping       credit-based shapers against the model, two shapers on one queue
hold          set-and-hold windows during 1518-byte preemptable frames with
              ``tx<p>_tready`` low, express frames inside their window, one
              read per port for both contexts, twenty list entries of 200 to
              300 ns with hold and release in turn
queues        enqueue in the same and the next cycle as the dequeue of a
              one-frame queue, at every queue position. The SRAM model returns
              unknown data on a same-word read and write. Then three rounds in
              which port 5 holds two queue 3 frames and a queue 1 frame behind
              its gate while eight frames fill a new empty queue of ports 0 to
              4 in nearly every cycle around its dequeue, and the second queue
              3 frame must leave before the queue 1 frame
host          register map, reset values, wait states, ERROR cases,
              back-to-back reads after IDLE, interrupt
resets        each reset alone in mid-traffic and both together at the minimum
              length, from a random start state and in each cycle of a crossing
              transfer, with an access in the first cycle after each release.
              ``irq`` high before a fabric reset and back after it
============  ==================================================================

Five directed runs of the same testbench stand in the sign-off
configuration as a second bench (``[[extra_bench]]``), because the bench
already has its twelve runs. The coverage and mutant checks run them, and the
bench check does not. In the first two, port 0 and port 1 send every frame as
broadcast, so that ports 2 to 5 read the same words from the same banks in
step, and ports 2 to 5 also receive 256-byte frames at line rate for ports 0
and 1. Queue 7 is express on every port. The last three run gate control
lists of entries shorter than the engine's reads, and a frame must start
within a few cycles of the list once it could leave. The runs are listed
below.

==================  ============================================================
Run                 Coverage
==================  ============================================================
express_start       48 express frames that just fit their window wait behind the
                    opening of queue 7 while a preemptable frame is on the line,
                    with leads of 10 to 57 cycles and the express start bank
                    through all eight banks
preemptable_resume  twelve 1518-byte preemptable frames back to back, broken
                    into by 200 express frames of 64 to 72 bytes that arrive 37
                    to 67 cycles apart
gcl_under_34ns      a change from a list of 50 entries of 29 ns commits at its
                    change time, and frames of a queue open in 16 to 64 random
                    entries of 20 to 33 ns leave
gcl_34_to_48ns      frames through lists of 34 to 48 ns entries with every gate
                    open, and 694-byte frames through 64 entries of 44 ns with
                    their queue closed in the last
gcl_100_to_199ns    1,400-byte frames of a queue closed only in the last of 64
                    entries of 120, 164 and 172 ns
==================  ============================================================

In ``express_start`` the first beat of every express frame must leave within
20 cycles of the ``now`` register that opens its gate, which is 19 cycles
after the gate state register changes. These are the 8 cycles of the
transmit offset from the ``now`` register to the pins and its 10 and 2 cycles
for the waits of the first two reads and for the other class (section 8.5).
The 13 cycles for an earlier frame of the same class apply only while such a
frame is still leaving, which never holds in this run. Each frame must also
end before its gate closes.

On commit ``d3f7000`` the mutant check, which first runs every run of both
benches with no mutant on (``signoff run signoff/tsn_bridge.toml --only
mutants``), gives the results below.

==================  =========  ===================================================
Run                 Result     Observed
==================  =========  ===================================================
express_start       fails      95 of 192 express first beats with a preemptable
                               frame on the line leave later than 19 cycles after
                               the gate edge, the latest 28 cycles after it. No
                               frame ends after its gate closes
preemptable_resume  passes     789 resumes on ports 2 to 5, no gap and no underrun
==================  =========  ===================================================

The slot rules of commit ``2199697`` (section 8.1.2) are the fix. On its RTL
``express_start`` passes with the latest first beat 12 cycles after the gate
edge (seeds 1 to 3), and ``preemptable_resume`` passes with 792 resumes.

The underrun check allows one beat of slack against a MAC at 2.5 Gb/s from
the first beat of a frame. The schedule of a preemptable frame pauses while
hold is in effect. At line rate it also loses one beat for each express beat
taken while the frame is open, which keeps the MAC's credit across every
interleaving.

Every output that a reset defines must hold from the first cycle after the
release, as listed below. The RTL runs of the bench check start with every
register at zero, the mutant runs with every register at one, and the gate
level runs from three random states and from all ones.

==================================================  ================================================
Output                                              Rule
==================================================  ================================================
``rx<p>_tready``, ``tx<p>_tvalid``,                 low in core reset and for 514 cycles after the
``tx<p>_hold``, ``fwd_req_valid``,                  release, since no frame can arrive and no list
``fwd_rsp_ready``                                   can hold before initialisation ends
``irq`` in a fabric reset                           low in the reset and at the first two
                                                    ``fabric_clk`` edges after the release, and high
                                                    again by the fourth edge while an enabled bit of
                                                    ``IRQ_STATUS`` is set (three edges of the
                                                    interrupt path and one of a release just before
                                                    an edge)
``irq`` in a core reset                             low from the third ``fabric_clk`` edge after
                                                    ``core_rst_n`` falls to the end of
                                                    initialisation, since the reset clears
                                                    ``IRQ_ENABLE``
==================================================  ================================================

Two mutants of the sign-off draw take the reset off a flop that a reset
always clears again before anything reads it. ``data_out`` of
``u_interrupt_sync`` in ``ahb_slave`` loads ``stage1`` at every
``fabric_clk`` edge, and ``stage1`` is held at 0 throughout the reset, so it
is 0 from the first edge in the reset on. ``cell_valid`` of
``egress_context`` is read only while ``reading`` is high or in the cycle of
a start, which sets it. No run can catch either, and
``tb/formal/reset_mutants.py`` proves with Yosys that neither changes an
output. Each mutated module is built from the RTL by a text edit and put in
a miter against the original. The reset is taken as synchronous
(``async2sync``), so each reset spans at least one clock edge, which the
minimum reset length of section 4 ensures. The induction compares every
output and every register of both copies except the mutated flop, whose
value in ``egress_context`` is compared only while ``reading`` is high. The
four FIFO words of a context are cut into inputs that both copies share,
because their flops are clocked through clock gates, and their enables are
among the compared registers. Base cases start from all registers at zero.
A bounded run then compares the outputs alone for 8 cycles, and a control of
each module, a lost reset that can be seen, must show a difference. The
results of ``python3 tb/formal/reset_mutants.py`` on commit ``1ca3bcf`` are
given in the following table.

======================  ===========================================  ==========================
Case                    Mutant                                       Result
======================  ===========================================  ==========================
interrupt_sync          ``u_interrupt_sync.data_out`` never reset    proved, induction length 2
interrupt_sync_bounded  the same, outputs alone                      equal over 8 cycles
interrupt_sync_stage1   ``u_interrupt_sync.stage1`` never reset      differs within 8 cycles
                        (control)
cell_valid              ``cell_valid`` never reset                   proved, induction length 1
cell_valid_bounded      the same, outputs alone                      equal over 8 cycles
reading                 ``reading`` never reset (control)            differs within 8 cycles
======================  ===========================================  ==========================

The testbench measures the two figures below. They are checked against the
goals in ``signoff/tsn_bridge.limits.toml``. The workload offers a 64-byte
frame on every port every 32 cycles, which is the rate the requirements set,
slightly above the 32.3 cycles that 2.5 Gb/s gives with preamble and gap.

===========================  ==========================================  =====
Figure                       Meaning                                     Limit
===========================  ==========================================  =====
``frame_cycles``             mean egress interval of the worst port in   32.0
                             the steady state, 64-byte frames (cycles)
``gate_latency_cycles``      gate state change to first egress beat,     7
                             no contention (cycles)
===========================  ==========================================  =====

The sign-off bench check of commit ``5255120`` gives ``frame_cycles`` 28.47
and ``gate_latency_cycles`` 7.

Revision B adds the following cases to the test plan. Each is a run of the
revision B testbench, which is written with its patch.

==================  ==========================================================
Case                Check
==================  ==========================================================
equal streams       with the cut-through bit clear, every egress stream equals
                    revision A's cycle for cycle on the workload
waiting frame       a cut-through frame whose queue is not empty is enqueued
                    with its stored length, or dropped on error, and is never
                    offered from the ingress
late error          an ingress error after the frame has started ends it with
                    ``tx<p>_tuser[1]`` and counts it
maximum SDU         a frame that reaches the queue's maximum SDU is ended there
                    with ``tx<p>_tuser[1]``, counted, and never sent past its
                    gate's close
stored words        the egress never reads a word before the ingress has
                    stored it, at line rate and with ``rx<p>_tvalid`` gaps
==================  ==========================================================

9.1 Revision B against revision A
---------------------------------

Revision B with ``CTRL.cut_through`` clear is compared with revision A in a
side-by-side simulation and by a proof by induction. The rules are in
``eco/equiv.mk``. Each check has a failing case, in which bit 0 of the
preemptable data is inverted on its way to the transmit register of
revision B. The targets are listed below.

====================  =======================================================
Target                Check
====================  =======================================================
``equiv-sim``         every run of the revision A testbench on both revisions
``test-equiv-sim``    the workload run must fail on ``tx<p>_tdata``
``equiv-proof``       register correspondence proof of the whole design
``test-equiv-proof``  the proof must leave ``tx0_tdata`` undecided
``equiv-units``       proof of each replaced module against its original
``test-equiv-units``  ``transmit_mux`` must leave ``tx_tdata`` undecided
====================  =======================================================

In the simulation, one Verilator model holds both revisions, each copy with
its own module prefix, under a module that takes the name of the
testbench's design. The revision A testbench therefore drives both with the
same inputs and checks revision A's outputs. Every output of revision B is
compared with revision A's at each rising edge of ``core_clk`` and
``fabric_clk``, in reset too. The runs of commit ``e44650d``
(``make -f Makefile -f eco/equiv.mk equiv-sim``) give the results below.

=============  ===============  ==============================================
Run            core_clk cycles  Result
=============  ===============  ==============================================
workload       8,185            equal
latency        8,003            equal
multicast      54,613           equal
mixed          183,169          equal
filter         12,383           equal
exhaust        27,977           equal
gates          49,171           equal
shaping        11,501           equal
hold           33,232           equal
queues         11,935           equal
host           12,473           ``hrdata`` differs at 429 edges
resets         96,561           ``hrdata`` differs at 1,467 edges
=============  ===============  ==============================================

Every egress stream (``tx<p>_tvalid``, ``tx<p>_tdata``, ``tx<p>_tkeep``,
``tx<p>_tlast``, ``tx<p>_tuser``, ``tx<p>_hold``) and every other output
except ``hrdata`` is equal in all 509,203 compared ``core_clk`` cycles.
``hrdata`` differs only where revision B changes the register map: ``ID``
reads 0x54534E02, and ``CTRL`` reads 1 in the host run after the testbench
writes ones there, since revision A treats it as a reserved word. That write
turns cut-through on in revision B from ``fabric_clk`` cycle 2,014 of the
host run, so the rest of that run is no longer a comparison with the bit
clear, although no egress output differs there either.

For the proof, both revisions are elaborated and flattened in Yosys. Each
clock gate becomes an enable of its flops on the ungated clock, the
asynchronous resets become synchronous logic, and the fifteen macros are
cut. Their outputs become inputs shared by both revisions, and their inputs
become outputs that must be equal, so the memories hold the same words in
both. ``CTRL.cut_through`` of revision B is held at 0. Signals of the same
hierarchical name are matched, and each matched signal is proved from the
matched signals of the time frame before (``equiv_simple -seq 2``). This is
temporal induction with register correspondence as the inductive invariant
(Sequential Equivalence Checking of Hard Instances with Targeted Inductive
Invariants and Efficient Filtering Strategies, section II.A and II.B). A step
spans one edge of either clock, so the result holds for any order of the
``core_clk`` and ``fabric_clk`` edges. Every matched signal is assumed while
the others are proved, so an output counts as proved only if no undecided
signal reaches it through any number of cycles.

The proof starts from any state in which the matched registers and the
memory contents agree. Reset gives this for every register with a reset,
and the registers without one are taken to power up alike in both
revisions. That reset brings both revisions to such a state is not proved
formally. Every simulation run covers it from power-up.

The whole-design proofs give the results below, the last row with revision
B's proved constants tied. A matched bit is one bit
of a signal of the same name in both revisions. The design has 52 output
ports, and the cut macros add 272 inputs that must also match.

=====================  =======  ========  =========  ============================
Pair                   Matched  Proved    Undecided  Ports free of undecided bits
=====================  =======  ========  =========  ============================
A against A            98,647   98,647    0          52 of 52, and 272 of 272
                                                     macro inputs
B against A            97,010   95,041    1,969      1 of 52 (``scan_out``), and
                                                     193 of 272 macro inputs
B against A, tied      97,202   96,325    877        1 of 52 (``scan_out``), and
                                                     193 of 272 macro inputs
=====================  =======  ========  =========  ============================

Revision A against itself (commit ``2f14d43``,
``make -f Makefile -f eco/equiv.mk equiv-proof EQUIV_REVB_RTL=rtl
EQUIV_REVB_NAME=tsn_bridge EQUIV_TIE= EQUIV_REVB_TOP=``) is proved
completely in 469 s, and again at commit ``02f4ace`` (98,857 bits, 263 s).
For revision B against revision A without constants (commit ``2f14d43``),
1,969 bits stay undecided, because the registers that only revision B has
are free in every step.

Before the pair is proved, the registers of revision B that keep their
reset value are therefore proved on revision B alone, in the same formal
view and with ``CTRL.cut_through`` held at 0 (commit ``1e0e808``,
``make equiv-constants``). A candidate is an asynchronously reset flop bit
whose name revision A does not have, at its reset value. A flop without
reset that only ever loads one constant is paired with each reset flop of
the same shape beside it, and holds the constant unless that flop has left
its reset value (``u_filter.entry_cut`` against ``entry_valid``,
``entry_resolved`` and ``entry_noticed``). All candidates are filtered
together to a joint inductive invariant (Sequential Equivalence Checking
of Hard Instances with Targeted Inductive Invariants and Efficient
Filtering Strategies, sections II.B and IV.B). The base case is one clock
edge with both reset pins low from any state. The step assumes every kept
candidate and checks each one edge later, with inputs, macro outputs,
undefined constants and all other flops free, and a counterexample drops
every candidate that moves in it. A proved bit keeps its value at an edge
of either clock, so the result holds for any order of the two clocks'
edges. Of 2,046 candidate bits, 552 are proved, and 24 of 36 guarded ones,
in one base round and 25 step rounds (1,454 s). They cover the whole
cut-through path with the bit clear. The proved bits are tied to their
values in revision B's view for the pair proof (commit ``02f4ace``,
``make equiv-proof``, 310 s).

With the constants tied, 877 bits stay undecided. Each needs a
correspondence that holds only while a valid bit is set, which register
correspondence cannot express:

* the release fields while no release is requested
  (``release_first_cell``, ``release_last_cell``, ``release_cells`` and
  ``copy_slot_load``), where revision B selects the cut-through frame's
  fields and revision A the preemptable record, and the release pipeline
  loads them into an empty slot
* the register read data, which differs by design (``ID``, ``CTRL``,
  ``QUEUE_MAX_SDU``, ``TX_ERRORS``)
* the counter bank, which scans 36 counters in revision B against 30, so
  upper-part updates come in other cycles
* ``u_filter.event_kind``, where revision B writes PASS and revision A
  FILTER in cycles with no event

The release fields reach the buffer state and through it every egress
pin, so the whole-design proof still decides no egress stream. The proof
of revision B is therefore undecided, which is not a pass. That
``CTRL.cut_through`` stays 0 is assumed, and the base case assumes that
both clocks run while the resets are held.

Each module that the patch replaces is also proved against its revision A
original, flattened with its own submodules (commit ``769903a``,
``make -f Makefile -f eco/equiv.mk equiv-units``). Inputs that only
revision B has are held at 0, its own outputs are dropped, and each matched
bit is proved by ``equiv_simple -seq 2`` and then ``equiv_induct -seq 2``.
The fit flags of an empty queue (``fits``) are left unmatched, because they
differ by design where the queue's eligibility masks them. The units give
the results below.

======================  =======  =========  ======  =======  =================
Unit                    Matched  Undecided  Inputs  Outputs  Result
                                            held    dropped
======================  =======  =========  ======  =======  =================
``buffer_manager``      23,097   0          1       0        proved
``egress_scheduler``    3,457    0          2       1        proved
``queue_manager``       3,512    0          0       1        proved
``release_pipeline``    727      0          1       0        proved
``transmit_mux``        48       0          1       1        proved
``transmit_select``     60       0          2       1        proved
``egress_context``      887      30         9       2        undecided
``port_egress``         2,800    123        20      5        undecided
``port_ingress``        569      1          6       18       undecided
``port_registers``      2,060    11         0       1        differs by design
``register_file``       20,780   288        1       2        differs by design
``stream_filter``       2,098    1          3       5        undecided
======================  =======  =========  ======  =======  =================

A proved unit equals its original only while its held inputs are 0, and
that they are 0 in revision B with the bit clear is not proved. The
``QUEUE_MAX_SDU`` inputs reset to 1522, not 0. In the two proved units that
take them, they reach only the fit of an empty queue, which its eligibility
masks, but the proof covers the value 0 alone. The undecided bits of
``port_registers`` and ``register_file`` are all in their read data paths,
which carry the new registers, the ``TX_ERRORS`` counters and ``ID``. In
``egress_context`` and ``port_egress`` the undecided bits follow the
cut-through state, in ``port_ingress`` the frame end that waits for the
claim window, and in ``stream_filter`` one bit of the event kind. The other
21 files of revision B are byte for byte those of revision A.

The evidence that the egress streams match with the bit clear is therefore
the simulation. The proof decides the six units above, and leaves the
changed egress path, the ingress frame end and the filter's event kind
undecided.
