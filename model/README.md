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

## Units not yet in the RTL

These rules run only when the testbench calls them, at the free points the RTL picks. Each call checks that the step is legal and applies its effect. Handle overflow, rewinds and ring walks are checked only with `ModelConfig::timeout_units` set.

| call | rule |
|---|---|
| `timer_tick`, `set_xoff_held` | a handle's age is the number of coarse ticks since its take, not counting ticks while any link is held in XOFF |
| `rewind(RW_TIMEOUT)` | the ring's oldest live handle, aged at least `timeout_ticks`; on a rewound slot this is the repeated request |
| `rewind(RW_PATH_SILENCE)` | any handle of the ring once the path has had no ACK for `timeout_ticks`; acts only where the slot's path matches |
| `set_link_up`, `rewind(RW_LOST_LINK)` | walks the lost plane's ring in send order up to the head recorded at the loss |
| `backstop` | requests the trailing PSN once its slot has had no live handle for `timeout_ticks`, and only when a send at or beyond the edge was reported |
| `edge_refresh` | re-sends the current edge after `refresh_edges` without an update |
| `request_check` | a queued request survives only while its handle is live for the same connection and PSN |
| `evict`, `fill`, `set_parked_xoff`, `advance` | LRU line idle for `idle_evict_edges`, fill of the connection with the oldest parked event, parked replay before newer events, XOFF at the parked age limit or the high-water mark |

A rewind releases its old handle, marks the slot rewound and takes a new handle from the ring of the link that will carry the request (the slot's plane, or the next link up), else from the next ring in the same order with room, else it waits. A send into a full ring releases that ring's oldest live handle first and takes the freed position itself, so the rewind it caused waits for room rather than rewinding another ring's handle. Waiting rewinds take room in arrival order as handles are released, and a waiting rewind whose slot is acknowledged or resent is dropped.

## Settled points

The design's rules leave these open. The model settles them as follows, and the interface specification should record the same choices.

- The handle counter advances only for sends and resends that steering dispatches. A parked send is stamped when it is replayed.
- A miss allocates its line before the window check, so an event that then fails the check against edge 0 still leaves the line allocated.
- Several misses at one edge may take the lowest free lines in any order.
- The reported line is compared only for dispatched events.
- For an uncorrectable ECC word the old data is not compared, the decision is taken from a free slot of epoch 0, and the new data is compared only when the decision writes.
- A sweep that leaves the edge unchanged emits no update and its link is not checked. The number of reads per sweep has no upper bound in the check.
- Without the timeout units, steering's counter may wrap onto a live handle. The model counts this in `handle_reuses` and does not report it.
- A rewind keeps the slot's path and retransmit count. The count rises on the retransmitted send (DEC_RESENT).
- A lost plane's ring can receive new handles from the walk, because its released positions may be the only room left. The walk stops at the head recorded at the loss, so those handles are not walked again.
- The backstop writes the trailing slot as rewound with path 0 and retransmit count 0.
- Path silence counts every ACK event that reaches steering, whatever its outcome.
- A bank operation has one handle field, so it cannot carry both the handle a rewind checks and the one it takes. Rewinds are applied by the `rewind` call, and a bank commit with an operation code above 2 is reported as an error until the format is settled. The decision codes `DEC_REWOUND` and `DEC_REWIND_SKIP` exist only in the model.
- The SECDED check bits are not modelled, because their parity matrix is not specified.
