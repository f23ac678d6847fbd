==========================================
Spray retransmission tracker specification
==========================================

The tracker sits beside the four packet engines of an AI-fabric NIC, one engine per plane. Each
engine reports every packet it sends and every per-packet ACK it receives as a 64-bit event on its
own inbound link. We keep a 2,048-slot circular table for each connection, advance its trailing edge
as ACKs arrive, send cumulative window updates back to the engines, and ask for retransmission of
whatever a silent path or a lost link still holds. The design is placed in an LFE5U-85F, speed grade
8, package CABGA554, and is later retargeted to grade 7 on the same board and pinout.

Targets
=======

These figures are the specification's own and are never eased.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Event rate
     - 96 M send and ACK events/s in all, 12 M packets/s per plane, 2 KB packets, four 200 Gb/s
       planes, 64 paths (16 per plane)
   * - Connections
     - 1,024, each with a 2,048-slot window. Tables in a 2M x 36 pipelined synchronous SRAM, one slot
       per word with SECDED
   * - Cache
     - The 24 busiest connections on chip, in four banks interleaved by PSN
   * - ACK to update
     - For a cached connection, an ACK at the pins produces its window update at the pins within
       1.5 us
   * - Lost link
     - Declared down and all its paths rewound onto the other planes within 1 ms (about 12,000
       requests), then relocked without disturbing the other links
   * - Overload
     - Beyond 24 active connections events are backpressured, never dropped
   * - Correctness
     - No window passes an unacknowledged slot, and no acknowledged packet is requested again.
       Retransmit and update streams match the reference model event for event within each
       connection
   * - Resources
     - Estimates of 50,000 LUTs and 148 block RAMs, no multipliers. For grade 7 no unit may grow
       by more than a tenth, and every rate and the latency bound stay unchanged
   * - Clocks
     - Four received 250 MHz link clocks geared to 125 MHz, 125 MHz transmit and SRAM clocks, an
       80 MHz core, a 50 MHz host port, a 25 MHz reference

Rates and capacities
====================

Every budget uses the line rate rather than the stated 12 M packets/s, because the line rate is the
larger of the two.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Derivation
     - Value
   * - Packets per plane
     - 200 Gb/s / (2,048 B x 8)
     - 12.21 M/s
   * - Events per plane
     - 12.21 M sends + 12.21 M ACKs
     - 24.41 M/s
   * - Events in all
     - 4 x 24.41 M/s, against the stated 96 M/s
     - 97.66 M/s, 1.22 per core cycle
   * - Inbound frames per link
     - 5 lanes x 500 Mb/s / 80 bits
     - 31.25 M/s
   * - Inbound load
     - 24.41 / 31.25
     - 78.1 %
   * - Outbound frames per link
     - 2 lanes x 500 Mb/s / 48 bits
     - 20.83 M/s
   * - Updates per link
     - at most the ACKs its plane delivers (assumed no more than its packet rate)
     - 12.21 M/s
   * - Requests per link
     - 20.83 - 12.21
     - 8.63 M/s, 25.88 M/s on three links
   * - Bank capacity
     - one operation per two core cycles
     - 40 M/s per bank
   * - Bank load from events
     - 97.66 / 4 per bank
     - 24.41 M/s, 61.0 %
   * - Cached slots
     - 24 x 2,048
     - 49,152, 12,288 per bank

A window update leaves on the link of the plane whose ACK let the edge move. No link then carries
more updates than its plane delivers ACKs, and at line rate we assume each plane delivers ACKs at no
more than its own packet rate. A single connection may carry the whole aggregate (48.8 M sends/s).
Its 2,048-slot window then covers 42 us of sends, and its PSNs fall on the four banks in turn, so
the bank load stays as in the table.

Bank load
---------

A bank takes events first. Rewinds, evictions and fills use what is left. An evict and fill moves
512 slot words per bank in 46.8 us, which is 10.94 M operations/s per bank.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Condition (M operations/s per bank)
     - Events
     - Rewinds
     - Evict and fill
     - Total
     - Of 40
   * - Line rate
     - 24.41
     - 0
     - 0
     - 24.41
     - 61 %
   * - Line rate, continuous evict and fill
     - 24.41
     - 0
     - 10.94
     - 35.35
     - 88 %
   * - Lost link, three planes at line rate, rewinds at 25.88 M/s, evict and fill
     - 18.31
     - 6.47
     - 10.94
     - 35.72
     - 89 %
   * - Four planes at line rate, rewinds at 34.5 M/s, evict and fill
     - 24.41
     - 8.63
     - 6.96
     - 40.00
     - 100 %

In the last row the fill gets only what is left, 6.96 M/s, so one evict and fill takes 73.6 us
instead of 46.8 us. Rewinds and fills take only the bank cycles that events leave free.

Units
=====

All core-domain transfers are valid/ready handshakes at the rising edge of core_clk. The field
layouts below are the macros of ``rtl/tracker_defs.vh``.

.. list-table::
   :header-rows: 1
   :widths: 30 7 12 13 10 28

   * - Unit (module)
     - Copies
     - LUTs each (estimate)
     - Logic cells each, out of context
     - Block RAMs each
     - In this build
   * - Receive link (``rx_link``)
     - 4
     - 1,300
     - 913
     - 2
     - built
   * - Transmit link (``tx_link``)
     - 4
     - 700
     - 384
     - 0
     - built
   * - Event steering and connection map (``steering``)
     - 1
     - 4,500
     - 5,681
     - 2
     - built, no eviction, miss buffer written but never read
   * - Slot-table bank (``slot_bank``)
     - 4
     - 4,200
     - 2,119
     - 26
     - built for send, resend and ACK
   * - Window-advance scan (``window_scan``)
     - 1
     - 5,000
     - 4,222
     - 0
     - built
   * - Retransmit and update scheduler (``scheduler``)
     - 1
     - 2,200
     - 1,150
     - 0
     - built for updates, no request check
   * - Path timeout manager
     - 4
     - 1,800
     - not yet built
     - 16
     - not yet built
   * - Connection cache and SRAM controller
     - 1
     - 3,500
     - not yet built
     - 6
     - not yet built
   * - Host register port, counters, event trace
     - 1
     - 2,800
     - not yet built
     - 6
     - not yet built

The logic cells are the placed TRELLIS_COMB count of each unit's out-of-context run at 107 MHz
(rx_clk and tx_clk at 167 MHz), seed 1. They come from ``runs/ooc-rx_link.md`` and
``runs/ooc-tx_link.md`` (4e15106), ``runs/ooc-steering.md`` (4f4de3e), ``runs/ooc-slot_bank.md`` and
``runs/ooc-window_scan.md`` (7f23235), and ``runs/ooc-scheduler.md`` (853e41b). Steering is above its
estimate by 1,181 cells, mostly in the four CAM lookups and the 66-bit operation multiplexers in front
of the bank queues. Its two block RAMs are the miss buffer, which has no reader in this build and is
removed by synthesis, so the placed design does not contain them yet.

Receive link
------------

The receive link deserializes five lanes, finds the frame alignment, checks sync and CRC and writes
every good event that is not idle into a 512-entry event FIFO toward core_clk. It reports the peer's
xoff and retrain bits, its own FIFO level as an XOFF request, and loss of the link. Training,
alignment and the up and down rules are given in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk``, ``rx_data``
     - in
     - 1, 20
     - rx_clk
     - Divided link clock and the IDDRX2F outputs. ``rx_data[4l+i]`` is Q(i) of lane l
   * - ``core_clk``, ``core_rst``
     - in
     - 1, 1
     -
     - Core clock and reset
   * - ``ev_valid``, ``ev_data``, ``ev_ready``
     - out, out, in
     - 1, 64, 1
     - core
     - Event toward steering, in arrival order
   * - ``link_up``
     - out
     - 1
     - core
     - Link trained and not lost
   * - ``peer_xoff``, ``peer_retrain``
     - out
     - 1, 1
     - core
     - xoff and retrain bits of the last good data frame, low while not running
   * - ``fifo_xoff``
     - out
     - 1
     - core
     - FIFO level at or above 384, released below 256
   * - ``reset_request``
     - in
     - 1
     - core
     - Host request to reset the link by handshake (tied low until the host port exists)
   * - ``link_lost``
     - out
     - 1
     - core
     - One-cycle pulse when the loss is declared (not for a host request)
   * - ``mon_frame_valid``, ``mon_frame_good``, ``mon_frame_event``
     - out
     - 1 each
     - rx_clk
     - Testbench taps, one pulse per checked frame

The link as built works as follows. The pin-level rules it implements (skew limit, link-up time,
loss and FIFO overflow) are given in the interface document.

* Each lane locks when it finds the training pattern at the same bit offset in four consecutive
  16-bit words. Training fixes a word start only modulo 16 bits, so the deskew takes as the earliest
  lane the occupied offset whose window of nine offsets holds every lane. That choice is unique for
  a spread of up to 7 bits. At exactly 8 bits it is unique unless every lane sits on one of two
  offsets, which no training pattern can tell apart, so the interface limits the spread to 7 bits.
* After the lanes lock, the link waits 32 rx_clk cycles for the delay settings, finds the frame
  phase within 16 cycles and then checks 8 aligned training frames. These steps and the core-side
  start handshake give the link-up time of the interface document.
* The CRC is taken in two stages, three 24-bit terms and then their sum, because one 8 ns cycle
  was too short for 72 bits (``runs/ooc-rx_link.md``).
* rx_clk sends a heartbeat toggle into core_clk every 8 cycles (64 ns), and the clock counts as lost
  after 64 core cycles without one.
* An event that arrives while the event FIFO is full is not written. This cannot happen while the
  engine honours our xoff, because the FIFO peaks at 427 of 512 entries (see "Backpressure").
* The drain-first reset holds the write side, waits for its acknowledge (or for the dead clock) and
  four more cycles for the last write pointer to cross, drains the FIFO to empty, and then resets
  both sides. If a stopped rx_clk restarts in the few cycles between the empty check and the
  write-side reset, an event written in that gap is lost. This is a known issue of this build.

Transmit link
-------------

The transmit link crosses two queues, updates and requests, into tx_clk through asynchronous FIFOs
of 16 entries each, held in LUTs with Gray-coded pointers. At each frame boundary it sends, in order
of priority, a training frame while training, an idle frame while the peer asks for xoff, an update,
a request, or else an idle frame. Every data or idle frame carries our xoff and retrain bits.

* The next frame is chosen at beat 3 of the current one, three tx_clk cycles before it starts, so
  that its CRC has a cycle of its own. An entry that reaches the head later waits one more frame.
* The retrain bit carries ``send_training`` as sampled at the choice. A frame chosen while it is
  high is a training frame, so every data and idle frame carries retrain = 0. We therefore rely on
  the interface rule that an engine receiving our training frames retrains its own transmitter
  toward us until it sees our data frames (see the interface document, "Retraining").
* A reset of tx_clk or of core_clk alone clears both sides of both queues, so that neither side
  ever sees the other's pointer jump. Queued updates and requests are lost.
* The control levels reset to training and peer xoff, so while the core is in reset the link sends
  training frames.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``core_rst``
     - in
     - 1, 1
     -
     - Core clock and reset
   * - ``upd_valid``, ``upd_payload``, ``upd_ready``
     - in, in, out
     - 1, 36, 1
     - core
     - Window update payload
   * - ``req_valid``, ``req_payload``, ``req_ready``
     - in, in, out
     - 1, 36, 1
     - core
     - Retransmit request payload
   * - ``xoff_to_peer``
     - in
     - 1
     - core
     - Our xoff bit for this plane
   * - ``peer_xoff``
     - in
     - 1
     - core
     - Send idle frames instead of payload frames
   * - ``send_training``
     - in
     - 1
     - core
     - Send training frames
   * - ``tx_clk``, ``tx_rst``
     - in
     - 1, 1
     -
     - 125 MHz transmit clock of the side and its reset
   * - ``tx_data``
     - out
     - 8
     - tx_clk
     - ODDRX2F inputs. ``tx_data[4l+i]`` is D(i) of lane l
   * - ``mon_frame_valid``, ``mon_frame``
     - out
     - 1, 48
     - tx_clk
     - Testbench tap at the first beat of each frame

Steering
--------

Steering merges the four event FIFOs, one input lane per link, each kept in order. The
connection-to-line map is a 24-entry CAM, so a lookup is coherent in one cycle and a connection never
holds two lines. Each lane is a pipeline of its own:

1. a two-entry input skid, whose head is looked up in the CAM,
2. the resolve stage, which holds the lookup result and makes the allocation on a miss,
3. the window check against the line's edge copy,
4. a four-entry issue queue, whose head waits until its bank queue, the miss buffer or the drop
   takes it.

A round-robin arbiter per bank feeds each 8-entry bank queue from the four issue heads. The window
check uses steering's copy of the line's edge E, which the scan's broadcast writes. With
d = (PSN - E) mod 2^24:

* d < 2,048: the event is dispatched to bank PSN[1:0].
* d >= 2^23: the PSN is behind the edge. The event is a duplicate, counted and dropped.
* otherwise: a protocol error, counted and dropped. An idle event is also counted as a protocol
  error, although the receive links never deliver one.

A dropped event changes nothing. On a miss with a free line, steering allocates the lowest free
line with edge 0 and tells the scan (line, connection). Every connection starts at PSN 0 after reset.
Allocation happens at the resolve stage, before the window check, so an event that then fails the
check against edge 0 still leaves its line allocated. One allocation is made per cycle, to the lowest
lane that asks. An event held in the resolve stage takes the allocation made in the cycle before for
its connection, because its own lookup could not see it. The allocation broadcast, not the steering
outcome, therefore carries the line choice.

Each lane reads the edge copies through its own LUT-RAM read port when its event enters the window
check. A line reads as edge 0 from its allocation until the scan's first broadcast for it. An event
can wait in the issue queue after its check, so the edge an event reports never goes back on one
link, but an event of one link may leave after an event of another link that read a newer copy.

On a miss with no free line the event is parked in the 512-entry miss buffer in arrival order. One
event is parked per cycle, chosen round robin among the lanes. A miss buffer entry is 45 bits, the
bank operation without line, handle and ring. A parked event reports edge 0 and line 0. In this build
nothing evicts a line, so parked events are never applied. When the miss buffer is full, a lane whose
head would park waits, and nothing is dropped.

Steering stamps each send and resend that it dispatches to a bank with ring = arrival link and
handle = that ring's counter (0 to 12,287, wrapping), in arrival order per link. ACK operations carry
handle 0 and ring 0. Sends that are parked or dropped take no handle in this build. This changes when
the timeout managers are built: a send then takes its handle when steering accepts it, even if it is
parked (see "Handle rings and timeouts").

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - core_clk and core_rst
   * - ``ev_valid``, ``ev_data``, ``ev_ready``
     - in, in, out
     - 4, 256, 4
     - Events from the receive links, link k in ``[64k+63:64k]``
   * - ``bank_valid``, ``bank_op``, ``bank_ready``
     - out, out, in
     - 4, 264, 4
     - Bank operations, bank b in ``[66b+65:66b]``
   * - ``edge_valid``, ``edge_line``, ``edge_psn``
     - in
     - 1, 5, 24
     - New edge of a line from the scan
   * - ``alloc_valid``, ``alloc_line``, ``alloc_conn``
     - out
     - 1, 5, 10
     - Line allocated to a connection
   * - ``miss_xoff``
     - out
     - 1
     - Miss buffer at or above 256 entries, released below 128
   * - ``mon_take``, ``mon_outcome``, ``mon_edge``, ``mon_line``
     - out
     - 4, 8, 96, 20
     - Testbench taps per link: event taken, outcome (0 dispatched, 1 behind edge, 2 protocol
       error, 3 parked), the edge used, the line

Slot-table bank
---------------

Bank b holds the slots whose PSN has PSN[1:0] = b, 512 per line, and the acked bitmap for them. It
accepts one operation every two cycles and performs a read-modify-write of the slot word and of the
bitmap word, with SECDED correction on read and encoding on write. Every write still in the pipeline
is forwarded, so no operation reads a stale word.

The slot RAM is 24 blocks of 2K x 9. A DP16KD is 36 bits wide only as a simple dual-port RAM, with one
write port and one read port, and the scan may read a bitmap word in every cycle while the bank needs
its own read. Each bank therefore keeps two copies of its 384 x 32 bitmap in two 512 x 36 blocks.
Both copies take every write, one serves the bank and the other the scan, so a bank uses 26 block
RAMs.

``in_ready`` is high on alternate cycles only, from a phase fixed by the end of the clear after
reset. Every bank leaves reset on the same edge, so all four share that phase. An operation taken at
edge a passes these stages:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - a
     - Operation registered
   * - a+1
     - Slot RAM and the bank's bitmap copy read
   * - a+2
     - Raw slot word registered, SECDED decode follows
   * - a+3
     - Decoded word and forwarding hits registered
   * - a+4
     - Decision, new slot data and new bitmap word registered
   * - a+5
     - Encoded word in the write-port registers, commit outputs valid in the following cycle
   * - a+6
     - Slot RAM, both bitmap copies and the summary flags written. This is the commit edge w

Writes at edges a+2 and a+4 are missing from the words read at a+1. The operation taken at a-2 writes
at a+4, and its data sits in the write-port registers during the decision (near path). The operation
taken at a-4 writes at a+2 and is taken from a write-history register (far path). Both paths forward
the slot word on a matching slot address and the bitmap word on a matching bitmap word address. The
loop from one decision to the next passes through the decision and write-port registers, so it spans
two cycles by construction and needs no multicycle constraint. The bank unit test asserts that
operations are never taken on adjacent edges and that no RAM read shares an edge with a write.

After reset the bank clears its slot RAM, all six rows in parallel, in 2,048 cycles, and the first 512
words of both bitmap copies in the same time. ``in_ready`` first rises two cycles after the clear ends.

The commit point is the write-back edge w. At edge w the slot and bitmap words are written, the
summary flags of the bitmap word (all ones, all zeros) are updated, and ``ack_valid`` pulses if the
decision is DEC_ACKED or DEC_EARLY_ACK. ``release_valid`` pulses for DEC_ACKED and DEC_RESENT with the
ring and handle the slot held. The monitor outputs describe the commit in the cycle that ends at
edge w.

* An operation code from 3 to 7 (not built), a PSN of another bank or a line above 23 commits with
  DEC_IGNORED (4'd15). Nothing is written, and ack and release stay low.
* A decision without a write reports ``mon_new`` equal to ``mon_old``.
* An uncorrectable word is decided as a free slot of epoch 0. The commit reports ``mon_ecc`` = 2 and
  ``mon_old`` = 0.
* A corrected word is written back only if the decision writes. Otherwise the single-bit error stays
  in the RAM until a later write or the scrub removes it.
* A forwarded word and a DEC_IGNORED commit report ``mon_ecc`` = 0.

The scan read port returns, during cycle r+2, the bitmap word addressed during cycle r, including
every bank write at edges up to and including r. The bank merges its own write at edge r, because
the other port of the RAM would not return the new word.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - core_clk and core_rst
   * - ``in_valid``, ``in_op``, ``in_ready``
     - in, in, out
     - 1, 66, 1
     - Bank operation
   * - ``scan_rd``, ``scan_addr``, ``scan_data``
     - in, in, out
     - 1, 9, 32
     - Bitmap read, word address {line, PSN[10:7]}
   * - ``word_ones``, ``word_zeros``
     - out
     - 384, 384
     - Summary flags, one per bitmap word
   * - ``ack_valid``, ``ack_line``, ``ack_link``
     - out
     - 1, 5, 2
     - An ACK committed on this line, with its arrival link
   * - ``release_valid``, ``release_ring``, ``release_handle``
     - out
     - 1, 2, 14
     - Handle taken out of its slot by this commit
   * - ``mon_valid``, ``mon_op``, ``mon_decision``, ``mon_old``, ``mon_new``, ``mon_ecc``
     - out
     - 1, 66, 4, 29, 29, 2
     - Commit monitor. ``mon_ecc`` is 0 clean, 1 corrected, 2 uncorrectable

Window-advance scan
-------------------

The scan keeps, per line, a valid bit, the connection, the edge (24 bits), a pending bit and the link
of the last ACK. It sweeps a line whose trailing slot may have been acknowledged, finds the first
unacknowledged PSN and, when the edge moves, broadcasts the new edge to steering and emits one window
update. The sweep is given under "Window advance" below. Updates wait in a 16-entry FIFO in LUT RAM
toward the scheduler, and a new sweep starts only while the FIFO has a free entry for every sweep in
flight.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - core_clk and core_rst
   * - ``alloc_valid``, ``alloc_line``, ``alloc_conn``
     - in
     - 1, 5, 10
     - Line allocation from steering
   * - ``ack_valid``, ``ack_line``, ``ack_link``
     - in
     - 4, 20, 8
     - ACK commits from the four banks
   * - ``scan_rd``, ``scan_addr``, ``scan_data``
     - out, out, in
     - 1, 9, 128
     - Bitmap read of all four banks, bank b in ``[32b+31:32b]``
   * - ``word_ones``, ``word_zeros``
     - in
     - 1536, 1536
     - Summary flags, bank b in ``[384b+383:384b]``
   * - ``edge_valid``, ``edge_line``, ``edge_psn``
     - out
     - 1, 5, 24
     - Edge broadcast to steering
   * - ``upd_valid``, ``upd_conn``, ``upd_psn``, ``upd_link``, ``upd_ready``
     - out (ready in)
     - 1, 10, 24, 2, 1
     - Window update with its preferred link
   * - ``mon_read``, ``mon_read_line``
     - out
     - 1, 5
     - Testbench tap, a bitmap read
   * - ``mon_sweep``, ``mon_sweep_line``, ``mon_sweep_old``, ``mon_sweep_new``, ``mon_sweep_link``
     - out
     - 1, 5, 24, 24, 2
     - Testbench tap, a finished sweep

Scheduler
---------

The scheduler routes window updates from the scan, and later retransmit requests from the timeout
managers, to the transmit links. It keeps two queues per link. An update or request goes to its
preferred link k if that link is live, else to the first live link in the order k+1, k+2, k+3
(mod 4). A link is live while its receive link is up, its transmit queues are out of reset and its
engine does not hold it in XOFF (``route_live`` in ``tracker_core``, the queue status synchronized in
the transmit link, the XOFF level in the receive link). With no link live it waits. Routing by the
receive status alone let a full link queue hold the scheduler's input queue and delay the updates of
the other links past 1.5 us: a transmit reset of links 0 and 1 held links 2 and 3 for 3.2 us
(``tx_pll_unlock``), and an engine holding link 0 in XOFF held links 1 to 3 for 3.1 us
(``xoff_one_link``).

* Updates and requests enter through two-entry input queues. One item is routed per cycle, updates
  first.
* The decision reads only registers beside it: the link status, the input queue heads and one room
  flag per link queue. ``link_up`` comes from the receive links already in core_clk and is
  registered once more.
* The route is held for one cycle in a route register, which writes the five-entry update or
  request queue of the chosen link in the next cycle. The link queues are placed beside their
  transmit links at the die edges, so no path runs from the decision to a far queue.
* The scheduler counts each link queue's fill from its writes and pops. A room flag asks for two free
  entries, because the route register may hold a write that the count has not seen yet, so four of
  the five entries are used.
* An item that has been routed to a link that then goes down waits in that link's queue until the
  link relocks. It is not moved to another link. This is a known issue of this build, and the
  1.5 us bound does not apply to such an update.
* The request check before the transmit link is not built. Requests pass straight through.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - core_clk and core_rst
   * - ``upd_valid``, ``upd_conn``, ``upd_psn``, ``upd_link``, ``upd_ready``
     - in (ready out)
     - 1, 10, 24, 2, 1
     - Window update from the scan
   * - ``req_valid``, ``req_conn``, ``req_psn``, ``req_link``, ``req_ready``
     - in (ready out)
     - 1, 10, 24, 2, 1
     - Retransmit request (tied off until the timeout managers exist)
   * - ``link_up``
     - in
     - 4
     - Receive link status per plane
   * - ``tx_upd_valid``, ``tx_upd_payload``, ``tx_upd_ready``
     - out, out, in
     - 4, 144, 4
     - Updates to transmit link k in ``[36k+35:36k]``
   * - ``tx_req_valid``, ``tx_req_payload``, ``tx_req_ready``
     - out, out, in
     - 4, 144, 4
     - Requests to transmit link k
   * - ``mon_route``, ``mon_route_link``, ``mon_route_payload``
     - out
     - 1, 2, 36
     - Testbench tap, the link chosen and the payload

Integration
-----------

``tracker_core`` instantiates the units as ``u_rx0`` to ``u_rx3``, ``u_steering``, ``u_bank0`` to
``u_bank3``, ``u_scan``, ``u_scheduler`` and ``u_tx0`` to ``u_tx3``. Our xoff bit to plane k is
``fifo_xoff[k] | miss_xoff``. Transmit link k sends training frames while receive link k is not up
or the peer asks for retraining. Links 0 and 1 run on the left transmit clock, links 2 and 3 on the
right. ``tracker_top`` holds the I/O cells, the PLLs and the reset release, and instantiates
``tracker_core`` as ``u_core``.

Internal formats
================

Slot word
---------

A slot word has 29 data bits and 7 SECDED check bits, 36 bits in all, and is identical on chip and in
the SRAM. The check bits are a Hamming code over the 29 data bits with six check bits and an overall
parity bit. The all-zero word is a valid codeword, a free slot of epoch 0.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - state
     - 0 free, 1 outstanding, 2 rewound, 3 acked
   * - 7:2
     - path
     - Plane in 7:6, path in plane in 5:2
   * - 21:8
     - handle
     - Timeout handle, 0 to 12,287
   * - 24:22
     - retries
     - Retransmit count, saturates at 7
   * - 26:25
     - epoch
     - PSN[12:11] of the PSN the slot holds
   * - 28:27
     - ring
     - Ring that owns the handle
   * - 35:29
     - check
     - SECDED check bits

Two epoch bits suffice because only adjacent epochs meet in a slot. The other two bits name the
handle's ring, so a rewind can take a handle from any ring with room.

The code is the one tabulated at the top of ``rtl/secded.v``, and the SRAM controller must use it
unchanged. Data bit i sits at the Hamming position p(i), the i-th position from 3 upward that is not a
power of two (3, 5 to 7, 9 to 15, 17 to 31, 33 to 35). Check bit k (word bit 29+k, k = 0 to 5) is the
XOR of the data bits whose position has bit k set. Word bit 35 is the XOR of word bits 34:0, so every
codeword has even parity.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20 20

   * - Check bit 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 29'h16aaad5b
     - 29'h1b33366d
     - 29'h03c3c78e
     - 29'h03fc07f0
     - 29'h03fff800
     - 29'h1c000000

The row gives the data bits each check bit covers. On read, a word with even parity and a zero
syndrome is clean. A word with odd parity and a syndrome of 35 or less has one error, which is
corrected. Every other word is uncorrectable.

Bank operation
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - op
     - 0 send, 1 resend, 2 ACK, 3 rewind, 4 check, 5 fill, 6 evict, 7 clear. Only 0 to 2 are built
   * - 7:3
     - line
     - Cache line, 0 to 23
   * - 31:8
     - PSN
     -
   * - 37:32
     - path
     - Path of the event
   * - 39:38
     - link
     - Arrival link
   * - 49:40
     - connection
     -
   * - 63:50
     - handle
     - Handle for a send or resend
   * - 65:64
     - ring
     - Ring of that handle

Bank addressing and bitmap
--------------------------

The slot address within a bank is {line[4:0], PSN[10:2]}, 24 x 512 = 12,288 words. The slot RAM is
six rows of four 2K x 9 blocks, and the row is address[13:11]. The acked bitmap word address is
{line[4:0], PSN[10:7]}, 384 words of 32 bits, and the bit index is PSN[6:2]. A bitmap group g
(0 to 15) is PSN[10:7]. One word from each of the four banks covers 128 consecutive PSNs.

The bitmap bit of a slot is slot.epoch[0] XOR (slot.state == acked). A position whose current window
PSN is p is acknowledged exactly when the bit XOR p[11] is 1. Nothing is cleared when the edge
passes, because the meaning of the bit flips with the epoch. An all-zero RAM reads as nothing
acknowledged for a fresh connection at edge 0.

Slot decisions
==============

The bank decides every event from the slot's state and epoch alone, because sends and ACKs of one
connection cross planes and arrive in any order. Let ee = PSN[12:11] of the event, se = the slot's
epoch and rel = (se - ee) mod 4. A slot is older when it is free or rel is 3 or 2, the same when rel
is 0 and it is not free, and newer when rel is 1 and it is not free. Rel 2 cannot occur in a correct
flow. It is counted as an anomaly and treated as older.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Slot read
     - Send or resend of epoch ee
     - ACK of epoch ee
   * - Older or free
     - DEC_NEW: outstanding, path = event path, handle and ring from the operation, retries 0,
       epoch ee
     - DEC_EARLY_ACK: acked, path = event path, handle 0, ring 0, retries 0, epoch ee
   * - Same, outstanding
     - DEC_RESENT: outstanding, new path, new handle and ring, retries + 1 (saturating at 7). The
       old handle is released
     - DEC_ACKED: acked, other fields kept. The handle is released
   * - Same, rewound
     - DEC_RESENT, as above
     - DEC_ACKED, as above
   * - Same, acked
     - DEC_LATE_SEND, no write
     - DEC_DUP_ACK, no write
   * - Newer
     - DEC_STALE_SEND, no write
     - DEC_DUP_ACK, no write

Send and resend decide identically, and the type only feeds the counters. A handle held in a slot
is released only by the commit that takes it out of the slot (DEC_RESENT releases the old handle,
DEC_ACKED the slot's one), so DEC_EARLY_ACK releases nothing. An uncorrectable word is counted and
treated as a free slot of epoch 0. Operations the bank does not act on commit as DEC_IGNORED (see
"Slot-table bank").

In this build only dispatched sends carry a handle, and the handle of a send that ends as
DEC_LATE_SEND or DEC_STALE_SEND is simply never placed in a slot. The counter wraps, so nothing
depends on it. With the timeout managers a send takes its handle when steering accepts it, and a
send that writes nothing then hands its own handle back in the same commit, as does a send that
steering drops behind the edge. Otherwise its ring entry would stay live until the tail reached it.

Window advance
==============

A bank's ``ack_valid`` sets the line's pending bit and records the ACK's link at edge w. If two banks
acknowledge on one line at the same edge, the higher bank index gives the link. The scan picks lines
with pending set and no sweep in flight in round-robin order, starts at most one new sweep per cycle
and clears pending with the sweep's first read. Reads of different lines are pipelined, one read per
cycle.

A sweep from edge E uses the group g0 = E[10:7], the offset E[6:0] and the parity q = E[11]:

1. Read group g0 (one word per bank) and capture that line's 16 summary flags of each bank in the
   same cycle. A group whose PSNs have bit 11 equal to q' is complete when all 128 bits equal ~q',
   that is when every bank's all-ones flag (q' = 0) or all-zeros flag (q' = 1) for it is set.
2. If g0 holds an unacknowledged position at or above the offset (parity q), that position is the
   answer.
3. Otherwise take the first group g0+k (k = 1 to 15, the parity flipping when the index wraps past
   15) that the captured flags do not show complete. Read it. Its first unacknowledged position is
   the answer. If it reads all acknowledged, mark it complete locally and repeat this step.
4. If no such group is left and g0 was the only read, the answer is the first unacknowledged
   position below the offset in g0 with parity ~q (PSN E + 2,048 - offset + i), or E + 2,048 if
   there is none. If there were more reads, read g0 again and take the answer from that read.

The new edge E' is the first unacknowledged PSN at or after E as of the sweep's last read edge.
Acknowledgement is monotonic within a window, so this holds exactly. When E' differs from E the scan
writes the edge, broadcasts (line, E') to steering and emits one update (connection, E') whose link is
the line's last ACK link as of that edge. A sweep emits one update at most, however many groups it
passes. The updates go into the 16-entry FIFO toward the scheduler.

As built, a read passes eight registered stages: issue, summary capture, complete groups and link,
data capture, unacknowledged masks, find-first within 16-bit chunks, find-first across chunks, and
the decision. A re-read of a sweep in flight always wins over a new sweep. Three details of the
timing matter for the result:

* The summary flags are captured as registers at the read edge, so they do not show a write made at
  that edge. Such a group is then read once more than needed, and the result does not change.
* The link is taken one cycle after the read edge, so it includes an ACK committed at the read edge.
* Pending is cleared at the edge of the first read even when an ACK of the line commits at that edge,
  because the read already contains that commit through the bank's merge.

A sweep needs two reads at most unless an ACK of the same line completes a group while the sweep is
in flight, and each such ACK adds one read. When a whole window is acknowledged the answer comes from
the first read, because the flags show every other group complete and step 4 covers the wrap.

Connection cache
================

The rules in this section and the next belong to units that are not yet built. They are fixed now so
that the reference model and the message model follow them.

* Every connection's context stays on chip, cached or not: edge (24 bits), highest PSN reported sent
  (24 bits), the tick of the last update, the tick since which the trailing slot has had no live
  handle, and flags. For 1,024 connections this is under 80 Kbit.
* The SRAM holds every connection's slot table at address {connection[9:0], PSN[10:0]}, one slot word
  per address. A cached line's SRAM copy is stale until the line is evicted.
* Least recently used order is updated by every event that steering dispatches. A line may be
  evicted only when it has had no event at steering for the programmed idle time (``EVICT_IDLE``),
  which must be at least the worst pin-to-steering delay, 42.8 us (derived under "Eviction idle
  time" below). Among such lines the least recently used is chosen.
* An eviction removes the connection from the map first, so its later events miss and are parked.
  Each of the line's 2,048 slots then moves one old word out to the SRAM and one new word in from
  the SRAM in a single bank operation per slot. The fill rebuilds the bitmap from the slot states
  and sets the line's edge from the context.
* Parked events of a connection replay in arrival order before any newer event of that connection.
  While a connection has an event in the miss buffer, its new events are parked behind it. Events of
  other connections keep flowing past, so the order between a parked event and a later event of
  another connection on the same link is free.
* The oldest uncached connection with parked events is filled first.
* A rewind of an uncached connection is a single-word read-modify-write in the SRAM, and fills of
  that connection wait for it. A rewind of a connection with parked events queues behind them.
* Parked-event age: steering stamps each parked event with the coarse tick. When the oldest parked
  event reaches ``PARK_AGE``, every link is sent XOFF until a line has been idle for ``EVICT_IDLE``.
  That line is then evicted and the waiting connection filled. The XOFF is released when the
  eviction starts, unless the miss buffer is still above its high-water mark. This bounds the wait
  of a quiet connection behind 24 busy ones at ``PARK_AGE``, plus the engines' 1.0 us XOFF
  reaction, plus ``EVICT_IDLE``, plus one evict and fill.

Handle rings and timeouts
=========================

Rings
-----

Each plane has a ring of 12,288 handles. An entry holds the connection (10 bits) and the slot
(PSN[10:0]), and a separate 16K x 1 block holds a done bit per handle. Handles are taken at the head
in send order, and the tail is the oldest live handle. Occupancy is the distance from the tail to
the head, not the live count, because one old live handle holds everything behind it.

* A send takes a handle from the ring of its arrival plane when steering accepts it, even if the
  send is then parked. A parked send that had to wait for a handle could deadlock. With both rings
  full of another connection's handles, their rewinds queue behind that connection's own parked
  events, and a full miss buffer never drains. A send that steering drops behind the edge, or that
  commits as DEC_LATE_SEND or DEC_STALE_SEND, hands its own handle back in the same cycle or commit.
* A rewind frees its old handle before it takes a new one. The new handle comes from the ring of the
  link that will carry the request (the slot's plane, or the next up link in the order of the link
  rule) if that ring has room, else from the next ring in the same order with room, and the slot's
  ring field names it. A timeout rewind always takes its ring's tail, so freeing it makes room.
* A rewind that finds no ring with room, even after its own release, changes nothing. Its slot keeps
  its old handle, and the manager tries the rewind again later, paced like the others. An SRAM
  read-modify-write must not hold its word while such a rewind waits.
* When a send finds its ring full, the oldest live handle of that ring is rewound early and counted.
  An early rewind is made only to make room for a send, never for a rewind, so full rings cannot
  chain early rewinds. How the freed position goes to the waiting send is an open point (see "Model
  checking").
* A rewind operation carries the old and the new (ring, handle). The bank acts only if the slot still
  holds the old ring and handle in state outstanding or rewound, and, for a whole-path rewind, only
  if the slot's path equals the operation's path. It then writes state rewound and the new ring and
  handle, keeps path and retries, releases the old handle and asks for one request. If it does not
  act, the new handle is freed at once.
* Each ring entry has a flag that marks a handle taken by a rewind. A retransmit request carries
  (ring, handle). Just before the transmit link takes it, the scheduler discards it unless that
  handle is still live, marked as taken by a rewind, and held by the same connection and slot.
  Without the flag, a late resend stamped with a reused handle number would let a request for an
  acknowledged packet pass. The transmit link's request queue holds 16 entries in LUTs.
* Rewinds of a connection that is being evicted wait until the eviction ends. A filled line starts
  with its pending bit set, so that the scan sweeps it once. Steering's edge copy is written before
  the update that carries the same edge can reach an engine.

The 66-bit bank operation has room for one ring and handle, and no field that tells a whole-path
rewind from a rewind by handle alone. Both must be added to the operation format before the timeout
managers are built.

Timeout walk
------------

There are no per-path lists. Each manager walks its ring in send order from the tail, skipping done
handles at one per core cycle. A live handle whose age reaches ``HANDLE_TIMEOUT`` is rewound, and the
walk stops at the first handle younger than that. Ages come from a table of ring head positions
recorded at every tick of the coarse timer, 256 entries of 14 bits per ring in LUT RAM, so an age is
known to one tick.

* Whole-path silence: a path with at least one live handle and no ACK for ``PATH_SILENCE`` is rewound
  whole. The manager walks its entire ring and sends a whole-path rewind with the path number for
  every live handle. The bank acts only where the slot's path matches.
* Lost link: when a receive link is declared lost, its FIFO is drained first, so every ACK that
  reached the pins before the loss commits before any rewind. Then the manager of that plane walks
  its ring and rewinds every live handle. The rewinds are paced to what the outbound links of the
  other planes can drain.
* Request repeat: the handle a rewind takes ages like any other, so a request is repeated when no
  retransmitted send has replaced that handle within ``HANDLE_TIMEOUT``.
* Trailing-slot backstop: a trailing slot with no live handle for ``TRAIL_TIMEOUT`` is requested
  only when the connection's highest PSN reported sent is at or beyond the edge, compared as
  (highest - edge) mod 2^24 < 2^23. The highest PSN sent is updated by sends and resends inside the
  window. It never feeds a slot decision.
* Edge refresh: a connection whose edge has not been sent for ``EDGE_REFRESH`` has it sent again,
  with the link rule of an update. The engine is expected to answer a refresh whose edge is
  unchanged by reporting its unacknowledged sends at and beyond the edge again (assumed engine
  behaviour). Such a report commits as DEC_RESENT or DEC_LATE_SEND and raises the retry count of an
  outstanding slot, which only the counters see.
* Ageing stops while any link is held in XOFF, because the ACKs that would have released the handles
  are then waiting in the engines.
* Rewinds are paced to the outbound request capacity, and events have priority over rewinds in the
  banks. A rewind goes to the bank if the connection is cached, behind its parked events if it has
  any, or else to the SRAM.

Timers
------

Every programmable timer counts ticks of one coarse timer. The ranges are our choice, sized so that
an 8-bit count covers the largest timeout the ring supports and the default tick is a small
fraction of the shortest useful timeout. A timer fires no earlier than its programmed time and no
later than one tick after it, plus the queue delay of the work it starts.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 14 26

   * - Timer
     - Register
     - Range
     - Default
     - Resolution and notes
   * - Coarse tick
     - ``TICK``
     - 1 to 64 us, 1 us steps
     - 4 us
     - Exact, 80 core cycles per us
   * - Handle timeout
     - ``HANDLE_TIMEOUT``
     - 2 to 255 ticks
     - 25 (100 us)
     - One tick. At most 1,000 us at the maximum send rate (below)
   * - Whole-path silence
     - ``PATH_SILENCE``
     - 2 to 255 ticks
     - 50 (200 us)
     - One tick, then a walk of at most 12,288 cycles and the paced rewinds
   * - Trailing-slot backstop
     - ``TRAIL_TIMEOUT``
     - 2 to 255 ticks
     - 50 (200 us)
     - One tick
   * - Request repeat
     - ``HANDLE_TIMEOUT``
     - as the handle timeout
     - 25 (100 us)
     - The request's own handle times out
   * - Edge refresh
     - ``EDGE_REFRESH``
     - 2 to 255 ticks
     - 250 (1,000 us)
     - One tick. At most 1,024 refreshes per period, 1.02 M/s at the default
   * - Parked-event age
     - ``PARK_AGE``
     - 1 to 255 ticks
     - 25 (100 us)
     - One tick
   * - Eviction idle time
     - ``EVICT_IDLE``
     - 1 to 255 ticks
     - 11 (44 us)
     - One tick. Must cover the worst pin-to-steering delay, 42.8 us
   * - Link loss by bad frames
     - fixed
     - 16 consecutive bad frames
     - 512 ns
     - One frame (32 ns). Not programmable
   * - Link loss by clock
     - fixed
     - 64 core cycles without an rx_clk heartbeat
     - 800 ns
     - Up to 64 ns late, because rx_clk sends a heartbeat every 8 cycles. Not programmable

A register value outside its range is clamped to the nearest end of it. Changing ``TICK`` while
timers run rescales every running timer from its next tick on.

Largest timeout
---------------

A ring holds 12,288 handles and fills by span. At the maximum send rate of 12.21 M/s per plane the
ring spans 12,288 / 12.21 M/s = 1,006.6 us. The span is the timeout plus one tick of resolution plus
the walk's lag, which is under 1 us in steady state. With the default 4 us tick the largest timeout
is 1,006.6 - 4 - 1 = 1,001.6 us, so ``HANDLE_TIMEOUT`` x ``TICK`` must not exceed 1,000 us at line
rate. During a lost-link recovery a live ring also takes a handle for each request its link carries,
up to 8.63 M/s, and then spans only 12,288 / 20.83 M/s = 589.8 us. A timeout above about 585 us is
allowed, but it then makes the ring rewind early during a recovery, and each such rewind is counted.

Eviction idle time
------------------

The worst delay from the pins to steering is the frame (32 ns), the receive pipeline (104 ns), the
FIFO crossing (58 ns), and the wait behind the FIFO. The FIFO holds at most 427 events (see
"Backpressure"), and a lane is served at least once every 8 core cycles, which is the case when all
four lane heads need the same bank. That is 427 x 100 ns = 42.7 us, 42.8 us in all. The default
``EVICT_IDLE`` of 11 ticks at 4 us gives 44 us. A full miss buffer stalls a lane for longer, and that
is bounded by the parked-event age rule instead.

Budgets
=======

ACK to window update, 1.5 us
----------------------------

The bound applies to the ACK that lets a cached connection's edge pass, from the first bit of its
frame at our pins to the last bit of the update's frame at our pins. The fixed stages below are the
pipeline depths of the built units, counted from the RTL, except the sweep, whose depth is taken from
the scan unit test. They are derived figures, and the measured ones follow under "Measured latency".

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage without waiting
     - Cycles
     - ns
   * - ACK frame at the pins, 80 bits on five lanes
     - 16 bit times
     - 32.0
   * - IDDRX2F, input register, lane alignment (up to 4 nibbles of skew), frame, checks, FIFO write
     - 13 rx_clk
     - 104.0
   * - FIFO write pointer into core_clk and the FIFO read
     - 1 rx_clk + 4 core_clk
     - 58.0
   * - Steering: input skid, resolve, window check, issue queue, bank queue
     - 5 core_clk
     - 62.5
   * - Bank queue head to commit edge w, with the wait for the accept phase
     - 7 core_clk
     - 87.5
   * - Commit to the update taken by the scheduler, sweep of one read
     - 11 core_clk
     - 137.5
   * - Scheduler route register, link queue, transmit queue write
     - 3 core_clk
     - 37.5
   * - Queue pointer into tx_clk
     - 3 tx_clk
     - 24.0
   * - Wait for the frame choice and the frame start (the frame in progress)
     - up to 9 tx_clk
     - 72.0
   * - Own frame and ODDRX2F
     - 8 tx_clk
     - 64.0
   * - Total without waiting
     -
     - 679.0

An ACK can also wait in the receive FIFO, in steering's lane, in the bank queue, for its turn in the
scan and in the transmit update queue. We bound these waits in the long-sweep case: 24 cached
connections each wait for their trailing slot with the other 2,047 slots acknowledged, and the 24
missing ACKs arrive within 0.5 us. Every sweep of the case takes one read, because the captured
flags show every other group complete and the first read resolves the wrap to E + 2,048. Each link
delivers at most one ACK per 32 ns, so one link carries at most 16 of the 24, and the windows are
full, so no sends compete for the banks.

The queues behind the receive FIFO all drain into the banks, one operation per 25 ns per bank, and
the scan takes one read per 12.5 ns. The worst is when all 24 trailing slots fall in one bank and
their ACKs arrive as fast as four links allow, 4 per 32 ns. The last ACK then arrives at least 160 ns
after the first and finds the other 23 ahead of it at the bank, a wait of 23 x 25 - 160 = 415 ns.
Its own link delivered at most 5 earlier ACKs, whose updates became ready at least 100 ns apart, so
its link, which sends one update per 48 ns, has no backlog.

The transmit queue is worst when 16 ACKs arrive on one link at 32 ns intervals and pass the bank
without waiting. The link sends one update per 48 ns, so the 16th update finds 15 x (48 - 32) = 240 ns
of backlog. Because ACKs on one link arrive more slowly than the bank serves them, the two waits trade
against each other, and mixed arrangements fall between the two.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Long-sweep case
     - Bank-bound (ns)
     - Link-bound (ns)
     - Sweeps of two reads (ns)
   * - Stages without waiting
     - 679.0
     - 679.0
     - 716.5
   * - Receive FIFO, lane and bank queue, scan turn
     - 415.0
     - 25.0
     - 415.0
   * - Updates ahead on the same link
     - 0
     - 240.0
     - 0
   * - Total
     - 1,094.0
     - 944.0
     - 1,131.5
   * - Margin to 1,500
     - 406.0
     - 556.0
     - 368.5

The last column covers sweeps that need a second read, which cost 3 cycles more and occupy the scan
for 25 ns, the same as a bank operation, so the bank-bound wait does not grow. With 16 updates on one
link and 16 entries in its transmit update queue, the scheduler never blocks on a full queue in this
case. At line rate the load is lower than in the long-sweep case: the banks run at 61 %, and one
sweep covers every ACK of its line since the previous sweep.

The bound does not hold, and the testbench does not apply it, while the engine holds our transmit link
in XOFF, while an update is routed away from a link that is down, while the miss buffer is full and a
lane waits behind a parked event, or for a connection that was not cached when its ACK reached the
pins.

Measured latency
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Case
     - Worst ACK to update
   * - ``runs/linerate-2026-12-20.md`` (b2e7f5f), RTL at 3c85360
     - Top-level testbench at line rate, 97.7 M events/s, one connection for 200 us and then 24,
       seeds 1 to 3
     - 906.4 to 910.1 ns with one connection, 875.4 to 897.1 ns with 24
   * - The same trace at 0fee3df, with the scheduler's route register, seeds 1 to 3 (no run record)
     - As above
     - 906.4 to 922.5 ns. The worst of seeds 1 and 2 is now in the phase with 24 connections
   * - Scan unit test, long-sweep case (``tests/unit/scan/tb_window_scan.v``), passes at 0fee3df
     - 24 lines, each with 2,047 slots acknowledged and the trailing one missing, the 24 trailing
       ACKs offered to the banks together
     - Last update taken from the scan 41 cycles (512 ns) after the first trailing ACK was offered.
       All 24 ACKs committed within 17 cycles, each update followed its commit by 11 to 24 cycles,
       and every sweep used exactly one read

Every line-rate figure stays within the derived 1,094 ns and leaves at least 0.57 us to the 1.5 us
bound. The unit test covers only the banks and the scan, from the bank input to the scan output, and
spreads the 24 trailing slots over the four banks. Its figure is therefore below the bank-bound case
above, whose 415 ns of queueing assumes all 24 in one bank. The top-level latency check applies the
1.5 us bound in every CI trace, and ``lines_24`` and ``one_conn_aggregate`` pass at 0fee3df.

Lost link, 1 ms
---------------

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Step
     - Derivation
     - us
   * - Detection: 16 bad frames (512 ns) or 64 core cycles without rx_clk (800 ns), and synchronizers
     - 0.8 + 0.2
     - 1.0
   * - Drain of the receive FIFO before the walk
     - 427 events at one per 100 ns
     - 42.7
   * - Walk of the ring, one handle per core cycle, hidden behind the pacing
     - 12,288 x 12.5 ns = 153.6
     - 0
   * - Paced rewinds over the three other links
     - 12,288 / 25.88 M/s
     - 474.8
   * - Rewinds held behind one evict and fill of their connection
     - 4,096 words at 35.7 M words/s
     - 114.6
   * - Last request through the transmit request queue to the pins
     - 16 / 8.63 M/s + 0.2
     - 2.1
   * - Total
     -
     - 635.2
   * - Margin to 1,000
     -
     - 364.8

Every rewind of the lost plane frees its ring's tail, so the new handle always finds room, in the
ring of the carrying plane or in the lost plane's own ring. No early rewind happens during the walk,
and no healthy packet is requested. The lost link then retrains from its own reset while the other
links run undisturbed.

Backpressure
------------

Our xoff bit to plane k is on while receive FIFO k is at or above 384 of 512 entries (off below 256)
or the miss buffer is at or above 256 of 512 (off below 128). The engine must start no new event
frame later than 1.0 us after the end of our frame that carries xoff = 1. That figure is the engine's
and is assumed.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Skid from the write that reaches the XOFF level
     - Receive FIFO (ns)
     - Miss buffer (ns)
   * - Level seen in core_clk (write pointer crossing)
     - 45.5
     - 0
   * - ``fifo_xoff`` or ``miss_xoff`` register
     - 12.5
     - 12.5
   * - Into tx_clk
     - 24.0
     - 24.0
   * - Wait for the frame choice and the frame start
     - 72.0
     - 72.0
   * - Our frame carrying xoff
     - 48.0
     - 48.0
   * - Engine reaction (assumed)
     - 1,000.0
     - 1,000.0
   * - Last engine frame
     - 32.0
     - 32.0
   * - Board flight, both directions (assumed)
     - 10.0
     - 10.0
   * - Receive pipeline to the FIFO write
     - 104.0
     - 104.0
   * - FIFO crossing and steering
     - 0
     - 95.5
   * - Total
     - 1,348.0
     - 1,398.0

A link delivers at most one event per 32 ns, so the receive FIFO takes at most 43 more events after
the 384th and peaks at 427 of 512, a margin of 85 entries. The miss buffer takes at most 44 more events
per link, 176 in all, plus whatever the four receive FIFOs already hold, against 256 free entries. It
therefore stays below full while the receive FIFOs hold no more than 80 events in all. If they hold
more, the miss buffer can fill, a lane whose head would park waits, and that link's own FIFO then
reaches its XOFF level. Nothing is dropped. Every other queue (bank queues, steering's lanes, the
update FIFO, the scheduler's queues and the transmit queues) is held by its ready signal, so it
has no skid.

We react to the engine's xoff within 0.25 us of the end of its frame at our pins: 11 rx_clk of
receive pipeline (88 ns), the crossing into core_clk and a register (50 ns), the crossing into
tx_clk (24 ns) and the next frame choice (48 ns), 210 ns in all.

SRAM bandwidth
--------------

The SRAM runs at 125 MHz with 36-bit words. At the specification's 70 % efficiency it moves 87.5 M
words/s. The crossing between sram_clk and core_clk is 72 bits wide, two words per core cycle,
160 M words/s.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Use
     - Derivation
     - Value
   * - Evict and fill of one line
     - 2,048 words out + 2,048 words in at 87.5 M words/s
     - 46.8 us
   * - Evict and fill rate, SRAM alone
     - 87.5 M / 4,096
     - 21,360 per second
   * - Rewind of an uncached connection
     - one read and one write
     - 2 words
   * - Rewinds in a lost-link recovery, all uncached
     - 25.88 M/s x 2
     - 51.8 M words/s, 59 %
   * - Evict and fill during that recovery
     - 4,096 / (87.5 - 51.8) M words/s
     - 114.6 us
   * - Scrub, later
     - one word per us, a pass over 2M words in 2.1 s
     - 1 M words/s, 1.1 %

Rewinds come first, then evictions and fills, then the scrub. The scrub reads a word, corrects it,
writes it back only if it corrected a bit, and skips the connections that are cached or have a
rewind or fill in progress.

Logic and block RAM
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 7 12 12 12 12 19

   * - Unit
     - Copies
     - LUTs (estimate)
     - Block RAMs, estimate
     - Block RAMs, this design
     - Block RAMs, placed at 853e41b
     - Block RAM use
   * - Receive link
     - 4
     - 5,200
     - 8
     - 8
     - 8
     - Event FIFO, 512 x 64
   * - Transmit link
     - 4
     - 2,800
     - 4
     - 0
     - 0
     - Both queues in LUTs
   * - Steering
     - 1
     - 4,500
     - 4
     - 2
     - 0
     - Miss buffer, 512 x 45. The map is a CAM in flip-flops
   * - Slot-table bank
     - 4
     - 16,800
     - 96
     - 104
     - 104
     - 24 slot blocks and two bitmap copies each
   * - Scan
     - 1
     - 5,000
     - 4
     - 0
     - 0
     - Bitmaps kept in the banks
   * - Path timeout manager
     - 4
     - 7,200
     - 16
     - 64
     - not yet built
     - Ring of 12,288 handles
   * - Cache and SRAM controller
     - 1
     - 3,500
     - 6
     - 6
     - not yet built
     - Contexts and SRAM queues (estimate carried)
   * - Scheduler
     - 1
     - 2,200
     - 4
     - 0
     - 0
     - Queues in LUTs, request queue in the transmit link
   * - Host port, counters, trace
     - 1
     - 2,800
     - 6
     - 6
     - not yet built
     - Trace buffer (estimate carried)
   * - Total
     -
     - 50,000
     - 148
     - 190
     - 112
     -

The device has 83,640 LUTs and 208 block RAMs. The placed column is from ``runs/pnr-full-853e41b.md``
(b2e7f5f). ``runs/pnr-full-4e15106.md`` (9392913) breaks the same 112 blocks down into 96 slot blocks,
8 bitmap blocks and 8 receive FIFO blocks. The miss buffer is missing because nothing reads it yet,
and synthesis removes it. The 853e41b run placed 23,417 LUT4 (28.0 %) and 16,505 flip-flops for the
built units, whose estimates add up to 36,500 LUTs. With the estimates of the three units not yet
built (13,500 LUTs) the design comes to about 36,900 LUTs, 44 % of the device (derived).

The design needs 190 block RAMs against the estimate of 148, which leaves 18 of the device's 208.
The difference is derived as follows:

* Each timeout manager needs 16 blocks rather than 4, 48 more in all. The lost-link figure of about
  12,000 requests means a plane can hold 12,288 outstanding packets, and each handle needs 21 bits
  (connection and slot): 12 blocks of 2K x 9 and 3 of 4K x 4 for the entries and one 16K x 1 block
  for the done bits.
* Each bank needs 26 blocks rather than 24, 8 more in all, for the second bitmap copy.
* The scan keeps no bitmap of its own (4 fewer), the transmit and scheduler queues are in LUTs
  (8 fewer), and steering needs 2 blocks for its miss buffer (2 fewer).

That is 148 + 48 + 8 - 4 - 8 - 2 = 190. Per-path timeout lists would have needed a 14-bit next link
per entry, 10 more blocks per plane and 40 in all, 230 of 208. Walking the ring in send order instead
keeps each ring at 16 blocks.

Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - Clock
     - Source
     - Frequency
     - Used by
   * - ``ref_clk``
     - Pin in bank 4, through fabric routing to the PLLs (bank 4 has no PCLK pin)
     - 25 MHz
     - PLL references
   * - ``core_clk``
     - Own EHXPLLL (UR), VCO 560 MHz
     - 80 MHz
     - Everything between the link FIFOs
   * - ``tx_eclk_left``, ``tx_eclk_right``
     - EHXPLLL (LL, LR), VCO 500 MHz, through one ECLKSYNCB per bank
     - 250 MHz
     - ODDRX2F
   * - ``tx_clk_left``, ``tx_clk_right``
     - Same PLL, rising edges aligned with tx_eclk
     - 125 MHz
     - Transmit links 0 and 1, 2 and 3
   * - ``sram_clk``
     - Left transmit PLL
     - 125 MHz
     - SRAM controller, and ``sram_k`` through an ODDRX1F
   * - ``rx_eclk[k]``
     - Forwarded clock on the bank's PCLKT pin through ECLKSYNCB
     - 250 MHz
     - IDDRX2F of link k
   * - ``rx_clk[k]``
     - CLKDIVF (DIV 2.0) of rx_eclk[k]
     - 125 MHz, +-100 ppm against ours
     - Receive link k
   * - ``host_clk``
     - QSPI SCK pin in bank 4, through fabric routing, gated
     - up to 50 MHz
     - Host port

An 80 MHz output cannot share a VCO in the 400 to 800 MHz range with 250 MHz, so the core has its own
PLL. Three of the four PLLs are used. Each side has CLKDIV0, which serves only ECLK0 of the side's
banks, and CLKDIV1, which serves only ECLK1, so the two receive links of a side use different ECLK
indices and the transmit edge clock takes the other index in each bank. A unit on a divided clock
takes that clock at its boundary. The receive link takes ``rx_clk``, the CLKDIVF output that also
clocks its IDDRX2F, and the transmit link takes ``tx_clk``, the PLL output aligned with the edge
clock of its ODDRX2F.

Resets
------

``RESET_N`` and the lock of the domain's PLL assert each domain's reset asynchronously, and the reset
is released synchronously in the domain's own clock. The resets are active high: ``core_rst``,
``tx_rst_left``, ``tx_rst_right`` and ``sram_rst``. ``sram_rst`` and ``tx_rst_left`` share the left
PLL's lock, so a left PLL losing lock resets both. Each receive link owns the reset of its rx_clk
side. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Domain
     - A reset of it alone
     - Ports while in reset
     - First access after release
   * - core_clk (core PLL unlock)
     - Every core unit returns to reset. The map, edges and tables are lost, and the banks clear
       their RAMs. Each receive link resets its rx_clk side and trains again. Each transmit link
       clears both sides of its queues and sends training frames, because no receive link is up. The
       engines must restart every connection at PSN 0 after it (assumed system behaviour)
     - ``ev_valid``, ``ev_ready``, ``bank_valid``, ``in_ready``, ``upd_ready``, ``req_ready``,
       ``alloc_valid``, ``edge_valid``, ``upd_valid``, ``ack_valid``, ``release_valid``,
       ``link_up``, ``peer_xoff``, ``peer_retrain``, ``fifo_xoff``, ``miss_xoff`` and every monitor
       valid are low. The pins carry training frames
     - Each bank raises ``in_ready`` about 2,050 cycles (25.6 us) after release. An event that reaches
       steering earlier waits in its lane and is neither lost nor applied early. The receive links
       start hunting in the first cycle
   * - rx_clk[k] (loss, host request, or core reset)
     - Drain-first handshake. Plane k stops, its good events are drained, the link trains again.
       Other planes run on. Updates and requests routed after the loss go to the next up link.
       Those already in link k's queues wait until it relocks (a known issue). Transmit link k sends
       training frames while receive link k is not up
     - ``ev_valid`` low once drained and while the read side is held. ``link_up``, ``peer_xoff``,
       ``peer_retrain`` low. Frames at the pins are ignored
     - After 8 aligned training frames the link is up. An event in the first data frame after that
       is written and delivered
   * - tx_clk_left or right (PLL unlock)
     - Both links of the side stop sending and both sides of their queues are cleared. Queued
       updates and requests are lost and are recovered by the edge refresh and the request repeat
       (not yet built). The receive links are not affected
     - ``upd_ready`` and ``req_ready`` low. Lanes and forwarded clock held low
     - 64 training frames, then data or idle frames. An entry written in the first cycle after the
       queue reset ends is sent after the training frames
   * - sram_clk (only with tx_clk_left)
     - The SRAM keeps its contents. The controller reissues every SRAM operation in flight, which
       is safe because each is a word write, a word read, or a read-modify-write that acts only if
       the slot still holds its handle (not yet built)
     - The controller's core-side port is not ready
     - The first operation after release is the oldest one reissued
   * - host port (CS_N high)
     - Transaction state cleared. Sticky status bits and the held write register are kept
     - IO pins high impedance. While the core is in reset every read answers "not ready"
     - A transaction starting in the first SCK cycle after CS_N falls is decoded normally

``core_rst`` is not released alone in a running system except after the core PLL loses lock, because
``RESET_N`` resets every domain. The testbench resets each domain alone, in mid-traffic, and accesses
each port in the first cycle after its reset ends.

Clock crossings
===============

Every crossing is an asynchronous FIFO with Gray-coded pointers, a two-flop synchronizer for a level,
or a handshake with held data. nextpnr would time clock-to-clock paths as if the clocks were related,
which is wrong for these pairs, and its ``set_false_path`` does nothing, so the flow runs it with
``--ignore-rel-clk`` and bounds the crossings itself. The table lists every crossing with the bound
it needs, derived from the periods:

* a Gray-coded pointer bus, the delay of every bit below one destination period and the skew between
  bits below the smaller of the two periods,
* a two-flop synchronizer, the delay below one destination period,
* held data, the delay below the time the request takes to pass its synchronizer, two destination
  periods.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Signal
     - From
     - To
     - Mechanism
     - Bound on the routed design
   * - Event FIFO write pointer, 10 bits
     - rx_clk[k]
     - core_clk
     - Gray pointer, two flops
     - delay < 12.5 ns, skew < 8 ns
   * - Event FIFO read pointer, 10 bits
     - core_clk
     - rx_clk[k]
     - Gray pointer, two flops
     - delay < 8 ns, skew < 8 ns
   * - Event FIFO data
     - rx_clk[k]
     - core_clk
     - Dual-clock block RAM
     - none, each port is timed in its own clock
   * - Write-side reset
     - core_clk
     - rx_clk[k]
     - Asynchronous assertion, two-flop release
     - delay < 8 ns
   * - Hold (stop writes)
     - core_clk
     - rx_clk[k]
     - Two flops
     - delay < 8 ns
   * - Link status: up, peer xoff, peer retrain, lost, hold acknowledge, write side ready
     - rx_clk[k]
     - core_clk
     - Two flops each
     - delay < 12.5 ns
   * - Heartbeat
     - rx_clk[k]
     - core_clk
     - Toggle pulse, two flops
     - delay < 12.5 ns
   * - Update and request queue write pointers, 5 bits each
     - core_clk
     - tx_clk
     - Gray pointer, two flops
     - delay < 8 ns, skew < 8 ns
   * - Update and request queue read pointers, 5 bits each
     - tx_clk
     - core_clk
     - Gray pointer, two flops
     - delay < 12.5 ns, skew < 8 ns
   * - Update and request queue storage (LUT RAM, read in tx_clk)
     - core_clk
     - tx_clk
     - Held data, written before the pointer moves
     - delay < 16 ns
   * - Queue reset, both ways
     - core_clk, tx_clk
     - tx_clk, core_clk
     - Asynchronous assertion, two-flop release
     - delay < destination period
   * - Our xoff, peer xoff, training
     - core_clk
     - tx_clk
     - Two flops each
     - delay < 8 ns
   * - ``RESET_N`` and PLL lock
     - pin, PLL
     - every domain
     - Asynchronous assertion, two-flop release
     - delay < destination period
   * - SRAM command and data queues, 72 bits (not yet built)
     - core_clk, sram_clk
     - sram_clk, core_clk
     - Gray pointers, two flops
     - delay < destination period, skew < 8 ns
   * - Host register request and acknowledge toggles (not yet built)
     - host_clk, core_clk
     - core_clk, host_clk
     - Handshake, two flops
     - delay < destination period
   * - Host address, write data and read data (not yet built)
     - host_clk, core_clk
     - core_clk, host_clk
     - Held data
     - delay < 25 ns into core_clk, < 40 ns into host_clk
   * - Core reset state for the not-ready answer (not yet built)
     - core_clk
     - host_clk
     - Two flops
     - delay < 20 ns

``sram_clk`` and ``tx_clk_left`` come from one PLL and are related, and no path joins them. The two
transmit clocks have no path between them. The gearing between each edge clock and its divided or
aligned clock is inside the IDDRX2F and ODDRX2F cells. The monitor taps in rx_clk and tx_clk feed
only the testbench.

The crossing check as built (``flow/crossings.py``, run after routing in every place and route)
applies one bound to every data crossing. It finds each synchronizer's first flop by its net name and
requires it to be fed directly by a flop of another clock over a routed delay of at most 7.0 ns. The
tightest bound in the table is 8 ns, and 1 ns is left for clock-to-output and setup. It requires at
least 204 data crossings, 28 per receive link and 23 per transmit link, and fails on fewer. Reset
synchronizers, whose data input is a constant, are listed and carry no data. In
``runs/pnr-full-853e41b.md`` (b2e7f5f) every seed gives 204 crossings within 7 ns and 12 reset
synchronizers, with no fault.

The check does not cover everything in the table:

* The skew of a Gray pointer bus is not measured. Every bit arrives within 7 ns, so the skew is also
  below 7 ns, within the 8 ns bound.
* The data paths through LUT RAM (the transmit queue storage, written in core_clk and read in
  tx_clk) and through block RAM are not checked. The block RAM's two ports are each timed in their
  own clock, but the LUT-RAM read path against its 16 ns bound is not bounded by any run.
* The host port and SRAM crossings are not built.

Floorplan intent
================

* Links 0 and 1 are on the left side in banks 7 and 6, links 2 and 3 on the right in banks 2 and 3.
  The rx_clk logic of each receive link stays next to its bank, with the event FIFO's block RAMs at
  the region's inner edge, so only the FIFO's core side routes toward the centre.
* Steering sits in the centre, because every link sends to every bank. Each bank has its own region
  with its 26 block RAMs and registered inputs and outputs at its edge, so that the routes from both
  sides end in a register.
* The scan sits beside steering. Each bank sends it 768 summary flags, so the banks are placed around
  the scan rather than in a row, and the scan's flag selection is a closure risk.
* The scheduler sits near the centre and the transmit queues in the link regions.
* The timeout managers, the cache controller and its SRAM queues go toward the top side, where the
  SRAM pins are. The host port goes to the bottom side with bank 4.
* Closure risks are the bank read-modify-write loop with SECDED and forwarding, the scan's
  find-first across four bitmap words including bits forwarded from the banks in the same cycle, and
  the routes from both sides into the bank RAMs. Every unit is timed alone at 107 MHz, a third above
  80 MHz, before it joins the top level.

Placement and timing as built
-----------------------------

No region constraints are applied in this build. ``runs/pnr-full-853e41b.md`` (b2e7f5f) placed and
routed ``tracker_top`` with every unit of the main path, RTL at 853e41b, grade 8, on the committed seed
and three others. No allow-fail option was used. Figures are in MHz after routing.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 18 12 14

   * - Seed
     - core_clk (80)
     - rx_clk[0..3] (125)
     - tx_clk left, right (125)
     - Hold
     - Crossings
   * - 1, committed
     - 112.13
     - 166.25, 136.52, 188.64, 190.11
     - 189.36, 203.58
     - clean
     - 204, no fault
   * - 2
     - 108.90
     - 167.08, 159.08, 141.34, 200.68
     - 199.76, 212.90
     - clean
     - 204, no fault
   * - 3
     - 105.99
     - 147.75, 160.90, 139.98, 187.13
     - 201.57, 189.00
     - clean
     - 204, no fault
   * - 4
     - 107.04
     - 187.65, 157.36, 170.47, 161.79
     - 181.16, 188.29
     - clean
     - 204, no fault

Every seed meets every clock with hold clean. Every seed used 23,417 LUT4 (28.0 %), 16,505
flip-flops, 112 DP16KD, 3 EHXPLLL, 4 CLKDIVF and 8 ECLKSYNCB. The smallest slack of the run is
0.675 ns, on rx_clk[1] of seed 1.

* core_clk is limited on seeds 1 to 3 by the bank's slot RAM read, from a block's unregistered
  output (4.26 ns clock to output) through the six-row read mux into the raw word register. The 24 slot
  blocks of a bank are spread over up to 70 columns, so 4 to 5 ns of the path is routing. On seed 4
  the limit is a bank's bitmap write address through the compare with 384 into the summary flags.
  The per-bank regions above would shorten the first path.
* rx_clk is limited by the training-frame check and the frame tick of the receive link, and tx_clk
  by the training level into the request queue's read enable.

The run before, ``runs/pnr-full-4e15106.md`` (9392913), had the scheduler's route decision write the
far link queue in the same cycle. That path crossed the die, limited core_clk on every seed and
missed on seed 2 (79.21 MHz). The route register of 853e41b removed it. Against that run the full
design gained 249 LUT4 and 76 flip-flops, more than the scheduler gained out of context, and the
difference has not been traced. nextpnr reports one path per clock, so the scheduler's own worst path
in the full design is not known.

I/O timing budgets
==================

Every figure marked assumed is to be replaced by the device data or the peer's figures when they are
known. None of these budgets has been checked against a routed design yet, because nextpnr does not
analyse I/O timing at the pins. The skew between the SCLK and ECLK inputs of the IDDRX2F and ODDRX2F
cells is also unchecked.

Inbound link
------------

Five LVDS lanes at 500 Mb/s (unit interval 2.0 ns) with a 250 MHz forwarded clock, 2.5 V. The
engine sends its clock edge-aligned with the data, as our transmit link does. We sample with the
forwarded clock through ECLKSYNCB and no input delay, so the sampling point is set by the clock path's
insertion delay, which we assume to exceed the data path's by 1.0 ns +- 0.3 ns over voltage and
temperature. Lane-to-lane skew within the interface's limit is removed by the alignment logic and
does not enter this budget. No input delay is set on the data lanes.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Status
   * - Unit interval
     - 2,000
     - derived
   * - Engine clock-to-data skew
     - +-150
     - assumed
   * - Board skew, lane to clock
     - +-100
     - assumed
   * - Forwarded clock jitter
     - 100
     - assumed
   * - IDDRX2F setup and hold window, grade 8
     - 500
     - assumed
   * - Variation of the clock insertion delay
     - +-300
     - assumed
   * - Total
     - 1,700
     -
   * - Margin
     - 300
     -

Outbound link
-------------

Two LVDS lanes at 500 Mb/s and a forwarded clock from an ODDRX2F with data 0101, all in one bank on
one edge clock, so the clock is edge-aligned with the data at our pins. The engine centres its own
sampling point.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Status
   * - Unit interval
     - 2,000
     - derived
   * - Our clock-to-data skew, same bank and edge clock
     - +-200
     - assumed
   * - Board skew
     - +-100
     - assumed
   * - Clock jitter
     - 100
     - assumed
   * - Engine receiver window
     - 500
     - assumed
   * - Total
     - 1,200
     -
   * - Margin
     - 800
     -

SRAM
----

The SRAM controller is not yet built. The interface runs at 125 MHz (8.0 ns) with single-data-rate
LVCMOS25 outputs registered in the I/O cells and the clock forwarded on ``sram_k`` from an ODDRX1F.
Because clock and address leave through the same kind of path, their delays largely cancel, and
``sram_k`` must be forwarded inverted (ODDRX1F D0 = 0, D1 = 1) so that the SRAM samples half a period
after we launch. The idle build still forwards it in phase (D0 = 1, D1 = 0), which is harmless while
the SRAM is only deselected and must change with the controller. With the clock in phase with the launch, the SRAM's hold time would be met only by
the skew between pins, which is not guaranteed.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Write and address path
     - ns
     - Status
   * - Half period from launch to the SRAM's clock edge
     - 4.0
     - derived
   * - Skew between ``sram_k`` and address or data, pins and board
     - +-0.7
     - assumed
   * - SRAM setup, hold
     - 1.5, 0.5
     - assumed
   * - Setup margin (4.0 - 0.7 - 1.5)
     - 1.8
     - derived
   * - Hold margin (4.0 - 0.7 - 0.5)
     - 2.8
     - derived

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Read path, times from the sram_clk rising edge
     - ns
     - Status
   * - ``sram_k`` launched (falling edge)
     - 4.0
     - derived
   * - Output delay of ``sram_k``
     - 3.5 to 4.5
     - assumed
   * - SRAM clock to data, hold to valid
     - 1.3 to 3.0
     - assumed
   * - Board flight, both directions
     - 0.3 to 0.6
     - assumed
   * - Data valid at our pin, from this edge's latest valid to the next edge's earliest change
     - 12.1 to 17.1
     - derived
   * - Our input register setup and hold, input buffer included
     - 0.5, 0.5
     - assumed
   * - Capture window at our register
     - 12.6 to 16.6
     - derived
   * - Capture edge, centre of the window
     - 14.6
     - derived

The capture window is 4.0 ns wide, a margin of 2.0 ns each side. We capture read data with a
fourth output of the left PLL shifted 6.6 ns (about 300 degrees) after the sram_clk edge that
follows the launch, and move it into sram_clk in the next cycle. The phase is set when the
controller is built.

QSPI host port
--------------

The host port is not yet built. SCK runs at up to 50 MHz (20 ns) and reaches the port through fabric
routing, because bank 4 has no PCLK pin. We assume an insertion delay of 3 to 6 ns. The host drives
IO on the falling edge and samples on the rising edge (mode 0).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Input, host to us
     - ns
     - Status
   * - Host launch after its falling edge, board included
     - 0.5 to 4.5
     - assumed
   * - Data at our pin after the rising edge before it
     - 10.5 to 14.5
     - derived
   * - Our capture, next rising edge plus insertion
     - 23 to 26
     - derived
   * - Our setup and hold
     - 0.5, 0.5
     - assumed
   * - Setup margin (23 - 14.5 - 0.5)
     - 8.0
     - derived
   * - Hold margin (30.5 - 26 - 0.5)
     - 4.0
     - derived

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Output, us to host
     - ns
     - Status
   * - Insertion of SCK to our output register
     - 3 to 6
     - assumed
   * - Output register to pin, LVCMOS33, and board
     - 2.5 to 5.5
     - assumed
   * - Data at the host pin after our launching rising edge
     - 5.5 to 11.5
     - derived
   * - Host setup, hold
     - 3.0, 1.0
     - assumed
   * - Setup margin to the next rising edge (20 - 11.5 - 3.0)
     - 5.5
     - derived
   * - Hold margin (5.5 - 1.0)
     - 4.5
     - derived

We launch output data on the rising edge of SCK, one edge earlier than mode 0 would. Launched on the
falling edge, the data would reach the host 21.5 ns after the rising edge, 4.5 ns too late for its
setup at 50 MHz, because of the fabric insertion delay. The host still samples on the rising edge.

Model checking
==============

Two Murphi models check the protocol. The message
model (``formal/message.m``) follows events, rewinds and requests between the engines, steering, one
cache line, the SRAM and the handle rings. The pipeline model (``formal/pipeline.m``) follows the banks
and the scan cycle by cycle with all their tables and only the stalls and bypasses stated here.
``make model`` runs both with rumur outside CI, and ``make model-bugs`` runs a copy of each with a
planted bug. Neither model completes its state space within five minutes, so each is cut off at a
fixed depth (``--bound``), and a counterexample longer than that bound would be missed.

Results
-------

From ``runs/murphi-models.md`` (db51a39), rumur 2025.02.02, C built with ``gcc -O2 -mcx16``, 15
threads:

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 10 36

   * - Run
     - Bound
     - States
     - Time
     - Result
   * - message
     - 24 rules
     - 15,823,461
     - 163 s
     - No error
   * - pipeline
     - 40 edges
     - 29,657,490
     - 94 s
     - No error
   * - message, epoch check removed
     - 24 rules
     - 652,779
     - 6 s
     - Caught: "slot states agree with the engine"
   * - pipeline, same-edge bitmap merge removed
     - 40 edges
     - 11,429
     - under 1 s
     - Caught: "sweep result differs from the bitmap at its last read"

State counts of a bounded run vary by a few percent from run to run. The two counterexamples are
turned into ``tests/cases/murphi_message_epoch.trace`` and ``tests/cases/murphi_pipeline_merge.trace``
by ``formal/cex_trace.py``, and both pass in the top-level testbench at 0fee3df. The counterexamples
that led to decisions 1 and 2 below came from earlier versions of the message model. They concern
units that are not built, so they have no trace yet.

Message model
-------------

The model has two connections, two planes with one path each, a window of 4 slots over 16 PSNs, one
handle per ring, one event in flight per inbound plane, a two-entry miss buffer, one queued request,
at most two unacknowledged packets per connection and one cache line. Engines send and acknowledge on
any plane. Steering stamps sends, checks the window, parks and replays. Evict and fill move the whole
table in one step, one SRAM read-modify-write is in flight for a rewind of an uncached connection,
the tail of a ring times out, a silent path is walked, requests are checked before they go out, and
the scan is one atomic step.

It checks that every slot word has exactly one owner (the line or the SRAM), that rings and slots
agree on every live handle, that slot states agree with what the engine has sent and seen
acknowledged, that no window passes an unacknowledged slot, that no acknowledged packet is requested,
that no rewind overtakes a parked ACK of its slot, that no handle is reused while live, that no queue
overflows, that slots never meet two epochs apart, and that no state is stuck.

It leaves out the bank pipeline (every commit is atomic), more than one line, rings of more than one
handle, early rewinds of a full ring (a send waits for room instead), the lost-link walk, XOFF and
ageing, the backstop and the edge refresh, and the transmit request queue after the check. Its
whole-path rewind acts only on an outstanding slot, a narrower rule than the one under "Rings".

Pipeline model
--------------

The model has two banks, two slots per bitmap word and two groups, a window of 8 PSNs over 32 PSNs,
and one line. Sends arrive in PSN order and ACKs for any PSN from the edge up to the next send, which
covers early and duplicate ACKs. One new operation enters per even edge. A bank reads and corrects in
one stage and decides and writes in the next, the summary flags are registers, and the scan reads
with the bank's two-cycle latency and skips groups by the flags.

It checks that no decision uses a stale slot or bitmap word, that the bitmap follows the slot words
and the flags follow the bitmap, that each sweep ends at the first unacknowledged PSN as of its last
read, that no edge passes an unacknowledged slot, that updates come only from a sweep's last read,
and that an idle line's edge is its first unacknowledged PSN.

It leaves out ECC, resends and rewinds, steering's lanes and queues, handles, more than one line and
link status. Its bank decides one edge after the read, where the RTL decides three edges after it, so
the model needs one forwarding path and the RTL two (see "Slot-table bank"). The RTL's forwarding is
checked by the bank unit test.

Neither run checks progress. A liveness property (every connection can drain its window) was written
and dropped, because rumur cannot decide it on a bounded search, so only stuck states are found. rumur
does not report which rules fired, so rule coverage is unknown.

Findings and decisions
----------------------

1. A send takes its handle when steering accepts it, even if it is parked. With the handle taken at
   replay, the message model deadlocked after 20 rules. A parked send waited for a handle while both
   rings were full of another connection's handles, whose rewinds queued behind that connection's
   parked events in a full miss buffer. A send dropped behind the edge, or decided DEC_LATE_SEND or
   DEC_STALE_SEND, hands its handle back in the same commit. The built steering stamps only
   dispatched sends, which is correct while nothing else takes handles, and changes with the timeout
   managers.
2. With rings of one handle the model found a request for an acknowledged packet. A rewind took a
   handle and queued its request, the ACK released the handle, and a late resend of the same packet
   was stamped with the same handle, so the check found it live with the same connection and PSN.
   Each ring entry now has a flag for a handle taken by a rewind, and the request check requires it.
3. ``in_ready`` toggles with a fixed phase from reset in every bank. The bitmap word is forwarded
   when the group matches, not only the slot. With those two rules one forwarding path suffices at
   the model's pipeline depth.
4. Summary flags captured at the first read miss a write at the same edge, which costs one extra
   read and nothing else. The link taken for the update includes ACKs committed at the read edge.
   When pending is set and cleared at the same edge, the model lets the set win, which costs one
   extra sweep that moves nothing. The RTL lets the clear win, which is also correct because the
   read contains that commit.
5. A rewind that finds no ring with room after its own release is dropped and retried by its
   manager. An SRAM read-modify-write must not hold its word while it waits. Rewinds of a connection
   being evicted wait for the eviction. A filled line starts with pending set. Steering's edge copy
   is written before the update can reach the engine.
6. Open point. An early rewind that takes its new handle from the ring it has just freed blocks the
   waiting send again. The message model proposes taking it from another ring. The reference model
   lets the send take the freed position first, so the early rewind waits for room. One of the two
   must be chosen before the timeout managers are built.
7. Open point. Between the request check and the pins (the 16-entry transmit request queue) an ACK
   can still commit, and the request then names an acknowledged packet. The rule "no acknowledged
   packet is requested" holds only as of the check. A request can leave up to 16 request frames
   after it, about 1.9 us at 8.63 M requests/s.

Reference model decisions
=========================

The reference model (``model/``) settles these points that the rules above leave open. Those seen at
the pins or at a free point are repeated in the interface document.

* The handle counter advances only for sends and resends that steering dispatches, as built. This
  changes with decision 1.
* A miss allocates its line before the window check. Several misses at one edge may take the lowest
  free lines in any order, and the allocation record carries the choice.
* Edge copies are checked per link. The edge each link uses never goes back, and it must have been
  published for the line.
* A decision without a write reports ``mon_new`` equal to ``mon_old``. For an uncorrectable word the
  old data is not compared, and the decision is taken from a free slot of epoch 0.
* A sweep that leaves the edge unchanged emits no update, and its link is not checked.
* A rewind keeps the slot's path and retransmit count. The count rises on the resend (DEC_RESENT).
* A rewind's request goes on the slot's plane or the next up link. Its new handle comes from that
  link's ring, else from the next ring in the same order with room.
* A rewind that finds no ring with room waits, and waiting rewinds take room in arrival order. A
  waiting rewind whose slot is acknowledged or resent is dropped. The message model drops the rewind
  and lets its manager retry (decision 5). Both leave the slot unchanged while it waits.
* A send into a full ring takes the freed position first, so the early rewind waits (decision 6).
* The request check keeps a request while its handle is live for the same connection and PSN. It
  does not yet require the rewind flag of decision 2.
* A lost plane's walk stops at the head recorded at the loss, so handles the walk itself puts into
  that ring are not walked again.
* The backstop writes the trailing slot as rewound with path 0 and retransmit count 0.
* Every ACK that reaches steering counts against path silence, whatever its outcome.
* A fill takes the connection of the oldest parked event.
* A bank operation with a code above 2 is reported as an error until the rewind format is settled
  (see "Rings").
* The SECDED check bits are not modelled. The model compares the 29 data bits only.

Known issues and parts not built
================================

The project keeps a single list of missed targets, failing tests and parts not yet built, each with
its reason, under "Known issues" in the README.
