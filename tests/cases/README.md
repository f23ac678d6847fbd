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
```

## Format

One directive per line. `#` starts a comment. Times are in ns from the end of the start-up, which is the first
core clock edge at which all four receive links are up, all four banks have finished clearing and every link
model has seen our transmit link leave training, plus 100 ns.

| directive | meaning |
|---|---|
| `at <ns> <link> send\|resend\|ack <conn> <psn> <path> [badcrc] [first]` | the link model sends this event in the first free frame slot at or after `<ns>`, later if held by our XOFF |
| `at <ns> <link> clockstop <ns>` | the forwarded clock and lanes of the link stop for the duration |
| `at <ns> <link> garble <ns>` | the lanes carry random bits for the duration |
| `at <ns> <link> xoffhold <ns>` | the engine sets the xoff bit in its frames for the duration |
| `at <ns> <link> retrain <ns>` | the engine sets the retrain bit in its frames for the duration |
| `at <ns> resetn <ns>` | RESET_N is held low for the duration |
| `at <ns> pllunlock core\|left\|right <ns>` | LOCK of that PLL is held low for the duration, and its outputs keep running |
| `gen spray key=value ...` | generated traffic, see below |
| `set key=value ...` | testbench settings for this trace, see below |
| `expect hole <conn> <psn>` | the edge of the connection must end at this PSN |
| `expect parked [<count>]` | parked events at the end, by default every event sent for a connection that never got a line |
| `expect missxoff` | the miss buffer must raise XOFF, every engine must see it and stop within 1.0 us |
| `expect overload` | the trace overloads a bank on purpose, see the latency check below |
| `end <ns>` | no event may be timed later; the run drains for a fixed time after it and then checks |

A send goes out on the plane of its path, so the reader rejects a send or resend whose path is not on its link.
An ACK may use any link. Events queued before `end` are still sent during the drain. The flags are:

- `badcrc` corrupts the CRC of the frame that carries the event. The event must never reach steering.
- `first` holds the event, and everything behind it on that link, until the first data frame after the link has
  retrained at or after `<ns>`. The event must then arrive and commit. It tests an access in the first frame slot
  after a link comes back.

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
| `seed` | generator seed |

## Checks

Every run fails on any of the following, and on a trace it cannot read, a start-up that does not finish, or a
run-time limit.

- Every event sent reaches steering once, in order per link, unless its frame had `badcrc`, overlapped a
  `garble` or `clockstop` (from four frames before a clock stop, for the frames still in the receive pipeline,
  to the first data frame after the link came back) or the link was retraining. Lost events are counted by cause.
- Each steering outcome, bank commit, scan read, sweep and route is fed to the reference model in core clock
  edge order, and the model's errors fail the run. Updates at the pins are compared with the model per
  connection and link.
- Each allocation takes the lowest free line, and the edge each steering lane uses is one the scan broadcast
  for that line, never older than the last one that link used.
- Every dispatched event commits exactly once, and no two events of one link and slot commit out of order.
  Each commit raises ack_valid (with its line and link) and release_valid (with the handle the slot held)
  exactly when its decision calls for them, and reads a clean slot word.
- No sweep and no update at the pins passes a PSN whose ACK has not committed, no update goes backwards on a
  link, and no retransmit request names an acknowledged PSN.
- Every payload at the pins was routed to that link by the scheduler, in order, and every routed payload
  reaches the pins.
- The update that first passes each PSN ends within 1.5 us of the first bit of the ACK that let the edge pass
  it. Updates whose link, or the link of that ACK, was held by the engine's XOFF or was retraining are reported
  separately. With `expect overload`, so are updates whose ACK waited more than 500 ns before steering took it.
- The edge of a connection stops below an acknowledged PSN only where an event of that PSN was lost or the
  trace expects the hole. Such holes are listed, because this build has no backstop timer.
- Links without disturbances count exactly as many bad frames as were sent with `badcrc`.
- miss_xoff is on from 256 parked events and off below 128, allowing two core cycles of lag.
- Our payload frames stop within 1.0 us of the engine's XOFF, and each transmit link sends at least 64 training
  frames after its reset.
- Every update that the scheduler hands a transmit link is the next one routed to that link.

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
