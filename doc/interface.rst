.. ============================================================================
.. interface.rst : ports, registers and port behaviour of the bridge core
.. ============================================================================

===========================================
Matariki-TSN bridge core: interface
===========================================


1 Ports
=======

The top module ``tsn_bridge`` has the ports listed in this section, and the
revision B top ``tsn_bridge_revb`` has exactly the same ports. ``<p>`` is
the MAC port number 0 to 5, and the ports are placed from west to east in that
order. Direction is seen from the block. The edge column gives the side of the
outline on which the pin is placed.

1.1 Clocks and resets
---------------------

The clock and reset pins are listed below. They are placed on the west edge at
the south-west corner.

=================  ===  =====  ==============  =====================================
Port               Dir  Width  Clock           Description
=================  ===  =====  ==============  =====================================
``core_clk``       in   1      (clock)         core clock, 120 MHz
``core_rst_n``     in   1      async           core reset, active low
``fabric_clk``     in   1      (clock)         AHB clock, 60 MHz, asynchronous to
                                               ``core_clk``
``fabric_rst_n``   in   1      async           AHB slave reset, active low
=================  ===  =====  ==============  =====================================

1.2 MAC receive
---------------

Each MAC port has one AXI4-Stream receive interface on the north edge, listed
below.

===================  ===  =====  ============  ==========================================
Port                 Dir  Width  Clock         Description
===================  ===  =====  ============  ==========================================
``rx<p>_tdata``      in   32     ``core_clk``  frame bytes, byte 0 in bits [7:0]
``rx<p>_tkeep``      in   4      ``core_clk``  byte enables, all ones except on the last
                                               beat
``rx<p>_tlast``      in   1      ``core_clk``  last beat of the frame
``rx<p>_tuser``      in   1      ``core_clk``  frame error, sampled on the last beat
``rx<p>_tvalid``     in   1      ``core_clk``  beat valid
``rx<p>_tready``     out  1      ``core_clk``  beat accepted when high with
                                               ``rx<p>_tvalid``
===================  ===  =====  ============  ==========================================

1.3 MAC transmit
----------------

Each MAC port has one AXI4-Stream transmit interface and a hold output on the
north edge, listed below.

===================  ===  =====  ============  ==========================================
Port                 Dir  Width  Clock         Description
===================  ===  =====  ============  ==========================================
``tx<p>_tdata``      out  32     ``core_clk``  frame bytes, byte 0 in bits [7:0]
``tx<p>_tkeep``      out  4      ``core_clk``  byte enables, all ones except on the last
                                               beat
``tx<p>_tlast``      out  1      ``core_clk``  last beat of a frame of either class
``tx<p>_tuser``      out  2      ``core_clk``  bit 0 express beat, bit 1 frame error
                                               (0 in revision A, section 3.4)
``tx<p>_tvalid``     out  1      ``core_clk``  beat valid
``tx<p>_tready``     in   1      ``core_clk``  beat accepted when high with
                                               ``tx<p>_tvalid``
``tx<p>_hold``       out  1      ``core_clk``  hold request to the MAC merge sublayer
===================  ===  =====  ============  ==========================================

1.4 Forwarding lookup
---------------------

The forwarding lookup interface is placed on the east edge. Its ports are
listed below.

=========================  ===  =====  ============  ======================================
Port                       Dir  Width  Clock         Description
=========================  ===  =====  ============  ======================================
``fwd_req_valid``          out  1      ``core_clk``  lookup request valid
``fwd_req_ready``          in   1      ``core_clk``  request taken when high with
                                                     ``fwd_req_valid``
``fwd_req_destination``    out  48     ``core_clk``  destination address, byte 0 of the
                                                     frame in bits [47:40]
``fwd_req_vid``            out  12     ``core_clk``  VLAN ID
``fwd_req_port``           out  3      ``core_clk``  receiving port, 0 to 5
``fwd_rsp_valid``          in   1      ``core_clk``  response valid
``fwd_rsp_ready``          out  1      ``core_clk``  response taken when high with
                                                     ``fwd_rsp_valid``
``fwd_rsp_mask``           in   6      ``core_clk``  destination ports, bit ``i`` for port
                                                     ``i``
=========================  ===  =====  ============  ======================================

1.5 gPTP time
-------------

The time input is placed on the east edge.

=============  ===  =====  ============  ===================================
Port           Dir  Width  Clock         Description
=============  ===  =====  ============  ===================================
``ptp_time``   in   64     ``core_clk``  gPTP time in nanoseconds
=============  ===  =====  ============  ===================================

1.6 AHB-Lite
------------

The AHB-Lite slave is placed on the west edge. Its ports are listed below.

==============  ===  =====  ==============  ====================================
Port            Dir  Width  Clock           Description
==============  ===  =====  ==============  ====================================
``hsel``        in   1      ``fabric_clk``  slave select
``haddr``       in   16     ``fabric_clk``  byte address
``htrans``      in   2      ``fabric_clk``  transfer type
``hwrite``      in   1      ``fabric_clk``  write when high
``hsize``       in   3      ``fabric_clk``  transfer size, only 2 (word) accepted
``hburst``      in   3      ``fabric_clk``  ignored
``hprot``       in   4      ``fabric_clk``  ignored
``hwdata``      in   32     ``fabric_clk``  write data, in the data phase
``hready``      in   1      ``fabric_clk``  previous transfer complete
``hreadyout``   out  1      ``fabric_clk``  transfer complete (low for a wait state)
``hrdata``      out  32     ``fabric_clk``  read data
``hresp``       out  1      ``fabric_clk``  0 OKAY, 1 ERROR
==============  ===  =====  ==============  ====================================

1.7 Interrupt
-------------

The interrupt output is placed on the west edge.

=========  ===  =====  ==============  ==========================================
Port       Dir  Width  Clock           Description
=========  ===  =====  ==============  ==========================================
``irq``    out  1      ``fabric_clk``  interrupt, high while any enabled bit of
                                       ``IRQ_STATUS`` is set
=========  ===  =====  ==============  ==========================================

1.8 Test
--------

The test pins are placed on the west edge. They are used in the scan shift
mode, in which both clocks run at 25 MHz.

================  ===  =====  ===========  ===============================================
Port              Dir  Width  Clock        Description
================  ===  =====  ===========  ===============================================
``test_mode``     in   1      static       test mode, connects every reset to its pin and
                                           enables every clock gate
``scan_en``       in   1      shift        scan shift enable
``scan_in``       in   8      shift        scan chain inputs, chain ``i`` on bit ``i``
``scan_out``      out  8      shift        scan chain outputs
================  ===  =====  ===========  ===============================================


2 Timing at the ports
=====================

Every output comes from a register placed at its pin, with at most a buffer
between. Every input reaches its first register through at most a short
decode. The budgets are input and output delays counted from the mean clock
arrival at the port registers, with a minimum delay of 0 ns for hold. They are
given in the following table.

==================  ============  ============  ==========  =============================
Interface           Input delay   Output delay  Clock       Left for the inside path
==================  ============  ============  ==========  =============================
MAC receive and     3.3 ns        3.3 ns        core_clk    4.8 ns
transmit
forwarding lookup   4.2 ns        4.2 ns        core_clk    3.9 ns
gPTP time           3.8 ns                      core_clk    4.3 ns
AHB-Lite            8.3 ns        8.3 ns        fabric_clk  7.9 ns
interrupt                         8.3 ns        fabric_clk  7.9 ns
scan                10 ns         10 ns         shift       29.8 ns
==================  ============  ============  ==========  =============================

The remaining time is the period less the budget and the setup uncertainty.
Each output drives an ``sg13g2_buf_2`` load of 20 fF in the sign-off
analysis.

Three inputs act within their cycle, because the handshakes need it.
``tx<p>_tready`` is the load enable of the transmit output register, and
``fwd_req_ready`` is the load enable of the request register. The AHB address
phase (``hsel``, ``htrans``, ``hready``, ``haddr``) is decoded straight into
the ``hreadyout`` and ``hresp`` registers, so that an IDLE transfer gets no
wait state and a valid transfer gets its first wait state in time.


3 Frames on the MAC ports
=========================

3.1 Format
----------

Both directions carry the whole Ethernet frame, FCS included, on 32-bit
AXI4-Stream. The bridge neither checks nor changes the FCS. Byte 0 of the
frame, the first octet on the wire, is in ``tdata[7:0]``, byte 1 in
``tdata[15:8]`` and so on. ``tkeep`` is all ones except on the last beat,
where it is contiguous from bit 0 (1, 3, 7 or 15). The frame length ``L`` is
the number of bytes, the sum of the ``tkeep`` bits over the frame.

3.2 Receive
-----------

A frame is valid when 64 <= ``L`` <= 1522 and ``rx<p>_tuser`` is 0 on its last
beat. A runt, an oversize frame or a frame with the error flag is dropped and
counted in ``DROP_ERROR``. An oversize frame is still accepted at line rate to
its end and then discarded.

The header is taken from the first 16 bytes. The destination address is bytes
0 to 5, with byte 0 as the most significant byte of the 48-bit value. A frame
is tagged when bytes 12 and 13 are 0x81 and 0x00. Then the priority (PCP) is
``byte14[7:5]`` and the VLAN ID is ``{byte14[3:0], byte15}``. An untagged frame
takes ``PORT_CTRL.default_vid`` and ``PORT_CTRL.default_priority`` of the
receiving port. The tag is never removed or changed.

``rx<p>_tready`` is low while the core is in reset. After a core reset it
first rises on all six ports together, 529 ``core_clk`` cycles after
``core_rst_n`` is released (530 when the release falls just before an edge),
once initialisation is done and every port holds its first cell. From then
on it falls only when a word finds its staging register still full, a
header, frame-end or link handover stalls, or a word needs a new cell while
the port holds none. Such a word waits for a cell for at most 31 cycles after
the port's previous cell take, and the frame is dropped if none has come by
then. With the forwarding lookup answering within 16 cycles, every transmit
MAC taking beats no faster than line rate and free cells in the buffer, none
of these happens at line rate for frames of 64 bytes or more, also for
frames that start in the cycle in which ``rx<p>_tready`` first rises. Runts
back to back on several ports can make it fall, because each takes a cell
and, from 16 bytes on, a header lookup of about 5 cycles, while the free list
supplies one cell in two cycles.

3.3 Transmit
------------

The egress stream carries the frame bytes unchanged, in the same byte and beat
layout as on receive. ``tx<p>_tuser[0]`` is 1 on every beat of an express frame
and 0 on every beat of a preemptable frame. Beats of an express frame may be
interleaved with those of a preemptable frame, and ``tx<p>_tlast`` marks the
last beat of each frame in its own class. ``tx<p>_tuser[1]`` is 0 in revision A,
and in revision B it is 0 except on the last beat of a frame that is cut off
(section 3.4).

While ``tx<p>_hold`` is high no preemptable beat is offered. The hold request
of the gate control list changes at the edge that loads the gate state
register (section 8.1), and ``tx<p>_hold`` follows it one edge later. It
rises at the first edge after the request rises that leaves no preemptable
beat offered, which is the next edge when no preemptable beat is offered, and
it falls at the edge after the request falls. ``TX_FRAMES`` counts a frame
when its last beat is accepted.

3.4 Cut-through (revision B)
----------------------------

In revision B a frame can leave before it has been received to its end. Such
a cut-through frame is selected like the head of its queue, and it can be
chosen only when all of the following hold:

* ``CTRL.cut_through`` was 1 when the filter took its header,
* it has exactly one destination port,
* its queue at that port is express and holds no frame,
* at least 12 of its words (96 bytes) are stored and its end has not been
  received,
* the egress port has no other cut-through frame whose cells are not yet
  freed.

Any other frame, and a frame whose end is received before it is chosen, is
stored and forwarded as in revision A. A cut-through frame is cut off when
one of the following occurs:

* the receiving MAC ends it with ``rx<p>_tuser`` set, or it is a runt or
  longer than 1522 bytes,
* it is longer than the maximum SDU of its egress queue (``QUEUE_MAX_SDU``),
* it is longer than the maximum SDU of its stream, for a stream table hit,
* its next word is not at hand when the MAC takes a beat,
* the receiving port runs out of cells.

A frame that is cut off ends with ``tx<p>_tlast`` and ``tx<p>_tuser[1]`` both
set on one beat, and ``tx<p>_tuser[1]`` is 0 on every other beat. Every beat
before the last carries the received bytes in order, so a cut-off frame is a
prefix of the received frame followed by one last beat, whose data and
``tx<p>_tkeep`` (contiguous from bit 0) are not defined. Before that beat it
carries whole words of 8 bytes. It is no longer than ``8 x ceil(M / 8) + 4``
bytes, the cut-off beat included, where ``M`` is the smaller maximum SDU, or
64 if that is less. It is
counted in ``TX_ERRORS`` of the egress port and in ``TX_FRAMES``. The
receiving port counts every frame as revision A would at its end
(``RX_FRAMES``, and ``DROP_ERROR``, ``DROP_FILTER`` or ``DROP_CONGESTION``
for a frame that revision A would drop).

A cut-through frame leaves whole only while the transmit MAC takes beats at
line rate (a beat every 12.8 ns) and the receiving MAC delivers them at line
rate. A transmit MAC that takes beats faster than that drains the frame
faster than it arrives, and the frame is cut off when its next word is
missing.

``CTRL.cut_through`` is sampled for each frame when its header reaches the
filter. A frame whose header was taken with the bit set can still be cut
through after the bit is cleared, and a change of the bit never cuts off a
frame. With the bit 0 from reset, every egress stream of revision B equals
that of revision A cycle for cycle.

The fit test of a cut-through frame uses ``8 x ceil(QUEUE_MAX_SDU / 8) + 4``
bytes in place of the frame length, so a frame that is sent in full or cut
off ends before its gate closes. The cells of a cut-through frame are freed,
and counted in ``STATUS.free_cells``, once both its transmission and its
reception have ended.


4 Stream identification and forwarding lookup
=============================================

4.1 Stream table
----------------

Each valid frame is looked up in the stream table by a hash of its
destination ``d`` and VLAN ID ``vid``. The 8-bit index is::

    d[7:0] ^ d[15:8] ^ d[23:16] ^ d[31:24] ^ d[39:32] ^ d[47:40]
           ^ vid[7:0] ^ {4'b0, vid[11:8]}

The table is direct mapped. ``STREAM_KEY[index]`` and ``STREAM_PARAM[index]``
are read, and the lookup hits when the key is valid and its destination and
VLAN ID are equal to the frame's. On a hit the destination mask is the port
mask of ``STREAM_PARAM`` with the receiving port's bit cleared, and the queue
is the priority field. The frame is dropped and counted in ``DROP_FILTER``
when the stream gate bit is 0 or ``L`` is above the maximum SDU.

4.2 Forwarding lookup
---------------------

A frame that misses the stream table is sent as one request on ``fwd_req_*``
with its destination, VLAN ID and receiving port. The destination mask is the
response mask with the receiving port's bit cleared, and the queue is the PCP
of a tagged frame or the default priority of the port. The protocol follows
these rules:

* ``fwd_req_valid`` and its fields come from registers and stay until the
  request is taken with ``fwd_req_ready``.
* Responses come back in request order, one ``fwd_rsp_mask`` for each request.
* At most 8 requests are outstanding (sent and not yet answered).
  ``fwd_rsp_ready`` is high whenever at least one request is outstanding and
  the bridge can take the answer.
* A lookup starts as soon as the 16 header bytes have arrived, before the frame
  ends. If the frame ends first, its enqueue waits for the answer.

A frame whose destination mask is zero is dropped and counted in
``DROP_FILTER``. Frames from one port are enqueued in the order they were
received. A frame that finds no free cell or no descriptors for all its
destinations is dropped and counted in ``DROP_CONGESTION``. A frame dropped
for more than one reason is counted in one drop counter only:
``DROP_ERROR`` if it is a runt, oversize or has the error flag, otherwise
``DROP_CONGESTION`` if it ran out of cells or descriptors, otherwise
``DROP_FILTER``.


5 AHB-Lite slave
================

5.1 Transfers
-------------

The slave supports 32-bit transfers (``hsize`` = 2) at word-aligned
addresses. A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are
high in the address phase (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY. ``hburst`` and ``hprot`` are ignored, so every beat of a burst
is a single access. Addresses that are not in the register map read 0, ignore
writes and end with OKAY. Bits not listed in a register read 0 and ignore
writes.

Every valid transfer waits for the core. Its data phase starts with
``hreadyout`` low. The slave raises a request to the core once ``hwdata`` is
available, and the core performs the access and answers through the
four-phase handshake of section 5.2. The number of wait states therefore
varies. A register access takes about six or seven ``fabric_clk`` cycles
(derived from the synchronizer depths and the five ``core_clk`` cycles of the
core's access, not measured). Stream table and gate control list accesses
can take a few cycles more. After a core reset a stream table access waits
until initialisation has cleared the valid bits of ``STREAM_KEY``, about 260
core cycles after ``core_rst_n`` is released and about 250 cycles before
``STATUS.init_done`` reads 1.

The following cases end with a two-cycle ERROR response:

* a transfer with ``hsize`` other than 2, or with ``haddr[1:0]`` not zero,
* a write to the operational list window ``GCL_OPER``,
* a write to a port's admin list window ``GCL_ADMIN`` while a configuration
  change of that port is pending,
* any transfer while the slave sees the core in reset, and a transfer that is
  waiting for the core when the core reset is asserted.

5.2 Crossing to the core
------------------------

The slave and the core exchange each access through a four-phase handshake
with two-flop synchronizers. The slave raises the request with the write flag,
address and write data held stable. The core performs the access and raises
the acknowledge with the read data and the error flag held stable. The slave
completes the data phase and drops the request, and the core drops the
acknowledge when it sees the request low. The slave starts the next request
only once it sees the acknowledge low.

The raw ``core_rst_n`` is synchronized into ``fabric_clk``. While it shows the
core in reset, a new transfer ends with ERROR at once without a request, and a
transfer waiting for the acknowledge ends with ERROR and drops its request.
The first access after the slave sees the core reset released works normally.

``fabric_rst_n`` resets the slave alone. While it is asserted the slave holds
``hreadyout`` high and ``hresp`` at OKAY and starts nothing, and the master
must keep ``htrans`` IDLE, as AHB-Lite requires of every master in reset. The
slave leaves reset with the pin, without a synchronizer, so it takes an
address phase at the first rising edge of ``fabric_clk`` after the release.
That first access is performed with the wait states of section 5.1, like any
later one.

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE`` in the core, synchronized into
``fabric_clk`` and registered at the pin. It follows a change of either
register after two to three ``fabric_clk`` cycles. ``irq`` is low while
``fabric_rst_n`` is asserted and at the first two ``fabric_clk`` edges after the
release, and follows the registers again from the third edge, or from the
fourth when the release falls just before an edge.


6 Register map
==============

Registers are 32 bits wide at byte addresses ``haddr[15:0]``. The access types
are RO (read only, writes ignored), RW (read and write) and W1C (write 1 to
clear). Counters are 32 bits, wrap, reset to 0 and are read atomically.

6.1 Global registers
--------------------

The global registers are listed below.

==========  ===============  ======  ============  =====================================
Address     Name             Access  Reset         Contents
==========  ===============  ======  ============  =====================================
0x0000      ``ID``           RO      0x54534E01    block identifier, revision A
                                     0x54534E02    in revision B
0x0004      ``CTRL``         RW      0x00000000    block control (revision B), reads 0
                                                   in revision A
0x0008      ``STATUS``       RO      0x02000000    init done and free cells
0x000C      ``STATUS_DESC``  RO      0x000001D0    free descriptors
0x0010      ``IRQ_STATUS``   W1C     0x00000000    interrupt events
0x0014      ``IRQ_ENABLE``   RW      0x00000000    interrupt enables
==========  ===============  ======  ============  =====================================

The fields of the global registers are given below.

===============  =======  ==================  ======  =====  ==================================
Register         Bits     Field               Access  Reset  Description
===============  =======  ==================  ======  =====  ==================================
``CTRL``         [0]      ``cut_through``     RW      0      revision B only: cut-through on
                                                             express queues
``STATUS``       [0]      ``init_done``       RO      0      initialisation after core reset
                                                             done
``STATUS``       [25:16]  ``free_cells``      RO      512    free cells, held ones included
``STATUS_DESC``  [9:0]    ``free_desc``       RO      464    free descriptors not reserved
``IRQ_STATUS``   [5:0]    ``change_done``     W1C     0      bit ``p``: change of port ``p``
                                                             committed
``IRQ_STATUS``   [13:8]   ``change_error``    W1C     0      bit ``p``: change request of port
                                                             ``p`` refused
``IRQ_STATUS``   [16]     ``congestion``      W1C     0      a frame was dropped for lack of
                                                             cells or descriptors (any port)
``IRQ_ENABLE``   [5:0]    ``change_done``     RW      0      enables for ``IRQ_STATUS``
``IRQ_ENABLE``   [13:8]   ``change_error``    RW      0
``IRQ_ENABLE``   [16]     ``congestion``      RW      0
===============  =======  ==================  ======  =====  ==================================

6.2 Port registers
------------------

Each MAC port has a block of registers at ``0x1000 + 0x100 x p``. The offsets
in the following table are from that base. Shaper ``s`` exists for ``s`` below
``CBS_PER_PORT``, and the addresses of other shapers are unmapped.

===================  ===================  ======  ============  ====================================
Offset               Name                 Access  Reset         Contents
===================  ===================  ======  ============  ====================================
0x00                 ``PORT_CTRL``        RW      0x00010000    class and defaults of the port
0x04                 ``GATE_CTRL``        RW      0x0000FF00    change request and gate status
0x08                 ``ADMIN_BASE_LO``    RW      0x00000000    admin base time [31:0], ns
0x0C                 ``ADMIN_BASE_HI``    RW      0x00000000    admin base time [63:32], ns
0x10                 ``ADMIN_CYCLE``      RW      0x00000000    admin cycle time, ns
0x14                 ``ADMIN_LENGTH``     RW      0x00000000    [6:0] admin list length, 1 to 64
0x18                 ``OPER_CYCLE``       RO      0x00000000    operational cycle time, ns
0x1C                 ``OPER_LENGTH``      RO      0x00000000    [6:0] operational list length
0x20                 ``MAC_LATENCY``      RW      0x00000000    [7:0] MAC latency, ns
0x40 + 0x20 x s      ``CBS_CTRL``         RW      0x00000000    [2:0] queue, [8] enable
0x44 + 0x20 x s      ``CBS_IDLE_SLOPE``   RW      0x00000000    [15:0] credit units per cycle
0x48 + 0x20 x s      ``CBS_SEND_SLOPE``   RW      0x00000000    [15:0] credit units per cycle
0x4C + 0x20 x s      ``CBS_HI_CREDIT``    RW      0x00000000    [23:0] signed upper limit
0x50 + 0x20 x s      ``CBS_LO_CREDIT``    RW      0x00000000    [23:0] signed lower limit
0x54 + 0x20 x s      ``CBS_CREDIT``       RO      0x00000000    credit, 24 bits signed, sign-extended
                                                                to 32
0xC0                 ``RX_FRAMES``        RO      0x00000000    every frame end received, dropped
                                                                or not
0xC4                 ``TX_FRAMES``        RO      0x00000000    frames transmitted
0xC8                 ``DROP_ERROR``       RO      0x00000000    runt, oversize and error frames
0xCC                 ``DROP_FILTER``      RO      0x00000000    stream gate closed, maximum SDU
                                                                exceeded, empty destination mask
0xD0                 ``DROP_CONGESTION``  RO      0x00000000    no free cell or no descriptors
0xD4                 ``TX_ERRORS``        RO      0x00000000    revision B only: frames ended with
                                                                ``tx<p>_tuser[1]``
0xE0 + 4 x q         ``QUEUE_MAX_SDU``    RW      0x000005F2    revision B only: [10:0] maximum
                                                                SDU of queue ``q``, bytes
===================  ===================  ======  ============  ====================================

The drop counters and ``RX_FRAMES`` count by receiving port, ``TX_FRAMES``
and ``TX_ERRORS`` by egress port. ``RX_FRAMES`` and the drop counters count a
frame when the filter decides it, which happens once its words are written
into the buffer, its stream table or forwarding answer is in and the earlier
frames of its port are decided. For frames of 64 bytes or more received at
line rate under the conditions of section 3.2, with the forwarding lookup
also taking each request at once, the counters hold a frame at most 34 core
cycles after its last beat is taken at the pins, plus the time that the
filter spends deciding other frames first. ``TX_ERRORS`` counts a cut-off
frame when its last beat is accepted, as ``TX_FRAMES`` does (section 3.3),
and either counter holds the frame 2 core cycles after that beat is taken.

In revision A the addresses of ``TX_ERRORS`` and ``QUEUE_MAX_SDU`` are
unmapped. ``QUEUE_MAX_SDU`` is used only by the fit test and the limit of
cut-through frames. A field value below 64 is stored as 64, and one above
1522 as 1522. The fields of ``PORT_CTRL`` and ``GATE_CTRL`` are given below.

=============  =======  ====================  ======  =====  ========================================
Register       Bits     Field                 Access  Reset  Description
=============  =======  ====================  ======  =====  ========================================
``PORT_CTRL``  [7:0]    ``express_mask``      RW      0x00   bit ``q`` set: queue ``q`` is express
``PORT_CTRL``  [10:8]   ``default_priority``  RW      0      queue of untagged frames
``PORT_CTRL``  [27:16]  ``default_vid``       RW      1      VLAN ID of untagged frames
``GATE_CTRL``  [0]      ``change``            RW      0      write 1 to request a configuration
                                                             change, reads 1 while it is pending
``GATE_CTRL``  [1]      ``oper_valid``        RO      0      an operational list is running
``GATE_CTRL``  [2]      ``hold``              RO      0      hold request of the gate control list
``GATE_CTRL``  [15:8]   ``gate_states``       RO      0xFF   gate state of the cycle before, bit ``q`` open
=============  =======  ====================  ======  =====  ========================================

6.3 Memory windows
------------------

The stream table and the gate control lists are reached through the windows
below. ``i`` is the entry index and ``p`` the port.

=============================  ========================  ======  ==========================================
Address                        Name                      Access  Contents
=============================  ========================  ======  ==========================================
0x2000 + 8 x i                 ``STREAM_KEY_LO[i]``      RW      key [31:0], held until the HI write
0x2004 + 8 x i                 ``STREAM_KEY_HI[i]``      RW      key [63:32], writes the whole entry
0x2800 + 4 x i                 ``STREAM_PARAM[i]``       RW      stream parameters
0x4000 + 0x200 x p + 4 x i     ``GCL_ADMIN[p][i]``       RW      admin list entry, ``i`` 0 to 63
0x4100 + 0x200 x p + 4 x i     ``GCL_OPER[p][i]``        RO      operational list entry, writes end
                                                                 with ERROR
=============================  ========================  ======  ==========================================

``i`` runs from 0 to 255 in the stream table. Reads of ``STREAM_KEY_LO`` and
``STREAM_KEY_HI`` return the entry stored in the macro, not the held low word.
One holding register serves every entry, so a key is written low word first
and then high word, with no other ``STREAM_KEY_LO`` write between. The memory
contents are not reset. Initialisation after a core reset clears only the
valid bit of every ``STREAM_KEY`` entry, and software writes every
``STREAM_PARAM`` entry and list entry that it uses.


7 Entry formats
===============

7.1 STREAM_KEY
--------------

A ``STREAM_KEY`` entry is 64 bits, with the fields below.

=========  ===============  ====================================================
Bits       Field            Description
=========  ===============  ====================================================
[47:0]     destination      destination address, frame byte 0 in bits [47:40]
[59:48]    vid              VLAN ID
[62:60]    reserved         write 0
[63]       valid            entry in use
=========  ===============  ====================================================

7.2 STREAM_PARAM
----------------

A ``STREAM_PARAM`` entry is 32 bits, with the fields below.

=========  ===============  ====================================================
Bits       Field            Description
=========  ===============  ====================================================
[10:0]     max_sdu          maximum frame length in bytes, compared with ``L``
[16:11]    port_mask        destination ports, bit ``i`` for port ``i``
[19:17]    priority         queue
[20]       gate_open        stream gate, 0 drops every frame of the stream
[31:21]    reserved         write 0
=========  ===============  ====================================================

7.3 Gate control list entry
---------------------------

A list entry is 32 bits, with the fields below.

=========  ===============  ====================================================
Bits       Field            Description
=========  ===============  ====================================================
[21:0]     interval         duration of the entry in ns, 1 to 4,194,303 (0 is
                            not allowed)
[29:22]    gate_states      bit ``q`` set: queue ``q`` open
[31:30]    operation        0 set gates, 1 set and hold, 2 set and release,
                            3 reserved (acts as set gates)
=========  ===============  ====================================================

Set-and-hold raises the hold request when the entry becomes current,
set-and-release drops it, and set-gates leaves it unchanged.


8 Gate control lists
====================

8.1 Cycle
---------

Each port has an operational list and an admin list of up to 64 entries. The
operational list with cycle time ``CT`` starts its cycles at ``T0``,
``T0 + CT``, ``T0 + 2CT`` and so on, where ``T0`` is its change time. Within a
cycle, entry ``i`` starts at the cycle start plus the intervals of entries 0 to
``i-1`` and lasts its own interval. An entry that would run past the end of
the cycle is cut there, and entries that would start at or after the end are
skipped. If the list ends before the cycle does, the gate states of its last
entry hold until the end of the cycle. The gate state of queue ``q`` is bit
``q`` of the current entry.

A gate event takes effect at the second rising edge of ``core_clk`` after
``ptp_time`` first shows a time at or past the event. The event falls due at
the first of these edges, which registers the time. One of the following rules
can move it to a later edge:

* Two gate events take effect at least two edges apart.
* They take effect at least three edges apart when a multiple of 2^32 ns lies
  after the first event and at or before the second.
* No event takes effect at the edge after one at which the registered bits
  [63:32] of ``ptp_time`` change (the blocked edge).

Each event takes the first edge that meets all three rules. Two events on
either side of a multiple of 2^32 ns that fall due three edges apart are
therefore not delayed, provided the first took effect on time. An event that
the spacing has already moved past the blocked edge takes no further delay,
even when it fell due at the edge at which bits [63:32] changed. An event that
the spacing moves onto the blocked edge takes effect one edge later again. An
event exactly at a multiple of 2^32 ns falls due at the edge at which bits
[63:32] change, so it takes effect at the third edge. With entries of at least
512 ns the spacing never applies, and every event takes effect at the second
or third edge.

A frame is started only if it fits before its gate closes (fit test of the
specification, section 3.2). The time to close of an open queue is the time
from the registered ``ptp_time`` to the start of the next entry in which the
gate of the queue is closed, whatever the lengths of the entries in between. A
change time counts as the start of an entry, so the first entry of the new
list closes a queue there if its gate is closed in it. The time to close
saturates at 8,191 ns. A close 5,500 ns or more ahead reads as 5,500 ns or
more, which every frame fits. Below 5,500 ns the time to close is exact when
every entry of the operational list lasts at least 200 ns, with the
exceptions below. While a change is pending it is exact when every entry of
the operational list and of the admin list lasts at least 256 ns, where an
entry that a change time cuts short counts with the part before the change
time. In every other case it can read less than the time to the close, and
never more. With entries shorter than 256 ns, where one queue closes in two
entries less than 6,000 ns apart with more than 22 entries between them, the
time to close of the other queues can read less for up to 30 core cycles
after the first of the two takes effect. With entries shorter than 200 ns,
the time to close of a queue can also read less for up to 48 core cycles
after an entry that closes it takes effect, and a close that the engine has
not yet read reads as the end of the entries read ahead, which lie at least
22 entries ahead. After a forward step it can read less for one core cycle
after the list is back in step.

A queue whose gate no entry of the operational list closes reads 8,191 ns,
whatever the lengths of the entries, so it never has a frame held back. This
holds while no change is pending, from the commit of the list. The engine
reads every entry of the admin list while the change is pending, about five
core cycles an entry, and commits the change when its look-ahead reaches the
change time, up to 5,628 ns before it. A change requested less than
5,628 ns plus five core cycles an entry of the admin list before its change
time keeps every queue counted as closing until the engine has read a whole
cycle of the new list. An entry that the cycle time
cuts off counts as an entry of the list here.

The engine reads one entry of the list in five core cycles (42 ns), and in
six while a change is pending or when the other users of the ``GCL`` macro
of the port pair keep it busy. With entries shorter than that, the gate
events fall behind ``ptp_time``. Once the next event is 512 ns or more in
the past, the engine finds the list again as after a forward step (below)
and lands ahead of ``ptp_time``, and it does so again each time it falls
behind. While the list is behind or being found again, the gate states and
``tx<p>_hold`` keep their values, and a queue that an entry of the list
closes reads a time to close of 0. A change is still committed.

``ptp_time`` may step forward or back, as a servo does when it sets the clock.
A forward step is recognised when ``ptp_time`` has passed the next gate event
by 512 ns or more, and the events that the step passes over are never run.
Within an entry longer than 8,192 ns, every 8,192 ns from its start counts as
an event for this test.
The engine takes the landing time, ``(L + 12) x 64`` ns after the new time,
where ``L`` is ``OPER_LENGTH``. It finds the cycle ``T0 + N x CT`` that holds
the landing time, reads the list from entry 0 of that cycle, and makes the
entry that holds the landing time current at the landing time. The gate
states become those of that entry. The hold request takes the value set by
the last set-and-hold or set-and-release entry from entry 0 of its cycle up
to it, and keeps its value if there is none. The gate states and
``tx<p>_hold`` follow the list at the running time from at most
``100 + 8 x L`` core cycles after the first edge at which ``ptp_time`` shows
the new time. The bound holds for any size of the step and any lengths of
the entries passed over, provided that the entries from the landing time on
last at least 50 ns. Until the list is back in step, the gate states and the
hold request keep their values, and the time to close reads 0 for every
queue that an entry of the list closes, so that no frame of such a queue is
started. A queue that no entry closes keeps 8,191 ns. A frame under way
completes. A step that leaves ``ptp_time`` less
than 512 ns past the next event is taken as the time running on, and the
events that fall due take effect in list order by the rules above.

A step to a time more than ``(L + 12) x 64`` ns before the change time of a
change that is already committed (section 8.2), where ``L`` is the length of
the new list, is handled apart, because the new list is not yet in force. The
entries of the old list held in the look-ahead that the step has passed then
take effect in list order, by the rules above, and the gate states and the
hold request pass through them. The list is back in step within the same
bound, and until then the time to close reads 0 for every queue. A step to a
later time lands in the new list as above.

After a step back, the current entry stays in force until ``ptp_time`` again
reaches the next event, and the list then continues in order, late by the size
of the step. No event is repeated, and the time to close never reads more than
the time to the next close.

After reset no list is operational. Every gate is open, hold is released, and
``GATE_CTRL.oper_valid`` reads 0.

8.2 Configuration change
------------------------

A list is made operational in these steps:

1. Write the admin list through ``GCL_ADMIN``.
2. Write ``ADMIN_BASE_LO``, ``ADMIN_BASE_HI``, ``ADMIN_CYCLE`` and
   ``ADMIN_LENGTH``.
3. Write 1 to ``GATE_CTRL.change``.

The change time is the admin base time. The request is refused when the base
time is earlier than ``now + 5,500 ns`` at the request, ``ADMIN_LENGTH`` is 0
or above 64, or ``ADMIN_CYCLE`` is 0. Here ``now`` is the value of
``ptp_time`` registered in the core cycle in which the core takes the write
of ``GATE_CTRL.change``, and the comparison is exact to the nanosecond. A
refused request changes nothing and sets ``IRQ_STATUS.change_error[p]``. A
request whose base time lies just past the limit can be committed before the
next register read, so ``IRQ_STATUS`` tells an accepted request from a
refused one.

An accepted request reads back as ``GATE_CTRL.change`` = 1 until the new list
is committed, which happens when the look-ahead first reads from it. The two
lists then swap, so that the old operational list becomes the admin list,
``change`` reads 0 and ``IRQ_STATUS.change_done[p]`` is set. The running cycle
is cut at the change time, and the new list starts its first cycle there.
``OPER_CYCLE`` and ``OPER_LENGTH`` show the new values from the commit.

A change time less than 5,628 ns ahead at the request can find entries of the
old list that start at or after it already held in the look-ahead. They are
dropped, and the time to close reads 0 for every queue until the commit.
After any accepted request the time to close can read less than the time to
the close, and never more, for up to 23 core cycles.

A change accepted after an earlier one was committed takes over at its own
change time, so the earlier list runs only until then, or never if the new
change time is not later than the earlier one's.

A forward step of ``ptp_time`` (section 8.1) past the change time of a
pending change commits the change as the engine starts to find the list
again, and the position is then found in the cycle of the new list from its
change time. A change time that the running time reaches at or after the new
time, while the list is still being found, cuts the old list as above, and the
new list is then found from its change time in the same way, which can take
the bound of section 8.1 a second time.

While a change is pending, writes to the port's admin list end with ERROR.
Writes to the operational list always end with ERROR. Reads of either window
are allowed at any time. ``ADMIN_BASE_LO``, ``ADMIN_BASE_HI``, ``ADMIN_CYCLE``,
``ADMIN_LENGTH`` and ``GATE_CTRL.change`` must not be written while a change
of the port is pending, because the engine reads the admin values from these
registers until the commit, and the outcome of such a write is not defined.


9 Concurrent requests
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, the testbench accepts either
order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Register write to a gate control list entry while the engine of that
       port reads the list
     - A write through ``GCL_ADMIN`` goes to the admin list, which the engine
       does not read while no change is pending. While a change is pending
       the write ends with ERROR, and a write to ``GCL_OPER`` always ends with
       ERROR. The engine therefore never reads an entry that is being written.
   * - Register access and an engine read of one ``GCL`` macro in one cycle
     - The macro takes one access per cycle, shared by the register access and
       the engines of its two ports. The access takes wait states, and the
       order is free.
   * - Configuration change while a frame is being sent
     - The frame completes. A frame is started only if it fits before the next
       close according to the list that is current at its selection, and the
       change time counts as an entry boundary in the look-ahead.
   * - Two egress ports end copies of one multicast frame in the same or
       consecutive cycles
     - Both decrements of the reference count take effect in the release
       pipeline. The order between the ports is free, and the cells are freed
       exactly once, when the count reaches zero.
   * - Release operations from the filter and from several egress ports in one
       cycle
     - The pipeline accepts one per cycle, round robin. The order is free and
       each operation takes effect once.
   * - Enqueue and dequeue on one queue in one cycle
     - Both take effect. When the queue holds one frame, the head state is
       loaded from the enqueue's data, and the same holds when the enqueue
       comes within the read latency of the dequeue.
   * - Dequeues from several ports in one cycle
     - One dequeue is served per cycle, round robin over the ports. A pending
       dequeue is served within 6 cycles.
   * - Express and preemptable selection of one port in one cycle
     - Both selections are made. The port's dequeue and its read request serve
       the express context first.
   * - Express and preemptable beats ready for the output register
     - The express beat is loaded. A preemptable beat is loaded only when no
       express beat is ready and hold is not in effect.
   * - Hold request rises while a preemptable beat is offered with
       ``tx<p>_tready`` low
     - The offered beat stays until it is accepted. No further preemptable
       beat is loaded, and ``tx<p>_hold`` rises in the first cycle with no
       preemptable beat offered.
   * - Several ports request one bank in one cycle
     - Reads are served before writes, round robin within each group, one
       access per cycle. The longest wait is 5 cycles for a read and 18 cycles
       for a write.
   * - Write and read of one word of a two-port macro (``LINK``, ``DESC``) in
       one cycle
     - The write takes effect, and the read returns the new data.
   * - Free-list pop and append in one cycle
     - Both take effect. The list is never read below two cells, so the pop
       never reads the word that the append writes.
   * - Pop, chain walks and release reads at the ``LINK`` read port
     - The pop wins. Walks and release reads share the other cycles round
       robin, and the order is free.
   * - Release writes and ingress chain links at the ``LINK`` write port
     - Initialisation, release write-backs and appends win. A chain link that
       is refused is written before the next release operation.
   * - Headers or frame ends of several ports at the filter
     - The order between ports is free. Frames of one port are enqueued in
       the order they were received.
   * - Register access to the stream table and a lookup in one cycle
     - Both are served one after the other, and the order is free. A lookup
       sees a whole entry, old or new, because a ``STREAM_KEY`` entry is
       written in one macro write. A lookup between the writes of
       ``STREAM_KEY`` and ``STREAM_PARAM`` of one index sees the new key with
       the old parameters, so an entry is changed by clearing its valid bit
       first, then writing ``STREAM_PARAM``, then writing the key.
   * - Forwarding request and response in one cycle
     - Both take effect. The response belongs to the oldest outstanding
       request.
   * - ``PORT_CTRL`` write while frames of the port are received or queued
     - A frame whose header is parsed in the same cycle may use the old or the
       new defaults. A change of ``express_mask`` applies from the next
       selection, and a frame already selected keeps its class.
   * - Revision B: the end of a frame is received while its egress port
       chooses it for cut-through
     - If the frame is chosen before its end reaches the filter, it is sent
       as a cut-through frame, and otherwise it is queued. It is sent
       exactly once either way.
   * - Revision B: cut-through frames of several receiving ports for one
       queue
     - The lowest receiving port is chosen, and the others wait or are
       stored and forwarded. The order between ports is free.
   * - Revision B: ``CTRL.cut_through`` write while frames are received or
       sent
     - The bit is sampled for each frame when the filter takes its header. A
       change never cuts a frame off.
   * - ``MAC_LATENCY`` or shaper register write while the scheduler runs
     - The new value is used from the next cycle's fit test or credit update.
   * - Counter read and counter event in one cycle
     - The read returns the value before or after the event, and the order is
       free. A read is never torn.
   * - Write of 1 to an ``IRQ_STATUS`` bit in the cycle of a new event for the
       same bit
     - The event wins and the bit stays set.
   * - AHB access to a core register while ``core_rst_n`` is asserted
     - The access ends with ERROR. An access already waiting for the core
       ends with ERROR and its request is dropped.
   * - ``fabric_rst_n`` asserted during an access
     - The access may or may not have taken effect in the core, and no other
       register changes. The next access after the release works normally.
   * - Stream table access during initialisation
     - The access waits until initialisation has cleared the valid bits of
       ``STREAM_KEY``, about 260 core cycles after ``core_rst_n`` is
       released, which is before ``STATUS.init_done`` reads 1 (section 5.1).
