# Reference model

The reference model follows the tracker at transaction level. The testbench feeds it the choices the RTL made at its free points, as records from the commit monitor, and the model computes every slot word, decision, edge, update and request itself and compares the RTL's own reported values against them. It is a C++17 library with no dependencies outside the standard library.

- `include/tracker_frames.h` holds the external and internal formats: CRC-8, inbound events and frames, outbound payloads and frames, lane and beat mapping, slot words, bank operations, the window check and the slot decision table. The testbench uses the same encoders and decoders.
- `include/tracker_model.h` holds the checker, `tracker::TrackerModel`.

`make model-lib` builds `$(BUILD)/model/libtracker_model.a`, `make model-test` builds and runs the unit tests, and `make model-faults` plants each fault of `tests/plant_faults.py` in a copy of the model and fails unless every listed test fails on it and every test fails on at least one fault.

## Feeding the model

Edges count rising edges of core_clk. Times are in whatever base the testbench picks, but the same one for sent events and for frames at the pins.

| call | when |
|---|---|
| `on_event_sent(time, link, event)` | the link model puts an event frame on the wire |
| `on_lost_event(link, event)` | a frame the testbench corrupted, or lost in a link reset |
| `on_steer(SteerRecord)` | steering outcome: edge, link, event, outcome, edge used, line, replay flag |
| `on_commit(CommitRecord)` | bank write-back: edge, bank, operation, decision, old and new slot data, ECC flag |
| `on_scan_read(ScanReadRecord)` | scan read of a line |
| `on_sweep(SweepRecord)` | sweep done: line, old edge, new edge, link |
| `on_route(RouteRecord)` | scheduler route: preferred and chosen link, payload, link-up vector |
| `on_transmit(TransmitRecord)` | payload seen at the transmit pins |
| `flush()` | apply the records held for the current edge |
| `finish()` | end-of-run checks, returns false on any error |

Records must come in edge order. Records of one edge may come in any order, because the model holds them until a later edge arrives and then applies them as commits (lowest bank first), scan reads, sweeps, steering outcomes (lowest link first) and routes. A commit at edge r is therefore seen by a scan read at edge r, and of two ACK commits of one line at one edge the higher bank sets the line's last ACK link.

Errors are kept as strings that start with the edge and the connection. `print_errors` prints the first `ModelConfig::errors_printed` of them and the count of the rest.

## What is checked

- Every steering record matches the oldest waiting event of its link with the same word. Events skipped over must be declared lost by `finish`. An event taken after a later one of its link is an error.
- A hit is classified from the edge used, which must have been published for that line (at allocation or by a sweep) no later than the record and no older than the edge last used for that line. A miss takes one of the lowest free lines with edge 0, or parks when no line is free. Later events of a connection with parked events must park too.
- Each commit matches a dispatched event in its bank. Commits of one link keep their dispatch order within a bank, and events of one slot dispatched at different edges commit in dispatch order. Sends carry ring = arrival link and handle = that ring's counter, counted over dispatched sends and resends.
- The old slot word, decision and new slot word are compared exactly. A decision that writes nothing reports the old word as the new one.
- A sweep must start from the model's edge, follow at least one read of its line, and end at the first unacked PSN at or after the old edge as of its last read. When the edge moves, the link must be the link of the last ACK commit of that line at or before that read. Independently of the slot table, every PSN the window passes must have had an ACK committed.
- Routes follow the scan's update order and the link rule (preferred link if up, else the next up in the order k+1, k+2, k+3). Payloads at the pins are compared in order per connection and link. With `update_latency_limit` set, an update must reach the pins within that time of the latest pin time among the ACKs of the PSNs it passes.
- `finish` also requires every dispatched event committed, every update and request routed and seen at the pins, and every cached line's edge equal to its first unacked PSN.

## Timeout, request, cache and SRAM half

With `ModelConfig::timeout_units` set, the model follows the handle rings, the rewind arbiter, steering's rewind lane, the miss-buffer drain, the connection cache and the request check. The testbench feeds the free choices the RTL made as records, and the model checks each choice against the rules and then computes every slot word, decision, release, request and update itself. Without the flag the model checks the built main path, where steering stamps dispatched sends from a wrapping counter per link, and the records below are not used.

| call | record |
|---|---|
| `on_tick(TickRecord)` | coarse tick, with or without the age tick |
| `on_take(TakeRecord)` | a ring's take port: ring, handle, connection, slot, path in plane, rewind flag, lane |
| `on_release(ReleaseRecord)` | a done bit set by a manager, with `ModelConfig::release_records` |
| `on_candidate(CandidateRecord)` | a candidate taken by the rewind arbiter: ring, handle, connection, slot, path, whole, reason, and the edge of its queue write when the record comes later than that |
| `on_walk(WalkRecord)` | a silence walk queued, or `lost_walk`, with the head recorded and, for a loss, the pin time of the FIFO mark |
| `on_path(PathRecord)` | steering's `path_send` and `path_ack` pulses. Once fed, they alone set the path silence state, and each send take must pulse its path one edge later |
| `on_rewind_lane(RewindLaneRecord)` | steering took a REWIND or CHECK (the 84-bit operation with the new ring and handle) and sent it to a bank, the miss buffer or the cache controller's rewind port |
| `on_drain(DrainRecord)` | the drain engine took the miss buffer's head: replay, SRAM, behind or protocol error |
| `on_commit(CommitRecord)` | banks 0 to 3 and the SRAM path as bank 4, every operation code; drained entries carry OP_REPLAY |
| `on_map(MapRecord)` | map removal or insertion of a line |
| `on_route(RouteRecord)` | also requests with their ring and handle, refreshes and resent edges (`ROUTE_REFRESH`), and payloads moved off a link that went down |
| `on_check(CheckRecord)` | the request check just before the transmit link, kept or discarded |
| `on_discard(DiscardRecord)` | a request popped without being sent (XOFF, training, link down), pins side |
| `set_need_room`, `set_xoff_held`, `set_link_up`, `set_parked_xoff` | levels: a send waiting for room, any link that is up held in XOFF by us, route_live, the park XOFF |
| `on_link_dead`, `set_timers` | a link that stopped being alive (`link_dead`), and timer registers written by the host |
| `on_link_lost`, `set_receive_up`, `set_lost_window` | a receive link's `link_lost` pulse and `link_up` level, and the RTL's `lost_window` |
| `on_lost_take(LostTakeRecord)` | `lost_take`: a receive FIFO's head taken into the lost-report queue, at the edge of the FIFO read |
| `on_lost_issue(LostOpRecord)`, `on_lost_drop(LostOpRecord)` | the queue's CHECK taken by the rewind arbiter (`lost_valid` and `lost_ready`), and a report dropped as outside the window (`lost_drop`), with their ops |

Records of one edge are applied as ticks, allocations, commits (lowest bank first), releases, scan reads, sweeps, map changes, takes, walks, path pulses, candidates, steering outcomes, lost takes, lost issues, lost drops, rewind-lane records, drains, routes and checks.

A steering record carries the edge of its FIFO read (`pop_edge`), and a rewind-lane CHECK says whether the arbiter took it from the lost-report queue (`lost`) rather than from the walker.

### Rules checked

- A send that has waited 256 edges for room_send goes on without a handle (NO_HANDLE, no take).
- Takes are at the ring's head, never onto a handle that is live or not yet released by its manager, and a send takes only with at least 62 free (the 64-entry send reserve less one registered cycle). A send reaches steering with the take its lane made, and a send dropped behind the edge or as a protocol error, or committed as DEC_LATE_SEND or DEC_STALE_SEND, gives its handle back.
- A timeout candidate is aged more than `handle_timeout` age ticks, comes in send order from the walk pointer, which only moves forward, and passes no live handle. A live handle older than the timeout plus one tick plus `timeout_slack_ticks` with no candidate is an error while no walk is open and every link has credit.
- A silence walk starts only for a path with a send since its last ACK and no ACK for more than `path_silence` age ticks, covers every live handle of that path not taken by a rewind, and is due within the slack. Only one silence walk runs in a ring, and a running walk waits while the rewind arbiter cannot issue (a link out of credit, or parked rewinds or miss-buffer entries with the credits in flight above 124 or 500), so a path that fires meanwhile is due within the slack after the last tick at which the arbiter was held. A lost-link walk starts only after link loss, once every event sent before the FIFO mark has reached steering, and covers every handle up to the recorded head. An early rewind needs a send waiting for room, is the ring's tail, and waits for the previous one's commit.
- The rewind lane's PSN comes from the connection's edge, the carrying link follows the link rule from the slot's plane (any live link for a lost-link rewind), the arbiter's own issues hold at most `issue_credits` (6) of a link's credits, a replay of a parked rewind or check takes one again at its drain record, and the new handle comes from the first ring in the order (carrying link, then the next ones, or the plane's other rings first for an early rewind) with room. The rewind goes to the bank when the connection is cached with nothing parked, behind the connection's parked entries when it has any (its credit then returns at once, at most 128 rewinds are parked, and its place in the buffer follows the edge of its park, behind events parked since its take), and otherwise to the cache controller's rewind port, which applies it in the SRAM ahead of the drain. A park in the edge of the take counts as after it.
- The drain takes the miss buffer's head. Events are checked against the connection's edge first; the rest replays into the bank when the connection is cached or is leaving its line, and is applied in the SRAM otherwise, and no entry of a connection whose words are being moved is taken.
- A skipped rewind whose slot did not hold its old handle releases that handle as an orphan when it is live and more than `handle_timeout` age ticks old.
- A backstop CHECK names the edge, needs the highest PSN sent at or beyond it and the edge unchanged for more than `trail_timeout` age ticks, restarts that time itself at the arbiter's take (`issue_edge` of its rewind-lane record), and is due within the slack once the trailing slot has no live handle, but not while the connection is moved (the oldest demand from its line's removal) nor within the slack after its line's insertion. A CHECK of the edge before a move within the record lag is judged against that edge and its time. A refresh or resent edge needs more than `edge_refresh` ticks since the last update, or a link that died (`link_dead`, not an engine's XOFF) after carrying the connection's last update. A moved update is the last update, on its new link. That resend is allowed once, at any time after the link went down, also after a newer update of the connection. A connection that never had an update has no last update link.
- An eviction needs a fill demand, a line idle for more than `evict_idle` ticks (stamped by dispatched events, replays and the map insert) and no line used less recently, counting idle ticks to at most 256, so lines idle for 256 ticks or more are equal. The first FILL or EVICT comes after the scan has swept every commit of the old connection and with no SRAM read-modify-write of either connection in flight. A fill is of the oldest demand, carries the SRAM word of each slot once (an uncorrectable word rebuilt as rewound with no handle), and the line is inserted after all 2,048 slots with the context's edge. The park XOFF needs a demand more than `park_age` ticks old and is released only after an eviction starts.
- Lost reports. The honour window of plane p opens at the `link_lost` pulse of receive link p and closes `lost_window_edges` (8,192) edges after that link's `link_up` rises again. A new loss, or the link going down again, keeps it open, and a host reset alone opens none. A send or resend with bit 42 read from any FIFO is taken into the lost-report queue exactly when its path's plane is in its window at the edge of the FIFO read, and steered as an ordinary send otherwise. Within `lost_window_lag` (4) edges of a window boundary either is accepted, and the RTL's `lost_window` must open and close within that lag of the model's window. The queue takes no ring handle, and nothing else reaches the queue.
- The queue offers a report as a CHECK with OP_PSN its PSN, OP_LINK its plane and OP_CONN its connection, in order within a plane, and only once the lost-link walk of that plane has started since its last loss. In the rewind lane it needs the PSN in [edge, edge + 2,048) of the connection's context edge and a carrying link by the link rule from its plane at the arbiter's take. It takes its new handle, credit and target like any CHECK, and its commit is decided from the model's own slot (DEC_BACKSTOP with one request, or DEC_CHECK_LIVE), but it does not restart the edge-still time and is not a send. A report outside that window is dropped and counted as a protocol error, and a drop of a report inside it is an error. Every report taken must be offered and then checked or dropped by the end of the run.
- The request check keeps a request only while its handle is live, taken by a rewind, for the same connection and slot, and a kept request for a packet whose ACK committed before the check's accept edge (six edges before the check record) is an error. A later ACK is counted as acked after check. A request and every update must reach the pins of the link they were routed to, or be discarded there.

## Settled points

The design's rules leave these open. The model settles them as follows, and the interface specification should record the same choices.

- A miss allocates its line before the window check, so an event that then fails the check against edge 0 still leaves the line allocated.
- Several misses at one edge may take the lowest free lines in any order.
- The reported line is compared only for dispatched events.
- For an uncorrectable ECC word the old data is not compared, the decision is taken from a free slot of epoch 0, and the new data is compared only when the decision writes. A FILL's own data is trusted.
- A sweep that leaves the edge unchanged emits no update and its link is not checked. The number of reads per sweep has no upper bound in the check.
- The highest PSN sent starts one behind the edge, so a connection that never sent is never backstopped.
- A registered status or a read (room, route_live, XOFF, a released handle, the parked-behind flag, the context edge) may lag its record by `record_lag_edges`.
- The drain applies the window check to every parked event, cached or not, and never to a rewind or a check, whose decision covers a PSN the edge has passed.
- An uncorrectable old word returned by a FILL or an EVICT is written to the SRAM rebuilt the same way as an uncorrectable fill.
- Path silence counts every ACK event that reaches steering, whatever its outcome. Line idleness counts every event dispatched at steering, in ticks.
- The SECDED check bits are not modelled, because the model compares the 29 data bits only.
- The honour window's count of 8,192 edges restarts at every rise of `link_up` while the window is open, so a host reset of the link in the window extends it.
- A send take names the path within its plane only, so its `path_send` pulse may be of any plane. A send with bit 42 that is steered as an ordinary send takes its handle from its arrival ring but pulses the path of its own plane.
- A lost report may be dropped before or after the arbiter takes it. The window check of a drop or a CHECK also accepts the edge before a move within the record lag.
