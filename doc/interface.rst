=================
Tracker interface
=================

The tracker connects to four packet engines, one per plane, each over an inbound link that carries
events to us and an outbound link that carries window updates, retransmit requests and flow control
back. It also has a pipelined synchronous SRAM on the top side and a QSPI host port, a 25 MHz
reference, a reset and an interrupt on the bottom side. On every link bit 0 of a frame is the first
bit on the wire. In this build the SRAM and the host port are not built. Their pins are held idle,
and the protocols below say what they will be.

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
   * - 63:42
     - reserved
     - Sent as zero, ignored

A send's path is the path the packet goes out on, and its plane equals the link's plane. An ACK's
path is the path the acknowledged packet was sent on, as the engine knows it, and the ACK itself may
arrive on any plane. Neither rule is checked. An idle event keeps the link busy and is not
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
  delivers every good event already received, resets itself and hunts again. Good events are never
  dropped. Frames that arrive while it does this are ignored. If a stopped clock restarts within the
  few cycles between the drain's last empty check and the reset of the write side, an event that
  arrives in that gap is lost (a known issue).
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
reaches the transmit link after the choice waits for the frame after. A reset of either the transmit
clock or the core clears both transmit queues, and the updates and requests in them are lost.

Window updates and requests
---------------------------

* A window update is sent when the trailing edge of a cached connection moves. Its preferred link is
  the one on which the last ACK of that connection arrived before the edge was found. If that link
  is not live, the first live link in the order k+1, k+2, k+3 (mod 4) carries it. A link is live
  while its receive link is up, its transmit queues are out of reset and its engine does not hold it
  in XOFF, so a transmit reset or an engine's XOFF sends updates to the other links. With no link
  live it waits. One sweep sends one update, however far the edge moves.
* The link is chosen when the scheduler routes the update. An update routed to a link that goes down
  before the update leaves waits in that link's queue until the link is up again. It is not moved to
  another link (a known issue of this build).
* For a cached connection, the update that first passes a PSN ends at our pins within 1.5 us of the
  first bit of the ACK that let the edge pass it. The bound does not apply while the engine holds our
  transmit link in xoff, to an update routed to a link that is down, while the miss buffer is full
  and a lane waits behind a parked event, or to a connection that was not cached when its ACK reached
  the pins. The specification derives the bound and records the measured figures.
* Updates of one connection leave on one link in the order of their edges, so on that link the edge
  never goes backward. Updates of one connection on different links may reach the engines in any
  order, and the engine keeps the furthest edge (assumed engine behaviour).
* Retransmit requests follow the same link rule (not yet built). A request names the PSN to resend.
  Just before it enters a transmit link it is checked against the slot, and it is dropped if the
  packet has been acknowledged or resent since it was made. A request can still leave up to 16
  request frames after its check, so an ACK that commits in that time does not stop it.
* An edge that has not been sent for ``EDGE_REFRESH`` is sent again unchanged (not yet built). The
  engine is expected to answer an unchanged edge by reporting again every unacknowledged send at or
  beyond it (assumed engine behaviour).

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
* Later, when the oldest parked event reaches ``PARK_AGE``, every link is sent xoff until a cache
  line can be evicted (not yet built).

SRAM interface
==============

The SRAM controller is not yet built. In this build the SRAM sees deselect cycles on a running
``sram_k``, with ``sram_ce_n`` and ``sram_oe_n`` high, ``sram_adv_ld_n``, ``sram_cen_n`` and
``sram_zz`` low, and ``sram_dq`` released.

The controller will drive a 2M x 36 pipelined synchronous SRAM of the no-bus-latency type that the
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
       launch. In this build it is forwarded in phase, which does not matter while the SRAM is
       deselected
   * - ``sram_addr[20:0]``
     - out
     - Word address {connection[9:0], PSN[10:0]}
   * - ``sram_dq[35:0]``
     - inout
     - One slot word, check bits in 35:29, data in 28:0
   * - ``sram_we_n``
     - out
     - Low for a write cycle
   * - ``sram_bw_n[3:0]``
     - out
     - All low in a write. Only whole words are written
   * - ``sram_ce_n``
     - out
     - Low to select a read or write cycle, high for a deselect cycle
   * - ``sram_adv_ld_n``
     - out
     - Low, every cycle loads a new address. Bursts are not used
   * - ``sram_oe_n``
     - out
     - Low while read data is expected
   * - ``sram_cen_n``, ``sram_zz``
     - out
     - Low, the clock is always enabled and the device never sleeps

* Read data appears on ``sram_dq`` after the second rising edge of ``sram_k`` following its address,
  and write data is driven at the second rising edge after its address. Reads and writes may then
  follow each other in any order with no idle cycle.
* The controller performs three operations: a word read (fill), a word write (eviction, clear), and
  a read-modify-write of one word (rewind of an uncached connection, scrub). A read of an address
  whose write is still in the controller's pipeline is answered from the pipeline.
* After a core reset or an SRAM reset, the controller writes zero, a free slot of epoch 0, to all
  2M words, 16.8 ms at one word per cycle. Fills wait for it. Connections cached without a fill are
  not delayed.
* After an SRAM reset alone the controller reissues every operation that was in flight.

Host port
=========

The host port is not yet built. In this build ``qspi_io`` is released and ``irq_n`` stays high. The
protocol below is what the port will implement.

Transactions
------------

The host is the QSPI master, in mode 0 (SCK idle low, data sampled on the rising edge), at up to
50 MHz. A transaction starts when ``qspi_cs_n`` falls and ends when it rises. Raising ``qspi_cs_n``
clears the transaction state at once and releases ``qspi_io``. Bytes and words are sent most
significant bit first. In the single-bit phase the host drives IO0. In the four-bit phases IO3
carries bit 4n+3 and IO0 bit 4n of each nibble n.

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
     - 2 dummy cycles, then 2 cycles of status byte
   * - other
     -
     - Ignored until ``qspi_cs_n`` rises. ``qspi_io`` stays released

* Consecutive words in one READ or WRITE go to consecutive register addresses.
* The dummy cycles give the port time to fetch a register from core_clk. The request crosses into
  core_clk (3 core cycles, 37.5 ns), the register is read (2 cycles, 25 ns), the answer crosses back
  on two SCK edges (40 ns) and is registered for output (20 ns), 122.5 ns against 160 ns of dummy
  cycles at 50 MHz. The next word of a READ is fetched during the 8 cycles of the current one.
* The port drives ``qspi_io`` from the rising edge of SCK that ends the last dummy cycle of READ or
  STATUS until ``qspi_cs_n`` rises. It launches each nibble on a rising edge, and the host samples
  it on the next rising edge. The dummy cycles leave the host time to release the lines.
* A write takes effect in core_clk within 50 ns of its last data edge. The word is held in the
  port until the next write word completes, at least 8 SCK cycles later.

Response and status
-------------------

The response byte of a READ is 0x00 when the data that follows is valid. It is 0xFF when the core is
in reset or its banks are still clearing, and the data words that follow then read as 0xFFFFFFFF
and must be discarded.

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
     - A write was discarded because the core was in reset. Cleared by this STATUS read
   * - 2
     - IRQ
     - ``irq_n`` is asserted
   * - 7:3
     -
     - Zero

Registers
=========

Registers are 32 bits wide at 16-bit word addresses. No register exists in this build, and none is
readable until the host port is built. Where a built unit already keeps a count, the last column
says so. Addresses not listed read as zero and ignore writes. Counters are 32 bits, wrap, and are
cleared together by ``CONTROL.CLEAR_COUNTERS``.

Control, status and timers
--------------------------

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
     - Design identifier, 0x54524B01
     - 0x54524B01
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0 TIMEOUTS_ENABLE, 1 CLEAR_COUNTERS (write 1, reads 0), 7:4 LINK_RESET per link (write 1,
       reads 0), 8 SCRUB_ENABLE, 9 TRACE_ARM
     - 0x00000001
   * - 0x0002
     - ``STATUS``
     - RO
     - 3:0 link up, 7:4 engine xoff, 11:8 our xoff, 12 miss buffer xoff, 13 parked-age xoff, 14
       banks ready
     - 0
   * - 0x0003
     - ``IRQ_STATUS``
     - RW1C
     - 3:0 link lost, 7:4 link up, 8 uncorrectable ECC, 9 protocol error, 10 parked-age limit, 11
       early rewind, 12 miss buffer full
     - 0
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - Same bits as ``IRQ_STATUS``
     - 0
   * - 0x0010
     - ``TICK``
     - RW
     - 6:0 coarse tick in us, 1 to 64
     - 4
   * - 0x0011
     - ``HANDLE_TIMEOUT``
     - RW
     - 7:0 ticks, 2 to 255
     - 25
   * - 0x0012
     - ``PATH_SILENCE``
     - RW
     - 7:0 ticks, 2 to 255
     - 50
   * - 0x0013
     - ``TRAIL_TIMEOUT``
     - RW
     - 7:0 ticks, 2 to 255
     - 50
   * - 0x0014
     - ``EDGE_REFRESH``
     - RW
     - 7:0 ticks, 2 to 255
     - 250
   * - 0x0015
     - ``PARK_AGE``
     - RW
     - 7:0 ticks, 1 to 255
     - 25
   * - 0x0016
     - ``EVICT_IDLE``
     - RW
     - 7:0 ticks, 1 to 255
     - 11

A timer value outside its range is clamped to the nearest end of the range.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Address
     - Name
     - Counts
   * - 0x0100 + 16k + 0
     - ``LINK_FRAMES_GOOD``
     - Good frames on inbound link k
   * - 0x0100 + 16k + 1
     - ``LINK_FRAMES_BAD``
     - Bad frames while up
   * - 0x0100 + 16k + 2
     - ``LINK_EVENTS``
     - Events delivered to the core
   * - 0x0100 + 16k + 3
     - ``LINK_LOST``
     - Losses declared
   * - 0x0100 + 16k + 4
     - ``LINK_UPDATES``
     - Update frames sent
   * - 0x0100 + 16k + 5
     - ``LINK_REQUESTS``
     - Request frames sent
   * - 0x0100 + 16k + 6
     - ``LINK_XOFF_FRAMES``
     - Frames sent with our xoff set
   * - 0x0100 + 16k + 7
     - ``LINK_HELD_FRAMES``
     - Idle frames sent because of the engine's xoff
   * - 0x0200
     - ``STEER_DISPATCHED``
     - Events dispatched to a bank
   * - 0x0201
     - ``STEER_BEHIND_EDGE``
     - Events behind the edge, dropped (kept by steering in this build)
   * - 0x0202
     - ``STEER_PROTOCOL_ERROR``
     - Events beyond the window, dropped (kept by steering in this build)
   * - 0x0203
     - ``STEER_PARKED``
     - Events parked
   * - 0x0204
     - ``STEER_ALLOCATIONS``
     - Lines allocated
   * - 0x0205
     - ``STEER_MISS_PEAK``
     - Highest miss buffer occupancy (not a counter, cleared with them)
   * - 0x0300 + 16b + d
     - ``BANK_DECISION``
     - Commits of bank b with decision d (0 to 6)
   * - 0x0300 + 16b + 7
     - ``BANK_EPOCH_ANOMALY``
     - Slots found two epochs apart
   * - 0x0300 + 16b + 8
     - ``BANK_ECC_CORRECTED``
     - Single-bit errors corrected
   * - 0x0300 + 16b + 9
     - ``BANK_ECC_UNCORRECTABLE``
     - Uncorrectable words, treated as free
   * - 0x0400
     - ``SCAN_SWEEPS``
     - Sweeps finished
   * - 0x0401
     - ``SCAN_UPDATES``
     - Updates emitted
   * - 0x0402
     - ``SCAN_READS``
     - Bitmap reads
   * - 0x0500
     - ``SCHED_UPDATES``
     - Updates routed
   * - 0x0501
     - ``SCHED_REROUTED``
     - Updates and requests sent on a link other than their preferred one
   * - 0x0502
     - ``SCHED_REQUESTS``
     - Requests routed
   * - 0x0503
     - ``SCHED_REQUESTS_DISCARDED``
     - Requests dropped by the check before the transmit link
   * - 0x0600 + 16r + 0
     - ``RING_TIMEOUTS``
     - Handles of ring r rewound by age
   * - 0x0600 + 16r + 1
     - ``RING_SILENCE_REWINDS``
     - Whole-path rewinds that acted
   * - 0x0600 + 16r + 2
     - ``RING_LOST_LINK_REWINDS``
     - Rewinds after a lost link
   * - 0x0600 + 16r + 3
     - ``RING_EARLY_REWINDS``
     - Early rewinds of a full ring
   * - 0x0600 + 16r + 4
     - ``RING_BACKSTOP_REQUESTS``
     - Trailing-slot backstop requests
   * - 0x0600 + 16r + 5
     - ``RING_OCCUPANCY``
     - Current span of the ring (not a counter)
   * - 0x0600 + 16r + 6
     - ``RING_PEAK``
     - Highest span since cleared (not a counter)
   * - 0x0700
     - ``CACHE_EVICTIONS``
     - Lines evicted
   * - 0x0701
     - ``CACHE_FILLS``
     - Lines filled
   * - 0x0702
     - ``CACHE_PARK_AGE_EVENTS``
     - Times the parked-event age limit was reached
   * - 0x0703
     - ``CACHE_SRAM_RMW``
     - SRAM read-modify-writes
   * - 0x0704
     - ``CACHE_REFRESHES``
     - Edge refreshes sent

The path health counters, path disable and the event trace are added later at 0x0800 (one block of
four registers per path) and 0x1000 to 0x1FFF (trace buffer).

Interrupt
=========

``irq_n`` is an active-low output, driven low while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. A status bit is set by its event and cleared by writing 1 to it. In this build
``irq_n`` is held high.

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
     - Deselect cycles on a running clock in this build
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
       update already routed to a link that goes down waits for that link
   * - A new event and a full receive FIFO
     - The event is lost. This needs an engine that ignores our xoff
   * - An update and a request at one frame boundary
     - The update goes first
   * - A full miss buffer and a lane whose head misses
     - The lane waits. Nothing is dropped
   * - A rewind and an ACK of one slot (not yet built)
     - ACK first: the rewind finds the slot acked and does nothing. Rewind first: the slot is rewound
       and the ACK then commits as DEC_ACKED. A request is counted correct if, when it was
       checked, its handle was live, taken by a rewind and held by the same slot. An ACK that
       commits after the check does not stop the request
   * - A timer and the events it watches
     - Free within the timer's bound, one tick plus the queue delay of its work
   * - The line evicted and the time of eviction (not yet built)
     - Free among the least recently used lines that have been idle for ``EVICT_IDLE``
   * - A host write and a hardware update of one register bit (not yet built)
     - An interrupt status bit set in the same cycle as a write of 1 to it stays set. A counter
       cleared in the cycle it counts reads 1
   * - A host read of a counter in the cycle it counts (not yet built)
     - Free. The value before or after the count is accepted
   * - A host reset request while that link's reset is running
     - No further effect

Commit monitor
==============

These taps inside ``tracker_core`` are read by the testbench through hierarchical references. They
are not pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Tap
     - Records
   * - ``u_bank<b>.mon_*``
     - Every commit at edge w: operation, decision, old and new slot data, ECC result
       (0 clean, 1 corrected, 2 uncorrectable)
   * - ``u_scan.mon_read*``, ``u_scan.mon_sweep*``
     - Each bitmap read (edge r, line) and each finished sweep (line, old edge, new edge, link)
   * - ``u_steering.mon_*``
     - Per link, each event as it leaves the issue queue: its outcome, the edge it was checked
       against and the line. A parked event reports edge 0 and line 0
   * - ``u_steering.alloc_*``
     - Each allocation, with the line and the connection. It carries the line choice
   * - ``u_scheduler.mon_route*``
     - Each routing decision, with the link chosen and the payload
   * - ``u_rx<k>.mon_frame_*``
     - Each inbound frame checked, whether good, whether an event was written (rx_clk)
   * - ``u_tx<k>.mon_frame*``
     - Each outbound frame at its first beat (tx_clk)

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
     - Send into an acknowledged slot of its epoch, no write
   * - 3
     - DEC_STALE_SEND
     - Send into a slot of a newer epoch, no write
   * - 4
     - DEC_ACKED
     - ACK of an outstanding or rewound slot, handle released, ``ack_valid``
   * - 5
     - DEC_EARLY_ACK
     - ACK into a free or older slot, written acknowledged, ``ack_valid``
   * - 6
     - DEC_DUP_ACK
     - ACK of an acknowledged slot or of a newer epoch, no write
   * - 15
     - DEC_IGNORED
     - Operation the bank does not act on: codes 3 to 7, a PSN of another bank or a line above 23.
       No write, no ack or release. Steering never sends one in this build

A commit without a write reports the new data equal to the old. An uncorrectable word is decided as
a free slot of epoch 0 and reports old data 0. A forwarded word and a DEC_IGNORED commit report ECC
result 0. Sends carry ring = arrival link and handle = that ring's counter, counted over the sends
and resends steering dispatches. ACKs carry handle 0 and ring 0. Commits at the same edge are in
different banks, hence different slots, and the model may apply them in any order.
