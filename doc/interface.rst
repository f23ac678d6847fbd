=================
Tracker interface
=================

The tracker connects to four packet engines, one per plane, each over an inbound link that carries
events to us and an outbound link that carries window updates, retransmit requests and flow control
back. It also has a pipelined synchronous SRAM on the top side and a QSPI host port, a 25 MHz
reference, a reset and an interrupt on the bottom side. On every link bit 0 of a frame is the first
bit on the wire.

.. include:: pins.rst

Inbound link
============

Each inbound link has five LVDS data lanes at 500 Mb/s and a 250 MHz forwarded clock on the bank's
PCLKT pin, at 2.5 V. Both clock edges carry data. The engine sends the clock edge-aligned with the
data. The lanes may be skewed against each other by up to 7 bit times (14 ns) from the earliest lane
to the latest. A spread of exactly 8 bit times is also taken unless every lane sits at one of the two
extremes, which training cannot tell apart.

Frame
-----

A frame has 80 bits, 16 on each lane, and lasts 32 ns.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - sync
     - 4'b1010 in a data frame
   * - 4
     - xoff
     - The engine asks us to stop sending frames with a payload. We send idle frames meanwhile
   * - 5
     - retrain
     - The engine asks our transmit link to send training frames
   * - 7:6
     - reserved
     - Sent as zero, ignored
   * - 71:8
     - event
     - One event, layout below
   * - 79:72
     - CRC
     - CRC-8 over bits 71:0

Lane l (0 to 4) carries frame bits 16l+15 to 16l. In rx_clk beat b (0 to 3) of a frame, lane l
carries bits 16l+4b+3 to 16l+4b, and bit 16l+4b is first on the wire. The IDDRX2F output Q0 is the
earliest bit, so ``rx_data[4l+i]`` is Q(i) of lane l.

A training frame carries the 16-bit pattern 16'h0F35 on every lane, bit 0 first. All 16 rotations
of the pattern are distinct, and its first nibble, 4'b0101, differs from the data sync.

Event
-----

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - type
     - 0 idle, 1 send, 2 retransmitted send, 3 ACK
   * - 11:2
     - connection
     - 0 to 1,023
   * - 35:12
     - PSN
     - Packet sequence number, modulo 2^24
   * - 41:36
     - path
     - Plane in 41:40, path in plane in 39:36
   * - 42
     - lost
     - Set in a send or retransmitted send that the engine reports after a loss of its link (see
       "Training, alignment and link state"), zero otherwise
   * - 63:43
     - reserved
     - Sent as zero, ignored

A send's path is the path the packet goes out on, and its plane equals the link's plane unless
``lost`` is set, when the report may come on any link. An ACK's path is the path the acknowledged
packet was sent on, as the engine knows it, and the ACK itself may arrive on any plane. Neither rule
is checked. An idle event keeps the link busy and is not
delivered to the core. Every connection starts at PSN 0 after a tracker reset, and a connection's
sends must stay within 2,048 PSNs of the last window update it received.

CRC-8
-----

Both link directions use the polynomial x^8 + x^2 + x + 1 (0x07), with the register set to 8'hFF.
The data bits are fed in index order, 0 to 71 inbound and 0 to 39 outbound, and there is no final
XOR. Per bit, fb = crc[7] ^ d and crc = {crc[6:0], 1'b0} ^ (fb ? 8'h07 : 8'h00). The result is placed
with crc[0] at the lowest CRC bit index, bit 72 inbound and bit 40 outbound.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Frame (xoff and retrain 0)
     - Frame, hexadecimal, bit 79 or 47 first
     - CRC
   * - Inbound, idle event
     - 9000000000000000000a
     - 90
   * - Inbound, send, connection 5, PSN 5,000, path 17
     - 5f00000110013880150a
     - 5f
   * - Inbound, ACK, connection 1,023, PSN 16,777,215, path 63
     - c5000003ffffffffff0a
     - c5
   * - Outbound, idle
     - f10000000002
     - f1
   * - Outbound, idle with xoff
     - 950000000006
     - 95
   * - Outbound, update, connection 5, edge 5,001
     - 9a0013890152
     - 9a
   * - Outbound, request, connection 5, PSN 5,000
     - 070013880162
     - 07

Training, alignment and link state
----------------------------------

* After its reset the receive link hunts for the training pattern on every lane, at any of the 16
  bit offsets, and removes the lane skew. It is trained, and up, after 8 consecutive aligned
  training frames. When training frames arrive throughout, the link is up about 1 us (31 frames)
  after its reset ends (derived).
* While up, a frame is good when its sync is 4'b1010 and its CRC matches, or when it is an aligned
  training frame. A good data frame whose event is not idle is delivered. The xoff and retrain bits
  of every good data frame, idle or not, are taken as the engine's current requests. Training frames
  leave them unchanged, and a loss clears them.
* The link is declared lost after 16 consecutive bad frames while up, or when rx_clk stops. rx_clk
  sends a heartbeat into core_clk every 8 cycles, and 64 core cycles (800 ns) without one declare the
  loss, 0.80 to 0.87 us after the clock stops (derived). The link unit test requires 760 to 1,000 ns,
  and it passes at 0fee3df with 821 to 862 ns on seeds 1 to 3.
* A lost link, and a host reset request, run a drain-first reset. The link stops taking new frames,
  delivers every event already written to its FIFO, resets itself and hunts again. Frames that
  arrive while it does this are ignored, which for a loss by bad frames is every frame after the
  16th bad one.
* An event still in the receive pipeline when rx_clk stops is never written, because it needs 13
  rx_clk cycles (104 ns) from the pins to the FIFO write. So is an event that arrives when a stopped
  clock restarts within the few cycles between the drain's last empty check and the reset of the
  write side. An ACK lost in this way or in an ignored frame leaves its slot unacknowledged until the
  packet is requested, and the engine then reports the ACK again (see "Retransmit requests").
* A send report lost in the same way is reported again by the engine with the ``lost`` bit (assumed
  engine behaviour). When the engine of plane k sees our outbound link k turn to training frames
  that it did not ask for, it takes every send of plane k that it still holds unacknowledged and
  whose report it sent in the 2 us before, or has not sent yet, and reports each once with ``lost``
  set and its own path. These reports go ahead of its other events on link k itself once that link
  carries our data frames again. If it does not within 64 us of the turn, they go instead on the
  first link in the order k+1, k+2, k+3 that carries our data frames and is not in our xoff. A
  report not yet sent goes only in this form. A host reset of the link, whose drain and relock take
  at most 44 us, therefore moves no report to another link, and a link that never comes back costs
  its reports 64 us. The 2 us covers the frames in our receive pipeline (136 ns with the frame in
  progress), the 16 bad frames (512 ns), the declaration of a stopped clock (0.87 us) and our turn to
  training frames, with margin.
* We take a report with ``lost`` set as a request for its packet while the link of its plane has been
  declared lost and until 102.4 us after that link is up again. It is held until the walk of that
  plane has started, so that every report the link took before the loss commits first, and it then
  acts as a trailing-slot check of its own PSN: if the slot holds no live handle for that PSN, the
  slot is written as rewound and the packet is requested once. It takes no handle of its arrival
  link and does not change the highest PSN sent. Outside that window the bit is ignored and the report
  is an ordinary send. A report with ``lost`` set whose PSN lies behind the connection's edge is
  dropped, because its packet has been acknowledged since, and one beyond the window is dropped and
  counted as a protocol error. A host reset of a link, a transmit reset and the engine's
  own retrain request declare no loss, so their reports are never taken as requests.
* The event FIFO holds 512 events. An event that arrives while it is full is not written and is
  lost. The engine avoids this by honouring our xoff (see "Flow control"), which keeps the FIFO at or
  below 427 events.
* A receive link resets and trains without disturbing the other links.

Retraining
----------

Both directions of a plane train together. The rules are:

* Our transmit link sends training frames for 64 frames after its reset, while our receive link of
  the plane is not up, and while the engine's last good data frame had retrain = 1.
* We never ask for training by the retrain bit. Our retrain bit is the training request as sampled at
  the frame choice, and a frame chosen while it is set is a training frame, so every data and idle
  frame we send carries retrain = 0.
* While the engine receives our training frames, it must retrain its own transmitter toward us, that
  is send training frames on its inbound link, until it sees our data frames again. This is how our
  receive link recovers after a loss or a reset.
* While the engine itself asks us to retrain, it keeps sending data or idle frames with retrain = 1,
  not training frames, until its receiver has locked onto our training frames. It then clears
  retrain, and we return to data frames at the next frame choice.

The testbench's link model follows these rules, and its ``retrain`` trace directive exercises the
last one.

Outbound link
=============

Each outbound link has two LVDS data lanes at 500 Mb/s and a 250 MHz forwarded clock, at 2.5 V. The
clock comes from an ODDRX2F with data 0101 on the edge clock of the data lanes, so it is edge-aligned
with the data at our pins.

Frame
-----

A frame has 48 bits, 24 on each lane, and lasts 48 ns.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - sync
     - 2'b10 in a data frame
   * - 2
     - xoff
     - The engine must stop sending event frames on this plane. It keeps sending idle frames
   * - 3
     - retrain
     - A request for training frames on the engine's inbound link. Always 0 in this build (see
       "Retraining")
   * - 39:4
     - payload
     - 36 bits, layout below
   * - 47:40
     - CRC
     - CRC-8 over bits 39:0

Lane l (0 or 1) carries frame bits 24l+23 to 24l. In tx_clk beat b (0 to 5) lane l carries bits
24l+4b+3 to 24l+4b, and bit 24l+4b is first on the wire. The ODDRX2F input D0 is the first bit out,
so ``tx_data[4l+i]`` is D(i) of lane l. A training frame carries 24'h0F3359 on both lanes, bit 0
first.

Payload
-------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - type
     - 0 idle, 1 window update, 2 retransmit request, 3 path notice
   * - 11:2
     - connection
     -
   * - 35:12
     - PSN
     - Update: the new trailing edge, the first unacknowledged PSN. Request: the PSN to resend

Path notices are reserved for the path health counters and are never sent in this build. An idle
payload is all zero.

Frame choice
------------

At each frame boundary the transmit link sends, in order of priority:

1. a training frame, under the rules of "Retraining"
2. an idle frame while the engine's xoff is set
3. a window update if one is queued
4. a retransmit request if one is queued
5. an idle frame

The next frame is chosen at beat 3 of the current one, three tx_clk cycles (24 ns) before it starts,
and a data or idle frame carries our xoff bit as sampled at that choice. An update or request that
reaches the transmit link after the choice waits for the frame after. While the engine's xoff is set
or we send training frames, queued requests are discarded rather than held, so that none leaves long
after its check. A reset of either the transmit clock or the core clears both transmit queues, and
the updates and requests in them are lost. A lost update is sent again as a resent edge, and a lost
or discarded request is asked for again when its handle times out.

Window updates
--------------

* A window update is sent when the trailing edge of a cached connection moves. Its preferred link is
  the one on which the last ACK of that connection arrived before the edge was found. If that link
  is not live, the first live link in the order k+1, k+2, k+3 (mod 4) carries it. A link is live
  while its receive link is up, its transmit queues are out of reset and its engine does not hold it
  in XOFF, so a transmit reset or an engine's XOFF sends updates to the other links. With no link
  live it waits. One sweep sends one update, however far the edge moves.
* The link is chosen when the scheduler routes the update. If that link stops being live before the
  update leaves the scheduler, the update is moved to the next live link and appended behind the
  updates already queued there. An update already in a transmit link's queue when that link is reset
  or lost is sent again as a resent edge on a live link.
* For a cached connection, the update that first passes a PSN ends at our pins within 1.5 us of the
  first bit of the ACK that let the edge pass it, at up to the line rate of 97.66 M events/s, each
  plane sending at most 12.21 M packets/s, with ACKs on any plane. A connection is cached if it holds
  a line when the ACK's frame begins at our pins, also when the ACK then parks behind the
  connection's earlier entries in the miss buffer. The specification derives the bound and records
  the measured figures. The bound does not apply:

  * while the engine holds our transmit link in xoff or the link trains, on the link the update
    leaves on or on the link of the ACK,
  * to an update routed away from a link that stopped being live, or flushed from a transmit queue
    by its reset, and to later updates of that connection until its edge has reached the pins again,
  * to an ACK that reaches the pins within 120 us after a core reset ends,
  * while our xoff holds every engine because the miss buffer is at its event limit (472 of 512
    entries) and a lane waits behind a parked event,
  * to a connection that was not cached when its ACK reached the pins.
* While no link goes down, updates of one connection leave on one link in the order of their edges,
  so on that link the edge never goes backward. After a move, an older edge may arrive behind a newer
  one on the same link, and updates of one connection on different links may reach the engines in
  any order. The engine keeps the furthest edge it has received (assumed engine behaviour), so no
  window goes back.
* An edge that has not been sent for ``EDGE_REFRESH`` is sent again unchanged, with the link rule of
  an update. The engine is expected to answer an unchanged edge by reporting again every
  unacknowledged send at or beyond it (assumed engine behaviour).

Retransmit requests
-------------------

* A request names the connection and the PSN to resend. It follows the link rule from the link of
  the slot's plane. Requests of a lost plane are spread over every live link in turn.
* Just before a request enters its transmit link it is checked against the handle ring, and it is
  dropped if the packet has been acknowledged or resent since the request was made. At most two
  checked requests per link wait toward the pins. While the engine's xoff is set or the link sends
  training frames, queued requests are discarded, not sent.
* An ACK that commits after the check does not stop the request, so the engine can receive a request
  for a packet it has just seen acknowledged. The window is at most two request frames behind the
  frame in progress, plus the crossing. The engine can also be asked for a packet whose ACK it sent
  in a frame that a lost link did not take (see "Training, alignment and link state").
* The engine is expected to answer a request for a packet it still holds by retransmitting the
  packet and reporting the retransmission as a retransmitted send (type 2) of the same PSN, on the
  link the packet goes out on (assumed engine behaviour). A request that gets no answer is repeated
  once ``HANDLE_TIMEOUT`` has passed since the request was made, which can be before it reaches the
  pins. A request that waited longer than that behind parked events can therefore be repeated soon
  after it.
* The engine must answer a request for a packet whose ACK it has already sent us, and which it has
  therefore released, by sending that ACK again, an ACK event (type 3) with the same PSN and path, on
  the link the request came in on. It never resends such a packet, and it ignores a request for a PSN
  it never sent. The repeated ACK commits as DEC_ACKED when our copy of the ACK was lost, and
  otherwise as DEC_DUP_ACK, or it is dropped as behind the edge. Either answer takes one frame, and a repeated ACK needs no later ACK,
  so the rule adds no frame to what the requests already cost on the engine's link.

Flow control
============

* Our xoff to plane k is set while receive FIFO k holds 384 or more of its 512 events, until it falls
  below 256, and while the miss buffer holds 256 or more of its 512 events, until it falls below
  128. The miss buffer sets it on every plane.
* After the end of our frame that carries xoff = 1, the engine must start no new event frame later
  than 1.0 us (assumed engine figure). It keeps sending idle frames, which carry its own xoff and
  retrain bits.
* When the engine's xoff is set, we start no new payload frame later than 0.25 us after the end of
  its frame at our pins, and send idle frames instead. Training frames are not held by xoff.
* When the oldest connection waiting for a cache line has waited ``PARK_AGE``, every link is sent xoff
  until an eviction starts, and longer if the miss buffer is still above its mark.
* A host reset of link k (``CONTROL.LINK_RESET``) sets our xoff to engine k for the whole sequence
  (see "Host port").

SRAM interface
==============

The controller drives a 2M x 36 pipelined synchronous SRAM of the no-bus-latency type that the
pins imply (address advance and load, clock enable, sleep). All signals are single data rate at
125 MHz, sampled by the SRAM at the rising edge of ``sram_k``.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Signal
     - Dir
     - Use
   * - ``sram_k``
     - out
     - Clock, forwarded inverted from sram_clk so that the SRAM samples half a period after we
       launch address and control. It runs through every reset once the left PLL runs
   * - ``sram_addr[20:0]``
     - out
     - Word address {connection[9:0], PSN[10:0]}
   * - ``sram_dq[35:0]``
     - inout
     - One slot word, check bits in 35:29, data in 28:0. Released by us except while we write
   * - ``sram_we_n``
     - out
     - Low for a write cycle
   * - ``sram_bw_n[3:0]``
     - out
     - Always low. Only whole words are written
   * - ``sram_ce_n``
     - out
     - Low to select a read or write cycle, high for a deselect cycle
   * - ``sram_adv_ld_n``
     - out
     - Low, every cycle loads a new address. Bursts are not used
   * - ``sram_oe_n``
     - out
     - Low from the cycle before a read's data edge to the cycle after it, high otherwise
   * - ``sram_cen_n``, ``sram_zz``
     - out
     - Low, the clock is always enabled and the device never sleeps

The SRAM's setup, hold, clock-to-data and bus turn-on and turn-off times are assumed in the
specification's SRAM budget, which derives the margins. The testbench's SRAM model checks the pins
against the same figures.

* A command is taken at a rising edge of ``sram_k``. Read data appears on ``sram_dq`` after the
  second rising edge following its address, and write data must be on ``sram_dq`` at the second
  rising edge after its address.
* Address and control leave on sram_clk. The data bus leaves and is captured on ``sram_dq_clk``,
  6.5 ns after sram_clk, so write data reach the SRAM 5.5 ns before its clock edge and read data
  are captured 6.5 ns after the sram_clk edge that follows their launch (see the specification's
  SRAM budget).
* A write follows a read with two deselect cycles between them, so that the SRAM has released the
  bus before we drive it. A read may follow a write, and reads or writes may follow each other,
  without an idle cycle.
* A read of a word is not issued within two cycles after a write to it, so the controller does
  not depend on the SRAM forwarding write data.
* Commands reach the SRAM in the order the controller receives them, except that a read may be
  issued ahead of the write before it while that write waits for the turnaround, when the two
  touch different words.
* The controller performs word reads and word writes. A read-modify-write (rewind, check or
  parked event of an uncached connection) is a read and, once the client has the word, a write.
* The SRAM is never cleared as a whole. After a core reset every connection's table is marked not
  valid. A fill of such a connection reads only the words below its zeroed mark, and a
  read-modify-write at or above the mark first zeroes the words from the mark up to its own.
* The select, write and output enable registers power up high, so the SRAM is deselected from
  configuration until the first command, and ``sram_dq`` is released.
* After an SRAM reset alone the SRAM keeps its contents. The controller reissues every command
  that was in flight, oldest first, and issues nothing while the reset lasts, so the SRAM sees
  deselect cycles.

Host port
=========

The management controller reaches the tracker's registers through a QSPI port on bank 4. The port
has two halves. ``qspi_target`` runs on the host's SCK and decodes transactions, and ``host_regs``
holds the registers, counters and interrupt in core_clk. A register access crosses between them as
a request toggle with held address and data, and comes back as an answer toggle with held read
data. Nothing in the crossing needs SCK after the last edge of a transaction.

Transactions
------------

The host is the QSPI master, in mode 0 (SCK idle low, data sampled on the rising edge), at up to
50 MHz. SCK may stop between transactions and after the last edge of one. A transaction starts when
``qspi_cs_n`` falls and ends when it rises. Raising ``qspi_cs_n`` clears the transaction state at
once and releases ``qspi_io``. Bytes and words are sent most significant bit first. In the
single-bit phase the host drives IO0. In the four-bit phases IO3 carries bit 4n+3 and IO0 bit 4n of
each nibble n.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Command
     - Opcode
     - Cycles after the 8 opcode cycles on IO0
   * - READ
     - 0xEB
     - 4 cycles of 16-bit register address on IO3 to IO0, 8 dummy cycles, 2 cycles of response
       byte, then 8 cycles per 32-bit register word, as long as SCK runs
   * - WRITE
     - 0x38
     - 4 cycles of register address, then 8 cycles per 32-bit register word
   * - STATUS
     - 0x05
     - 2 dummy cycles, then 2 cycles of status byte, repeated as long as SCK runs
   * - other
     -
     - Ignored until ``qspi_cs_n`` rises. ``qspi_io`` stays released

* Consecutive words in one READ or WRITE go to consecutive register addresses. A WRITE word cut
  short by ``qspi_cs_n`` is discarded.
* The port drives ``qspi_io`` from the rising edge of SCK that ends the last dummy cycle of READ or
  STATUS until ``qspi_cs_n`` rises. It launches each nibble on a rising edge, and the host samples
  it on the next rising edge. The dummy cycles leave the host time to release the lines.
* ``qspi_cs_n`` must stay high for at least 10 ns between transactions, so that the port has
  released ``qspi_io`` before the host drives the next opcode.
* The dummy cycles give the port time to fetch a register from core_clk. The request is sent on
  the rising edge that takes the last address nibble. It crosses into core_clk in at most 3 core
  cycles (37.5 ns), the register is read in 2 cycles (25 ns), the answer crosses back on two SCK
  edges (40 ns), and the edge after them takes the word and launches the response (20 ns). That is
  122.5 ns against the 160 ns of dummy cycles at 50 MHz.
* The fetch of the next word of a READ is sent on the edge that takes the current word, 8 cycles
  before that word is needed, so every word of a burst has the same budget as the first.
* A write takes effect in core_clk at most 4 core cycles (50 ns) after its last data edge reaches
  the port, or 56 ns after the edge at the pin with the largest assumed SCK insertion delay. The
  next word is sent to core_clk only after the previous one has been taken.

Response and status
-------------------

The response byte of a READ is 0x00 when the data that follows is valid. It is 0xFF when the core is
in reset or its banks are still clearing, and the data words that follow then read as 0xFFFFFFFF
and must be discarded. The response reflects the state the port has seen by the last address
cycle. A fetch that has not returned by the last dummy cycle, which can only happen with core_clk
slower than 80 MHz, also gives 0xFF. If a later word of a burst cannot be fetched, because the core
entered reset during the burst, that word and every later word of the transaction read as
0xFFFFFFFF, even if the core is back before the burst ends. A host that reads
0xFFFFFFFF from a counter should confirm ``READY`` with a STATUS command.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Status bit
     - Name
     - Meaning
   * - 0
     - READY
     - The core is out of reset and its banks have cleared
   * - 1
     - WRITE_DROPPED
     - A write was discarded because the core was in reset or its banks were clearing, or because
       the previous word had not yet been taken (only with core_clk slower than 80 MHz). Cleared
       by the STATUS byte that reports it
   * - 2
     - IRQ
     - ``irq_n`` is asserted
   * - 7:3
     -
     - Zero

``WRITE_DROPPED`` is kept through resets of both sides and starts at zero when the device is
configured.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Port behaviour
   * - Core reset, or banks still clearing after it
     - READ answers 0xFF and 0xFFFFFFFF. WRITE is dropped and ``WRITE_DROPPED`` set. STATUS is
       answered with ``READY`` low. Every register returns to its reset value and every counter
       to zero, so writes made before the reset are lost
   * - End of the bank clear
     - A READ or WRITE whose address ends at least two SCK edges after the banks finish clearing
       is served normally. The opcode phase provides those edges, so the first transaction that
       starts after the clear is valid
   * - ``qspi_cs_n`` high (host side alone)
     - Transaction state is cleared and ``qspi_io`` released at once. A request already sent to
       core_clk completes there, so a write whose last data edge came before the rise takes
       effect. ``WRITE_DROPPED`` and the held request are kept
   * - ``qspi_cs_n`` falling
     - The first rising edge of SCK after the fall is the first opcode cycle

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. Addresses not listed read as zero and ignore
writes, and writes to read-only registers are ignored. The event trace is at 0x0800 to 0x08FF and
the path health counters at 0x0900 to 0x0BFF (see "Event trace" and "Path health" below).

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 45 15

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ``ID``
     - RO
     - Design identifier
     - 0x54524B01
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0 TIMEOUTS_ENABLE: while clear, no trailing-slot backstop and no edge refresh; handle
       timeouts, path silence, lost-link walks and resent edges go on. 1 CLEAR_COUNTERS (write 1,
       reads 0), 7:4 LINK_RESET per link (write 1, reads 0), 8 SCRUB_ENABLE, 15:9 plain read-write
       bits for later units
     - 0x00000001
   * - 0x0002
     - ``STATUS``
     - RO
     - 3:0 link up, 7:4 engine xoff, 11:8 our xoff, 12 miss buffer xoff, 13 parked-age xoff, 14
       banks ready, 15 SRAM up, 19:16 link reset in progress
     - 0x0000C000 when first readable, with the link and xoff bits as they stand
   * - 0x0003
     - ``IRQ_STATUS``
     - RW1C
     - See "Interrupt"
     - 0
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - Same bits as ``IRQ_STATUS``
     - 0
   * - 0x0005
     - ``VERSION``
     - RO
     - Register map version, 31:16 major, 15:0 minor
     - 0x00010000
   * - 0x0010
     - ``TICK``
     - RW
     - Coarse tick in us, 1 to 64
     - 4
   * - 0x0011
     - ``HANDLE_TIMEOUT``
     - RW
     - Ticks, 2 to 255
     - 25
   * - 0x0012
     - ``PATH_SILENCE``
     - RW
     - Ticks, 2 to 255
     - 50
   * - 0x0013
     - ``TRAIL_TIMEOUT``
     - RW
     - Ticks, 2 to 255
     - 50
   * - 0x0014
     - ``EDGE_REFRESH``
     - RW
     - Ticks, 2 to 255
     - 250
   * - 0x0015
     - ``PARK_AGE``
     - RW
     - Ticks, 1 to 255
     - 25
   * - 0x0016
     - ``EVICT_IDLE``
     - RW
     - Ticks, 1 to 255
     - 11
   * - 0x0017
     - ``SCRUB_INTERVAL``
     - RW
     - Microseconds per word read by the SRAM scrub, 1 to 255
     - 1
   * - 0x0030
     - ``SCRUB_CORRECTED``
     - RO
     - Words the scrub wrote back with a corrected bit
     - 0
   * - 0x0031
     - ``SCRUB_UNCORRECTABLE``
     - RO
     - Words the scrub found uncorrectable, left unwritten
     - 0
   * - 0x0032
     - ``SCRUB_ERROR_ADDRESS``
     - RO
     - 20:0 SRAM address {connection, slot} of the last uncorrectable word
     - 0
   * - 0x0033
     - ``SCRUB_POSITION``
     - RO
     - 20:0 SRAM address of the next word the scrub visits
     - 0
   * - 0x0034
     - ``SCRUB_PASSES``
     - RO
     - Whole passes over the 2M words since the core reset
     - 0

A word written to a timer or to ``SCRUB_INTERVAL`` is taken as an unsigned 32-bit number and
clamped to the nearest end of the range, and the register reads back the clamped value (writing 0
to ``HANDLE_TIMEOUT`` gives 2, writing 0x100 gives 255). The new value reaches the units at the
write's core_clk edge, with no effect on work already started:

* ``TICK``: the tick in progress ends at its old length, and every tick after it has the new
  length. Running timers are rescaled from their next tick on.
* Timeouts (``HANDLE_TIMEOUT``, ``PATH_SILENCE``, ``TRAIL_TIMEOUT``, ``EDGE_REFRESH``, ``PARK_AGE``,
  ``EVICT_IDLE``): each is compared at every tick with ages already counted. A lower value makes
  everything already older than it fire at the next tick, and a higher value lets whatever has not
  fired wait for the new value. Nothing that has fired is undone.
* ``SCRUB_INTERVAL``: the wait after the word last read keeps its old length, and the wait after
  each later word has the new one.

The five scrub registers from 0x0030 are cleared by a core reset only, not by
``CONTROL.CLEAR_COUNTERS``, and read every bit on one core_clk edge. Clearing ``SCRUB_ENABLE``
stops the scrub at its position after the word in flight, and setting it again resumes there.

Writing 1 to ``LINK_RESET`` bit k starts the host reset of receive link k:

#. ``xoff_request[k]`` is raised at once, and our xoff bit to engine k is set in the next frame.
#. After 112 core cycles (1.4 us) the port pulses ``link_reset[k]`` for one cycle. The wait covers
   our frame carrying xoff (144 ns from the request to the end of the frame), the engine's
   reaction bound of 1.0 us, its last frame (32 ns), the board (10 ns) and our receive pipeline
   (104 ns), 1.29 us in all, so every good event the engine sent is in the FIFO before the reset
   and is drained by it.
#. ``xoff_request[k]`` stays high while the link is down and drops in the cycle after
   ``link_up[k]`` rises again.

``STATUS`` bit 16+k is set from the write to the end of the sequence. A new write to bit k restarts
the sequence.

Counters
--------

Every counter is 32 bits wide and wraps. All are cleared together by ``CONTROL.CLEAR_COUNTERS``, two
core cycles after the write, and pulses in that cycle are lost. A read samples every bit of a counter
on one core_clk edge, so a value never tears. Most counters count one-cycle pulses on the input bus
``count_event`` of ``host_regs``, two cycles after the pulse. Where several units can pulse in the
same cycle each has its own bit, and the counter adds them. The last column gives the bits, or
says how ``host_regs`` derives the count.

.. list-table::
   :header-rows: 1
   :widths: 16 27 37 20

   * - Address
     - Name
     - Counts
     - ``count_event`` bits
   * - 0x0100 + 16k + 0
     - ``LINK_EVENTS``
     - Events of inbound link k delivered to the core
     - k
   * - 0x0100 + 16k + 1
     - ``LINK_CRC_ERRORS``
     - Frames of link k that failed the sync or CRC check while up. The receive link counts them
       in rx_clk in a 2-bit Gray count, and each step of it gives one pulse in core_clk
     - 4 + k
   * - 0x0100 + 16k + 2
     - ``LINK_LOSSES``
     - Losses of link k declared
     - 8 + k
   * - 0x0100 + 16k + 3
     - ``LINK_RELOCKS``
     - Rising edges of ``link_up[k]``, including the first after reset
     - derived
   * - 0x0100 + 16k + 4
     - ``LINK_XOFF_US``
     - Microseconds we held engine k in XOFF (our xoff bit set)
     - derived
   * - 0x0100 + 16k + 5
     - ``LINK_HELD_US``
     - Microseconds engine k held us in XOFF
     - derived
   * - 0x0100 + 16k + 6
     - ``LINK_UPDATES``
     - Window updates handed to transmit link k
     - 12 + k
   * - 0x0100 + 16k + 7
     - ``LINK_REQUESTS``
     - Retransmit requests handed to transmit link k
     - 16 + k
   * - 0x0200
     - ``REWINDS``
     - Rewinds issued to steering
     - 20
   * - 0x0201
     - ``EARLY_REWINDS``
     - Early rewinds of a full ring, ring r
     - 21 + r
   * - 0x0202
     - ``ORPHAN_RELEASES``
     - Possible orphans accepted and released by ring r (bit 29 unused)
     - 25 + r
   * - 0x0203
     - ``REQUESTS_DISCARDED``
     - Requests dropped by the check before the transmit link
     - 30
   * - 0x0204
     - ``UPDATES``
     - Window updates emitted by the scan
     - 31
   * - 0x0205
     - ``EVICTIONS``
     - Lines evicted
     - 32
   * - 0x0206
     - ``FILLS``
     - Lines filled
     - 33
   * - 0x0207
     - ``PARKED``
     - Events parked in the miss buffer
     - 34
   * - 0x0208
     - ``PARK_AGE_LIMITS``
     - Times the parked-event age limit was reached
     - 35
   * - 0x0209
     - ``BANK_ECC_CORRECTED``
     - Single-bit errors corrected in bank b
     - 36 + b
   * - 0x020A
     - ``BANK_ECC_UNCORRECTABLE``
     - Uncorrectable words in bank b, treated as free
     - 40 + b
   * - 0x020B
     - ``SRAM_ECC_CORRECTED``
     - Single-bit errors corrected on the SRAM path, in fills, evictions and read-modify-writes
     - 44 to 46
   * - 0x020C
     - ``SRAM_ECC_UNCORRECTABLE``
     - Uncorrectable SRAM words, same three sources
     - 47 to 49
   * - 0x020D
     - ``PROTOCOL_ERRORS``
     - Events beyond the window, lane l, and lost send reports beyond their window
     - 50 + l, 59
   * - 0x020E
     - ``BEHIND_EDGE``
     - Events behind the edge, lane l
     - 54 + l
   * - 0x020F
     - ``MISS_BUFFER_FULL``
     - Times the miss buffer became full
     - 58

XOFF time is counted in core cycles while the level is high and carried into the counter every 80
cycles, so short intervals add up. The remainder is cleared with the counters.

Interrupt
---------

``irq_n`` is an active-low output, driven low while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, one core cycle after the bit is set. A status bit is set by its event and cleared
by writing 1 to it. An event in the cycle of the clearing write keeps its bit set. ``irq_n`` is
high while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bit
     - Name
     - Set by
   * - 3:0
     - LINK_LOST
     - A loss of link k (``count_event`` bit 8 + k)
   * - 7:4
     - LINK_UP
     - A rising edge of ``link_up[k]``
   * - 8
     - ECC_UNCORRECTABLE
     - Any uncorrectable word, bank or SRAM (bits 40 to 43, 47 to 49)
   * - 9
     - PROTOCOL_ERROR
     - An event beyond the window (bits 50 to 53 and 59)
   * - 10
     - PARK_AGE
     - The parked-event age limit (bit 35)
   * - 11
     - EARLY_REWIND
     - An early rewind (bits 21 to 24)
   * - 12
     - MISS_BUFFER_FULL
     - The miss buffer becoming full (bit 58)
   * - 13
     - PATH_THRESHOLD
     - A path has waited ``THRESHOLD`` ticks for an ACK (``irq_extra[0]``)
   * - 14
     - SCRUB
     - An uncorrectable word found by the SRAM scrub (``irq_extra[1]``)
   * - 15
     - TRACE_DONE
     - An event trace capture has ended (``irq_extra[2]``)

Path health
-----------

We keep four counters and an ACK age for each of the 64 paths, and flag a path that has sent
without an ACK for too long. A path is the 6-bit path field of an event or operation. Counters
are 32 bits wide and wrap, and a read samples the whole counter on one core_clk edge. Reads are
answered from the cycle of the request, and a counter may include the events of the cycle before
it or not.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0900
     - ``THRESHOLD``
     - RW
     - Ticks a path may wait for an ACK, 0 (reset) disables the check
   * - 0x0901, 0x0902
     - ``PATH_STATUS``
     - RW1C
     - Bit p of paths 31:0 and 63:32, set when path p reaches the threshold
   * - 0x0A00 + 8p + 0
     - ``PATH_SENDS``
     - RO
     - SEND and RESEND events with path p handed to the core by any receive link, reports with the
       lost bit included
   * - 0x0A00 + 8p + 1
     - ``PATH_ACKS``
     - RO
     - ACK events with path p handed to the core by any receive link
   * - 0x0A00 + 8p + 2
     - ``PATH_TIMEOUTS``
     - RO
     - Candidates with reason timeout and path p taken by the rewind arbiter
   * - 0x0A00 + 8p + 3
     - ``PATH_REWINDS``
     - RO
     - Commits of banks and SRAM path decided DEC_REWOUND whose operation path is p
   * - 0x0A00 + 8p + 4
     - ``PATH_ACK_AGE``
     - RO
     - Ticks since the last ACK of path p, or since the last clear or reset, at most 2^31
   * - 0x0A00 + 8p + 5 to 7
     -
     -
     - Read as zero

A path starts to wait at the first send after its last ACK, and an ACK ends the wait. An ACK and
a send of one path in the same cycle are taken ACK first. When a path has waited ``THRESHOLD``
ticks or more, its ``PATH_STATUS`` bit is set, a pulse sets interrupt bit 13, and the path does not
fire again until an ACK has ended the wait. Each path is checked once in 64 core cycles, one cycle
later for each ACK age read in between, and flagged three cycles after its check.
``CONTROL.CLEAR_COUNTERS`` clears every counter, age and wait of this unit one cycle after the
host counters, and events of that cycle count after the clear. ``PATH_STATUS`` keeps its bits until
they are written. The tick is the coarse tick of ``TICK``.

Event trace
-----------

The event trace records the commits of the four banks and of the SRAM path into a buffer of 1,024
entries, around a trigger. ``TRACE_CONTROL`` bit 0 arms it and starts a capture from an empty buffer. The
buffer is written as a ring until a trigger, and after the trigger until 1,024 - ``PRE`` more
entries are in, or until ``TRACE_CONTROL`` bit 2 stops it. The capture then ends, ``TRACE_STATUS`` bit 2 is
set and interrupt bit 15 pulses. Up to ``PRE`` entries before the trigger are kept. A time mark
entry is written at the arm and whenever the low 17 bits of the cycle count roll over.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0800
     - ``TRACE_CONTROL``
     - WO
     - 0 ARM, 1 FORCE (trigger now), 2 STOP
   * - 0x0801
     - ``TRACE_STATUS``
     - RO
     - 0 recording, 1 triggered, 2 done, 3 wrapped, 7:4 cause (match, link loss, threshold,
       forced), 12:8 sources that matched, 19:16 links lost
   * - 0x0802
     - ``TRIGGER_ENABLE``
     - RW
     - 0 match, 1 path threshold, 7:4 loss of link k
   * - 0x0803
     - ``RECORD``
     - RW
     - 4:0 sources recorded (banks 0 to 3, SRAM path), 15:8 operation codes recorded. Reset
       0x0000FF1F
   * - 0x0804, 0x0805
     - ``MATCH``, ``MATCH_MASK``
     - RW
     - A commit matches when its fields equal ``MATCH`` in every bit set in ``MATCH_MASK``: 9:0
       connection, 15:10 path, 18:16 operation code, 21:20 link, 27:24 decision
   * - 0x0806
     - ``PRE``
     - RW
     - Entries kept before the trigger, 0 to 1,023, reset 512
   * - 0x0807 to 0x0809
     - ``TRIGGER_POSITION``, ``START``, ``COUNT``
     - RO
     - Entry written at the trigger, first entry and number of entries of the capture
   * - 0x080A, 0x080B
     - ``TRIGGER_TIME``
     - RO
     - Cycle count of the trigger, low and high word
   * - 0x080C, 0x080D
     - ``WRITE_POINTER``, ``READ_POINTER``
     - RO, RW
     - Next entry to write, entry shown in the window
   * - 0x0810 + s
     - ``TRACE_DROPS``
     - RO
     - Commits of source s lost because its queue of 16 was full
   * - 0x0880 to 0x08FF
     - ``TRACE_WINDOW``
     - RO
     - Word w (address bits 1:0) of the entry at ``READ_POINTER``. Reading word 3 advances the
       pointer

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Fields of an entry
   * - 0
     - 17:0 cycle count, low bits, 22:20 source (7 for a time mark), 26:24 operation code, 30 the
       commit that triggered, 31 commits of this source were dropped before this one
   * - 1
     - 9:0 connection, 21:16 path, 25:24 link, 31:28 decision
   * - 2
     - 23:0 PSN. A time mark holds cycle count bits 40:17
   * - 3
     - 9:0 entry number, and the read advances ``READ_POINTER``

A commit enters the queue of its source in the cycle after it and is written within five cycles,
two entries a cycle, so recording never holds a bank or the SRAM path. Entries of one source keep
their commit order. A trigger by match, threshold or link loss is taken only while recording and
before the first trigger. The window shows the entry two cycles after a write of
``READ_POINTER`` or an advance. Because a READ also fetches the registers after its last word, a
READ that ends at word 1 or 2 advances the window too. A burst READ from 0x0880 reads consecutive
entries, four words each, and single words are read from a ``READ_POINTER`` written for them.

Pins during reset
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - State
   * - Outbound link of a side, while that side's transmit reset is asserted
     - Lanes and forwarded clock low. After release, 64 training frames
   * - Outbound link, while the core is in reset
     - Training frames, because no receive link is up
   * - Inbound link, while its receive side is in reset
     - Ignored
   * - ``sram_*``
     - Deselect cycles while the core or the SRAM side is in reset, ``sram_dq`` released. ``sram_k``
       runs whenever the left PLL runs, and the control outputs are high from configuration until
       the first command
   * - ``qspi_io``
     - Released. The port answers "not ready" while the core is in reset
   * - ``irq_n``
     - High

Ordering and concurrent requests
================================

The testbench records the choices the design makes at the free points from its commit monitor, and
feeds the reference model in that order. Updates are compared per connection and link, in order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where requests meet
     - Outcome
   * - Two events of one link
     - Committed in arrival order if they go to one bank. Events of one link to different banks may
       commit in any order
   * - Events of one connection on different links
     - Order free. Steering's round-robin arbiter picks one, and the slot decision table gives the
       result for either order (an ACK before its send commits as an early ACK and the send as a late
       send)
   * - Events of one slot
     - Committed in the order steering dispatches them
   * - Events of one connection in different banks
     - Order free, also when they arrived on one link. Their decisions are independent, and commits
       at one edge are in different slots
   * - Events of different connections on one link when one misses
     - Order free. The parked event is overtaken
   * - Misses of several connections close together
     - Order of allocation free. Each allocation takes the lowest free line at its time. In this
       build one line is allocated per cycle, to the lowest lane that asks, and the allocation
       record carries the choice
   * - A miss whose event then fails the window check against edge 0
     - The line stays allocated to the connection, and the event is dropped as behind the edge or
       as a protocol error
   * - A bank write and a scan read of the same bitmap word in the same cycle
     - The read returns the word with the write
   * - Two banks committing ACKs of one line at the same edge
     - The higher bank index gives the update's link
   * - Steering's window check and a new edge from the scan
     - Free per link. Each link's lane reads the edge copy at its own time, so the edge it uses may
       lag the scan by a few cycles. On one link the edge used never goes back, but an event of one
       link may be checked against an older edge than an event of another link that leaves steering
       before it. An event just behind the new edge is then dispatched and commits as DEC_DUP_ACK or
       DEC_LATE_SEND instead of being dropped as behind the edge. A send inside the new window
       cannot be misjudged, because the update that opens the window leaves after steering has the
       new edge
   * - An ACK commit at the edge of a sweep's read
     - Included in that read, in the update's link and in the sweep that clears pending
   * - The cycle in which the scan visits a line
     - Free. The model recomputes the new edge over the commits up to the sweep's last read edge,
       and the link from the last ACK commit of the line up to that edge
   * - The link an update or request leaves on
     - Free within the link rule, because link status changes at a time the model does not know. An
       update or unchecked request queued for a link that stops being live is moved to the next live
       link and appended behind its queue, and a checked request may be discarded at the transmit
       side instead. A lost-link rewind may be carried by any live link with credit
   * - A new event and a full receive FIFO
     - The event is lost. This needs an engine that ignores our xoff
   * - An update and a request at one frame boundary
     - The update goes first
   * - A full miss buffer and a lane whose head misses
     - The lane waits. Nothing is dropped
   * - A rewind and an ACK of one slot
     - ACK first: the rewind finds the slot acked and does nothing. Rewind first: the slot is rewound
       and the ACK then commits as DEC_ACKED. A request is counted correct if, when it was
       checked, its handle was live, taken by a rewind and held by the same slot. An ACK that
       commits after the check does not stop the request
   * - A timer and the events it watches
     - Free within the timer's bound, one tick plus the queue delay of its work
   * - The line evicted and the time of eviction
     - Free among the least recently used lines that have been idle for more than ``EVICT_IDLE``
   * - A rewind and later events of its connection
     - A rewind sent to a bank or to the cache controller's direct port may be overtaken by events
       parked after its handle was taken. A rewind parked in the miss buffer is applied after every
       earlier entry of its connection
   * - The ring a rewind takes its new handle from
     - The first ring with room in the order carrying link, then the next three, or for an early
       rewind of ring p the order p+1, p+2, p+3, p. A ring may be passed over when it had fewer than
       two entries free in that cycle or the one before, or when its link holds a send waiting to
       take a handle
   * - A timeout candidate and the release of its handle
     - A candidate may name a handle released up to 16 cycles before it, because the walk read it
       earlier. The rewind then skips
   * - A host write and a hardware update of one register bit
     - An interrupt status bit set in the same cycle as a write of 1 to it stays set. A counter
       cleared in the cycle it counts reads 1
   * - A host read of a counter in the cycle it counts
     - Free. The value before or after the count is accepted
   * - A host reset request while that link's reset is running
     - The sequence restarts from the write. Its pulse has no effect on a receive link whose own
       reset is still running

Commit monitor
==============

These taps inside ``tracker_core`` are read by the testbench through hierarchical references, most
of them as wires of ``tracker_core`` itself. They are not pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Tap
     - Records
   * - ``mon_bank_*`` (``g_bank[b].u_bank.mon_*``)
     - Every bank commit at edge w: operation, decision, old and new slot data, ECC result
       (0 clean, 1 corrected, 2 uncorrectable)
   * - ``sp_mon_*`` (``u_cache.mon_sp_*``)
     - Every SRAM-path commit, with the same fields, reported as bank 4. A drop at the drain's
       window check commits as DEC_IGNORED with its window result
   * - ``u_scan.mon_read*``, ``u_scan.mon_sweep*``
     - Each bitmap read (edge r, line) and each finished sweep (line, old edge, new edge, link)
   * - ``mon_steer_*`` (``u_steering.mon_*``)
     - Per link, each event as it leaves the issue queue: its outcome, the edge it was checked
       against and the line. A parked event reports edge 0 and line 0. Also the rewind lane's
       outcome (bank, parked or direct, with new ring, handle and line) and each park record
   * - ``steer_alloc_*``, ``map_remove_*``, ``map_insert_*``
     - Each allocation of a free line, and each map change of the cache controller
   * - ``take_*``, ``ring_head``, ``mon_ring_*``
     - Each ring take with its handle and entry, each done-bit write, candidates, walk starts with
       their paths, orphan decisions, head and tail
   * - ``cand_*``, ``u_rewinds.mon_issue*``
     - Candidates taken by the rewind arbiter, and each issue with its source, link and credit count
   * - ``mon_evict_*``, ``mon_demand*``, ``mon_zero*``, ``mb_*``
     - Eviction start and end, fill demands, table zeroing, and the drain's takes
   * - ``tick``, ``age_tick``, ``mark_pulse``, ``lost_walk``, ``park_xoff``
     - Timer ticks, the lost-link marks and walk starts, the parked-event XOFF
   * - ``lost_take``, ``lost_valid``, ``lost_ready``, ``lost_op``, ``lost_drop*``, ``lost_window``
     - Each lost send report taken from a receive FIFO, each CHECK of the lost-report queue taken by
       the rewind arbiter, each report dropped outside its window, and the honour window per plane
   * - ``mon_route*``, ``mon_check*`` (``u_scheduler``)
     - Each routing decision with the link, the payload and, for a request, its ring and handle and
       any move off a link, and each check result (kept or discarded)
   * - ``mon_rx_frame_*`` (``g_rx[k].u_rx``)
     - Each inbound frame checked, whether good, whether an event was written (rx_clk)
   * - ``mon_tx_frame*`` (``g_tx[k].u_tx``), ``mon_tx_req_discard*``
     - Each outbound frame at its first beat, and each request discarded during XOFF or training
       (tx_clk)

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Code
     - Decision
     - Commit
   * - 0
     - DEC_NEW
     - Send into a free or older slot, written outstanding
   * - 1
     - DEC_RESENT
     - Send into an outstanding or rewound slot of its epoch, old handle released
   * - 2
     - DEC_LATE_SEND
     - Send into an acknowledged slot of its epoch, no write. Its own handle released
   * - 3
     - DEC_STALE_SEND
     - Send into a slot of a newer epoch, no write. Its own handle released
   * - 4
     - DEC_ACKED
     - ACK of an outstanding or rewound slot, handle released, ``ack_valid``
   * - 5
     - DEC_EARLY_ACK
     - ACK into a free or older slot, written acknowledged, ``ack_valid``
   * - 6
     - DEC_DUP_ACK
     - ACK of an acknowledged slot or of a newer epoch, no write
   * - 7
     - DEC_REWOUND
     - Rewind of a slot that still holds the old ring and handle, written rewound with the new
       ones. Old handle released, request sent
   * - 8
     - DEC_REWIND_SKIP
     - Rewind of a slot that does not match, no write. New handle released, old handle reported as
       a possible orphan if the slot does not hold it
   * - 9
     - DEC_FILLED
     - Fill, new word written, old word returned
   * - 10
     - DEC_EVICTED
     - Evict, all-zero word written, old word returned
   * - 11
     - DEC_CLEARED
     - Clear, all-zero word written
   * - 12
     - DEC_BACKSTOP
     - Check of a slot with no live handle for its PSN, written rewound with path 0. Request sent
   * - 13
     - DEC_CHECK_LIVE
     - Check of a slot that is acknowledged, newer or holds a live handle, no write. New handle
       released
   * - 15
     - DEC_IGNORED
     - A PSN of another bank or a line above 23, or a drop at the drain's window check. No write,
       no ack, release or request

A commit without a write reports the new data equal to the old. An uncorrectable word is decided as
a free slot of epoch 0 and reports old data 0. A forwarded word and a DEC_IGNORED commit report ECC
result 0. Sends carry ring = arrival link and handle = that ring's head when steering accepted
them, parked or not. ACKs carry handle 0 and ring 0. Commits at the same edge are in
different banks, hence different slots, and the model may apply them in any order.
