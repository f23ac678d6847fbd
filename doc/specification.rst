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

A bank takes an operation on alternate edges, and its auxiliary port gets an accept edge only when
steering's queue for that bank is empty. At line rate that leaves 15.59 M edges/s per bank. The
slot mover keeps a queue of FILL ops for each bank, so a fill waits only for a free edge of its own
bank, and the 512 fills of a bank need at least 32.8 us. The SRAM then sets the pace. With reads
and write-backs in groups of eight commands the controller moves about 106 M words/s, and 4,096
words take about 38.5 us. While a move runs at that pace it takes 13.3 M operations/s of each bank,
94 % of the bank with the events of line rate. The top-level testbench measures 38.9 to 39.2 us
from the map removal to the map insert for tables of 2,048 words, at line rate and at 80 to 90 M
events/s.

Units
=====

All core-domain transfers are valid/ready handshakes at the rising edge of core_clk, and every unit
resets synchronously on core_rst unless its section says otherwise. The field layouts below are the
macros of ``rtl/tracker_defs.vh``.

.. list-table::
   :header-rows: 1
   :widths: 28 7 11 24 8 22

   * - Unit (module)
     - Copies
     - LUTs each (estimate)
     - Logic cells each, out of context (run record)
     - Block RAMs each
     - State
   * - Receive link (``rx_link``)
     - 4
     - 1,300
     - 913 (``runs/ooc-rx_link.md``, b936376). With the FIFO mark, to be measured
     - 2
     - built
   * - Transmit link (``tx_link``)
     - 4
     - 700
     - 431 (``runs/ooc-tx_link.md``, request discard and level)
     - 0
     - built
   * - Event steering and connection map (``steering``)
     - 1
     - 4,500
     - 10,977 at 114.1 MHz (``runs/ooc-steering.md``, run 15)
     - 5
     - built
   * - Slot-table bank (``slot_bank``, ``slot_decide``)
     - 4
     - 4,200
     - 2,343 at 126.0 MHz (``runs/ooc-slot_bank.md``, run 5)
     - 26
     - built
   * - Window-advance scan (``window_scan``)
     - 1
     - 5,000
     - 4,926 at 131.3 MHz (``runs/ooc-window_scan.md``, run 7)
     - 0
     - built
   * - Retransmit and update scheduler (``scheduler``)
     - 1
     - 2,200
     - 4,224 at 122.1 MHz (``runs/ooc-scheduler.md``, run 15)
     - 0
     - built
   * - Path timeout manager (``timeout_manager``)
     - 4
     - 1,800
     - 3,003 at 114.4 MHz (``runs/ooc-timeout_manager.md``, tm6)
     - 19
     - built
   * - Rewind arbiter (``rewind_arbiter``)
     - 1
     - in the managers' estimate
     - 849 at 132.5 MHz (``runs/ooc-rewind_arbiter.md``, ra5, before ``replay_ok`` and
       ``replay_take``). Current RTL to be measured
     - 0
     - built
   * - Connection cache controller (``conn_cache``)
     - 1
     - 3,500 with the SRAM controller
     - 9,790 at 114.0 MHz (``runs/ooc-conn_cache.md``, run 22)
     - 10
     - built
   * - SRAM controller (``sram_ctrl``, ``sram_phy``)
     - 1
     - in the cache estimate
     - 1,676 for ``sram_ctrl`` at 171.8 MHz on sram_clk (``runs/ooc-sram_ctrl.md``, run 16).
       ``sram_phy`` holds only I/O cells
     - 0
     - built
   * - Host port (``qspi_target``, ``host_regs``)
     - 1
     - 2,800 with the trace
     - 2,245 (``runs/ooc-host.md``, run 3)
     - 0
     - built
   * - Orphan merge queue (``orphan_queue``), lost-report queue (``lost_reports``) and tick
       generator (``core_timers``)
     - 1 each
     - none
     - not run alone
     - 0
     - built
   * - Event trace (``event_trace``)
     - 1
     - in the host estimate
     - 2,755 at 111.8 MHz (``runs/ooc-event_trace.md``, run 4)
     - 4
     - built
   * - Path health counters (``path_health``)
     - 1
     - in the host estimate
     - 11,054 at 118.0 MHz (``runs/ooc-path_health.md``, run 18)
     - 0
     - built

The logic cells are the placed TRELLIS_COMB count of each unit's out-of-context run at 107 MHz
(rx_clk, tx_clk and sram_clk at 167 MHz, qspi_sck at 67 MHz), seed 1. The clock figure is the
run's core_clk figure, except for the SRAM controller. Every run named in the table meets its
clock targets. Where no commit is given, the run record used the
working tree on top of 136815d.

``tracker_core`` instantiates the event trace (``u_trace``) and the path health counters
(``u_health``). Both watch the lanes, the candidates and the commits and hold nothing back, and
their register answers are ORed into the register port of ``host_regs``. The path health counters
take 11,054 logic cells against about 2,500 planned, and with them the packed design needs 90 % of
the device's logic cells (see "Logic and block RAM").

Several units are well above their estimates. Steering carries 84-bit operations, the rewind lane,
the miss buffer's read side and the parked-behind flags. The scheduler keeps a 32-entry request FIFO
per source. The cache controller holds four 84-bit auxiliary operation registers, the
read-modify-write entry table, three 24-way map lookups, nine 32-bit counters and five SECDED coders.
The host port keeps its counters in LUT RAM behind one update engine. "Logic and block RAM" below
adds the units up against the device.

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
     - Event toward steering or the lost-report queue, in arrival order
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
     - Host request to reset the link by handshake (``link_reset`` of the host port)
   * - ``relock_hold``
     - in
     - 1
     - core
     - Keep the write side in reset after the handshake. ``tracker_core`` holds a lost link here
       until its plane's walk has started
   * - ``mark_req``, ``mark_done``
     - in, out
     - 1, 1
     - core
     - Mark the FIFO at its present level. ``mark_done`` rises when every event written before the
       mark has been read, and stays high until the next ``mark_req``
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
* A mark owes the FIFO level seen in core_clk plus three reads, because the read side sees neither
  its two output stages nor the write pointer still crossing. It counts reads down and also ends
  when the FIFO is idle, so a mark of a quiet link does not wait for more events. Under traffic
  ``mark_done`` may come up to three reads late, never early.
* The drain-first reset holds the write side, waits for its acknowledge (or for the dead clock) and
  four more cycles for the last write pointer to cross, drains the FIFO to empty, and then resets
  both sides. If a stopped rx_clk restarts in the few cycles between the empty check and the
  write-side reset, an event written in that gap is lost. The gap exists only when the handshake
  ended on a dead clock, and the link is then always declared lost, because a clock that dies
  during a host reset pulses ``link_lost`` as well, once per handshake. The event is therefore
  covered like a frame on the wire at a loss. A lost send report is reported again by the engine
  with the lost bit and taken as a request (see "Lost-report queue"), and a lost ACK is repeated
  by the engine when its packet is requested (interface document, "Retransmit requests").
* After the handshake the write side stays in reset while ``relock_hold`` is high.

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
* While ``peer_xoff`` or ``send_training`` is high as seen in tx_clk, queued requests are popped and
  dropped, one per cycle, counted and reported on ``mon_req_discard``. Their handles stay live, so
  the timeout walk asks again later.
* ``req_level`` counts the requests written and not yet seen taken (sent or dropped). The takes are
  counted in tx_clk in a Gray-coded counter that crosses into core_clk, because the queue's own read
  pointer runs up to two entries ahead of the takes through the FIFO's output stages. The level is
  never below the true content and is exact 3 to 4 core cycles after the last take.
* A reset of tx_clk or of core_clk alone clears both sides of both queues. Queued updates and
  requests are lost. A core reset reaches the tx_clk side two tx_clk edges late, and the pointer
  that side then sees jump back shows no entry (see "Resets"). The cache controller
  sends the lost edges again (see "Timeout walk"), and the request repeat asks for the packets.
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
   * - ``queue_ready``
     - out
     - 1
     - core
     - Both queues out of reset
   * - ``req_level``
     - out
     - 5
     - core
     - Requests written and not yet seen taken, for the scheduler's two-request rule
   * - ``mon_frame_valid``, ``mon_frame``
     - out
     - 1, 48
     - tx_clk
     - Testbench tap at the first beat of each frame
   * - ``mon_req_discard``, ``mon_req_discard_payload``
     - out
     - 1, 36
     - tx_clk
     - Testbench tap, a queued request dropped during XOFF or training

Steering
--------

Steering merges the four event FIFOs, one input lane per link, each kept in order. A lost send
report inside its window is taken by the lost-report queue instead and never reaches steering. The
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

A dropped event changes no slot. On a miss with a free line, steering allocates the lowest free
line with edge 0 and reports it (line, connection), which the cache controller passes to the scan. Every connection starts at PSN 0 after reset.
Allocation happens at the resolve stage, before the window check, so an event that then fails the
check against edge 0 still leaves its line allocated. One allocation is made per cycle, to the lowest
lane that asks. An event held in the resolve stage takes the allocation made in the cycle before for
its connection, because its own lookup could not see it. The allocation broadcast, not the steering
outcome, therefore carries the line choice.

Each lane reads the edge copies through its own LUT-RAM read port when its event enters the window
check. A line reads as edge 0 from its allocation until the scan's first broadcast for it. An event
can wait in the issue queue after its check, so the edge an event reports never goes back on one
link, but an event of one link may leave after an event of another link that read a newer copy.

Handles
^^^^^^^

A send or resend takes its handle when it leaves the resolve stage, from the ring of its arrival
link, whatever happens to it afterwards. The handle is that ring's ``head`` in the same cycle, so
``take_valid`` and the entry fields are combinational from the resolve stage. A send leaves the stage
only while its ring has ``room_send``. While it waits, ``need_room`` of that ring is high, one cycle
late. ACK operations carry handle 0 and ring 0.

A send that steering drops behind the edge or as a protocol error hands its handle back one cycle
after the drop, on ``release_valid`` of its ring (the steering release source of the manager). The
bank hands back the handle of a send that commits as DEC_LATE_SEND or DEC_STALE_SEND.

Rewind lane
^^^^^^^^^^^

A fifth lane takes rewinds and backstop checks from the rewind arbiter. Events have priority over it
at the ring takes, at the bank queues and at the miss buffer. The lane has its own resolve stage,
which looks the connection up in the map and reloads only when empty, so rewinds pass at one per
two cycles. On leaving the stage a rewind takes its new handle from the first ring in
``rw_ring_order`` that has ``room_rewind`` and whose link holds no send with ``room_send`` in its
resolve stage. A send that waits for ``room_send`` therefore leaves its ring's reserve to rewinds.
If no ring qualifies, the rewind waits. Then:

* A cached connection whose line is not flagged parked-behind gets a bank operation with its line.
* A connection with an unfinished entry in the miss buffer parks its rewind behind that entry. The
  rewind's credit goes back to the rewind arbiter at once (``park_credit_valid``). At most 128
  parked rewinds wait in the buffer until the drain has finished them (``parked_count``). The rewind
  arbiter keeps room for every credit in flight, both here and in the buffer (see "Rewind
  arbiter"), so a rewind never waits to park. The lane still waits at 128, and a simulation check
  fails the run if it ever does.
* Any other rewind goes to the cache controller's direct rewind port (``drw``) through a 32-entry
  queue, which holds every rewind that can be in flight, so the lane never waits for the port.

The test for an unfinished entry is made when the handle is taken, from the connection's last park
read at the load and from every park recorded since. A park in the cycle of the take is not seen,
and counts as a park after it. The lane keeps its own copy of the last park
per connection as an 18-bit serial, so that an old index cannot alias into the buffer's present
contents. Events parked after the take may overtake a direct rewind, as they may overtake one sent
to a bank.

Miss buffer and parking
^^^^^^^^^^^^^^^^^^^^^^^

An event is parked when its connection misses with no free line, or when its line is flagged
parked-behind. Entries are whole 84-bit operations with the line cleared and OP_REPLAY set, held in
three block RAMs, 512 in all. One entry is parked per cycle, round robin among the event lanes, and
the rewind lane parks in a cycle in which no event lane parks. A parked event reports edge 0 and line
0. Events park only while the buffer holds fewer than 472 entries. The last 40 are kept for the
rewinds, which hold at most 32 credits, and for the rewind arbiter's margin (see "Rewind
arbiter"). At 472 entries a lane whose head would park waits, and nothing is dropped. The rewind lane
then parks even while event lanes ask, so events that keep asking cannot hold it. ``miss_xoff`` counts
the two prefetch registers in front of the read port with the buffer.

The cache controller drains the buffer in order through ``mb_valid``, ``mb_op`` and ``mb_ready``.
``mb_index`` gives each entry's write index (park count modulo 1,024), and the drain returns on
``mb_read_index`` the number of entries it has finished (accepted by a bank's auxiliary port, issued
to the SRAM, or dropped). A popped entry can still wait for an auxiliary slot, during which a later
event of its connection could reach the bank's main input, so only finished entries count.

Map changes and parked-behind flags
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``map_remove`` takes a connection out of the map at once, so a lookup in the next cycle misses. A line
once allocated or inserted is never free again for steering's own allocation, so only the first 24
connections after reset ever find a free line. ``map_insert`` waits in an 8-entry queue and is taken
at most once every 3 cycles. It reads the connection's last park index from a 1,024 x 10 block RAM,
writes the map and the edge copy four edges after ``map_insert_valid`` at the earliest, and reports
``insert_done`` with ``insert_behind`` set if the connection had unfinished entries in the buffer. An
insert that finds its queue full is lost and flagged for the testbench.

A line inserted with ``insert_behind`` is flagged parked-behind, and its connection's new events and
rewinds park behind the old entries. A sweep visits one line per cycle in three steps (read the
line's last park index, compare it with ``mb_read_index``, decide) and clears the flag once the drain
has finished that entry. Nothing clears while a lane still carries an operation parked behind a flag,
so no later operation of a link overtakes one routed to the buffer.

``line_busy`` is 1 for every mapped line. After ``map_remove`` the line stays busy until every
operation that was in the lanes and the bank queues at the removal has left them, 4 cycles at the
earliest.

Path events
^^^^^^^^^^^

``path_send`` and ``path_ack`` pulse one bit per path (plane and path in plane, 6 bits) one cycle
after a send or an ACK leaves the resolve stage. Every ACK that reaches steering counts, whatever its
outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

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
   * - ``rw_valid``, ``rw_op``, ``rw_ring_order``, ``rw_ready``
     - in, in, in, out
     - 1, 84, 8, 1
     - Rewind or check from the rewind arbiter, i-th ring to try in ``[2i+1:2i]``
   * - ``bank_valid``, ``bank_op``, ``bank_ready``
     - out, out, in
     - 4, 336, 4
     - Bank operations, bank b in ``[84b+83:84b]``
   * - ``head``, ``room_send``, ``room_rewind``
     - in
     - 56, 4, 4
     - Per ring r, the next handle in ``[14r+13:14r]`` and the two room levels
   * - ``take_valid``, ``take_conn``, ``take_slot``, ``take_path``, ``take_rewind``
     - out
     - 4, 40, 44, 16, 4
     - Handle take per ring, with connection, PSN[10:0], path in plane and the rewind flag
   * - ``need_room``
     - out
     - 4
     - A send of link r waits for ``room_send``
   * - ``release_valid``, ``release_handle``
     - out
     - 4, 56
     - Hand-back of a dropped send's handle, per ring
   * - ``drw_valid``, ``drw_op``, ``drw_ready``
     - out, out, in
     - 1, 84, 1
     - Direct rewind port to the cache controller
   * - ``park_credit_valid``, ``park_credit_link``
     - out
     - 1, 2
     - A rewind or check parked, its OP_LINK, to the rewind arbiter
   * - ``parked_count``
     - out
     - 8
     - Parked rewinds and checks the drain has not finished, registered, to the rewind arbiter
   * - ``mb_valid``, ``mb_op``, ``mb_index``, ``mb_ready``
     - out, out, out, in
     - 1, 84, 10, 1
     - Miss buffer head in park order, with its write index
   * - ``mb_read_index``
     - in
     - 10
     - Entries the drain has finished, modulo 1,024
   * - ``mb_count``
     - out
     - 10
     - Entries the drain has not taken, registered, to the rewind arbiter
   * - ``miss_xoff``
     - out
     - 1
     - Miss buffer at or above 256 entries, released below 128
   * - ``edge_valid``, ``edge_line``, ``edge_psn``
     - in
     - 1, 5, 24
     - New edge of a line from the scan
   * - ``alloc_valid``, ``alloc_line``, ``alloc_conn``
     - out
     - 1, 5, 10
     - Free line allocated to a connection, to the cache controller
   * - ``map_remove_valid``, ``map_remove_line``
     - in
     - 1, 5
     - Line leaves the map
   * - ``map_insert_valid``, ``map_insert_line``, ``map_insert_conn``, ``map_insert_edge``
     - in
     - 1, 5, 10, 24
     - Connection enters the map with its edge
   * - ``insert_done``, ``insert_behind``
     - out
     - 1, 1
     - Insert took effect, and whether its connection had unfinished entries
   * - ``line_busy``
     - out
     - 24
     - Some operation of line L may still be in steering
   * - ``path_ack``, ``path_send``
     - out
     - 64, 64
     - Per path, an ACK or a send left the resolve stage
   * - ``mon_take``, ``mon_outcome``, ``mon_edge``, ``mon_line``
     - out
     - 4, 8, 96, 20
     - Testbench taps per link: event taken, outcome (0 dispatched, 1 behind edge, 2 protocol
       error, 3 parked), the edge used, the line
   * - ``mon_rw_valid``, ``mon_rw_parked``, ``mon_rw_direct``, ``mon_rw_op``
     - out
     - 1, 1, 1, 84
     - Testbench tap, rewind lane outcome with new ring, handle and line
   * - ``mon_park_valid``, ``mon_park_lane``, ``mon_park_index``, ``mon_park_op``
     - out
     - 1, 3, 10, 84
     - Testbench tap, a park (lane 4 is the rewind lane)
   * - ``mon_behind``
     - out
     - 24
     - Testbench tap, parked-behind flag per line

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
reset. Every bank leaves reset on the same edge, so all four share that phase.

The bank has two operation inputs. ``in`` comes from steering and ``aux`` from the cache controller
(fills, evictions, clears and replayed entries of the miss buffer). Both share the alternate accept
edges, and ``in`` wins, because ``aux_ready`` is ``in_ready`` while ``in_valid`` is low. An auxiliary
operation therefore waits as long as steering offers an operation on every accept edge. The stages
below are the same for both inputs, and every write of either is forwarded. An operation taken at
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

The commit point is the write-back edge w. At edge w the slot and bitmap words are written and the
summary flags of the bitmap word (all ones, all zeros) are updated. The decision is made by
``slot_decide``, which the cache controller's SRAM path also uses (see "Slot decisions"). These
outputs are valid in the cycle that ends at edge w, together with the monitor:

* ``ack_valid`` for DEC_ACKED and DEC_EARLY_ACK.
* ``release_valid`` with the slot's handle for DEC_RESENT, DEC_ACKED and DEC_REWOUND, and with the
  operation's own new handle for DEC_LATE_SEND, DEC_STALE_SEND, DEC_REWIND_SKIP and DEC_CHECK_LIVE.
  A release of ``NO_HANDLE`` is suppressed.
* ``orphan_valid`` with the old ring and handle of a rewind that skips because the slot does not hold
  them (see "Rings").
* ``req_valid`` for DEC_REWOUND and DEC_BACKSTOP, with the connection, the operation's PSN, its new
  ring and handle and its link.
* ``ret_valid`` for DEC_FILLED and DEC_EVICTED, with the old word, which reads as zero with
  ``ret_bad`` set when it was uncorrectable.

Further rules of the commit:

* A PSN of another bank or a line above 23 commits with DEC_IGNORED (4'd15), whatever the code.
  Nothing is written, and ack, release, orphan, request and return stay low.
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
     - 1, 84, 1
     - Bank operation from steering
   * - ``aux_valid``, ``aux_op``, ``aux_ready``
     - in, in, out
     - 1, 84, 1
     - Bank operation from the cache controller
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
     - Handle released by this commit
   * - ``orphan_valid``, ``orphan_ring``, ``orphan_handle``
     - out
     - 1, 2, 14
     - Old handle of a rewind that found the slot without it
   * - ``req_valid``, ``req_conn``, ``req_psn``, ``req_ring``, ``req_handle``, ``req_link``
     - out
     - 1, 10, 24, 2, 14, 2
     - Retransmit request, one-cycle pulse with no ready
   * - ``ret_valid``, ``ret_line``, ``ret_psn``, ``ret_data``, ``ret_bad``
     - out
     - 1, 5, 11, 29, 1
     - Old word of a fill or eviction, corrected
   * - ``mon_valid``, ``mon_op``, ``mon_decision``, ``mon_old``, ``mon_new``, ``mon_ecc``
     - out
     - 1, 84, 4, 29, 29, 2
     - Commit monitor. ``mon_ecc`` is 0 clean, 1 corrected, 2 uncorrectable

Window-advance scan
-------------------

The scan keeps, per line, a valid bit, the connection, the edge (24 bits), a pending bit and the link
of the last ACK. It sweeps a line whose trailing slot may have been acknowledged, finds the first
unacknowledged PSN and, when the edge moves, broadcasts the new edge to steering and emits one window
update. The sweep is given under "Window advance" below. Updates wait in a 16-entry FIFO in LUT RAM
toward the scheduler, and a new sweep starts only while the FIFO has a free entry for every sweep in
flight.

Lines enter and leave through the cache controller. An allocation carries an edge and a pending bit
(``alloc_edge``, ``alloc_pending``). Steering's own allocation of a free line passes through with
edge 0 and pending 0. A filled line carries its context edge with pending set, so that it is swept
once. ``evict_valid`` asks for a line to leave, one at a time. The line stays valid until it has no
pending bit and no sweep in flight, then turns invalid, and ``evict_done`` pulses. Every commit of
the old connection is therefore swept into its edge before the first FILL of the line.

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
   * - ``alloc_valid``, ``alloc_line``, ``alloc_conn``, ``alloc_edge``, ``alloc_pending``
     - in
     - 1, 5, 10, 24, 1
     - Line allocation from the cache controller, with its edge and pending bit
   * - ``evict_valid``, ``evict_line``, ``evict_done``
     - in, in, out
     - 1, 5, 1
     - Eviction request and its completion pulse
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

The scheduler routes window updates from the scan, edge refreshes and resent edges from the cache
controller, and retransmit requests from the four banks and the SRAM path to the transmit links. An
item goes to its preferred link k if that link is live, else to the first live link in the order
k+1, k+2, k+3 (mod 4). A link is live while its receive link is up, its transmit queues are out of
reset and its engine does not hold it in XOFF (``route_live`` in ``tracker_core``, the transmit link's ``queue_ready``, which falls on a core edge
with its queue reset, and the XOFF level in the receive link). With no link live it waits.
Routing by the receive status alone let a full link queue hold the scheduler's input queue and delay
the updates of the other links past 1.5 us: a transmit reset of links 0 and 1 held links 2 and 3 for
3.2 us (``tx_pll_unlock``), and an engine holding link 0 in XOFF held links 1 to 3 for 3.1 us
(``xoff_one_link``).

* Scan updates and refreshes enter through two-entry input queues, refreshes below scan updates.
  Refreshes here means edge refreshes, resent edges and the sequencer's edge found at an eviction.
* Requests arrive as one-cycle pulses with connection, PSN, ring, handle and preferred link, and no
  ready. Each source writes its own 32-entry FIFO in LUT RAM, because the rewind credits allow all 32
  requests in flight to come from one source. The heads are read round robin into one register. A
  spare register behind it takes a pop while the register waits, so the pops never wait for the
  side queue's take. An overflow of the 32 is asserted in simulation.
* Items moved off a link, refreshes and requests wait in two two-entry side queues, one for updates
  and one for requests. One item is routed per cycle, chosen among the scan update, the update side
  head and the request side head, in that order. Scan updates keep their path of 3 core_clk from the
  input queue to the transmit queue write.
* The decision reads only registers beside it: the queue heads and, for every preferred link, the
  link the rule sends it to and the room in that link's queue. These tables are loaded from
  ``link_up`` at the edge that loads the link status, and from the room flags of the cycle before.
  The route is held for one cycle in a route register, which writes the six-entry update or request
  queue of the chosen link in the next cycle. The link queues are placed beside their transmit links
  at the die edges, so no path runs from the decision to a far queue.
* The scheduler counts each link queue's fill from its writes and pops. A room flag asks for three
  free entries, because the decision reads it one cycle late and the route register may hold a write
  that the count has not seen yet. The decision therefore routes while at most three entries are
  queued, as it did with five entries and two free.
* While a link is not live, its update queue and its unchecked requests are taken one at a time,
  head first and updates first, into a move register beside the queues, and routed again as if they
  preferred link k+1. A moved item is appended behind the items already queued on its new link.
* A refresh in the refresh input queue or the update side queue is dropped when a scan update of
  its connection is handed over whose edge is at or less than 2^23 beyond its own. The handover is
  registered for one cycle first, as in the cache controller. A refresh written in the cycle of a
  handover is compared with it one cycle later, still in the refresh input queue, and the update
  side queue takes the refresh input head's drop for the entry it writes. A moved item is never
  dropped.
* A refresh at the update side head is routed only while the scan path holds no update, that is with
  the scan input queue empty and no scan update offered in the cycle before. The scan queues an
  update in the cycle it finds the new edge and writes the edge to the context one cycle later, and a
  refresh that read that edge reaches the update side head several cycles after that write. By
  then the update has been routed, waits in the input queue, or was still offered by the scan in the
  cycle before. A refresh therefore never overtakes an older scan update of its connection, and the
  drop above keeps it from following a newer one. Together with the walker's drop, the updates of one connection leave
  on one link in the order of their edges while no link goes down, as ``doc/interface.rst`` requires
  ("Window updates").

A request at the head of a live link's request queue is checked when that link has no check in
flight, no request in its write register and fewer than two requests in its transmit request queue
by ``req_level``. One check is issued per cycle, round robin over the links, to manager ``req_ring``.
A check picked while the previous one still waits for its manager is held in a spare register, so a
manager's ready only advances the check register.
The answer comes ``CHECK_LATENCY`` edges after the manager takes the check (4 in ``tracker_core``).
The request is kept only if the answer is live and rewind-flagged and names the request's connection
and PSN[10:0]. A kept request is written to the transmit link, and a discarded one is dropped and
counted. Both return the credit of their ``req_link`` on ``req_done``. A request whose link stopped
being live before the verdict stays queued, unchecked, and is moved.

Without waiting, a request pulse reaches the transmit request queue 9 + ``CHECK_LATENCY`` cycles
later, 13 cycles in ``tracker_core``. Each of the two places toward the pins is refilled only after
its take has crossed back (about 45 ns), a new request has been checked and written (about 115 ns)
and it has crossed into tx_clk up to the next frame choice (about 50 to 100 ns). Two places give one
request per 105 to 128 ns per link. These figures are derived, and no top-level run measures them
yet.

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
   * - ``ref_valid``, ``ref_conn``, ``ref_psn``, ``ref_link``, ``ref_ready``
     - in (ready out)
     - 1, 10, 24, 2, 1
     - Edge refresh or resent edge from the cache controller
   * - ``req_valid``, ``req_conn``, ``req_psn``, ``req_ring``, ``req_handle``, ``req_link``
     - in
     - 5, 50, 120, 10, 70, 10
     - Request pulses, source s (banks 0 to 3, SRAM path 4) at index s
   * - ``req_done_valid``, ``req_done_link``
     - out
     - 1, 2
     - A request written to its transmit link or discarded, with its ``req_link``
   * - ``link_up``
     - in
     - 4
     - ``route_live`` per link
   * - ``chk_valid``, ``chk_handle``, ``chk_ready``
     - out, out, in
     - 4, 56, 4
     - Check to manager r, held until taken
   * - ``chk_done``, ``chk_live``, ``chk_rewind``, ``chk_conn``, ``chk_slot``
     - in
     - 4, 4, 4, 40, 44
     - Answer of manager r
   * - ``tx_upd_valid``, ``tx_upd_payload``, ``tx_upd_ready``
     - out, out, in
     - 4, 144, 4
     - Updates to transmit link k in ``[36k+35:36k]``
   * - ``tx_req_valid``, ``tx_req_payload``, ``tx_req_ready``
     - out, out, in
     - 4, 144, 4
     - Checked requests to transmit link k
   * - ``tx_req_level``
     - in
     - 20
     - ``req_level`` of transmit link k in ``[5k+4:5k]``
   * - ``record_valid``, ``record_conn``, ``record_link``
     - out
     - 1, 10, 2
     - Route record: an update, refresh or moved update written to the queue of link
       ``record_link``, from the route register
   * - ``mon_route``, ``mon_route_link``, ``mon_route_payload``, ``mon_route_ring``,
       ``mon_route_handle``, ``mon_route_moved``, ``mon_route_from``
     - out
     - 1, 2, 36, 2, 14, 1, 2
     - Testbench tap, a route with ring and handle of a request, and the link an item moves off
   * - ``mon_check``, ``mon_check_link``, ``mon_check_keep``, ``mon_check_payload``,
       ``mon_check_ring``, ``mon_check_handle``
     - out
     - 1, 2, 1, 36, 2, 14
     - Testbench tap, a check result, in the cycle of ``req_done_valid``

Path timeout manager
--------------------

Each plane has a manager that owns its handle ring (see "Handle rings and timeouts"). It takes
handles from steering, marks them done on every release, answers the scheduler's request checks and
walks the ring for rewind candidates.

A ring position is kept as a free-running sequence number, a lap bit and the position. The done bit
of a position holds the lap of its last release, so a position is live while its done bit differs
from the lap in which it was taken, and a take writes no done bit. After reset every done bit is set
to the lap before the first, in 6,144 cycles (76.8 us) with both ports of the done block, and both
room levels stay low meanwhile.

* The entries are 27 bits (one spare) in six rows of three 2K x 9 blocks, and the done bits are one
  16K x 1 block with both ports in use. Port A serves the tail and one group of releases, port B the
  checks, the walks, the orphans and the other group.
* Six release sources (banks 0 to 3, the SRAM path and steering's hand-back) each have a 16-entry
  queue. Banks 0 and 1 and the SRAM path share port A, banks 2 and 3 and steering port B. A port B
  queue holding 7 or more puts its releases ahead of the walks. An overflow is asserted in
  simulation only.
* A check accepted in cycle t is answered in cycle t+4 and always wins over the walks.
* Candidates wait in an 8-entry queue toward the rewind arbiter.
* Ages come from a table of head positions recorded at every age tick, 256 entries of 15 bits in
  LUT RAM. A handle's age is the number of age ticks since its take, and a take in the cycle of an
  age tick counts as taken after it. A handle becomes a timeout candidate at an age above
  ``HANDLE_TIMEOUT``, because the first of those ticks ends only part of a tick. The age saturates
  at 256. The timeout walk waits at a young handle and reads it again every 8 cycles.
* The path silence timer of a path counts age ticks since its last ACK or since its last silence
  walk started, up to 256, and fires while the count is above ``PATH_SILENCE`` and a send since the
  last ACK exists. A send and an ACK of one path in the same cycle of ``path_send`` and ``path_ack``
  leave the path with a send since its last ACK. A walk starts when none runs and takes every path
  firing at that moment. It ends at the head of that cycle, and the timers of its paths restart then. A lost-link walk runs beside
  it and reads first, and a second ``lost_walk`` during one moves its end to the new head.
* While ``need_room`` is high the tail is issued as an early candidate (reason 3), one at a time.
  The next one waits for ``early_done`` and for the tail to pass the handle or its orphan to be
  decided. A refused orphan leaves the handle at the tail, so the next early rewind repeats it.
* Orphans are taken one at a time. The done bit and entry are read on port B, and the done bit is
  written only if the handle is live and was taken before the age tick ``HANDLE_TIMEOUT`` ticks
  back. That age comes from a second 256-entry table of 16-bit take counts, which is exact while a
  ring takes fewer than 53,248 handles within ``HANDLE_TIMEOUT`` + 1 ticks. The write carries the
  lap read with the done bit, so a position released and taken again meanwhile stays live. An orphan
  is decided every 4 cycles when refused and every 5 when accepted, fewer while checks arrive.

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
     - core_clk and core_rst. Parameter ``PLANE``
   * - ``take_valid``, ``take_conn``, ``take_slot``, ``take_path``, ``take_rewind``
     - in
     - 1, 10, 11, 4, 1
     - Take at ``head``. A send only with ``room_send``, a rewind or check with ``room_rewind``
   * - ``head``
     - out
     - 14
     - Position the next take gets, registered
   * - ``room_send``, ``room_rewind``
     - out
     - 1, 1
     - Registered, at least 64 and at least 2 free positions. A take of the cycle is counted at once
   * - ``rel_valid``, ``rel_handle``
     - in
     - 6, 84
     - Releases, source k in ``[14k+13:14k]``. Handles of 12,288 and above are ignored
   * - ``chk_valid``, ``chk_handle``, ``chk_ready``
     - in, in, out
     - 1, 14, 1
     - Request check. ``chk_ready`` is high whenever the clear is done
   * - ``chk_done``, ``chk_live``, ``chk_rewind``, ``chk_conn``, ``chk_slot``
     - out
     - 1, 1, 1, 10, 11
     - Answer strobe four cycles after the accept, and the entry
   * - ``cand_valid``, ``cand_ready``
     - out, in
     - 1, 1
     - Rewind candidate
   * - ``cand_handle``, ``cand_conn``, ``cand_slot``, ``cand_path``, ``cand_whole``, ``cand_reason``
     - out
     - 14, 10, 11, 6, 1, 2
     - Path as {plane, path}. Whole for silence only. Reason 0 timeout, 1 silence, 2 lost link,
       3 early
   * - ``age_tick``, ``handle_timeout``, ``path_silence``
     - in
     - 1, 8, 8
     - Ageing tick and the two timers in ticks
   * - ``path_ack``, ``path_send``
     - in
     - 16, 16
     - Per path of this plane, from steering
   * - ``lost_walk``
     - in
     - 1
     - Walk from the tail to the head of this cycle
   * - ``need_room``
     - in
     - 1
     - A send of this plane waits for ``room_send``
   * - ``early_done``, ``early_pending``, ``early_handle``
     - in, out, out
     - 1, 1, 14
     - Commit of the early rewind in flight seen, and that rewind's state and handle
   * - ``orphan_valid``, ``orphan_handle``, ``orphan_ready``
     - in, in, out
     - 1, 14, 1
     - Possible orphan from the merge queue. ``orphan_ready`` is combinational from ``chk_valid``
   * - ``mon_take_valid``, ``mon_take_handle``, ``mon_take_entry``
     - out
     - 1, 14, 26
     - Testbench tap, a take with {rewind, path, connection, slot}
   * - ``mon_release_valid``, ``mon_release_handle``
     - out
     - 2, 28
     - Testbench tap, done-bit writes of ports A and B, accepted orphans included
   * - ``mon_cand_valid``, ``mon_head``, ``mon_tail``, ``mon_walk``
     - out
     - 1, 14, 14, 2
     - Testbench taps, a candidate taken, the positions, lost-link and silence walks running
   * - ``mon_silence_start``, ``mon_silence_paths``
     - out
     - 1, 16
     - Testbench tap, a silence walk starts up to the head of this cycle, with its paths
   * - ``mon_orphan_accept``, ``mon_orphan_refuse``
     - out
     - 1, 1
     - Testbench tap, three cycles after the orphan is taken
   * - ``mon_ready``, ``mon_overflow``
     - out
     - 1, 1
     - Clear done, and a sticky release queue overflow

Rewind arbiter
--------------

The arbiter takes one source per issue, from the four managers' candidates or the check input,
round robin. The check input carries the cache controller's backstop checks and the lost send
reports, which ``tracker_core`` merges in turn. The arbiter picks the carrying link, takes a credit of
that link, reads the connection's edge and hands the operation to a four-entry queue toward
steering's rewind lane.

* The carrying link of a timeout, silence or early candidate is its plane if live, else the next
  live link in the order p+1, p+2, p+3. A backstop starts from its preferred link in the same way. A
  source waits while that link has no credit. A lost-link candidate takes the next live link with
  credit in rotation, so a lost plane's rewinds spread over every live link, each paced to its own
  credits.
* The full PSN is edge + ((slot - edge[10:0]) mod 2,048), with the edge read through the cache
  controller's context port with a latency of 2 cycles. A check keeps its own PSN.
* A lost send report whose PSN is not in [edge, edge + 2,048) of that same read is dropped. It is
  flagged when the edge arrives, passes the output queue, and leaves the head of the queue at once
  instead of going to steering. ``lost_drop`` then pulses with the op as offered and its credit
  comes back. A report behind the edge (``lost_drop_behind``) is normal, because the walk has
  usually requested its packet and the ACK has come by the time a report waits out its 64 us, and
  only one beyond the window is counted as a protocol error. The check sits here because the
  arbiter is the only place on the report's path that reads the context edge, so it costs a 24-bit
  subtract and four bits in the queue, and keeps the flag off the queue's push.
* ``rw_ring_order`` lists c, c+1, c+2, c+3 for carrying link c. An early rewind of plane p gets p+1,
  p+2, p+3, p, so its new handle leaves the full ring.
* Each link has 8 credits. A credit is taken at the issue and by the drain's ``replay_take``. It
  returns when a bank or the SRAM path commits DEC_REWIND_SKIP or DEC_CHECK_LIVE on that link, when
  the scheduler reports the request done, when steering parks the operation and when a lost report
  is dropped. Returns and charges are netted before they reach the counters.
* The arbiter issues on a link only while it has at most 5 in flight, so its own issues never hold
  more than 6 credits of a link. ``replay_ok`` of a link is high while it has at most 6 in flight.
  A replay that waits therefore waits only for credits held by earlier replays, which the banks,
  the SRAM path and the scheduler return without the drain. A replay take reaches the issue choice
  three cycles late and an issue reaches ``replay_ok`` two cycles late. The drain spaces its takes
  at least three cycles apart, so each side misses at most one take of the other and a link never
  has more than 8 in flight. An underflow or a count above 8 stops the simulation.
* Park room: every issued operation may end up parked, so the arbiter issues only while steering's
  parked count plus every link's credits in flight is at most 124, and the miss buffer's entries
  plus those credits is at most 500. The inputs, their sum and the flag are registered, and the
  flag misses at most three cycles of parks and one issue. Against the 128 places for parked
  rewinds and the 512 entries of the buffer (events stop at 472), every rewind that holds a credit
  therefore finds room to park.
* An issue is followed by one idle cycle, in which it reaches the credit counters, so at most one
  issue every two cycles (40 M/s) and the credit flags are exact. Returns and charges are counted a
  cycle after they arrive. A source taken in cycle t reaches ``rw_valid`` in cycle t+5 at the
  earliest.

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
   * - ``cand_valid``, ``cand_ready``
     - in, out
     - 4, 4
     - Candidate of manager p in bit p
   * - ``cand_handle``, ``cand_conn``, ``cand_slot``, ``cand_path``, ``cand_whole``, ``cand_reason``
     - in
     - 56, 40, 44, 24, 4, 8
     - Candidate fields, plane p in the p-th field
   * - ``bs_valid``, ``bs_op``, ``bs_ready``, ``bs_lost``
     - in, in, out, in
     - 1, 84, 1, 1
     - CHECK with OP_LINK the preferred link: a backstop with OP_PSN the edge, or a lost send report
       (``bs_lost``) with its own PSN and OP_LINK its plane
   * - ``link_live``
     - in
     - 4
     - ``route_live``, registered inside
   * - ``ctx_rd_conn``, ``ctx_rd_edge``
     - out, in
     - 10, 24
     - Context edge read, latency 2
   * - ``commit_valid``, ``commit_decision``, ``commit_link``
     - in
     - 5, 20, 10
     - Commit monitors of banks 0 to 3 and the SRAM path (source 4), with OP_LINK
   * - ``req_done_valid``, ``req_done_link``
     - in
     - 1, 2
     - From the scheduler
   * - ``park_credit_valid``, ``park_credit_link``
     - in
     - 1, 2
     - From steering, a rewind or check parked
   * - ``parked_count``, ``miss_count``
     - in
     - 8, 10
     - From steering, parked rewinds not yet finished and miss-buffer entries not yet taken
   * - ``replay_ok``, ``replay_take_valid``, ``replay_take_link``
     - out, in, in
     - 4, 1, 2
     - The drain may replay a parked rewind or check on a link, and takes its credit
   * - ``rw_valid``, ``rw_op``, ``rw_ring_order``, ``rw_ready``
     - out, out, out, in
     - 1, 84, 8, 1
     - To steering's rewind lane, first ring in ``[1:0]``
   * - ``lost_drop``, ``lost_drop_behind``, ``lost_drop_op``
     - out
     - 1, 1, 84
     - A lost report outside its window, whether it is behind the edge, and its op as offered
   * - ``mon_issue_valid``, ``mon_issue_source``, ``mon_issue_link``, ``mon_in_flight``
     - out
     - 1, 3, 2, 32
     - Testbench taps, an issue (source 4 is the backstop, 5 a lost report) and the credit counts, 8
       bits per link

Lost-report queue
-----------------

``lost_reports`` takes the send reports that an engine sends again with the lost bit after its
link was lost (interface document, "Training, alignment and link state"). It sits between the
receive FIFOs and steering and holds each report until the walk of its plane has started.

* Plane p's window opens in the cycle of its ``link_lost`` pulse and closes after 8,192 cycles
  (102.4 us) with ``link_up[p]`` high. A cycle with the link down restarts that count, and every new
  loss reopens the window. A host reset of a link pulses no ``link_lost`` and opens nothing.
* A FIFO head is honoured when it is a send or resend with bit 42 set and the window of its plane
  (bits 41:40) is open, whichever link it came on. An honoured head is hidden from steering. Any
  other event, a report outside its window included, goes to steering.
* One honoured head per cycle is taken into a 32-entry queue in LUT RAM, round robin over the links.
  A FIFO whose head is honoured is not read while the queue is full, so nothing is dropped.
* The queue's head waits while its plane's walk has not started (``loss_waiting``, which also holds
  the lost link's ``relock_hold``). Every event the lost link took before the loss therefore commits
  first. The head is then offered as a CHECK with OP_PSN its PSN, OP_LINK its plane and OP_CONN its
  connection.

The CHECK goes through the rewind arbiter like a backstop: link rule from its plane, credit, window
check against the context edge, new handle from the rewind lane, and a bank or the SRAM path. The
bank's decision gives the result. A slot without a live handle for that PSN is rewound and its packet
requested once (DEC_BACKSTOP), and any other slot is left (DEC_CHECK_LIVE). The report takes no handle
of its arrival ring, does not change the highest PSN sent and does not restart the walker's edge-still
time.

The queue holds the reports of one loss. An engine sends again the sends of the 2 us before it saw
the loss and those it has not yet sent, which at 12 M packets/s per plane are 24 plus the few in its
queue. The reports of the plane that reached a FIFO before its mark are bounded by the 24-cycle mark
delay, about 10 frames. When a second loss remarks the FIFOs, many more can lie ahead of the new
marks. A FIFO whose head is an honoured report that waits behind a full queue held for a walk
therefore counts as past its mark, because everything behind that head reached the pins after the
engine saw a loss. An ACK that reached the pins before the second loss but lies behind such a head
may then commit after the first rewinds of the second walk.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - core_clk and core_rst
   * - ``ev_valid``, ``ev_data``
     - in
     - 4, 256
     - Receive FIFO heads, link k in ``[64k+63:64k]``
   * - ``rings_ready``
     - in
     - 1
     - Every ring has cleared its done bits. No report is taken while it is low
   * - ``lost_head``, ``lost_take``
     - out
     - 4, 4
     - The head is honoured, and it is taken in this cycle
   * - ``link_lost``, ``link_up``, ``walk_waiting``
     - in
     - 4, 4, 4
     - From the receive links, and the planes lost whose walk has not started
   * - ``lost_window``
     - out
     - 4
     - Reports of plane p are honoured in this cycle
   * - ``lost_stuck``
     - out
     - 4
     - The head is honoured and waits behind a full queue whose head is held
   * - ``lost_valid``, ``lost_op``, ``lost_ready``
     - out, out, in
     - 1, 84, 1
     - CHECK toward the arbiter's check input

Connection cache controller
---------------------------

``conn_cache`` keeps every connection's context, chooses lines to evict and fill, drains the miss
buffer, applies operations of uncached connections to the SRAM with the same slot decision as a bank,
and walks the contexts for edge refreshes, resent edges and backstops in its submodule
``conn_walker`` (see "Walker" below). Its behaviour is given under "Connection cache" and "Handle
rings and timeouts". After reset it writes every context, one
connection per cycle, and ``ready`` rises 1,026 cycles after reset ends. While ``ready`` is low, none
of its outputs offers a transfer and ``ctx_rd_edge`` reads 0.

* The highest PSN sent is kept per bank for the cached lines, 24 x 24 in LUT RAM each, written only
  by that bank's send and resend commits. The line's value is the latest of the four copies.
* The drain replays a parked rewind or check only after taking a credit for its link through
  ``replay_ok`` and ``replay_take``, so the requests in flight never exceed the credits. Its takes
  are at least three cycles apart (see "Rewind arbiter"). It reports the entries it has finished on
  ``mb_done_index``, which drives steering's ``mb_read_index``.
* The SRAM port issues up to two commands per transfer. The drain's oldest write goes with a read
  beside it, a single zeroing write also takes a read beside it, and the slot mover sends pairs of
  reads or pairs of write-backs (see "Lines and eviction").
* Fill demands wait in a queue of 1,024 in one block RAM, each with the low 8 bits of the tick
  counter. Demands enter in tick order, so two pointers mark the entries that have waited at least
  128 and at least 256 ticks. In cycles in which the head does not read, a scan reads the entry at
  each pointer in turn and moves the pointer past it when its stamp distance shows it has waited that
  long. Between the two pointers a distance below 128 means 256 or more. The head's age is 256 ahead
  of the second pointer, and otherwise its stamp distance, read as 256 between the pointers when it
  is below 128. A pointer with an entry to pass moves at least once every 8 cycles, so it crosses a
  full queue in 8,192 cycles, within the 128 ticks (10,240 cycles at the shortest ``TICK``) before a
  stamp would be read wrongly.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 42

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``ready``
     - in, in, out
     - 1, 1, 1
     - core_clk, core_rst, context clear done
   * - ``tick``, ``age_tick``
     - in
     - 1, 1
     - From the tick generator
   * - ``trail_timeout``, ``edge_refresh``, ``park_age``, ``evict_idle``
     - in
     - 8 each
     - Timers in ticks, ``TRAIL_TIMEOUT`` in age ticks
   * - ``alloc_valid``, ``alloc_line``, ``alloc_conn``
     - in
     - 1, 5, 10
     - Steering's own allocation of a free line
   * - ``take_valid``, ``take_outcome``, ``take_line``
     - in
     - 4, 8, 20
     - Steering's lane outcomes, which mark a line as used
   * - ``line_busy``
     - in
     - 24
     - From steering
   * - ``map_remove_valid``, ``map_remove_line``
     - out
     - 1, 5
     - Line leaves steering's map
   * - ``map_insert_valid``, ``map_insert_line``, ``map_insert_conn``, ``map_insert_edge``
     - out
     - 1, 5, 10, 24
     - Connection enters the map
   * - ``mb_valid``, ``mb_op``, ``mb_ready``
     - in, in, out
     - 1, 84, 1
     - Miss buffer head
   * - ``mb_done_index``
     - out
     - 10
     - Entries finished, modulo 1,024
   * - ``drw_valid``, ``drw_op``, ``drw_ready``
     - in, in, out
     - 1, 84, 1
     - Direct rewind port, popped when the rewind has been applied
   * - ``park_xoff``
     - out
     - 1
     - Parked-event age rule, XOFF on every link
   * - ``edge_valid``, ``edge_line``, ``edge_psn``
     - in
     - 1, 5, 24
     - Scan edge broadcast
   * - ``upd_valid``, ``upd_ready``, ``upd_conn``
     - in
     - 1, 1, 10
     - The scan's update handshake, observed
   * - ``route_valid``, ``route_conn``, ``route_link``
     - in
     - 1, 10, 2
     - The scheduler's route record of every update, refresh and moved update
   * - ``scan_alloc_valid``, ``scan_alloc_line``, ``scan_alloc_conn``, ``scan_alloc_edge``,
       ``scan_alloc_pending``
     - out
     - 1, 5, 10, 24, 1
     - Allocation to the scan, steering's passed through or a fill
   * - ``scan_evict_valid``, ``scan_evict_line``, ``scan_evict_done``
     - out, out, in
     - 1, 5, 1
     - Eviction handshake with the scan
   * - ``mon_valid``, ``mon_op``, ``mon_decision``, ``mon_ecc``
     - in
     - 4, 336, 16, 8
     - The banks' commit monitors
   * - ``aux_valid``, ``aux_op``, ``aux_ready``
     - out, out, in
     - 4, 336, 4
     - Fills, evictions, clears and replays into bank b
   * - ``ret_valid``, ``ret_line``, ``ret_psn``, ``ret_data``, ``ret_bad``
     - in
     - 4, 20, 44, 116, 4
     - The banks' returned words
   * - ``ctx_rd_conn``, ``ctx_rd_edge``
     - in, out
     - 10, 24
     - Context edge read for the rewind arbiter, latency 2
   * - ``bs_valid``, ``bs_op``, ``bs_ready``
     - out, out, in
     - 1, 84, 1
     - Backstop CHECK, OP_LINK the last update link
   * - ``replay_ok``, ``replay_take_valid``, ``replay_take_link``
     - in, out, out
     - 4, 1, 2
     - Credit for a replayed rewind or check
   * - ``ref_valid``, ``ref_conn``, ``ref_psn``, ``ref_link``, ``ref_ready``
     - out (ready in)
     - 1, 10, 24, 2, 1
     - Edge refresh, resent edge, or an edge found at eviction
   * - ``link_live``, ``link_dead``
     - in
     - 4, 4
     - ``route_live``, and a pulse when link k stops being alive
   * - ``rel_valid``, ``rel_ring``, ``rel_handle``
     - out
     - 1, 2, 14
     - SRAM-path release
   * - ``orphan_valid``, ``orphan_ring``, ``orphan_handle``
     - out
     - 1, 2, 14
     - SRAM-path orphan
   * - ``req_valid``, ``req_conn``, ``req_psn``, ``req_ring``, ``req_handle``, ``req_link``
     - out
     - 1, 10, 24, 2, 14, 2
     - SRAM-path request pulse
   * - ``cmd_valid``, ``cmd_write``, ``cmd_addr``, ``cmd_data``, ``cmd_tag``, ``cmd_ready``
     - out (ready in)
     - 1, 1, 21, 36, 4, 1
     - First SRAM command, address {connection, PSN[10:0]}, data the codeword
   * - ``cmd2_valid``, ``cmd2_write``, ``cmd2_addr``, ``cmd2_data``, ``cmd2_tag``
     - out
     - 1, 1, 21, 36, 4
     - Second SRAM command of the same transfer
   * - ``rd_valid``, ``rd_data``, ``rd_tag``
     - in
     - 1, 36, 4
     - Read return in command order, no ready
   * - ``cnt_*``
     - out
     - 32 each
     - Fill, eviction and read-modify-write ECC counts (corrected, uncorrectable), evictions,
       drops behind the edge and beyond the window
   * - ``mon_sp_valid``, ``mon_sp_op``, ``mon_sp_decision``, ``mon_sp_old``, ``mon_sp_new``,
       ``mon_sp_ecc``, ``mon_sp_window``
     - out
     - 1, 84, 4, 29, 29, 2, 2
     - SRAM-path commit as bank 4. A window drop commits as DEC_IGNORED with window 1 behind or
       2 beyond
   * - ``mon_replay``, ``mon_evict_*``, ``mon_demand*``, ``mon_zero*``
     - out
     -
     - Testbench taps: a replay accepted by a bank, eviction start and end (line, old and new
       connection), a fill demand raised, a zeroing below a drain entry started

Walker
^^^^^^

``conn_walker`` visits one connection per cycle in connection order, so a pass over all 1,024
contexts takes 1,024 cycles (12.8 us), and decides for each visit whether to send a backstop CHECK,
an edge refresh or a resent edge. It reads only records of its own, so no other reader of the
context RAMs delays it:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Record
     - Size
     - Written by
   * - edge record
     - 1,024 x 36
     - Every move of the context edge (the scan's broadcast, an eviction that changes the edge), with
       the next age tick after the move. A CHECK taken by the rewind arbiter writes the next age
       tick too, and the walk keeps an old tick at 512 ticks so that the 12-bit distance never wraps
   * - route record
     - 1,024 x 17
     - The scheduler's route record of each update, refresh or moved update: sent flag, link, the
       link's death generation and the tick count after the route
   * - ahead flag
     - 1,024 x 1, LUT RAM
     - A send or resend committed by the SRAM path sets it. An eviction writes whether the line's
       highest PSN is at or beyond the final edge

A cached connection is judged by the four banks' highest PSNs of its line, read through the line map
two cycles after the visit starts. A visit runs in five stages (issue, records, highest PSNs,
compare, act):

* Backstop: ``timeouts_enable``, something sent at or beyond the edge, and ``TRAIL_TIMEOUT`` whole
  age ticks since the edge moved or the last CHECK. Both connections of an evict and fill are
  skipped from the line's map removal to its insertion.
  The CHECK carries the route record's link as its preferred link. A waiting CHECK is withdrawn when
  its edge moves or another update of its connection is routed.
* Refresh: ``timeouts_enable``, an update routed since the core reset, and more than
  ``EDGE_REFRESH`` ticks since the last one. The route record holds the tick count after the
  route's cycle, so a tick in that same cycle is not counted.
* Resent edge: each death of link k (``link_dead``) steps the link's two-bit generation and opens a
  pass of 1,024 completed visits. A connection whose route record names link k with an older
  generation has its edge sent again, preferring link k, once in that pass.

A visit that would act on an edge or a line map that changed under it, or that finds the CHECK
register or the refresh queue full, is issued again in the next cycle and the visits behind it are
dropped. The walk's own write of an edge record counts as a change too. A CHECK that waits at the
rewind arbiter for longer than a pass holds the walk at its connection, and a visit that read the
still time before the take must not send a second CHECK. An update handed over or routed under a
visit cancels its refresh or resent edge. The refresh queue holds four entries, one of them kept for
the sequencer's edge found at an eviction. An entry is dropped when an update of its connection is
handed over or routed, and no entry is offered to the scheduler while no link is live. Once the
scheduler has taken an entry, its own drop and hold keep it in edge order with the scan updates
(see "Scheduler"). The walk also answers the
sequencer's link lookup of the connection leaving a line, taking the route record's read port for
one cycle.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 42

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - core_clk, core_rst. The records are cleared in the 1,024 cycles after reset
   * - ``tick``, ``tick_now``, ``age_now``
     - in
     - 1, 12, 12
     - The coarse tick, and the cache controller's tick and age tick counts
   * - ``trail_timeout``, ``edge_refresh``, ``timeouts_enable``
     - in
     - 8, 8, 1
     - Timers in ticks
   * - ``edge_write_valid``, ``edge_write_conn``, ``edge_write_psn``
     - in
     - 1, 10, 24
     - A context edge write that moves the edge
   * - ``sent_valid``, ``sent_conn``
     - in
     - 1, 10
     - A send or resend committed by the SRAM path
   * - ``evict_valid``, ``evict_conn``, ``evict_ahead``
     - in
     - 1, 10, 1
     - The end of an eviction, with the line's highest PSN at or beyond the final edge
   * - ``lookup_conn``, ``lookup_cached``, ``high_read``, ``high_taken``
     - out, in, in, in
     - 10, 1, 96, 1
     - Line map lookup of the visit (cached one cycle later), the banks' highest PSNs of its line
       two cycles later unless the sequencer took the read port
   * - ``map_change``, ``hold_valid``, ``hold_old_next``, ``hold_new_next``
     - in
     - 1, 1, 10, 10
     - A line allocated, inserted or removed, and an eviction in progress. Its two connections
       are given as they will be in the next cycle, so that the walker registers its compare
   * - ``route_valid``, ``route_conn``, ``route_link``
     - in
     - 1, 10, 2
     - The scheduler's route record
   * - ``handover_valid``, ``handover_conn``
     - in
     - 1, 10
     - The scan's update handshake, registered
   * - ``link_live``, ``link_dead``
     - in
     - 4, 4
     - ``route_live``, and a pulse when link k stops being alive
   * - ``link_lookup_valid``, ``link_lookup_conn``, ``link_lookup``
     - in, in, out
     - 1, 10, 2
     - The sequencer's lookup of a last update link, answered two cycles later
   * - ``evict_ref_valid``, ``evict_ref_conn``, ``evict_ref_psn``, ``evict_ref_link``,
       ``evict_ref_take``
     - in (take out)
     - 1, 10, 24, 2, 1
     - The sequencer's edge found at an eviction
   * - ``bs_valid``, ``bs_op``, ``bs_ready``
     - out, out, in
     - 1, 84, 1
     - Backstop CHECK to the rewind arbiter
   * - ``ref_valid``, ``ref_conn``, ``ref_psn``, ``ref_link``, ``ref_ready``
     - out (ready in)
     - 1, 10, 24, 2, 1
     - Edge refresh, resent edge or edge found at an eviction, to the scheduler

SRAM controller
---------------

``sram_ctrl`` takes up to two commands per core cycle and returns read words in command order. A
command is a word read or a word write, and SECDED is applied by the client. ``sram_phy`` in
``tracker_top`` holds the pin cells: the ODDRX1F of ``sram_k``, the address and control registers on
sram_clk, and per data bit an output, a tristate and an input register on ``sram_dq_clk``. The pin
rules are in the interface document and the timing under "I/O timing budgets".

Commands wait in a store of 32 entries of two commands in LUT RAM. An entry is freed only when its
commands complete, so every command not yet complete can be issued again after an SRAM reset. The
sequencer fetches the commands in sram_clk and issues one per cycle. Completions return through a
queue of 32 entries of two completions, and both queues cross with Gray pointers. A read is returned
13 to 16 core cycles after the edge that takes it when the controller is idle.

The sequencer issues in command order, with one exception. A read may go ahead of the write before
it while that write waits for the turnaround, once per write, if the two touch different words and
the read has no conflict of its own. Its completion is held until the write's is formed, so
completions still reach the core in command order. The sequencer holds a command back while:

* it is a write and a read was issued in either of the two cycles before (bus turnaround),
* it is a write and a read of the same word is in flight, from its issue until its completion is
  queued, because an SRAM reset discards in-flight reads and their reissue must not see the write,
* it is a read and a write of the same word was issued in either of the two cycles before, so no
  read depends on the SRAM forwarding write data it has not stored,
* the completion queue could not take a completion for every command in flight.

The conflicts compare the low 10 address bits. A different word with the same low bits counts as a
conflict and only waits, which costs a random mix 0.4 M words/s (``runs/ooc-sram_ctrl.md``) and keeps
the comparison short enough for 167 MHz out of context.

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 44

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst``
     - in
     - 1, 1
     - Core clock and reset
   * - ``cmd_valid``, ``cmd_write``, ``cmd_addr``, ``cmd_data``, ``cmd_tag``
     - in
     - 1, 1, 21, 36, 4
     - First command. ``cmd_data`` is used by a write, ``cmd_tag`` by a read
   * - ``cmd2_valid``, ``cmd2_write``, ``cmd2_addr``, ``cmd2_data``, ``cmd2_tag``
     - in
     - 1, 1, 21, 36, 4
     - Second command, after the first, looked at only with ``cmd_valid``
   * - ``cmd_ready``
     - out
     - 1
     - Registered. Both commands are taken at an edge where ``cmd_valid`` and ``cmd_ready`` are high
   * - ``rd_valid``, ``rd_data``, ``rd_tag``
     - out
     - 1, 36, 4
     - One read per cycle in command order, no ready. The raw word
   * - ``sram_up``, ``mon_restart``
     - out
     - 1, 1
     - Commands flow, and a pulse at each start
   * - ``sram_clk``, ``sram_rst``
     - in
     - 1, 1
     - SRAM clock and reset
   * - ``pin_addr``, ``pin_select``, ``pin_write``, ``pin_output_enable``
     - out
     - 21, 1, 1, 1
     - To the sram_clk I/O registers
   * - ``pin_wr_data``, ``pin_drive``
     - out
     - 36, 1
     - To the ``sram_dq_clk`` I/O registers
   * - ``pin_rd_data``
     - in
     - 36
     - Captured word, moved into sram_clk by ``sram_phy``

SRAM scrub
----------

The scrub reads every SRAM word of the tables in the background and writes back a word whose single
bit error it corrected, so that a second error in the same word does not make it uncorrectable.
It is part of the cache controller and uses its read-modify-write entries, so a scrubbed word is
never written between another entry's read and write of it.

* The scrub visits the words in address order, {connection, slot}, one word every
  ``SCRUB_INTERVAL`` microseconds (0x0017, 1 to 255, default 1; 80 core cycles per microsecond). A
  pass over the 2M words takes 2.1 s at the default. ``SCRUB_ENABLE`` (``CONTROL`` bit 8) starts
  and stops it. It is clear after a core reset, as the reset value of ``CONTROL`` gives, so the
  host starts the scrub.
* It skips, without reading, every word of a connection that is cached, that is being evicted or
  filled, or whose table is not valid, and a word whose address a read-modify-write entry holds. A
  skipped word costs one core cycle, not an interval, so a pass is not slowed by cached connections.
* It has the lowest SRAM priority. A scrub word enters a read-modify-write entry only when the drain,
  the direct port and the backstop offer nothing, when no evict, fill or zeroing is in progress and
  when at least four of the eight entries are free. At most one scrub word is in flight.
* A word read with no error is left alone. A word with one corrected bit is written back corrected
  and counted in ``SCRUB_CORRECTED``. A word with an uncorrectable error is not written, is counted
  in ``SCRUB_UNCORRECTABLE``, its address goes to ``SCRUB_ERROR_ADDRESS`` and ``IRQ_STATUS`` bit 14
  is set. The counts are not the SECDED counts of the read-modify-writes, evictions and fills.
* ``SCRUB_POSITION`` reads the address of the next word and ``SCRUB_PASSES`` the number of whole
  passes since the core reset.
* A core reset restarts the scrub at address 0 and clears its registers. An SRAM reset reissues a
  scrub word in flight like any other entry.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 56

   * - Address
     - Register
     - Access
     - Meaning
   * - 0x0017
     - ``SCRUB_INTERVAL``
     - RW
     - Microseconds per scrubbed word, 1 to 255, clamped; reset 1
   * - 0x0030
     - ``SCRUB_CORRECTED``
     - RO
     - Words written back with a corrected bit
   * - 0x0031
     - ``SCRUB_UNCORRECTABLE``
     - RO
     - Words found uncorrectable
   * - 0x0032
     - ``SCRUB_ERROR_ADDRESS``
     - RO
     - Address of the last uncorrectable word, {connection, slot} in bits 20:0
   * - 0x0033
     - ``SCRUB_POSITION``
     - RO
     - Address of the next word to visit
   * - 0x0034
     - ``SCRUB_PASSES``
     - RO
     - Whole passes since the core reset

Host port
---------

The host port has two halves. ``qspi_target`` in ``tracker_top`` runs on the QSPI SCK and decodes
transactions. ``host_regs`` in ``tracker_core`` holds the registers, counters and interrupt in
core_clk. A register access crosses as a request toggle with held address and data, and comes back
as an answer toggle with held read data. ``core_ready`` is set once the banks have cleared and is
cleared asynchronously by core_rst, so the host side stops at once. The transactions, registers and
counters are given in the interface document. ``host_regs`` has the parameters ``CYCLES_PER_US`` (80), ``LINK_RESET_WAIT``
(112 cycles of XOFF before a host link reset) and ``EVENTS`` (59 counted pulses).

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 44

   * - Port of ``qspi_target``
     - Dir
     - Width
     - Meaning
   * - ``qspi_sck``, ``qspi_cs_n``, ``io_in``, ``io_out``, ``io_oe``
     - in, in, in, out, out
     - 1, 1, 4, 4, 1
     - Pins
   * - ``request_toggle``, ``request_write``, ``request_address``, ``request_data``
     - out
     - 1, 1, 16, 32
     - Register request, held while the toggle is stable
   * - ``answer_toggle``, ``answer_data``
     - in
     - 1, 32
     - Answer, held while the toggle is stable
   * - ``core_ready``, ``irq_active``
     - in
     - 1, 1
     - Core out of reset with banks cleared, and the interrupt level

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 44

   * - Port of ``host_regs``
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst``
     - in
     - 1, 1
     - Core clock and reset
   * - ``request_*``, ``answer_*``, ``core_ready``, ``irq_active``
     - 
     -
     - The other side of the ports above
   * - ``banks_ready``, ``link_up``, ``peer_xoff``, ``our_xoff``, ``miss_xoff``, ``park_xoff``,
       ``sram_up``
     - in
     - 1, 4, 4, 4, 1, 1, 1
     - Status bits
   * - ``count_event``
     - in
     - 60
     - One-cycle pulses counted, bit map in the interface document
   * - ``irq_extra``
     - in
     - 3
     - Interrupt pulses of other units, tied to 0 in ``tracker_core``
   * - ``ext_valid``, ``ext_write``, ``ext_address``, ``ext_write_data``, ``ext_read_data``
     - out, out, out, out, in
     - 1, 1, 16, 32, 32
     - Register port of other units (0x0800 and up), read data the cycle after ``ext_valid``. The
       event trace decodes 0x0800 to 0x08FF and the path health counters 0x0900 to 0x09FF
   * - ``timeouts_enable``, ``control_upper``
     - out
     - 1, 8
     - ``CONTROL`` bits 0 and 15:8
   * - ``tick_us``, ``handle_timeout``, ``path_silence``, ``trail_timeout``, ``edge_refresh``,
       ``park_age``, ``evict_idle``
     - out
     - 6, 8 each
     - Timer registers, ``tick_us`` = ``TICK`` - 1
   * - ``xoff_request``, ``link_reset``
     - out
     - 4, 4
     - Host link reset sequence
   * - ``irq_n``
     - out
     - 1
     - Interrupt pin

Integration
-----------

``tracker_top`` holds ``u_clock_reset`` (PLLs and reset release), the link gearing cells, the SRAM
controller ``u_sram_ctrl`` with its pins ``u_sram_phy``, the QSPI half of the host port ``u_qspi``
and ``tracker_core`` as ``u_core``. ``tracker_core`` instantiates ``g_rx[k].u_rx``, ``u_steering``,
``g_bank[k].u_bank``, ``u_scan``, ``g_ring[k].u_manager``, ``u_orphans``, ``u_rewinds``, ``u_cache``,
``u_scheduler``, ``g_tx[k].u_tx``, ``u_lost``, ``u_host`` and ``u_timers``.

* Our xoff bit to plane k is ``fifo_xoff[k] | miss_xoff | park_xoff | xoff_request[k]``. Transmit
  link k sends training frames while receive link k is not up or the peer asks for retraining.
  Links 0 and 1 run on the left transmit clock, links 2 and 3 on the right.
* ``route_live`` is ``link_up & queue_ready & ~peer_xoff``. ``link_dead[k]`` pulses to the cache
  controller when ``link_up[k] & queue_ready[k]`` falls, a transmit reset or a loss, which may have
  lost updates with the queues. An engine's XOFF alone sends no resent edges.
* Lost-link walk start: a ``link_lost`` pulse records its plane and pulses ``mark_req`` of all four
  receive links. When every ``mark_done`` is high, or its FIFO is ``lost_stuck``, and steering has
  decided every event it took before the marks, ``lost_walk`` pulses to the manager of each recorded
  plane. A loss during the wait marks all four again. The lost link needs its own mark too, because
  it is down from the start of its drain while the drain still delivers its FIFO.
* Steering's lanes get ``ev_valid & ~lost_head`` once the rings are ready, and a receive FIFO is read
  when steering takes its head or ``u_lost`` does (``lost_take``). The walk start counts steering's
  takes only, because a taken report gets no steering outcome.
* The walker's backstop (``bs_valid``, ``bs_op``, ``bs_ready``) and ``u_lost``'s CHECK share the
  arbiter's check input. When both wait they take turns, and a backstop may still be withdrawn
  before it is taken. ``bs_lost`` marks a lost report.
* The protocol error count of the host port adds the arbiter's ``lost_drop`` of a report beyond the
  window as ``count_event`` bit 59 to the four lanes' bits 50 to 53, and the PROTOCOL_ERROR
  interrupt takes it as well.
* A recorded plane's receive link is held by ``relock_hold`` until its walk has started. The walk
  ends at the head of its start, so a send taken after a relock that came first would be rewound
  although healthy. The drain of the other FIFOs can take up to 42.7 us (see "Lost link, 1 ms"),
  longer than a relock.
* ``early_done[p]`` is registered from the commit monitors of the banks and the SRAM path: a REWIND
  with OP_OLD_RING = p and OP_OLD_HANDLE = ``early_handle[p]`` while ``early_pending[p]`` is high,
  acted or skipped.
* Each manager's release sources are the four banks and the SRAM path, filtered by their release
  ring, and steering's hand-back of its ring.
* ``u_orphans`` merges the orphan outputs of the four banks and the SRAM path into one 32-entry
  queue per ring. Orphans come only from skipped rewinds, and at most 32 rewinds are in flight, so a
  queue cannot fill. Each ring takes one source per cycle, and a source that loses the round robin
  waits in its holding register. An overflow sets a sticky flag.
* ``u_timers`` makes ``tick`` every ``TICK`` us from the host register (``tick_us`` = ``TICK`` - 1)
  and ``age_tick`` from it while no link that is up has our xoff bit set, one cycle late. The other timer values go
  from ``u_host`` to the managers (``HANDLE_TIMEOUT``, ``PATH_SILENCE``) and to the cache controller
  (``TRAIL_TIMEOUT``, ``EDGE_REFRESH``, ``PARK_AGE``, ``EVICT_IDLE``).
* ``banks_ready`` of the host port is bank 0's ``in_ready``, which ``host_regs`` keeps once it has
  risen, because every bank ends its clear on the same edge. ``link_reset`` drives each receive
  link's ``reset_request``.
* The scheduler runs with ``CHECK_LATENCY`` 4, the managers' answer latency.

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

Steering, its rewind lane and the cache controller send 84-bit operations. A FILL carries the new
slot data in place of the handles.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - op
     - 0 send, 1 resend, 2 ACK, 3 rewind, 4 check (trailing-slot backstop), 5 fill, 6 evict, 7 clear
   * - 7:3
     - line
     - Cache line, 0 to 23
   * - 31:8
     - PSN
     - Event PSN. Full PSN of the slot for a rewind, the edge for a check, the window PSN for a fill
   * - 37:32
     - path
     - Path of the event. For a whole-path rewind the path the slot must hold
   * - 39:38
     - link
     - Arrival link of an event, carrying link of a rewind's or check's request
   * - 49:40
     - connection
     -
   * - 63:50
     - handle
     - New handle of a send, resend, rewind or check
   * - 65:64
     - ring
     - Ring of the new handle
   * - 79:66
     - old handle
     - Handle a rewind's slot must still hold
   * - 81:80
     - old ring
     - Ring of the old handle
   * - 82
     - whole
     - Rewind: act only where the slot path equals the path field. Fill: rebuild the word as
       rewound with no handle, because the SRAM word was uncorrectable
   * - 83
     - replay
     - Replayed from the miss buffer (monitor and counters only)
   * - 78:50
     - fill data
     - Fill: the 29 data bits of the new slot word

The handle value 0x3FFF (``NO_HANDLE``) stands for no handle. It is never taken, released or
matched.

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

Ring entry
----------

A ring entry is 26 bits in a 27-bit word, and each position also has a done bit in a separate
block.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - slot
     - PSN[10:0] of the slot that holds the handle
   * - 20:11
     - connection
     -
   * - 24:21
     - path
     - Path within the plane
   * - 25
     - rewind
     - Handle taken by a rewind or a backstop check
   * - 26
     -
     - Unused, written as 0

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

The other operations decide as follows. A rewind and a check compare epochs like an event of the
PSN they carry.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Operation
     - Condition
     - Decision and write
   * - Rewind
     - Same epoch, outstanding or rewound, old ring and handle held, path matches if whole
     - DEC_REWOUND: rewound, new ring and handle, path and retries kept. Old handle released,
       request sent
   * - Rewind
     - Otherwise
     - DEC_REWIND_SKIP, no write. New handle released. If the slot does not hold the old ring and
       handle, the old handle is reported as a possible orphan
   * - Check
     - Free, older epoch, or same epoch unacknowledged with ``NO_HANDLE``
     - DEC_BACKSTOP: rewound, path 0, retries 0, epoch of the PSN, new ring and handle. Request sent
   * - Check
     - Otherwise
     - DEC_CHECK_LIVE, no write. New handle released
   * - Fill
     - Always
     - DEC_FILLED: the fill data (or the rebuilt word), bitmap bit rebuilt. Old word returned
   * - Evict
     - Always
     - DEC_EVICTED: all-zero word. Old word returned
   * - Clear
     - Always
     - DEC_CLEARED: all-zero word

Send and resend decide identically, and the type only feeds the counters. A handle held in a slot
is released only by the commit that takes it out of the slot (DEC_RESENT releases the old handle,
DEC_ACKED the slot's one), so DEC_EARLY_ACK releases nothing. An uncorrectable word is counted and
treated as a free slot of epoch 0. Operations the bank does not act on commit as DEC_IGNORED (see
"Slot-table bank").

A send takes its handle when a steering lane accepts it. A send that commits as DEC_LATE_SEND or
DEC_STALE_SEND hands its own handle back in the same commit, as does a send that steering or the
drain drops behind the edge, so no ring entry stays live without a slot that holds it. A release
of ``NO_HANDLE`` is suppressed.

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

Every connection's context stays on chip in the cache controller, cached or not. The SRAM holds
every connection's slot table at address {connection[9:0], PSN[10:0]}, one slot word per address.
A cached line's SRAM copy is stale until the line is evicted.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Context field
     - Bits
     - Meaning
   * - edge
     - 24
     - Trailing edge, written by the scan's broadcast for a cached line and by the eviction
   * - highest sent
     - 24
     - Highest PSN committed by a send or resend, for the backstop
   * - last update
     - 12
     - Tick of the last update or refresh routed, for the edge refresh (walker's route record)
   * - edge still
     - 12
     - First age tick after the edge last moved or a CHECK was taken, for the backstop (walker's
       edge record)
   * - last link
     - 2, 2
     - Link of the last update routed and that link's death generation then, for the resend after a
       transmit reset or link loss (walker's route record)
   * - cached, line
     - 1, 5
     -
   * - table valid
     - 1
     - The SRAM table holds the connection's words. Cleared for every connection by a core reset
   * - zeroed
     - 11
     - While the table is not valid, its slots below this one hold real words. Cleared by a core
       reset
   * - demand
     - 1
     - Waiting for a line

Uncached connections
--------------------

An event of a connection that is not cached is parked in steering's miss buffer, a FIFO of 512
bank operations in arrival order. A rewind or check of such a connection is parked too when the
connection still has entries in the buffer, so that it never overtakes them. The cache controller
drains the buffer strictly in order:

* Every event is first checked against the context edge as steering would (behind the edge or beyond
  the window: counted and dropped, and a send hands its handle back), because a replay into a bank
  would otherwise write a protocol-error PSN into the line.
* An entry of a connection that is cached by now is replayed into its bank through the bank's
  auxiliary port. Events arriving at steering have priority in the bank.
* An entry of a connection that is being evicted or filled waits at the head while the eviction
  holds the two connections (see "Lines and eviction"). Before that, an entry of the connection
  leaving the line is replayed into the line.
* Any other entry is applied to the SRAM copy by a read-modify-write with the same decision as a
  bank. Up to eight read-modify-writes are in flight, never two on one address.
* A parked rewind or check is replayed only after the drain has taken a credit for its link again
  (``replay_ok``, ``replay_take``), because it gave its credit back when it parked. The arbiter's
  own issues leave the last two credits of each link to replays, so this wait depends only on
  earlier replays, never on a rewind in steering's lane or at the direct port.

The drain reports the entries it has finished (accepted by a bank, issued to the SRAM, or dropped) in
buffer order on ``mb_done_index``. Parked events are therefore applied in arrival order whether or
not their connection gets a line. While a connection with entries still in the buffer is given a
line, steering keeps parking its new events and rewinds behind them until the drain has finished its
last parked entry (the line's parked-behind flag).

A rewind or check of an uncached connection with no entry in the buffer goes to the cache
controller's direct rewind port instead. The drain takes it ahead of the buffer's head and applies it
by an SRAM read-modify-write, unless an eviction holds its connection, in which case it waits like
the head. Unrelated parked events therefore never delay such a rewind. A connection can
be filled while its rewind waits at the port, and such a rewind is then replayed into its bank
through the auxiliary port, because the SRAM copy of a cached connection is stale.

A connection's table is valid once an eviction has written all 2,048 of its words. A table that is
not valid is zeroed lazily. Its zeroed mark starts at slot 0 after a core reset, and the slots below
it hold real words. A read-modify-write of a slot at or above the mark first writes zero to the
slots between the mark and its own, reads its own slot as a zero word, and moves the mark past it.
The table becomes valid when the mark passes slot 2,047. Slots and PSNs agree while the table is
not valid, because such a connection has never had a line that could move its edge past 2,047. A
fill of a table that is not valid reads the SRAM below the mark and takes every slot at or above it
as a free word, and with the mark at 0 it reads nothing. A reset of sram_clk alone keeps the SRAM
contents, the flags and the marks, which live in core_clk.

The mark replaces a zeroing of all 2,048 words at a connection's first read-modify-write. That
zeroing took 16.4 us at the SRAM's write rate, longer behind an evict and fill, and the drain
waited for it in order, so under thrash (``cache_thrash_short``) each connection that was never
cached stopped the drain for that long and held the miss buffer above its XOFF level.

Lines and eviction
------------------

* The first 24 connections after a reset take the free lines at steering, with edge 0.
* Only the window scan can advance an edge, and it works on cached lines only. An uncached
  connection whose trailing slot is acknowledged by the SRAM path is marked as demanding a line.
  Demands are served oldest first.
* A line is stamped as used at its map insert, on every event steering dispatches to it and on
  every replay into it, at the replay's commit. It is evictable when it has had no event for more
  than ``EVICT_IDLE`` ticks, that is at least ``EVICT_IDLE`` full ticks, which must cover the worst
  pin-to-steering delay of 42.8 us derived under "Eviction idle time". Among evictable lines the
  least recently used is chosen, to a resolution of one tick. A line's count of idle ticks stops at
  256, so lines idle for 256 ticks or more count as equally old, and of equally old lines the lowest
  is chosen.
* An eviction first removes the connection from steering's map, so its later events park. It waits
  until ``line_busy`` is low, then holds both connections in the drain and waits for 16 quiet
  cycles, and then asks the scan to evict the line, which completes only when the line has no
  pending bit and no sweep in flight. Every commit of the old connection is thereby swept into its
  context edge.
* ``line_busy`` falls once every operation that was in steering's lanes at the removal has left
  them. Until then the drain passes entries of both connections like any others. An entry of the
  old connection is replayed into the line, because its SRAM table is stale until the eviction
  writes it, and an entry of the new connection is applied to its SRAM table.
* Once ``line_busy`` has been seen low, the drain holds every entry of either connection at the
  head of the miss buffer and at the direct port until the insert. The quiet cycles count from
  there. In each of them the drain's stages hold no entry of either connection, no read-modify-write
  of either is in flight and no replay into the line waits in an auxiliary register. The first SRAM
  read of the fill and the first write of the eviction come after them.
* No wait of an eviction depends on an operation that can only move after the drain has passed an
  entry of either connection. Until ``line_busy`` falls the drain holds neither connection, so an
  event lane whose head waits for room below 472 entries gets it as the drain finishes entries,
  whatever the buffer level. The rewind lane empties without the drain, because a rewind never
  waits to park, and a replay in the drain waits only for earlier replays. ``line_busy`` cannot
  rise again while the line is off the map. The later waits are for entries already past the head,
  which finish through the banks' auxiliary ports and the SRAM, and for the scan and the slot
  mover, none of which takes an entry from the drain.
* Each of the 2,048 slots then moves in one bank operation (FILL): the new connection's word goes
  in, the bitmap bit is rebuilt from it, and the old word comes out and is written to the old
  connection's SRAM address. A slot of a valid table, or a slot below the zeroed mark of a table
  that is not valid, is read from the SRAM. Every other slot goes in as a free word without a read.
* Each bank has its own queue of FILL ops and its own write-back FIFO. At most 16 of a bank's slots
  are between their read and the bank, and 16 between the bank and their write-back. A bank
  therefore takes its fills whenever events leave it an accept edge, whatever the other banks are
  doing (see "Bank load").
* The SRAM port carries two commands per transfer. The slot mover sends pairs of reads of the new
  connection and pairs of write-backs of the old one, one from an even and one from an odd bank, in
  groups of up to four transfers, because the SRAM controller reaches its rate only with reads and
  writes grouped. The new connection then enters the map with its context edge and the scan sweeps
  it once.
* A word that is uncorrectable when read for a fill is rebuilt as rewound, with no handle
  (``NO_HANDLE``), path 0, and the epoch of the PSN it holds in the current window. It then reads as
  unacknowledged, and the backstop requests it when it becomes the trailing slot. It is counted. An
  uncorrectable old word returned by a FILL or an EVICT is written to the SRAM rebuilt the same way,
  so that the evicted connection never reads a lost slot as acknowledged.
* Parked-event age: when the oldest demand has waited more than ``PARK_AGE`` ticks, that is at least
  ``PARK_AGE`` full ticks, every link is sent XOFF until a line is evictable. The XOFF is released when the eviction starts, unless the miss buffer is still
  above its high-water mark. A demand's age saturates at 256 ticks, however long it waited behind
  other demands.

Handle rings and timeouts
=========================

Rings
-----

Each plane has a ring of 12,288 handles. An entry holds the connection (10 bits), the slot
(PSN[10:0]), the path within the plane (4 bits) and a flag that marks a handle taken by a rewind.
A separate 16K x 1 block holds a done bit per handle. Handles are taken at the head in send order,
and the tail is the oldest live handle. Occupancy is the distance from the tail to the head, not
the live count, because one old live handle holds everything behind it.

* A send takes a handle from the ring of its arrival link when a steering lane accepts it, even if
  it is then parked, and only while that ring has at least 64 free entries. A send that steering
  drops, or that commits as DEC_LATE_SEND or DEC_STALE_SEND, hands its handle back.
* A rewind or a backstop takes its new handle when steering's rewind lane accepts it, from the first
  ring with at least 2 free entries in the order the rewind arbiter gives. At most 32 rewinds and
  backstops are in flight, so the 64-entry reserve of a ring always holds a handle for them, and
  full rings cannot deadlock the rewinds that would empty them.
* A handle is released only by the commit that takes it out of its slot. A rewind commit that acts
  releases the old handle and keeps the new one. One that does not act releases the new one.
* An uncorrectable word can lose a handle that nothing would ever release. A rewind that skips
  because the slot no longer holds its old ring and handle therefore reports the old handle as a
  possible orphan. The manager marks it done, and counts it, only if it is still live and at least
  ``HANDLE_TIMEOUT`` old, because a position taken again after a release is always younger than
  that. A rewind that skips only for a path mismatch reports nothing.
* When 192 or fewer positions are free, or a send waits for room, the ring's tail is rewound early
  and counted, one early rewind at a time. Starting before the send reserve is reached lets a ring
  held full by one old live handle free it before a lane has to stop for room. Its new handle comes from the other rings first, in link order, and from its own ring last,
  so each early rewind moves one live handle out of the full ring. The next early rewind follows the
  commit of the one before, acted or skipped, and an early rewind whose orphan is refused as too
  young is repeated. The send is admitted when the reserve is restored.
* Each retransmit request carries its (ring, handle). Just before the transmit link takes it, the
  scheduler discards it unless that handle is still live, marked as taken by a rewind, and held by
  the same connection and slot.

Rewinds
-------

A rewind operation carries the old and the new (ring, handle) and the full PSN, which the rewind
arbiter forms from the connection's context edge. The bank or the SRAM path acts only if the slot
still holds the old ring and handle in state outstanding or rewound with the same epoch, and, for a
whole-path rewind, only if the slot's path equals the operation's path. It then writes state
rewound and the new ring and handle, keeps path and retries, and sends one request.

* The request goes on the link of the slot's plane, or the next live link in the order of the link
  rule. For a lost-link rewind, the arbiter instead spreads the rewinds over every live link in
  turn, each paced to its own room. The new handle comes from the carrying link's ring, else from the
  next ring in link order with room.
* Pacing: each link has 8 credits. A rewind or backstop is issued only while its link has at most
  5 in flight, so issues hold at most 6. The credit returns when its commit sends no request, when
  its request leaves the scheduler for the transmit link or is discarded by the check, or when
  steering parks it. The drain takes a credit again before it replays a parked one, while the link
  has at most 6 in flight. At most 128 parked rewinds and backstops wait in the miss buffer, and a
  rewind is issued only while that place and a buffer entry are kept for every credit in flight.
* No wait of the drain or of an eviction depends on a rewind that can only move after the drain.
  A rewind in steering's lane always finds room to park, the direct port's queue holds every credit
  (32), and the bank queues drain into the banks, so the lane empties without the drain. A replay
  waits only for credits held by earlier replays, which leave without the drain.
* Events have priority over rewinds wherever they meet: at the ring take, in the bank queue and at
  the bank.
* A rewind of a cached connection goes to its bank. A rewind whose connection still has entries in
  the miss buffer, cached or not, is parked behind them and applied by the drain. Any other rewind of
  an uncached connection goes to the cache controller's direct port. A rewind of a connection that
  is being evicted or filled is uncached, and the drain takes it as described under "Lines and
  eviction".

Timeout walk
------------

There are no per-path lists. Each manager walks its ring in send order, skipping done handles at one
per core cycle. A live handle that has been held for at least ``HANDLE_TIMEOUT`` whole ticks becomes
a rewind candidate, and the walk stops at the first live handle younger than that. Ages come from a
table of ring head positions recorded at every ageing tick, 256 entries of 15 bits (position and
lap) per ring in LUT RAM, so an age is known to one tick. The walk pointer only moves forward, so a
handle gets one timeout candidate per pass, and it never falls behind the tail.

* Whole-path silence: a path that has had a send since its last ACK and no ACK for
  ``PATH_SILENCE`` is rewound whole. The manager walks its ring from the tail to the head and issues
  a whole-path rewind for every live handle that is not marked as taken by a rewind and whose stored
  path matches. The bank acts only where the slot's path still matches. The timer counts from the
  first send after the last ACK, or from the start of the path's last silence walk, so a path that
  was idle is not walked as soon as it sends again.
* Lost link: when a receive link is declared lost, its own FIFO is drained by the reset handshake,
  and then all four receive FIFOs are drained up to the write pointers they had at that moment, so
  that every ACK that the receive links took before the loss commits before any rewind. Then the
  manager of that plane walks its ring up to the head recorded at the start and rewinds every live
  handle. An ACK that reached the pins of the lost link but was not taken (the receive pipeline at a
  clock stop, or a frame after the 16th bad one) leaves its slot to a rewind, and the engine answers
  that request with the ACK again.
* Request repeat: the handle a rewind takes ages like any other, so a request is repeated when no
  retransmitted send has replaced that handle within ``HANDLE_TIMEOUT``. The age counts from the
  take in steering's rewind lane, not from the request at the pins. A parked rewind's handle ages
  while it waits in the miss buffer, so when the wait is longer than ``HANDLE_TIMEOUT`` the repeat
  follows its request at once, and the engine resends the packet twice.
* Trailing-slot backstop: when a connection's edge has not moved for ``TRAIL_TIMEOUT`` age ticks and
  its highest PSN reported sent is at or beyond the edge, compared as (highest - edge) mod 2^24 <
  2^23, the cache controller sends a CHECK of the trailing slot with a new handle. It acts only if
  the slot holds no live handle for that PSN (free, an older epoch, or ``NO_HANDLE``), writes it as
  rewound with path 0 and sends a request. A core reset sets every highest PSN sent to 2^24 - 1,
  which reads as nothing sent, so a connection that never sent is never checked. Issuing a CHECK
  restarts the connection's edge-still time, so a connection gets one CHECK per ``TRAIL_TIMEOUT`` at
  most. A send report lost at a link loss is not left to the backstop. The engine reports it again
  with the lost bit, and that report is a CHECK of its own PSN (see "Lost-report queue") that
  changes neither the highest PSN sent nor the edge-still time.
* Edge refresh: a connection whose edge has not been sent for ``EDGE_REFRESH`` has it sent again,
  with the link rule of an update. The engine is expected to answer a refresh whose edge is
  unchanged by reporting its unacknowledged sends at and beyond the edge again (assumed engine
  behaviour). Such a report is a retransmitted send, which gives the packet a new handle, so
  ``EDGE_REFRESH`` must be set above ``HANDLE_TIMEOUT`` plus two ticks. A shorter refresh renews the
  handle of a lost packet at or beyond a stalled edge before it can time out, and the packet is
  never requested. When a transmit reset or a link loss ends a link's liveness (``link_dead``),
  every connection whose last update went to that link has its edge sent again on a live link,
  because the update may have been lost with the link's queues. The last update is the one the
  scheduler last routed for the connection, a moved update included, because a moved update is
  newer than any lost with the old link's queues. An engine's XOFF loses nothing and sends no
  resent edge.
* Ageing stops while we hold in XOFF any link that is up, because the ACKs that would have released
  the handles are then waiting in the engines. A link that is down carries no events, so our XOFF
  toward it (a host link reset waiting for the relock) does not stop ageing. The handle ages, the
  path silence and the backstop count ageing ticks. The edge refresh, ``PARK_AGE`` and
  ``EVICT_IDLE`` count plain ticks.

Path disable
------------

The host can take any of the 64 paths out of service and put it back, by register, while traffic
runs. A disabled path keeps its counters, and its events are handled as on any other path. These
rules are written but not yet built in the RTL or the reference model.

* ``PATH_DISABLE`` holds one bit per path in two 32-bit registers at 0x0020 (paths 0 to 31) and
  0x0021 (paths 32 to 63), bit n of the first being path n. Both reset to 0 on a core reset and keep
  their value over a host port reset. A write takes effect in core_clk in the cycle after the host
  port's crossing delivers it, and a write that leaves a bit unchanged does nothing for that path.
* The engines learn of it from path notices (payload type 3). Each plane has one held notice: its
  16 bits of ``PATH_DISABLE``, the plane number and a 4-bit change number that steps with every
  change of that plane's mask and is 0 after a core reset. The held notice is sent on the plane's own
  link, never on another, when the mask changes, whenever the link becomes live again (after a
  relock, a transmit reset or the end of the engine's xoff) and every ``EDGE_REFRESH``. Only the
  latest mask is held, so a change made while the link is not live replaces the one before. A
  notice has the priority of a window update.
* The engine is expected to apply every notice it receives, in arrival order, to take the first
  notice after each training whatever its change number, to stop spraying new packets and
  retransmissions on a disabled path within 10 us of the notice, and to keep acknowledging packets
  already sent on it (assumed engine behaviour). The change number lets the engine see that it
  missed a change.
* On disable, the manager of the path's plane starts a whole-path walk for that path, exactly as for
  a silent path: every live handle of the path that is not taken by a rewind is rewound, and the bank
  acts only where the slot's path still matches. The requests follow the link rule of the slot's
  plane, and the engine resends the packets on enabled paths.
* A disabled path is due for a walk whenever it has had a send since its last walk started. Only the
  start of a walk clears that, never an ACK, and the manager starts the next walk of the path as soon
  as the walk in progress ends. A send on a disabled path that arrives after a walk has passed its
  position is therefore requested by the next walk, at most two walks of the ring after its take
  (2 x 12,288 cycles, 307 us), plus the pacing of the candidates ahead of it.
* ACKs, duplicate ACKs and retransmitted sends on a disabled path are committed as on any other
  path. A retransmitted send reported on a disabled path takes a handle and is walked like a first
  send.
* On enable, the path's silence timer restarts from the enable, as after an ACK, and nothing already
  requested is withdrawn. A walk of the path that is in progress at the enable runs to its end.
* Disabling every path of a plane does not take its link down. Disabling all 64 paths is allowed;
  every send is then requested again until a path is enabled, which the host must avoid.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Payload bits
     - Field
     - Meaning
   * - 1:0
     - type
     - 3, path notice
   * - 3:2
     - plane
     - The plane the mask belongs to, always the link's own
   * - 19:4
     - mask
     - Bit n set: path n of the plane is disabled
   * - 23:20
     - change
     - Change number of the plane's mask
   * - 35:24
     - zero
     -

Requests between the check and the pins
---------------------------------------

A request is checked as it enters its transmit link's queue, and an ACK that commits after the
check can no longer stop it. The scheduler therefore keeps at most two checked requests per link in
the transmit queue, and the transmit link discards its queued requests while the engine holds it in
XOFF or while it sends training frames. Their handles stay live, so the walk or the repeat asks
again later. The rule "no acknowledged packet is requested" is checked as of the request check, and
the window after it is at most two request frames plus the crossing.

Timers
------

Every programmable timer counts ticks of one coarse timer. The ranges are our choice, sized so that
an 8-bit count covers the largest timeout the ring supports and the default tick is a small
fraction of the shortest useful timeout. A timer fires no earlier than its programmed time and no
later than one tick after it, plus up to one walker pass (12.8 us) for the edge refresh and the
trailing-slot backstop, plus the queue delay of the work it starts. It counts the ticks since its
start and fires once the count is above the register value, because the first tick ends only part
of a tick. A count therefore reaches 256 for the value 255.

Every count or stamp that is compared with a timer register saturates or is kept from wrapping:

* The idle count of a line, the walk age and the path silence counts of a timeout manager, and the
  age of the oldest fill demand saturate at 256.
* The orphan check of a timeout manager looks back ``HANDLE_TIMEOUT`` ticks, at most 255, in its
  table of the take counts of the last 256 age ticks.
* The walker's still times and route stamps are 12 bits. The walk rewrites a still time or a route
  stamp that is between 1,024 and 2,047 ticks old to 512 ticks old, still past any timer value, so
  the distances stay below 2,048 while the walk visits every connection once a pass. The walk waits
  at a connection whose backstop or refresh cannot be queued, for example while no link is live. A
  wait of more than about 1,000 ticks lets the stamps of the connections behind it pass 2,048, and
  such a still time reads as never expired until it wraps (see the README's known issues).
* The path health unit keeps 32-bit tick counts, and rewrites a stored tick that falls 2^31 ticks
  behind. The event trace stamps core cycles and compares them with no timer.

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
     - One tick, plus up to one walker pass (12.8 us)
   * - Request repeat
     - ``HANDLE_TIMEOUT``
     - as the handle timeout
     - 25 (100 us)
     - The request's own handle times out
   * - Edge refresh
     - ``EDGE_REFRESH``
     - 2 to 255 ticks
     - 250 (1,000 us)
     - One tick, plus up to one walker pass (12.8 us). At most 1,024 refreshes per period, 1.02 M/s
       at the default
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

A ring holds 12,288 handles and fills by span, and sends may use all but the 64 entries kept for
rewinds. At the maximum send rate of 12.21 M/s per plane the ring spans (12,288 - 64) / 12.21 M/s =
1,001.1 us. The span is the timeout plus one tick of resolution plus the walk's lag, which is under
1 us in steady state. With the default 4 us tick the largest timeout is 1,001.1 - 4 - 1 = 996.1 us,
so ``HANDLE_TIMEOUT`` x ``TICK`` must not exceed 995 us at line rate. During a lost-link recovery a live ring also takes a handle for each request its link carries,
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

The cases in which the bound does not apply are listed once, in ``doc/interface.rst``, "Window
updates", and the testbench applies it everywhere else. A line flagged parked-behind is not among
them. Its connection is cached, but its ACKs park behind the connection's earlier entries until the
drain has replayed them into the bank, where events arriving at steering go first. In
``parked_behind_acks`` a connection at 4 M events/s gets a line under 90 M events/s of other
traffic, with the events of its whole evict and fill still parked, and its updates follow
their ACKs by up to 9.0 us. The bound is not met for such a line (README, known issues).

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

The derivation covers a load in which each plane delivers at most its own packet rate of ACKs, as
the generated traffic of these runs does (the ACKs of each group of packets go out on a permutation
of the planes). Every line-rate figure of these runs stays within the derived 1,094 ns and leaves at
least 0.57 us to the 1.5 us bound. With ACKs on any plane, one plane can briefly deliver more ACKs
than its packet rate, the lane and bank queueing terms above no longer bound the wait, and a figure
above 1,094 ns is possible. No run of this project has measured that case. The unit test covers only the banks and the scan, from the bank input to the scan output, and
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
   * - Drain of the receive FIFOs up to their marks before the walk
     - 427 events at one per 100 ns
     - 42.7
   * - Walk of the ring, one handle per core cycle, hidden behind the pacing
     - 12,288 x 12.5 ns = 153.6
     - 0
   * - Paced rewinds, spread over the three other links, each limited by its two-request queue
     - 12,288 / 3 x 128 ns
     - 524.3
   * - Wait of the lost send reports for their own link before they move to another
     - engine rule
     - 64.0
   * - Requests for the lost send reports, all on the first live link after the lost plane
     - 24 x 128 ns
     - 3.1
   * - Rewinds held behind one evict and fill of their connection
     - 4,096 words at 35.7 M words/s
     - 114.6
   * - Last request through the transmit request queue to the pins
     - 2 x 128 ns + 0.2
     - 0.5
   * - Total
     -
     - 750.2
   * - Margin to 1,000
     -
     - 249.8

The rewind arbiter gives each lost-link rewind to the next live link with credit in turn, so the
three links share the walk, each paced to its own credits. A link then carries one request per 105 to
128 ns, the rate of the two-request rule derived under "Scheduler", and the table takes the slower
end. That is below the 8.63 M requests/s (116 ns) the line-rate budget leaves for requests, so the
request room of a link is not the limit. The trace ``full_rings_lost_plane`` measures 877.7 us from
the clock stop to the last of 12,209 requests at the pins, above the 750.2 us derived here and within
the 1 ms bound. During its recovery the three live links deliver the ACKs of 36,612 packets at up to
97.4 M events/s in all, above the line rate assumed here, and the updates those ACKs produce go
ahead of the requests, about 30,000 of them. ``lost_link_full`` does not yet finish its walk (see the
README's known issues).

A send whose report the loss caught at our pins, in the receive pipeline, in an ignored frame or in
the restart gap of the drain has no handle, so neither the walk nor a timeout can find it. Its engine
reports it again with the lost bit, on the lost link once it relocks or after 64 us on another link,
and the report waits in the lost-report queue
until the walk of its plane starts, after the drain in the table. Its CHECK then takes turns with the
walker's backstops at the arbiter's check input and is paced on its link like a rewind, so the
packet is requested during the walk. No timer register takes part, so the bound holds whatever
``TRAIL_TIMEOUT``, ``HANDLE_TIMEOUT`` and ``EDGE_REFRESH`` hold. The table counts the 24 reports of
2 us at 12 M packets/s per plane, and each report adds one request.

An engine answers a request for a packet it has already released with the ACK again instead of a
resend (interface document, "Retransmit requests"). That is one frame on its link either way, and
the repeated ACK needs no ACK of its own later, so the rule adds nothing to the table. During a
recovery only the packets whose ACK the lost link did not take are answered so, and those sent on
other planes are requested by their own timeouts, outside the walk.

Every rewind of the lost plane frees its ring's tail, so the new handle always finds room, in the
ring of the carrying plane or in the lost plane's own ring. No early rewind happens during the walk,
and no healthy packet is requested. Parked rewinds return their credit when they park, so a rewind
parked behind another connection's fill does not hold up the links, and rewinds of uncached
connections with no parked entries go straight to the SRAM path. Parked rewinds do count against the
park room, so once about 124 of them wait behind fills, every rewind waits until the drain finishes
one. The budget above assumes no such wait. The lost link then retrains from its own reset while the
other links run undisturbed.

Backpressure
------------

Our xoff bit to plane k is on while receive FIFO k is at or above 384 of 512 entries (off below 256)
or the miss buffer is at or above 256 of 512 (off below 128). The parked-event age rule and a host
reset of link k also set it, but neither needs a skid bound. The engine must start no new event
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
per link, 176 in all, plus whatever the four receive FIFOs already hold, against 216 entries left
below its event limit of 472 (the last 40 are kept for rewinds). It therefore stays below that limit
while the receive FIFOs hold no more than 40 events in all. If they hold more, the buffer can reach
the limit, a lane whose head would park waits, and that link's own FIFO then reaches its XOFF level.
Nothing is dropped. Every other queue (bank queues, steering's lanes, the
update FIFO, the scheduler's queues and the transmit queues) is held by its ready signal, so it
has no skid.

We react to the engine's xoff within 0.25 us of the end of its frame at our pins: 11 rx_clk of
receive pipeline (88 ns), the crossing into core_clk and a register (50 ns), the crossing into
tx_clk (24 ns) and the next frame choice (48 ns), 210 ns in all.

SRAM bandwidth
--------------

The SRAM runs at 125 MHz with 36-bit words. At the specification's 70 % efficiency it moves 87.5 M
words/s. The controller takes two commands per core cycle (160 M commands/s) and returns one read
word per core cycle (80 M words/s).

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

The zeroing below a drain entry comes first, because the drain waits for it and it never touches a
word that a read-modify-write in flight holds. Then come read-modify-writes of the drain, then
evictions and fills, and later the scrub. The scrub will read a word, correct it, write it back only
if it corrected a bit, and skip the connections that are cached or have a rewind or fill in
progress.

The controller issues one word per sram_clk cycle and pays two deselect cycles wherever a write
follows a read (see the SRAM budget). When a write waits for that turnaround and the next command is
a read of another word, the read goes first, once per write. The SRAM unit test (``make unit-sram``)
measures at the pins over 20,000 core cycles of a saturated port:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stream
     - Words per second
     - Against 87.5 M
   * - Groups of 8 reads and 8 writes
     - 106.7 M
     - met
   * - Groups of 4 reads and 4 writes
     - 99.3 M
     - met
   * - Random reads and writes, half each (seeds 1 to 4: 88.7 to 89.0 M)
     - 89.0 M
     - met
   * - Reads and writes alternating
     - 82.9 M
     - missed
   * - Writes only
     - 125.0 M
     - met
   * - Reads only (one read returned per core cycle)
     - 80.0 M
     - missed

A random mix meets the 87.5 M words/s of this section with 1.7 % to spare, and
``runs/ooc-sram_ctrl.md`` records the same 89.0 M for the final RTL. A strict alternation falls
short, so the slot mover groups its reads and write-backs. With one command per core cycle an evict
and fill would need at least 4,096 cycles (51.2 us), above the 46.8 us of the table, and the port
therefore takes two. The cache unit test (``make unit-cache``) measures it with two commands per
cycle at 3537816, with the SRAM taking a command in every cycle and with the testbench's random SRAM
and bank stalls:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cache unit test
     - SRAM free
     - Random stalls
   * - Slot move of 4,096 SRAM words
     - 2,822 cycles
     - 2,826 cycles
   * - Evict and fill of one line, from ``map_remove`` to ``map_insert``
     - 2,963 cycles (37.0 us)
     - 2,967 cycles (37.1 us)

Both cases stay within the evict and fill time of the table above. In the top-level testbench at
line rate a slot move takes about 3,080 cycles, and an evict and fill 38.9 to 39.2 us from the map
removal to the insert under 80 to 97.7 M events/s (``runs/verification-182a43f.md``).

Logic and block RAM
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 11 13 11 11 11 14

   * - Unit
     - Copies
     - LUTs (estimate)
     - Logic cells, out of context, all copies
     - Block RAMs, estimate
     - Block RAMs, this design
     - Block RAMs, placed at 853e41b
     - Block RAM use
   * - Receive link
     - 4
     - 5,200
     - 3,652
     - 8
     - 8
     - 8
     - Event FIFO, 512 x 64
   * - Transmit link
     - 4
     - 2,800
     - 1,724
     - 4
     - 0
     - 0
     - Both queues in LUTs
   * - Steering
     - 1
     - 4,500
     - 10,977
     - 4
     - 5
     - 0
     - Miss buffer 512 x 84 (3), last park per connection for inserts and for the rewind lane (2)
   * - Slot-table bank
     - 4
     - 16,800
     - 9,372
     - 96
     - 104
     - 104
     - 24 slot blocks and two bitmap copies each
   * - Scan
     - 1
     - 5,000
     - 4,926
     - 4
     - 0
     - 0
     - Bitmaps kept in the banks
   * - Path timeout manager
     - 4
     - 7,200
     - 12,012
     - 16
     - 76
     - not placed
     - Ring entries (18) and done bits (1) each
   * - Rewind arbiter
     - 1
     -
     - 849
     -
     - 0
     - not placed
     -
   * - Cache controller
     - 1
     - 3,500
     - 9,790
     - 6
     - 10
     - not placed
     - Edge (two copies, 4), highest sent, table valid and zeroed mark (2), walker's route record (1)
       and edge record (2), fill demands (1)
   * - SRAM controller
     - 1
     - in the cache
     - 1,676
     -
     - 0
     - not placed
     - Both queues in LUTs
   * - Scheduler
     - 1
     - 2,200
     - 4,224
     - 4
     - 0
     - 0
     - Queues in LUTs, request queue in the transmit link
   * - Host port
     - 1
     - 2,800
     - 2,245
     - 6
     - 0
     - not placed
     - Counters in LUT RAM
   * - Event trace
     - 1
     - in the host port
     - 2,755
     -
     - 4
     - not placed
     - Trace buffer, two 512 x 72 halves
   * - Path health counters
     - 1
     - in the host port
     - 11,054
     -
     - 0
     - not placed
     - Pending banks and counters in LUT RAM
   * - Total
     -
     - 50,000
     - 75,005
     - 148
     - 207
     - 112
     -

The device has 83,640 LUTs and 208 block RAMs. The logic cells are the out-of-context figures of the
Units table times the copies. The placed column is from ``runs/pnr-full-853e41b.md`` (b2e7f5f), which
placed 23,417 LUT4 (28.0 %) and 16,505 flip-flops for the units of the main path, before any of them
took on the timeout and cache half. ``runs/pnr-full-4e15106.md`` (9392913) breaks the same 112 blocks
down into 96 slot blocks, 8 bitmap blocks and 8 receive FIFO blocks.

The out-of-context logic of the instantiated units exceeds the estimate of 50,000 LUTs. The
receive link's figure predates its FIFO mark and the rewind arbiter's its replay credits. The last
synthesis of the whole design needs 62,041 logic cells, 74 % of the device, and as many block RAMs
as the derivation below. No placed and routed figure of this RTL is recorded in ``runs/``, so the
timing with every unit in place is not known yet. The largest excesses over the estimates are the
cache controller with the SRAM controller, more than three times their estimate, then steering and
the timeout managers.

The design needs 207 block RAMs against the estimate of 148, which leaves 1 of the device's 208.
The event trace takes 4 and the path health counters none. With both, the packed design needs
76,010 of 83,640 logic cells (90 %), so the path health counters must shrink before the design can
be expected to route. The difference from the estimate is derived as follows:

* Each timeout manager needs 19 blocks rather than 4, 60 more in all. The lost-link figure of about
  12,000 requests means a plane can hold 12,288 outstanding packets. Each entry needs the connection
  and slot (21 bits), the path within the plane (4 bits), which gives the silence walk a local
  filter, and the rewind flag, in 18 blocks of 2K x 9. One 16K x 1 block holds the done bits.
* Each bank needs 26 blocks rather than 24, 8 more in all, for the second bitmap copy.
* The cache controller needs 10 blocks rather than 6, 4 more, because it keeps the edge twice for
  the rewind arbiter's fixed-latency read and the walker keeps a record of its own.
* Steering needs 5 blocks rather than 4, 1 more, because the rewind lane reads its own copy of the
  last park per connection.
* The scan keeps no bitmap of its own (4 fewer), the transmit and scheduler queues are in LUTs
  (8 fewer), and the host port keeps its counters in LUT RAM (6 fewer).

That is 148 + 60 + 8 + 4 + 1 - 4 - 8 - 6 = 203. Per-path timeout lists would have needed a 14-bit
next link per entry, 10 more blocks per plane and 40 in all, 243 of 208. Walking the ring in send
order instead keeps each ring at 19 blocks.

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
     - Left transmit PLL, CLKOS2
     - 125 MHz
     - SRAM controller, address and control registers, and ``sram_k`` through an ODDRX1F
   * - ``sram_dq_clk``
     - Left transmit PLL, CLKOS3, 6.5 ns after sram_clk
     - 125 MHz
     - SRAM data I/O registers (output, tristate and capture)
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

A reset of one domain reaches the logic of another running domain only on that domain's own edges,
with one exception at the host port:

* While the core runs, the lock of each transmit PLL passes through two core_clk flops before it
  asserts ``tx_rst_left`` or ``tx_rst_right``. The transmit reset therefore rises just after a
  core_clk edge, 1 to 3 core cycles after the lock falls, and the transmit queues' core side clears
  with it, so ``upd_ready``, ``req_ready`` and ``queue_ready`` fall together after that edge. While
  the core is in reset, a lock loss asserts the transmit reset at once. After the lock returns, the
  transmit reset ends 2 core_clk edges and then 2 tx_clk edges later.
* A core reset clears the transmit queues' core side at once and their tx_clk side through two
  tx_clk flops, on the second or third tx_clk edge. The write pointer that the tx_clk side sees
  jump back needs three more edges to make an entry visible, so the frame choice never takes one.
* A core reset clears only the SRAM controller's ready flag and completion write pointer at once,
  because the core reads them and sram_clk may not be running. Everything that sram_clk logic reads
  is cleared by ``link_stop``, two sram_clk flops later, together with the sequencer.
* The host port stops at once when ``core_ready`` falls, because SCK may not be running. The stop
  can land on an SCK edge. The held answer (``answer_data``) has no reset and holds still through a
  core reset, each data word takes its valid flag from one flop, so the stop never mixes a register
  with ones or zeros, and the fetch flag clears at once, so every later word of the burst reads as
  0xFFFFFFFF.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Domain
     - A reset of it alone
     - Ports while in reset
     - First access after release
   * - core_clk (core PLL unlock)
     - Every core unit returns to reset. The map, edges, rings and tables are lost, and the banks
       clear their RAMs. Every connection's table-valid flag is cleared, so the SRAM contents are of
       no further use, and every highest PSN sent reads 2^24 - 1. Each receive link resets its rx_clk
       side and trains again. Each transmit link clears both sides of its queues and sends training
       frames, because no receive link is up. The SRAM controller clears both of its sides. The
       engines must restart every connection at PSN 0 after it (assumed system behaviour)
     - ``ev_valid``, ``ev_ready``, ``bank_valid``, ``in_ready``, ``aux_ready``, ``upd_ready``,
       ``req_ready``, ``alloc_valid``, ``edge_valid``, ``upd_valid``, ``ack_valid``,
       ``release_valid``, ``req_valid``, ``room_send``, ``room_rewind``, ``cand_valid``,
       ``rw_valid``, ``mb_valid``, ``cmd_valid``, ``link_up``, ``peer_xoff``, ``peer_retrain``,
       ``fifo_xoff``, ``miss_xoff``, ``park_xoff`` and every monitor valid are low. The pins carry
       training frames. The host port answers READ with 0xFF and drops writes
       (``WRITE_DROPPED``)
     - Each bank raises ``in_ready`` about 2,050 cycles (25.6 us) after release, the cache controller
       its ``ready`` after 1,026 cycles and each manager its room levels after 6,144 cycles
       (76.8 us). An event that reaches steering earlier waits in its lane and is neither lost nor
       applied early. The receive links start hunting in the first cycle. The SRAM port is ready about
       10 core cycles after release once sram_clk runs
   * - rx_clk[k] (loss, host request, or core reset)
     - Drain-first handshake. Plane k stops, the events in its FIFO are drained, the link trains again.
       Other planes run on. Updates and unchecked requests queued for link k are moved to the next
       live link, and its checked requests are dropped at the transmit side while it trains. Transmit
       link k sends training frames while receive link k is not up
     - ``ev_valid`` low once drained and while the read side is held. ``link_up``, ``peer_xoff``,
       ``peer_retrain`` low. Frames at the pins are ignored
     - After 8 aligned training frames the link is up. An event in the first data frame after that
       is written and delivered
   * - tx_clk_left or right (PLL unlock)
     - Both links of the side stop sending and both sides of their queues are cleared, 1 to 3 core
       cycles after the lock falls while the core runs. Queued
       updates and requests are lost. The cache controller resends the last edge of every connection
       whose last update went to those links, and the request repeat asks for the packets again. The
       receive links are not affected
     - ``upd_ready`` and ``req_ready`` low. Lanes and forwarded clock held low
     - 64 training frames, then data or idle frames. An entry written in the first cycle after the
       queue reset ends is sent after the training frames
   * - sram_clk (only with tx_clk_left)
     - The SRAM keeps its contents and the flags, which live in core_clk. The controller stops
       issuing within three sram_clk cycles, discards every command in flight and every completion
       not yet queued toward the core, and reissues them after the release, oldest first. A
       reissued write writes the same word again. A reissued read returns once, because its first
       result was never passed on. The core side takes every completion queued before the reset
       first. A write waits while a read of the same word is in flight, so no reissued read can see
       a later write. ``sram_k`` keeps running and the SRAM sees deselect cycles
     - ``cmd_ready`` and ``sram_up`` are low, from about 5 core cycles after ``sram_rst`` rises
     - The first command after release is the oldest one reissued. The port is ready again at most
       22 core cycles after ``sram_rst`` falls (SRAM unit test), and a command offered then is taken
       in that cycle
   * - host_clk side of the host port (``qspi_cs_n`` high)
     - Transaction state is cleared asynchronously and ``qspi_io`` released. The request toggle, the
       held request and ``WRITE_DROPPED`` are kept, so a request already sent completes in core_clk
     - IO pins high impedance
     - A transaction whose first rising SCK edge follows the fall of ``qspi_cs_n`` is decoded from
       that edge. The unit test runs it with a 6 ns high time and a 2 ns setup
   * - host_clk side of the host port (core not ready)
     - The request toggle, the answer synchronizer and the fetch flag are held in reset while
       ``core_ready`` is low, asserted asynchronously and released on the second SCK edge after the
       banks have cleared. Both toggles therefore restart at zero on both sides
     - READ answers 0xFF and 0xFFFFFFFF, WRITE is dropped and ``WRITE_DROPPED`` set, STATUS
       reports ``READY`` low
     - A READ or WRITE whose address ends two SCK edges or more after ``core_ready`` rises is
       served. The opcode supplies those edges, so the first transaction that starts after the
       clear is valid. The unit test starts one two core cycles after ``banks_ready`` rises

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
   * - Bad frame count, 2 bits
     - rx_clk[k]
     - core_clk
     - Gray count, two flops
     - delay < 12.5 ns, skew < 8 ns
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
   * - Transmit reset into the queues' core side
     - tx_clk, asserted on a core_clk edge
     - core_clk
     - Asynchronous assertion, two-flop release
     - assertion < 12.5 ns after the core_clk edge, release < 12.5 ns
   * - Core reset into the queues' tx_clk side
     - core_clk
     - tx_clk
     - Two flops
     - delay < 8 ns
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
   * - Transmit PLL lock, for the transmit reset while the core runs
     - PLL
     - core_clk
     - Two flops
     - delay < 12.5 ns
   * - Transmit request take count, 5 bits
     - tx_clk
     - core_clk
     - Gray count, two flops
     - delay < 12.5 ns, skew < 8 ns
   * - SRAM command store write pointer, 6 bits
     - core_clk
     - sram_clk
     - Gray pointer, two flops
     - delay < 8 ns, skew < 8 ns
   * - SRAM command store retire position, 6-bit Gray pointer and a half-entry bit
     - core_clk
     - sram_clk
     - Two flops, read only after the acknowledge has been low for three cycles, when it stands still
     - delay < 8 ns
   * - SRAM completion queue write pointer, 6 bits
     - sram_clk
     - core_clk
     - Gray pointer, two flops
     - delay < 12.5 ns, skew < 8 ns
   * - SRAM completion queue read pointer, 6 bits
     - core_clk
     - sram_clk
     - Gray pointer, two flops
     - delay < 8 ns, skew < 8 ns
   * - SRAM ready, acknowledge
     - sram_clk, core_clk
     - core_clk, sram_clk
     - Two flops each
     - delay < destination period
   * - SRAM command store and completion queue contents (LUT RAM)
     - core_clk, sram_clk
     - sram_clk, core_clk
     - Held data, written before the pointer moves
     - delay < 16 ns into sram_clk, < 25 ns into core_clk
   * - Core reset into sram_clk
     - core_clk
     - sram_clk
     - Asynchronous assertion, two-flop release for the ready flag and the completion write
       pointer, and two more flops for everything else (``link_stop``)
     - delay < 8 ns
   * - Host request toggle (``u_core.u_host.u_request_sync.sync_meta``)
     - host_clk
     - core_clk
     - Toggle, two flops
     - delay < 12.5 ns
   * - Host answer toggle and IRQ level (``u_qspi.u_answer_sync.sync_meta[1:0]``)
     - core_clk
     - host_clk
     - Toggle and level, two flops each
     - delay < 20 ns
   * - Host request address, write flag and write data, 49 bits
     - host_clk
     - core_clk
     - Held data, loaded with the toggle and kept until the answer returns, taken on the edge
       after the toggle leaves its synchronizer
     - delay < 25 ns
   * - Host read data, 32 bits
     - core_clk
     - host_clk
     - Held data, loaded with the answer toggle and kept until the next request, taken on the
       edge after the toggle leaves its synchronizer
     - delay < 40 ns
   * - Core ready, for the not-ready answer (``u_qspi.u_ready_reset.sync_meta``)
     - core_clk
     - host_clk
     - Asynchronous assertion, two-flop release
     - delay < 20 ns

``sram_clk`` and ``tx_clk_left`` come from one PLL and are related, and no path joins them.
``sram_dq_clk`` is the same PLL's fourth output. The two transfers between it and sram_clk, write
data and the bus enable into the data registers and the captured word out of them, have a fixed
phase and are not crossings. The flow bounds their routed delay after routing
(``flow/phase_paths.py``) to 5.0 ns into the data registers and 4.0 ns out of them (see the SRAM
budget). The two
transmit clocks have no path between them. The gearing between each edge clock and its divided or
aligned clock is inside the IDDRX2F and ODDRX2F cells. The monitor taps in rx_clk and tx_clk feed
only the testbench.

Crossing check
--------------

The crossing check (``flow/crossings.py``) runs inside nextpnr after routing. It has two parts.

The first finds each synchronizer's first flop by its net name (``sync_meta``) and requires it to be
fed directly by a flop of another clock over a routed delay of at most 7.0 ns. The tightest bound in
the table is 8 ns, and 1 ns is left for clock-to-output and setup. A flop that carries the name but
takes nothing from another clock is a source register that synthesis named after the synchronizer it
feeds, and it is not counted. Reset synchronizers, whose data input is a constant, are listed and
carry no data. The design has 266 data crossings, 30 per receive link (the bad frame count adds 2),
29 per transmit link (the request take count adds 5 and the core reset into tx_clk 1), 27 in the
SRAM controller and 3 in the host port, and the whole design must show at least ``CROSSING_MIN``
(262) of them. The two transmit lock synchronizers in ``clock_reset`` (``left_lost``,
``right_lost``) take the PLL's lock through a gate and are not named as synchronizers, so the check
does not see them.

The second traces every path that starts at a flop, LUT RAM or block RAM output in one clock and ends
at a register input of another clock. A path's delay is the routed delay of each of its nets plus the
speed grade 8 maxima of the ECP5 timing database for its cells: 0.40 ns from clock to flop output,
0.72 ns from the LUT RAM's write clock to its read output, 0.20 ns per LUT, 0.31 ns per wide-function
multiplexer, up to 0.36 ns per carry cell, and 0.29 ns of setup. Every such path must be one of:

* the data input of a synchronizer's first flop, checked as above,
* an asynchronous clear, listed with its source and not bounded, because its release passes a reset
  synchronizer of the destination clock,
* a path from the source of a held-data crossing below, which must meet that crossing's bound.

Any other path between two clocks fails the check, and so does a held-data crossing that a run
expects and does not find. A LUT RAM read in another clock is a crossing through its storage: the
word is written on the source clock's edge and reaches the reading register through the read
multiplexer and whatever logic follows it, so the launch is the write clock. nextpnr treats that read
as logic of the read address alone and reports no such path.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 10 20

   * - Held-data crossing
     - Source cells
     - Bound
     - Copies
     - Checked in
   * - SRAM command store, read in sram_clk
     - ``cmd_mem`` (LUT RAM)
     - 16 ns
     - 1
     - ``sram_ctrl`` out of context
   * - SRAM completion queue, read in core_clk
     - ``ret_mem`` (LUT RAM)
     - 25 ns
     - 1
     - ``sram_ctrl`` out of context
   * - Transmit update queue storage, read in tx_clk
     - ``u_update_fifo.g_lut.mem`` (LUT RAM)
     - 16 ns
     - 4
     - ``tx_link`` out of context
   * - Transmit request queue storage, read in tx_clk
     - ``u_request_fifo.g_lut.mem`` (LUT RAM)
     - 16 ns
     - 4
     - ``tx_link`` out of context
   * - Host request address, write flag and write data, taken in core_clk
     - ``request_address``, ``request_write``, ``request_data`` flops
     - 25 ns
     - 1
     - ``host_port`` out of context
   * - Host read data, taken in host_clk
     - ``answer_data`` flops
     - 40 ns
     - 1
     - ``host_port`` out of context

Every path from a source cell into another clock belongs to its crossing, whatever register it ends
in. In the SRAM controller these are the fetch registers (``q_addr``, ``q_data``, ``q_write``,
``q_last``, ``q_second``) and the read position (``rd_bin``, ``rd_lane``, ``available``), which follow
the entry's last-command flag, and the completion head (``head``) on the other side.

Runs of the check
^^^^^^^^^^^^^^^^^

``make pnr`` runs the check on the whole design and requires every crossing of this section with
the copies of the table. The whole design does not route yet (README, known issue 5), so no run of
the present RTL has checked it whole. ``make ooc-crossings`` places and routes each of the four units
that contain crossings with both of its clocks, a third above their nominal rates, and runs the
check on the routed unit:

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - Unit
     - Clocks
     - Synchronizer crossings required
     - Held-data crossings required
   * - ``rx_link``
     - rx_clk 167 MHz, core_clk 107 MHz
     - 30
     - none (its FIFO data is in block RAM)
   * - ``tx_link``
     - tx_clk 167 MHz, core_clk 107 MHz
     - 28
     - update and request queue storage
   * - ``sram_ctrl``
     - sram_clk 167 MHz, core_clk 107 MHz
     - 27
     - command store and completion queue
   * - ``host_port`` (``qspi_target`` with ``host_regs``)
     - qspi_sck 67 MHz, core_clk 107 MHz
     - 3
     - request and read data

All four pass at ba422cb (``runs/crossings-ooc.md``). The worst held-data path is the command store's,
5.19 ns against 16 ns, and the worst synchronizer route is 0.76 ns. The same record runs the check on
the placed, unrouted whole design, where every crossing of this section is found and no other path
between two clocks exists, with estimated delays only. A unit placed alone has shorter routes than the same
unit in the whole design, so these runs show that every crossing is found and classified and that
its logic depth fits its bound, and they bound the routed delays only for their own placement. In
``runs/pnr-full-853e41b.md`` (b2e7f5f), before the transmit request count, the SRAM controller and
the host port, every seed of the whole design gave 204 synchronizer crossings within 7 ns and 12
reset synchronizers, with no fault. That run had no path part.

The check does not cover everything in the table:

* The assertion of a transmit reset is a path from a core_clk flop (``left_lost[1]``) through the
  asynchronous set of two reset synchronizers to the scheduler and the cache controller, and it
  must settle within the core_clk cycle. No run bounds it.
* The skew of a Gray pointer bus is not measured. Every bit arrives within 7 ns, so the skew is also
  below 7 ns, within the 8 ns bound.
* The block RAM's two ports are each timed in their own clock by nextpnr, and the check takes its
  outputs as launched in the read clock.
* The release of an asynchronous clear from another clock is not checked. Reset release is covered
  by the reset synchronizers and by the reset tests.
* The cell delays are constants of speed grade 8. A grade 7 run needs the grade 7 figures.
* The I/O registers, whose transfers to sram_dq_clk have a fixed phase, are left to
  ``flow/phase_paths.py``.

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

The interface runs at 125 MHz (8.0 ns) with single-data-rate LVCMOS25 pins. Address and control
leave through I/O registers on sram_clk, and the clock is forwarded on ``sram_k`` from an ODDRX1F
on the same clock with D0 = 0 and D1 = 1, so that it is inverted and the SRAM samples half a
period after we launch. Because clock and address leave through the same kind of path, their
delays largely cancel and only their skew enters the budget. With the clock in phase with the
launch, the SRAM's hold time would be met only by the skew between pins, which is not guaranteed.

An ECP5 I/O cell has one clock for its input, output and tristate registers, so a data pin cannot
capture on one clock and launch on another. All three data registers therefore run on
``sram_dq_clk``, the fourth output of the left PLL, at the read capture phase derived below. The
write data leave on that clock too, 5.5 ns before the SRAM's clock edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Address and control path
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

   * - Write data path
     - ns
     - Status
   * - Launch on ``sram_dq_clk`` to the SRAM's clock edge (12.0 - 6.5)
     - 5.5
     - derived
   * - Skew between ``sram_k`` and data, pins and board
     - +-0.7
     - assumed
   * - Phase error between the two PLL outputs
     - +-0.1
     - assumed
   * - SRAM setup, hold
     - 1.5, 0.5
     - assumed
   * - Setup margin (5.5 - 0.8 - 1.5)
     - 3.2
     - derived
   * - Hold margin (2.5 - 0.8 - 0.5)
     - 1.2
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
   * - Capture edge as set, 6.5 ns after the next sram_clk edge
     - 14.5
     - derived

The window is 12.1 = 4.0 + 4.5 + 3.0 + 0.6 to 17.1 = 8.0 + 4.0 + 3.5 + 1.3 + 0.3, less our
register's setup and hold. Its centre is 6.6 ns after the sram_clk edge that follows the launch.
The PLL sets phase in steps of an eighth of its 2.0 ns VCO period, 0.25 ns, so ``sram_dq_clk`` is
set 3.25 VCO periods behind sram_clk (CLKOS3, DIV 4, CPHASE 6 and FPHASE 2 against sram_clk's
CPHASE 3). The capture then has 1.9 ns before it and 2.1 ns after it, 1.8 ns and 2.0 ns with the
phase error. The same phase gives the write data the margins in the table above. In simulation
the whole data path works with ``sram_dq_clk`` from 5.25 to 7.75 ns after sram_clk, in 0.25 ns
steps: earlier, the write data miss the SRAM's hold time, and later the capture leaves the window.

The captured word changes 6.5 ns after a sram_clk edge, 1.5 ns before the next one. It passes a
falling-edge sram_clk register 5.5 ns after the capture and a rising-edge one 4.0 ns after that.
Write data and the bus enable go the other way, from sram_clk registers into the data registers
6.5 ns later. nextpnr does not time either transfer under ``--ignore-rel-clk``, so the flow bounds
their routed delay after routing: 5.0 ns into the data registers (6.5 ns less clock-to-out, 0.5 ns
assumed skew between the two global clocks and a reserve) and 4.0 ns out of them (5.5 ns less the
same).

Bus turnaround
^^^^^^^^^^^^^^

The SRAM starts driving 1.3 ns after the clock edge that starts a read's data slot and releases
the bus at most 3.0 ns after the next edge (assumed). Our drivers turn on with the write data,
5.5 ns before the SRAM's data edge, and turn off 2.5 ns after it, each within +-0.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Sequence, times from the SRAM edge that ends the read's data slot
     - Derivation
     - Gap, ns
   * - Read, one deselect cycle, write
     - our drivers on at 8.0 - 5.5 - 0.8 = 1.7, SRAM off at 3.0
     - -1.3
   * - Read, two deselect cycles, write
     - our drivers on at 16.0 - 5.5 - 0.8 = 9.7, SRAM off at 3.0
     - 6.7
   * - Write, then read in the next cycle (from the write's data edge)
     - our drivers off at 2.5 + 0.8 = 3.3, SRAM on at 8.0 + 1.3 = 9.3
     - 6.0

A write is therefore issued no earlier than the third cycle after a read, with two deselect cycles
between them, and a read may follow a write at once. ``sram_oe_n`` is low at the pins from the
cycle before a read's data edge to the cycle of its capture, and high otherwise. The SRAM figures
1.3 ns (clock to output on) and 3.0 ns (clock to output off) are assumed beside those of the read
path.

QSPI host port
--------------

SCK runs at up to 50 MHz (20 ns) and reaches the port through fabric routing, because bank 4 has no
PCLK pin. We assume an insertion delay of 3 to 6 ns. The host drives IO on the falling edge and
samples on the rising edge (mode 0). SCK may stop low between transactions and after the last edge
of one, and nothing in the port depends on an edge after the last one. The flow times the port's own
paths with ``qspi_sck`` at 50 MHz, and the out-of-context run (``runs/ooc-host.md``) met 67 MHz with
197.6 MHz.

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

``qspi_cs_n`` clears the port's transaction state asynchronously. Its release must reach the flops
before the first rising SCK edge does, and its assertion must release IO before the host drives
again.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Chip select
     - ns
     - Status
   * - ``qspi_cs_n`` pin to the port's flops, fabric routing
     - 2 to 6
     - assumed
   * - Reset recovery of a flop
     - 0.5
     - assumed
   * - Required setup of ``qspi_cs_n`` falling to the first rising SCK edge at the pins
       (6 + 0.5 - 3)
     - 3.5
     - derived
   * - ``qspi_cs_n`` rising to IO released at the host pin (routing, reset to output, output
       buffer and board)
     - 3.5 to 10
     - assumed
   * - Required high time of ``qspi_cs_n`` before the host drives IO again
     - 10
     - derived

Model checking
==============

Three Murphi models check the protocol. The message model (``formal/message.m``) follows events,
rewinds, backstop checks and requests between the engines, steering, one cache line, the miss
buffer and its drain, the SRAM, the handle rings and the scheduler's request check. The pipeline
model (``formal/pipeline.m``) follows the banks and the scan cycle by cycle with all their tables and
only the stalls and bypasses stated here. The rewind model (``formal/rewind.m``) follows the waits
between the rewind arbiter's credits, steering's rewind lane, the parked rewinds, the direct port,
the drain and an eviction (see "Rewind model" below). ``make model`` runs them with rumur outside CI and
``make model-bugs`` runs copies with planted bugs. Every run explores the whole state space of its
model, with no depth bound, and must finish within 300 s on 15 threads. A run that times out fails,
and so does a run whose log has no final state count.

The whole message model does not finish in that time, so it runs in four cuts. Each cut switches
parts of the protocol off by constants at the top of the model, and ``formal/formal.mk`` makes the
cut copies by substitution.

Results
-------

From ``runs/murphi-models.md``, rumur 2025.02.02, C built with ``gcc -O2 -mcx16``, 15 threads:

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 50

   * - Run
     - States
     - Time
     - Result
   * - message_cache
     - 1,805,679
     - 96 s
     - No error, both liveness properties hold
   * - message_rings
     - 1,632,795
     - 83 s
     - No error, both liveness properties hold
   * - message_backstop
     - 1,146,521
     - 51 s
     - No error, both liveness properties hold
   * - message_pins
     - 8,419,082
     - 191 s
     - No error (safety and stuck states only)
   * - pipeline
     - 1,569,384
     - 14 s
     - No error
   * - rewind
     - 94,538
     - 1 s
     - No error, the liveness property holds (6 threads, rumur 2025.02.02)

Times vary with the load on the machine. The planted bugs are listed in the run record, one of
them per rule that a model found. Each must be caught, with a counterexample for an invariant, an
assertion or a stuck state, or a violated liveness property. ``formal/cex_trace.py`` turns the
message_epoch and pipeline_merge counterexamples into top-level traces (``make model-traces``). The
other counterexamples need the timeout managers, the rewind lane, the cache controller or full
rings of 12,288 handles, which events at the pins cannot set up in a short trace, so they are kept
as step lists for tests once those units exist.

Rewind model
------------

The rewind model has one carrying link with 3 credits, of which the arbiter's issues may hold 2,
4 places for parked rewinds, a miss buffer of 6 entries in which events park only below 4, a rewind
lane of 2, a direct port of 3, one cache line and two connections, so every eviction involves both
and holds every entry at the drain's head. Its steps are atomic, so the registered lags of the RTL
and their margins are not in it. Commits, requests and replays past the drain return their credits
on their own. Events park in one step, so an event lane that waits for buffer room is not modelled.

* Invariant: a rewind at the head of the lane whose connection has parked entries always finds a
  parked place and a buffer entry.
* Invariant: the credits in flight are those held in the lane, at the direct port, in the drain's
  stage and past it.
* Liveness: from every state the buffer, the drain's stage, the lane and the direct port can all
  empty.

Three planted bugs must fail: issues that may use every credit (``rewind_split``, the drain's stage
holds a parked rewind whose credit the direct port holds, a stuck state), events that may fill the
buffer (``rewind_events``) and issues without the park room (``rewind_room``), both caught by the
first invariant.

Message model
-------------

The model has two connections and two planes (both symmetric types), one path per plane, a window
of one slot over four PSNs (four epochs), one handle per ring, one event in flight per inbound plane,
a two-entry miss buffer and one cache line. The engines send, acknowledge and resend on any live
plane. Each engine keeps one packet unacknowledged, and at most two over both connections (one in
the cuts that set ``OUTSTANDING`` to 1). Engines acknowledge only packets they hold, so they send no
duplicate ACK. A moved window is shifted back by whole windows, so that equal states meet.

It follows the specification's rules for:

* steering: a send takes its handle from its arrival ring when accepted, parks behind its
  connection's entries or when the line is parked-behind, and a send that finds its ring full stalls
  its lane until it gets a handle or goes on with ``NO_HANDLE``,
* the rewind lane: new handle from the carrying link's ring, then the other rings, never from a ring
  whose link has a send waiting, then the bank or the miss buffer,
* the drain: in order, replay into the bank, or SRAM read-modify-write with the window check against
  the context edge for sends and ACKs only, or a wait for a connection being evicted or filled,
* evict and fill: map removed, wait for the bank queue (``line_busy``) and for the scan to sweep a
  pending line, one slot moved per step, map insert with the parked-behind flag, fill demand from an
  SRAM ACK of the trailing slot,
* rewinds: DEC_REWOUND and DEC_REWIND_SKIP with old and new handles, whole-path rewinds by path,
  timeouts of the tail, early rewinds with the hand-off of the freed position, per-link credit of one
  rewind, check or request,
* the backstop: a CHECK of the trailing slot once a send of the edge's PSN has committed, with
  DEC_BACKSTOP on a free slot, an older epoch or a ``NO_HANDLE`` slot, and DEC_CHECK_LIVE otherwise,
* link loss: events and requests on the lost link stop, its checked requests are discarded, its
  unchecked requests move to the live link, its ring is rewound on the live link,
* the request check (live, rewind-flagged, same connection and slot), a queue toward the pins, and
  requests lost, ignored or discarded in peer XOFF.

The wait of 256 cycles before a send goes on with ``NO_HANDLE`` and the ``TRAIL_TIMEOUT`` of the
backstop are not timed. A waiting send may go on at any moment its ring is full, and a trailing
slot may be checked at any moment.

It checks that every slot word has exactly one owner (line or SRAM, slot by slot during a move),
that rings and slots agree on every live handle, including handles held by parked and queued ops,
that slot states agree with what the engine has sent and seen acknowledged, that no window passes an
unacknowledged slot, that no packet whose ACK committed before its check is requested, that no
rewind overtakes a parked ACK of its slot, that no event overtakes a parked event of its connection,
that a cached line without the parked-behind flag has no parked entry, that no handle is reused
while live, that no queue overflows, that slots never meet two epochs apart, that no credit is
returned twice, and that no state is stuck. Two liveness properties ask that from every state the
tracker can free every handle and empty the lanes, and that every window can close.

.. list-table:: Cuts of the message model
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Parts on
     - Parts off
   * - message_cache
     - eviction and fill, bank queue, drain, SRAM path, timeouts, ``NO_HANDLE`` sends, liveness
     - link loss, queue toward the pins, whole-path rewinds, early rewinds, backstop. One packet
       outstanding over both connections
   * - message_rings
     - link loss, full rings, early rewinds and hand-off, ``NO_HANDLE`` sends, timeouts, SRAM path,
       liveness
     - eviction (the second connection stays uncached), bank queue, queue toward the pins,
       whole-path rewinds, backstop. One packet outstanding
   * - message_backstop
     - link loss, full rings, ``NO_HANDLE`` sends, backstop, timeouts, SRAM path, liveness
     - eviction, bank queue, queue toward the pins, whole-path rewinds, early rewinds. One packet
       outstanding
   * - message_pins
     - queue toward the pins, whole-path rewinds, ``NO_HANDLE`` sends, timeouts, SRAM path
     - eviction, bank queue, link loss, early rewinds, backstop, liveness

What the smaller size leaves out:

* A window of more than one slot. The interleaving of an eviction with ops on different slots of one
  line, early and late events inside a window, and the window check beyond the first slot are not
  covered. A two-slot window with the same parts did not finish (over 18 M states in 300 s).
* Eviction together with link loss, early rewinds, the backstop, whole-path rewinds or the queue
  toward the pins, and more than one packet in flight during an eviction.
* Early rewinds together with the backstop, or with more than one packet outstanding and liveness.
  A cut with early rewinds, the backstop, link loss and one packet outstanding passed 6.7 M states
  in 100 s without finishing, and message_pins with early rewinds passed 10 M states in 150 s.
* Liveness with the queue toward the pins and whole-path rewinds. message_pins runs without it.
* Rings of more than one handle, so the order of a walk, the tail advancing over done handles, the
  lap of a ring and the two room levels of the rings (``room_send`` at 64 free entries and
  ``room_rewind`` at 2). In the model a send and a rewind see the same room. A reused handle is
  taken at once here, so the model needs the lap rule of finding 8.
* More than one line, more than two planes (so rewinds spread over several live links), more than
  one path per plane, relock of a lost link.
* The lost-link walk as such. With two planes it rewinds the lost ring on the one live link, which
  the timeout rule already does at any time.
* The bank pipeline (commits are atomic), more than one SRAM read-modify-write in flight, SECDED and
  orphan release, edge refresh, XOFF, ageing and PARK_AGE, duplicate ACKs from the engine, the
  direct rewind port of the cache controller (rewinds of uncached connections always park here).
* Timing. Timeouts, walks, backstop checks and the ``NO_HANDLE`` wait fire at any time, so every
  order is checked but no bound is.

Pipeline model
--------------

The model has two banks, one slot per bitmap word and two groups, a window of 4 PSNs over 16 PSNs,
and one line. Sends arrive in PSN order and ACKs come for any PSN from the edge up to the next send,
which covers early and duplicate ACKs. One new operation enters per even edge. A bank reads and
corrects in one stage and decides and writes in the next, the summary flags are registers, and the
scan reads with the bank's two-cycle latency and skips groups by the flags.

It checks that no decision uses a stale slot or bitmap word, that the bitmap follows the slot words
and the flags follow the bitmap, that each sweep ends at the first unacknowledged PSN as of its last
read, that no edge passes an unacknowledged slot, that updates come only from a sweep's last read,
and that an idle line's edge is its first unacknowledged PSN.

It leaves out ECC, resends and rewinds, steering's lanes and queues, handles, more than one line and
link status. With one slot per bitmap word a group match is a slot match, so the forwarding of a
bitmap word written for another slot of the same word (decision 3) and summary flags over several
slots are not covered. The model with two slots per word was run without a bound and stopped at
300 s after 50.3 M states with no error. That run is partial. Its bank decides one edge after the
read, where the RTL decides three edges after it, so the model needs one forwarding path and the RTL
two (see "Slot-table bank"). The RTL's forwarding is checked by the bank unit test.

rumur does not report which rules fired, so rule coverage is unknown. Copies that turn the
``NO_HANDLE`` send and a backstop acting on a ``NO_HANDLE`` slot into errors fail, so both are
reached.

Findings and decisions
----------------------

1. A send takes its handle when steering accepts it, even if it is parked. With the handle taken at
   replay, the message model deadlocked after 20 rules. A parked send waited for a handle while both
   rings were full of another connection's handles, whose rewinds queued behind that connection's
   parked events in a full miss buffer. A send dropped behind the edge, or decided DEC_LATE_SEND or
   DEC_STALE_SEND, hands its handle back in the same commit.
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
5. Rewinds of a connection being evicted or filled wait in the miss buffer. A filled line starts with
   pending set. Steering's edge copy is written before the update can reach the engine.
6. Early-rewind hand-off. The waiting send takes the freed position. The early rewind takes its new
   handle from the first other ring with room, and when none has room it takes the position its own
   release frees, so the send keeps waiting and the next early rewind follows. The model's rewind
   lane also leaves a ring whose link has a send waiting to that send. The RTL's lane takes from the
   64-entry reserve of a ring (see "Rings") even while a send waits, because the send never uses the
   reserve. Copies of message_rings and message_backstop without the rule completed with no
   error and both liveness properties holding, so with ``NO_HANDLE`` sends the rule is not needed
   for progress. The model keeps it only because a ring of one handle cannot hold a reserve.
7. ACK between the check and the pins. The property that holds is that no request leaves for a
   packet whose ACK committed before the request's check. An ACK that commits after the check can
   still meet its request at the engine, which has released the packet and answers with the ACK
   again, a DEC_DUP_ACK at the bank. The window is bounded by the two checked requests per link
   queued toward the pins, and requests queued while the link is down or in peer XOFF are
   discarded. The message_pins run checks the property at the check. A copy that also asserts it at
   the pins fails after seven rules, so the window is real and the engine must never resend a
   packet it has released. The model lets the engine drop such a request, which covers a repeated
   ACK that is lost again.
8. The request check on (connection, slot) cannot tell a reused handle from the one a request
   names. With one handle per ring the model requested an acknowledged packet. The request's handle
   was released by the ACK and taken again by a rewind of the next PSN of the same slot before the
   check. The check stays as it is because a handle is taken again only after its ring has gone
   round once, 12,288 takes or at least 590 us at 20.83 M takes/s, and a request must reach its check
   well within that. The model encodes this by never taking a ring position that an unchecked
   request names.
9. An ACK that commits into a line after the last sweep and before the line is evicted left the
   evicted connection's trailing slot acknowledged in the SRAM with no fill demand, so its window
   never moved again (found by "every window can close"). The eviction now waits for the scan
   to report the evict done, which it does only when the line has no pending bit and no sweep in
   flight, so every commit of the old connection is swept into its context before the first FILL.
   The model lets the scan sweep a line that has left the map and starts the fill only when pending
   is clear. The earlier fix, a fill demand for a pending evicted line, is no longer needed.
10. Full rings could block every live lane. With every ring full and a send waiting for room
    on each live link, no ACK reached steering, early rewinds only rotated the tail within a full
    ring, and no handle was ever released. message_rings reported it as a violated liveness property
    after a link loss, and the cut without early rewinds as a stuck state. A send that has waited 256
    cycles for ``room_send`` now goes on with ``NO_HANDLE``, takes nothing and is counted on
    ``mon_nohandle``. Its slot never times out, and if the packet is lost the trailing-slot backstop
    requests it. A lane therefore never waits for a ring for ever, and a holding register that lets
    ACKs pass a waiting send is not needed. The message_escape plant removes this rule and is caught.
11. The drain and the direct rewind port never window-check a rewind or a check, because their own
    handle match decides. Only sends, resends and ACKs are window-checked, and a window-dropped event
    that carries a handle hands it back.

Reference model decisions
=========================

The reference model (``model/``) follows the main path and, with ``timeout_units`` set, the
timeout, request, cache and SRAM half. The testbench feeds it the free choices the RTL made, and
the model checks each choice against the rules and computes every slot word, decision, release,
request and update itself. It settles these points that the rules leave open. Those seen at the
pins or at a free point are repeated in the interface document.

Main path
---------

* A miss allocates its line before the window check. Several misses at one edge may take the lowest
  free lines in any order, and the allocation record carries the choice. A line taken out of the map
  is never free for steering's own allocation.
* Edge copies are checked per link. The edge each link uses never goes back, and it must have been
  published for the line.
* A decision without a write reports ``mon_new`` equal to ``mon_old``. For an uncorrectable word the
  old data is not compared, and the decision is taken from a free slot of epoch 0. A FILL's own data
  is trusted.
* A sweep that leaves the edge unchanged emits no update, and its link is not checked. The 1.5 us
  bound is not checked by the model for an update whose last committed ACK, the one that let the edge
  pass, was drained from the miss buffer, because the model gives such an ACK no time at the pins.
  The testbench's own latency check covers those ACKs whose connection was cached. The scan may
  sweep a line that has left the map until the line's first FILL or EVICT, and such a sweep moves
  the evicted connection's edge.
* A rewind keeps the slot's path and retransmit count. The count rises on the resend (DEC_RESENT).

Handles and walks
-----------------

* A send's take comes at or before its steering outcome, a rewind-lane take in the same cycle as
  the lane's acceptance. A take lands on the ring's head and never on a handle that is live or
  whose release the manager has not yet applied. A send takes with at least 62 entries free, which
  is the 64-entry reserve less the one cycle that ``room_send`` is registered.
* The hand-back of a send dropped by steering or by the drain, and of DEC_LATE_SEND and
  DEC_STALE_SEND, releases the send's own handle. A release of ``NO_HANDLE`` is suppressed.
* An age is the number of age ticks since the take. A timeout candidate needs an age above
  ``HANDLE_TIMEOUT``, and a live handle older than ``HANDLE_TIMEOUT`` plus three ticks without a
  candidate is an error while no walk is open and every link has credit.
* A candidate is judged at the cycle in which its manager wrote it to the candidate queue, not when
  the arbiter takes it, because it may wait there for credit much longer than 16 cycles. It may name
  a handle released up to 16 cycles before that write, because the walk read it earlier. The bank
  or the SRAM path then skips the rewind. An early candidate may likewise name a tail that was
  released within those 16 cycles, after which the tail has moved on.
* Path silence uses the age ticks. Every ACK that reaches steering counts against it, whatever its
  outcome. The model follows ``path_send`` and ``path_ack`` as steering pulses them, because an
  ACK's steering record can come edges after a send that left the resolve stage with it. A walk
  queued for a path restarts that path's timer. A new walk of a path still being walked restarts
  from the tail with the new head.
* A lost-link walk may start only when every event sent on any link before the FIFO mark has reached
  steering. The walk and a silence walk must, by the end of the run, have left no live handle behind
  the head they recorded, except those a silence walk skips (rewind-flagged or another path).
* The new handle of a rewind comes from the first ring with room in the order carrying link, then
  carrying link + 1, + 2, + 3. An early rewind of ring p uses p + 1, p + 2, p + 3, p. A ring may be
  passed over only when it had fewer than two entries free in that cycle or the one before, or when
  its link held a send with ``room_send`` in the resolve stage in that cycle, whether or not the
  send left. The testbench taps that term, and fails a held send that ends without a take unless
  ``need_room`` follows.
* A rewind sent to a bank takes its place among the events of its slot when it enters the bank
  queue, not at its take. It may pass events of its slot that were steered before that but had not
  reached the queue, and no event steered after it may commit first.
* A lost-link rewind may be carried by any live link with credit. The round-robin order is not
  checked, only that the arbiter's issues on each link stay within their 6 credits.
* A credit returns when the bank or the SRAM path commits DEC_REWIND_SKIP or DEC_CHECK_LIVE, when
  the request check keeps or discards the request, and at once for a rewind that parks. The drain
  takes a credit again at its record of a parked rewind or check, some cycles before the RTL's
  take, and that credit returns the same way. The count with replays only decides whether a link is
  out of credit for the timeout check, and the bound of 8 is checked by the RTL.
* An orphan is released by the model at the skip's commit when the old handle is live and its age
  is above ``HANDLE_TIMEOUT``, which is what its manager decides later, because an age only grows.
* The next early rewind of a ring may follow the commit of the previous one, acted or skipped.

Backstop and refresh
--------------------

* The highest PSN sent starts one behind the edge after a core reset, so a connection that never
  sent is never backstopped. It is updated by every send and resend commit of a bank or the SRAM
  path. The cache controller records a send for the SRAM path when the drain decides on it, which
  can be several microseconds before its read-modify-write commits while the SRAM is busy, so a
  backstop may also rely on a send that the drain has taken and not yet committed.
* The backstop's preferred link is the connection's last update link. A backstop for a stale edge
  value, or with the link the connection had before its last update moved it, is allowed for up to
  16 cycles after the change, because the walker reads both with the context. A backstop of the
  stale edge is judged against that edge, both for the highest PSN sent and for its timer, and it
  does not restart the timer of the new edge.
* A CHECK restarts the backstop timer when the rewind arbiter takes it from the walker, which is
  some cycles before the rewind lane takes its handle. The testbench records that take, and an age
  tick between the two is not counted.
* The walker skips both connections of an evict and fill from the map removal on, and the fill names
  its connection only with its first FILL, so the oldest fill demand counts as filled from the
  removal. A backstop that fell due during the move is due within one walker pass after the
  insertion.
* An edge refresh and a resent edge go through the cache controller's update input. A refresh needs
  more than ``EDGE_REFRESH`` ticks since the last update routed for the connection. A resent edge is
  owed to every connection whose last update was routed to a link at its ``link_dead``, taken after
  the routes of the edge before, and it must be routed before the run ends. A moved update is the
  connection's last update on its new link and settles a resent edge owed for the old one.
* Timer registers written by the host reach the model at the edge at which the host sees the write
  done. The core takes them a few cycles later, so a trace lowers a timer only while handles are
  live.

Miss buffer and cache
---------------------

* The drain applies the window check against the connection's edge to every parked event, cached
  or not, because a replay into a bank would otherwise write a protocol-error PSN into the line.
  Rewinds and checks are not window-checked, because their decision covers a PSN the edge has
  passed.
* A cached connection with nothing left in the miss buffer may still park while the testbench sees
  its line's parked-behind flag set, and for 16 cycles after the flag clears or the last entry
  leaves the buffer. The flag clears only at the sweep's visit after the drain has finished the
  entry, which can be some tens of cycles after the entry left the buffer. The flag must not clear
  while an entry parked more than 16 cycles earlier is still in the buffer, and no line may end a
  run with its flag set and nothing parked.
* A rewind's record comes at the edge of its handle take, some cycles before it parks, so its place
  in the miss buffer follows the edge of the park, behind events parked in between. A park in the
  edge of the take counts as after it, so such a rewind may go to its bank or the direct port. The
  lane looks the connection up when it loads the rewind, so a rewind of a connection inserted
  within 16 edges before the take may still go to the direct port.
* An operation that was in a bank queue at a map removal commits on the line after the removal and
  before the line's first FILL or EVICT.
* The drain takes the direct port's rewinds in port order. One whose connection is cached by then,
  or is leaving its line, is replayed into its bank, any other goes to the SRAM, and none is taken
  while its connection's words are moved. Each must commit by the end of the run.
* A fill demand is raised by an ACK that the SRAM path commits at the connection's edge, whatever its
  decision, once per connection until its fill.
* Line idleness and the age of the oldest fill demand count plain ticks, not age ticks. The
  parked-age XOFF ends when the eviction starts, and the fill names its connection only with its
  first FILL, so a line that has been removed and not yet filled counts as the fill of the oldest
  demand.
* A rewind or check taken from the direct port after its connection has been filled is applied in
  the connection's bank, without the replay flag, because the SRAM copy is stale once the line
  holds the words.
* An uncorrectable old word returned by a FILL or an EVICT is written to the SRAM rebuilt the same
  way as an uncorrectable fill (rewound, path 0, ``NO_HANDLE``, retries 0, epoch of the window PSN),
  so that the evicted connection never reads a lost slot as acknowledged.
* An entry of the connection leaving a line that the drain takes after the map removal is replayed
  into the line, because the connection has stale SRAM words until its eviction writes them. The
  model has no record of the cycle in which the drain starts to hold the two connections, so it
  accepts such a take up to the line's first FILL or EVICT, and a take of the connection being
  filled up to its first FILL. After that, entries of both wait for the map insertion.
* The first FILL or EVICT of a line requires the old connection's context edge to equal its first
  unacknowledged PSN, which is what the scan's evict handshake guarantees.

Requests
--------

* A request is routed before its check, and the check record names the link the request was routed
  to. A kept request for a packet whose ACK committed before the check is an error. An ACK that
  commits between the check and the pins is allowed.
* A request or update queued on a link that stops being live is moved to the next live link and
  appended to its queue, or a request is discarded at the transmit side and counted.

Not modelled
------------

* The SECDED check bits. The model compares the 29 data bits only.
* The limit of two checked requests queued per link toward the pins, which needs the transmit FIFO
  occupancy as seen in core_clk. The testbench checks it.
* The host link reset and its training (R3-8), the SRAM pins and the 72-bit crossing (DR-17).
* That an edge refresh or the scan's sweep after a fill happens at all. Only their legality is
  checked.

Open points found while modelling
---------------------------------

* The path-silence rule as written lets a path that was idle for longer than ``PATH_SILENCE`` be
  declared silent by its first new send, whose packet is then requested although it is in flight.
  A send that sets the "send since last ACK" flag could restart the path's timer.
* A handle of a rebuilt slot that a lost-link walk reaches before it is ``HANDLE_TIMEOUT`` old is
  refused as an orphan and stays live until the timeout walk rewinds it again. The model's end-of-run
  check of that walk reports it as left behind.

Known issues and parts not built
================================

The project keeps a single list of missed targets, failing tests and parts not yet built, each with
its reason, under "Known issues" in the README.
