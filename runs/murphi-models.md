# Murphi model runs

Both models are checked with rumur 2025.02.02 from the Debian package, the generated C built with
`gcc -O2 -mcx16`, 15 threads, `--pack-state off`. `make model` runs both and `make model-bugs` runs
the planted-bug copies. Neither model finishes its full state space inside the five-minute limit,
so both runs are bounded in depth (`--bound`). Everything below is within that bound only.

## Results

| run | bound | states | rules fired | time | result |
|---|---|---|---|---|---|
| message | 24 | 15,823,461 | 59,953,825 | 163 s | no error |
| pipeline | 40 | 29,657,490 | 99,727,361 | 94 s | no error |
| message_epoch (bug) | 24 | 652,779 | 2,393,336 | 6 s | caught, invariant |
| pipeline_merge (bug) | 40 | 11,429 | 15,931 | 0 s | caught, assertion |

The counts of a bounded run vary by a few percent between runs, because the threads reach some
states first by a longer path and then stop at the bound. An earlier run of the same bug copies
gave 660,722 and 6,474 states.

## Planted bugs

`message_epoch` sets the epoch relation to zero, so the bank decides from the slot state alone.
The first send into a reused slot is then taken as a late send of an acknowledged packet.

```
invariant "slot states agree with the engine" failed
Rule "engine sends", c: conn_t_1, k: plane_t_1 fired.
Rule "steering stamps and takes a send", k: plane_t_1 fired.
Rule "engine reports an ACK", c: conn_t_1, s: 0, k: plane_t_1 fired.
Rule "steering takes an ACK", k: plane_t_1 fired.
Rule "engine sends", c: conn_t_1, k: plane_t_1 fired.
```

`pipeline_merge` gives the scan the bitmap word as it was before the bank's write at the same
edge. The sweep then stops one slot short of the first unacknowledged PSN at its last read.

```
Assertion failed: pipeline_merge.m:206: sweep result differs from the bitmap at its last read
Rule "even edge", n: 1 fired.
Rule "odd edge" fired.
Rule "even edge", n: 1 fired.
Rule "odd edge" fired.
Rule "even edge", n: 2 fired.
```

Both counterexamples are turned into `tests/cases/murphi_message_epoch.trace` and
`tests/cases/murphi_pipeline_merge.trace` by `formal/cex_trace.py` (`make model-traces`).

## Runs that changed the models

| run | before | after |
|---|---|---|
| first message model, rings of 3 handles, no bound | over 300 s at 31 M states | cut down |
| send takes its handle at replay | deadlock after 20 rules | handle stamped by steering before parking |
| rings of 1 handle | request for an acknowledged packet | request check also wants a rewind's handle |
| atomic evict and fill, window shift, 2 unacknowledged packets | over 280 s at 93 M states (no invariants) | bound 24, 163 s |
| pipeline with both banks free to accept | over 280 s at 58 M states | one new operation per even edge |
| pipeline with any PSN of the window as input | over 200 s at bound 24 | in-order sends, bound 40, 94 s |

The deadlock came from a parked send of the cached connection that needed a handle while both
rings were full of the other connection's handles. Their rewinds had to queue behind that
connection's own parked events, and the miss buffer was full. Once a send takes its handle when
steering accepts it, a replay never waits for a ring and the miss buffer always drains.

The request for an acknowledged packet came from handle reuse. A rewind took handle 0 of ring 1
and queued a request for it, the ACK released the handle, and a late resend of the same packet
was stamped with the same handle. The check found the handle live with the same connection and
PSN and let the request out. An entry flag that marks handles taken by a rewind closes this.

## Not checked

- The full state space of either model. Both results hold only up to the depth bound, and a
  counterexample longer than 24 rules (message) or 40 core cycles (pipeline) would be missed.
- Progress. A liveness property (every connection can drain its window) was written and dropped,
  because rumur cannot decide it on a bounded search. Only stuck states are found.
- Which rules the bounded runs fired at least once. rumur does not report rule coverage.
