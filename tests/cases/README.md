# Testbench traces

The top-level testbench (`tests/tb/`) reads one trace per run. A trace drives the four link models, which play
the packet engines at the pins of `tracker_top`. Every trace here except `murphi_*.trace` is written by
`generate.py`, and each says so in its first line. Edit the generator and run it again rather than editing a
trace.

```
python3 tests/cases/generate.py          # rewrites every generated trace in this folder
make test-tb                             # the CI cases
make test-linerate                       # linerate.trace, outside CI
make test-random RANDOM_SEED=7           # 24 random traces written to build/tb/random, outside CI
python3 tests/cases/generate.py --random 24 --reset-seeds 1-4 --out DIR   # the same, plus the reset traces on seeds 1 to 4
python3 tests/cases/generate.py --refresh-mix 30 --seed 1 --out DIR      # light traffic with the shortest timers, outside CI
```

## Format

One directive per line. `#` starts a comment. Times are in ns from the end of the start-up, which is the first
core clock edge at which all four receive links are up, all four banks have finished clearing and every link
model has seen our transmit link leave training, plus 100 ns.

| directive | meaning |
|---|---|
| `at <ns> <link> send\|resend\|ack <conn> <psn> <path> [badcrc] [first] [beforestop <gap>]` | the link model sends this event in the first free frame slot at or after `<ns>`, later if held by our XOFF |
| `at <ns> <link> clockstop <ns>` | the forwarded clock and lanes of the link stop for the duration |
| `at <ns> <link> garble <ns>` | the lanes carry random bits for the duration |
| `at <ns> <link> badframes <count> [lost]` | the engine sends this many consecutive data frames with no event and a wrong CRC, from the first frame slot at or after `<ns>`, ahead of the events due by then. With `lost` the plane's packets are lost too (see "Requests") |
| `at <ns> <link> xoffhold <ns>` | the engine sets the xoff bit in its frames for the duration |
| `at <ns> <link> retrain <ns>` | the engine sets the retrain bit in its frames for the duration |
| `at <ns> resetn <ns>` | RESET_N is held low for the duration |
| `at <ns> pllunlock core\|left\|right <ns>` | LOCK of that PLL is held low for the duration, and its outputs keep running |
| `at <ns> <link> linkloss <ns>` | as `clockstop`, and every packet sent on that plane whose ACK has not reached the pins by the stop is lost |
| `at <ns> path <path> dead <ns>` | every packet sent on that path (0 to 63) in the window is lost, and so are the ACKs of its earlier packets not yet delivered |
| `at <ns> sramflip <conn> <psn> <bit>` | bit 0 to 35 of the SRAM word {conn, psn[10:0]} flips in the SRAM model |
| `at <ns> bankflip <conn> <psn> <bit>` | bit 0 to 35 of the bank word of that slot flips. The connection must be cached at that time |
| `at <ns> qspi write <address> <value>` | a register write over the QSPI pins, in hex or decimal |
| `at <ns> qspi read <address> [expect <value>]` | a register read over the QSPI pins, checked when a value is given |
| `gen spray key=value ...` | generated traffic, see below |
| `set key=value ...` | testbench settings for this trace, see below |
| `expect hole <conn> <psn>` | the edge of the connection must end at this PSN |
| `expect parked [<count>]` | events parked by steering, by default every event sent for a connection that never got a line; the drain must have emptied the miss buffer by the end |
| `expect missxoff` | the miss buffer must raise XOFF, every engine must see it and stop within 1.0 us |
| `expect overload` | the trace overloads a bank on purpose, see the latency check below |
| `expect requests <count>` | exactly this many retransmit requests reach the pins, drain included |
| `expect norequests` | no retransmit request may reach the pins |
| `expect parkxoff` | the parked-age XOFF must be raised at least once |
| `expect parkage` | whenever the parked-age XOFF is due, it must be on within one tick and 1 us (see below) |
| `expect evictions <min> [within <ns>]` | at least this many evict-and-fill cycles, each listed in the report with its duration, and with `within` none may take longer at the SRAM (see below) |
| `expect sramreads <conn> <max>` | the SRAM model sees at most this many reads of the connection's table (words {conn, 0 to 2,047}) in the whole run |
| `expect edge <conn> <psn>` | the last update of the connection at the pins must be this PSN |
| `expect noresends` | no engine may resend a packet, whether asked by a request or by an edge repeat |
| `expect served` | every parked event must be applied, the miss buffer must be empty, and every connection must end with its edge at the pins past the ACKs steering took of its lowest sent PSN onwards. A drain that decides nothing for 200 us while the miss buffer holds entries fails at once |
| `end <ns>` | no event may be timed later; the run drains for a fixed time after it and then checks |

A send goes out on the plane of its path, so the reader rejects a send or resend whose path is not on its link.
An ACK may use any link. Events queued before `end` are still sent during the drain. The flags are:

- `badcrc` corrupts the CRC of the frame that carries the event. The event must never reach steering.
- `first` holds the event, and everything behind it on that link, until the first data frame after the link has
  retrained at or after `<ns>`, or the first after the engine's lost reports that go ahead of it. The event must
  then arrive and commit. It tests an access in the first frame slot after a link comes back.
- `beforestop <gap>` holds the event, and everything behind it on that link, for the last frame slot whose frame
  ends at least `<gap>` ns before the next `clockstop` or `linkloss` of the link, so that the frame ends `<gap>` to
  `<gap>` + 32 ns before the stop. The trace needs such a stop after the event's time, and the run fails if the slot
  is missed.
- `drop` (sends only) loses the packet in the fabric, so its ACK never comes. The tracker must request it once,
  within `HANDLE_TIMEOUT` x `TICK` + 2 ticks + 20 us of its last send or resend report. With `badcrc` as well, and no recorded send
  of the connection after it, only an edge refresh brings it back, and the bound grows by (`EDGE_REFRESH` + 1)
  x `TICK` + 12.8 us.
- `dropack` loses the ACK of a packet that arrived, with the same expectation as `drop`.
- `norecord` loses the send event as `badcrc` does, and the ACK comes as usual.

A send takes one of `drop`, `dropack` and `norecord` at most. A send with `badcrc drop` loses both its record and
its packet, which is the case the trailing-slot backstop is for.

Two `sramflip` directives at one time make a double-bit error. The timers are written over the QSPI pins during the
start-up, before any traffic, and a `qspi read` of an address that does not exist yet reads as zero.

The link models answer our requests as the engines do. An engine resends a requested packet `reqdelay` after the
request reaches its pins, as a `resend` on the link that carried the request, and then acknowledges the resend
after a delay from the trace's ACK range on a random live link, unless the packet is marked to be lost again. A
packet whose ACK the engine has already sent is never resent, and the engine answers its request with that ACK
again on the link that carried the request, `reqdelay` later. An update that repeats an engine's current edge makes it report its unacknowledged sends at and beyond the edge again
as resends on their own planes. An engine keeps the furthest edge it has seen.

An engine also learns of a loss of its link toward us. When our transmit link of its plane turns from data
frames to training frames that the engine did not ask for, it reports again every send of that plane that it
holds unacknowledged and whose report left in the 2 us before, or is still waiting in the engine. Each goes once,
with its own type, PSN and path and with the `lost` bit (event bit 42) set, ahead of the engine's other events.
The reports wait for their own link k and go on it once it carries our data frames again. If it does not within
64 us of the moment the engine saw the turn, they go on the first link in the order k+1, k+2, k+3 that carries
our data frames and is not held by our XOFF. When every such link is held they take the first of them that
carries our data frames, and when none carries our data frames they stay on link k. A waiting report leaves the
queue of its own link and goes only in this form, with its trace line and flags, except a report marked `first`
or `beforestop`, which stays where the trace placed it. This is the engines' behaviour in every trace. It also
follows a host reset of a receive link, where the tracker takes the reports as ordinary sends, but not a
tracker reset or a transmit reset, whose training frames come after our forwarded clock stopped. A `linkloss`
loses the packet of a waiting report whose time is before the stop, like the packets already on the wire.

The `resetn` and `pllunlock` directives are read by the testbench itself (`tests/tb/pin_events.cpp`), which
hands the rest of the trace to the shared reader. `resetn` and `pllunlock core` reset core_clk's domain, and the
engines then restart every connection at PSN 0: each drops the events it still holds that are timed before the
reset, and sends the rest once its link has trained again. A trace must therefore time every event of the
connections' old run before the reset and start them again at `psn=0` after it. `pllunlock left` resets
tx_clk_left's domain and sram_clk, `pllunlock right` tx_clk_right's.

## Settings

A `--set key=value` on the testbench command line overrides the trace.

| key | default | meaning |
|---|---|---|
| `seed` | 1 | link model parameters (lane skew, bit phase, start phase, XOFF reaction), also `--seed` |
| `drain` | 20000 | ns run after `end` before the final checks |
| `latency` | 1500 | ns allowed from the first bit of an ACK to the end of the update that passes it |
| `reaction` | random 600 to 1000 | ns from the end of our XOFF frame to the last event frame the engine starts |
| `ppm0` .. `ppm3` | -100, -30, +40, +100 | forwarded clock offset of each link |
| `pll_lock` | 2000 | ns from the PLL outputs starting to LOCK |
| `list_from` | none | ns; every edge move whose ACK starts at or after this time is listed with its latency, and the report gives their worst and median |
| `list_count` | none | exactly this many edge moves must be listed |
| `list_step` | none | every listed update must move its connection's edge by exactly this many PSNs |
| `tick` | 4 | `TICK` in us, written over the QSPI pins at start-up |
| `handle`, `silence`, `trail`, `refresh`, `park`, `evict` | 25, 50, 50, 250, 25, 11 | `HANDLE_TIMEOUT`, `PATH_SILENCE`, `TRAIL_TIMEOUT`, `EDGE_REFRESH`, `PARK_AGE` and `EVICT_IDLE` in ticks, written likewise |
| `reqdelay` | 500 | ns from a request at an engine's pins to its resend |
| `overtaken` | none | at least this many refreshes must be overtaken in the scheduler by a newer scan update of their connection |
| `lostbound` | 1000000 | ns allowed from a `linkloss` stop to the last request for its lost packets, and from a `badframes` run marked `lost` to the first request of each of its packets |
| `sramseed` | 0 | SRAM contents at power-up: 0 for all zero, else random words from this seed |

## Generated traffic

`gen spray` makes packets of a range of connections. Each packet is a send on the plane of a random path and an
ACK on a plane of its own after the ACK delay. The planes of successive sends, and of successive ACKs, are random
permutations, so the links carry equal loads. A connection continues from its last PSN in a later block unless
`psn=` is given. The reader stops with an error if a connection would send a PSN less than 5 us after the ACK of
the PSN a window (2,048) behind it.

| key | meaning |
|---|---|
| `start`, `end` | ns range of the sends (`end` is required) |
| `conns` | connection or inclusive range, such as `1-24` (required) |
| `rate` | M events/s over all four links, extra events included (required) |
| `ackdelay` | ns range of the delay from send to ACK, default 300-2000 |
| `planes` | planes used, such as `013`, default all four |
| `psn` | first PSN of every connection in the block |
| `dup` | fraction of packets with a second ACK 20 to 3000 ns later on a random plane |
| `early` | fraction of packets whose ACK comes 50 to 400 ns before the send |
| `resend` | fraction of packets resent on a random path 0.2 to 1.5 ACK delays after the send |
| `drop`, `dropack`, `norecord` | fraction of packets whose send carries that flag |
| `seed` | generator seed |

## Checks

Every run fails on any of the following, and on a trace it cannot read, a start-up that does not finish, or a
run-time limit.

- Every event sent reaches steering once, in order per link, unless its frame had `badcrc`, overlapped a
  `garble` or `clockstop` (from four frames before a clock stop, for the frames still in the receive pipeline,
  to the first data frame after the link came back), came after a `badframes` run up to that first data frame, or
  the link was retraining. Lost events are counted by cause. The outcome of such a loss is checked by the `expect`
  directives, not here.
- Each steering outcome, bank commit, scan read, sweep and route is fed to the reference model in core clock
  edge order, and the model's errors fail the run. Updates at the pins are compared with the model per
  connection and link.
- Each allocation takes the lowest free line, and the edge each steering lane uses is one the scan broadcast
  for that line, never older than the last one that link used.
- Every dispatched event commits exactly once, and no two events of one link and slot commit out of order.
  Each commit raises ack_valid (with its line and link) and release_valid (with the handle the slot held)
  exactly when its decision calls for them, and reads a clean slot word.
- No sweep and no update at the pins passes a PSN whose ACK has not committed, and no retransmit request names
  an acknowledged PSN.
- Each update at the pins is compared with the furthest earlier update of its connection on that link since the
  last core reset, and one behind it fails the run unless it was moved off a link that stopped being live. The
  report line `update order` gives the updates compared and the refreshes that the scheduler took and a newer
  scan update of their connection overtook.
- Every payload at the pins was routed to that link by the scheduler, in order, and every routed payload
  reaches the pins.
- The update that first passes each PSN ends within 1.5 us of the first bit of the ACK that let the edge pass
  it, except in the cases of `doc/interface.rst`, "Window updates", which are reported separately as held. A
  full miss buffer is recognised only with `expect overload`, as an ACK that waited more than 500 ns before
  steering took it. An ACK of a connection that held a line when its frame began at the pins is held to the
  bound even if it parked behind the connection's earlier entries, and the report gives the worst of those on
  a line of its own (`parked behind`).
- The edge of a connection stops below an acknowledged PSN only where an event of that PSN was lost or the
  trace expects the hole. Such holes are listed, because this build has no backstop timer.
- Links without disturbances count exactly as many bad frames as were sent with `badcrc`.
- Each evict and fill is timed at the SRAM from the first write of the evicted connection's table to the last
  access of that table or of the table of the connection mapped into the line, and the report lists it with
  its writes and reads. With `expect evictions <min> within <ns>` a longer one fails the run.
- miss_xoff is on from 256 parked events and off below 128, allowing two core cycles of lag.
- Our payload frames stop within 1.0 us of the engine's XOFF, and each transmit link sends at least 64 training
  frames after its reset.
- Every update that the scheduler hands a transmit link is the next one routed to that link.

## Requests

- Every packet of a `drop` or `dropack` send is requested exactly once within its bound, and its resend is
  acknowledged.
- A request made by the handle timeout (a candidate with reason timeout) leaves the pins no earlier than
  `HANDLE_TIMEOUT` x `TICK` after the ring take of its handle. The take is the monitor's record of it, and
  the smallest values of both registers in force between the take and the first bit of the request frame
  set the bound. The report gives the earliest such request against its bound.
- A request for a packet whose ACK committed before the request check, for a PSN the engine never sent, or a second
  request for a packet less than `HANDLE_TIMEOUT` x `TICK` minus one tick after the first fails the run.
- At a `linkloss`, every lost packet is requested exactly once and no other packet is resent for a request from the
  stop to the last of those requests, which must come within `lostbound`. The other three links keep the 1.5 us
  update bound throughout. The report gives the time from the stop to the last request.
- A `badframes` run marked `lost` loses every packet sent on its link at or before `<ns>` unless an ACK of it is
  timed before `<ns>`, whether or not its report ever reaches the pins, and the reader drops the trace's later ACKs
  of those packets. Each must then be requested within `lostbound` of `<ns>`, and exactly once up to the first ACK
  of its resend. The report gives the number requested and the latest first request.
- A `path dead` window is recovered by path-silence or timeout rewinds that request exactly the packets it lost.

## Parked-age XOFF

With `expect parkage` the testbench keeps its own list of fill demands, oldest first. A demand is raised by an ACK
that the SRAM path commits at its connection's context edge, which is the last edge the scan swept for the
connection (0 after a core reset), and only once until the connection's map insertion, which serves it. While the
oldest demand has waited more than `PARK_AGE` ticks and no line is between its map removal and its insertion, the
parked-age XOFF is due. `park_xoff` must then be on within one tick and 1 us of the later of two times: the
demand's raise plus `PARK_AGE` ticks, and the moment it became the oldest with no eviction running. The tick is the
timer resolution of the specification ("Timers"), and the 1 us covers the few core cycles from the SRAM path's
commit to the XOFF register. A demand that reaches the head already older than `PARK_AGE`, as the second of two
demands does when the first fill ends, is therefore due at once. The reference model allows its timer slack on
top (15 ticks at a `TICK` of 1 us), so this check is the tighter one. The report's `parked age` line gives the
demands, how often the XOFF was due and late, and its longest delay after the due time.

## Resets at the pins

The checks below run in every trace, and the ones that need a reset in every trace that makes one.

- While core_rst is asserted, from its second core edge on, every valid, ready and status output of the core
  units and the transmit queues is low (the list of the specification's clocks and resets section, and every
  monitor strobe). The first edge is left out because most core units reset synchronously.
- A core reset retires the reference model and its errors count. Events still on the wire, in the receive FIFOs
  or in steering are lost, dispatched events are never committed, and routed payloads are flushed, except a frame
  already chosen, which may still leave. A fresh model follows from the next edge.
- Only training frames leave while the core is in reset, from 96 ns after the assertion (a frame chosen before
  it may still leave). The banks raise in_ready 2,048 to 2,100 cycles after the release, and every engine
  retrains.
- ACKs that reach the pins before every receive FIFO has drained after the bank clear are listed as held, and at
  least one edge move after that must be held to the latency bound.
- While a transmit reset is asserted, the lanes and forwarded clocks of its side are low and its transmit queues
  are not ready. In the first cycle after a queue reset ends, upd_ready is high, and an update written in it is
  the first payload at the pins after the training frames.
- Payloads in a transmit queue when it is reset may never leave. Each is listed in the report as flushed, an
  expected loss because the edge refresh is not built, and the model is told that it left. A connection whose
  edge at the pins then stays short is listed, not failed. Any other payload that does not arrive fails.
- In a trace whose resets are transmit resets alone (engine XOFF is the only other disturbance), no receive
  link goes down, the links of the other side never retrain and see no training frames, the links of the reset
  side retrain and carry an update again, and at least one update must have waited for the first cycle after
  the queue reset.

## Cases

Each case below is written by its own function in `generate.py`, and a case that changes the timers does so with
`set`. For `lost_link_full` the generator refuses a ring span at the loss that would reach the handle timeout, or a
handle timeout above the specification's largest timeout for the tick used. The simulated time is the end of the
trace plus its drain, and CI is `make test-tb`.

| trace | what it shows | simulated | run |
|---|---|---|---|
| `lost_link_full` | link 2 is lost with 12,010 live handles in its ring, from 16 cached and 8 uncached connections, while links 0, 1 and 3 carry 42 M events/s. Every lost packet is requested within 1 ms and the link relocks | 2.8 ms | CI |
| `full_rings_lost_plane` | all four rings within 84 entries of full, then plane 0 is lost. Only its 12,216 packets are requested, within 1 ms | 1.6 ms | CI |
| `lost_link_under_thrash` | link 0 is lost while 24 uncached connections hold handles and parked events, with the cache turning over | 2.0 ms | outside CI |
| `acks_in_other_fifos_at_loss` | ACKs that reached the pins before the loss wait in the other receive FIFOs, and their packets are not requested | 150 us | CI |
| `single_drops_busy_path` | three single drops on path 17 while other connections keep ACKs coming on it, each requested by its timeout | 123 us | CI |
| `refresh_behind_update` | 24 connections with `EDGE_REFRESH` 5 get one ACK per walker pass, stepped by two core cycles a pass, so that the scan hands over a new edge while the walker's refresh of the old one enters the scheduler. No refresh may leave behind its newer update | 1.7 ms | CI |
| `backstop_lost_send_record` | packets lost with their send frames are requested by the backstop, and the last one sent by the edge refresh | 103 us | CI |
| `ageing_frozen_in_xoff` | the parked-age XOFF holds every engine for three handle timeouts, and nothing is requested | 254 us | CI |
| `pinned_handle_early_rewind` | three packets whose ACKs are lost pin ring 1, which fills before their timeout and rewinds them early | 950 us | CI |
| `idle_connection_never_requested` | an idle connection with every packet acknowledged is never requested | 140 us | CI |
| `idle_after_reset` | after `RESET_N` no connection that never sent is requested | 210 us | CI |
| `request_discarded_after_ack` | ACKs race the timeouts of their packets, and requests whose ACK has committed are discarded at the check | 93 us | CI |
| `silent_path_rewound` | a dead path is rewound whole, and only its own packets are requested | 143 us | CI |
| `request_on_link_down` | checked requests queued on a link that loses its clock, or whose engine holds it in XOFF, are never sent late | 163 us | CI |
| `tx_reset_full_window` | the update that opens a full window is flushed by a transmit reset, and the edge reaches the pins again | 130 us | CI |
| `quiet_25th` | a quiet 25th connection behind 24 busy ones at line rate gets its update within the parked-age bound (201.3 us), and the connection that gave up its line gets one back within the same bound again | 438 us | CI |
| `parked_behind_acks` | a 25th connection at 4 M events/s gets a line while the events of its whole evict and fill remain in the miss buffer, under 90 M events/s of other traffic. Its ACKs park behind them, and their updates miss the 1.5 us bound (known issue) | 192 us | outside CI, fails |
| `cache_thrash_short` | 32 connections thrash the cache, with evictions, fills and a rewind in the SRAM | 724 us | CI |
| `cache_thrash_40` | 48 connections at 90 M events/s thrash the cache. The report lists each evict and fill against 47 us | 3.2 ms | outside CI |
| `two_demands_one_idle_line` | two connections wait for a line while only one line is idle | 503 us | CI |
| `sram_errors` | single-bit errors are corrected and double-bit errors counted in read-modify-writes, fills, an SRAM rewind and a bank word of a filled line | 363 us | CI |
| `sram_double_error_fill` | a double-bit error in an outstanding slot of an evicted line is rebuilt as rewound and requested by the backstop | 353 us | CI |
| `bank_double_error_orphan` | a double-bit error in a bank word orphans a live handle, which is released, and ring 1 then wraps with no early rewind | 1.1 ms | CI |
| `sram_reset_keeps_tables` | an SRAM reset alone keeps the table of an uncached connection with an open window in epoch 1 | 463 us | CI |
| `tx_pll_unlock_right` | the right transmit PLL loses lock in mid-traffic, with updates waiting for the first cycle after it | 44 us | CI |
| `link_reset_host` | a host reset of a healthy receive link loses no event, so nothing is requested | 102 us | CI |
| `host_registers` | every register read and written, counters cleared and counted, a timer changed while it runs, interrupts raised, masked and cleared | 294 us | CI |
| `link_reset_dead_engine` | the host resets link 1 and its engine's clock then stops for good. A packet lost on plane 0 is requested within the handle timeout bound, because our XOFF toward a link that is down holds back no ACK | 58 us | CI |
| `evict_idle_255` | with `EVICT_IDLE` 255 a line is evicted for a 25th connection once it has had 255 full ticks without an event, and not before | 310 us | CI |
| `evict_idle_254` | the same with `EVICT_IDLE` 254 | 309 us | CI |
| `handle_timeout_phase` | 32 packets lost at scattered phases of a 4 us tick are each requested no earlier than 20 us after the take of their handles | 40 us | CI |
| `fill_zeroed_table` | the fill of a connection whose table is zeroed up to slot 1 reads only slot 0, so that table is read four times at most in the run, read-modify-writes and the backstop's check included | 60 us | CI |
| `evict_fill_line_rate` | an evict and fill under 97.7 M events/s, with every ACK 4 us after its send, ends within 46.8 us at the SRAM | 105 us | CI |
| `ack_after_bad_frames` | an ACK in the frame right after 16 bad frames that declare its link lost. The edge must pass the packet, which is never resent | 60 us | CI |
| `ack_before_clock_stop` | an ACK whose frame ends 64 to 96 ns before its link's clock stops for good. The edge must pass the packet, which is never resent | 60 us | CI |
| `drain_wait_lost_link` | plane 2 is lost while 12 of its 36 connections have no line. Every lost packet is requested within 1 ms, and every parked event and demand is served | 1.2 ms | CI |
| `drain_wait_thrash` | 40 connections thrash the cache with losses, duplicate ACKs, an engine XOFF and a host reset of a receive link, so rewinds and checks of uncached connections go both to the drain's direct port and behind parked events. Every parked event and demand is served | 1.1 ms | CI |
| `drain_wait_own_eviction` | the resends and ACKs of 24 connections with rewound packets park just after each one's own eviction begins, and every parked event and demand is served | 1.8 ms | CI |
| `last_send_before_clock_stop` | the last send of conn 0 (PSN 10) is in a frame that ends 8 to 40 ns before plane 2's clock stops for good, so its report is lost in the receive pipeline. The engine's lost report brings it back, and it is requested within 1 ms and the edge passes it | 1.15 ms | CI |
| `sends_after_bad_frames` | the reports of conn 0's PSN 10 to 21 on plane 1 go out right after 16 bad frames, and the plane's packets are lost (`badframes 16 lost`). PSN 10 to 17 fall in frames the lost link ignores. Every lost packet is requested once within 1 ms, and the edge reaches 32 | 1.15 ms | CI |
| `send_before_stop_trail_255` | with `TRAIL_TIMEOUT` 255 and 48 M events/s, the report of conn 5 PSN 70 is in a frame that begins 116 ns before plane 3's clock stops, while 22 other packets of the plane are in flight. All 23 are requested within 1 ms | 1.18 ms | CI |
| `evict_at_event_limit` | connections 100 to 103 send 512 packets each and then get all their ACKs at the full frame rate on four links, so evictions start with the miss buffer at its event limit of 472 entries. Every eviction and fill ends and every ACK is applied; the updates of the filled lines miss the 1.5 us bound behind their parked entries (known issue) | 946 us | outside CI, fails |
| `second_demand_age_200` | with `PARK_AGE` 200, a second fill demand waits more than 255 ticks behind the first, and its parked-age XOFF follows the first fill at once (`expect parkage`) | 824 us | CI |
| `second_demand_age_100` | the same with `PARK_AGE` 100 | 724 us | CI |

In the transmit reset traces the engines of the other side hold our links from halfway through the reset until
after it, so that no link is live when it ends. The updates of ACKs taken meanwhile then wait for the first cycle
in which the reset side takes them, whatever the link model seed. `reset_n_mid_traffic` and `core_pll_unlock` read
the host port during the reset, where it answers not ready, and read and write it once the banks have cleared.

The random regression adds a link loss, a dead path or cache thrash (30 to 40 connections) to one trace in two on
average, and shortens the timers in every trace so that a loss is recovered before the drain ends. Around a link
loss the connections that use every plane keep off the lost link for a whole ACK delay, so that the packets of two
extra connections on that plane are the only ones lost with it.
