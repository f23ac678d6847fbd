# Murphi model runs

Every run explores the whole state space, with no `--bound`. rumur 2025.02.02 (Debian package
rumur 2025.02.02-1), generated C built with `gcc -O2 -mcx16` (gcc 12.4.0), 15 threads,
`--pack-state off`, 300 s limit per run. Commands: `make model BUILD=<dir>` and
`make model-bugs BUILD=<dir>`. The machine was shared with other jobs during these runs (load
average between 26 and 33 on 15 cores), so times are high and vary from run to run. message_pins
is the closest to the limit.

The message model now follows three rules added to the timeout and cache design. A send
that finds its ring full stalls its lane and may go on with `NO_HANDLE` at any moment while the ring
stays full, because the 256-cycle wait is not timed. The trailing-slot backstop is modelled as a
CHECK op through the rewind lane, issued for a connection once a send of its edge PSN has
committed, and decided as DEC_BACKSTOP or DEC_CHECK_LIVE. The eviction waits until the scan has
swept a pending line, and the fill demand for a pending evicted line is gone. The holding register
that let ACKs pass a waiting send is removed, as steering has none.

## Results

| run | parts | states | rules fired | time | result |
|---|---|---|---|---|---|
| message_cache | eviction, bank queue, drain, SRAM, timeouts, `NO_HANDLE` sends, liveness | 1,805,679 | 6,791,580 | 96 s | no error, both liveness properties hold |
| message_rings | link loss, full rings, early rewinds, `NO_HANDLE` sends, SRAM, timeouts, liveness | 1,632,795 | 7,214,112 | 83 s | no error, both liveness properties hold |
| message_backstop | link loss, full rings, backstop, `NO_HANDLE` sends, SRAM, timeouts, liveness | 1,146,521 | 5,259,945 | 51 s | no error, both liveness properties hold |
| message_pins | queue toward the pins, whole-path rewinds, `NO_HANDLE` sends, no liveness | 8,419,082 | 40,410,289 | 191 s | no error |
| pipeline | one slot per bitmap word, window of 4 over 16 PSNs | 1,569,384 | 4,637,905 | 14 s | no error |

All message runs use a one-slot window over four PSNs, one handle per ring, two connections and two
planes. message_rings and message_backstop keep one packet outstanding over both connections, as
message_cache does. `make model` passed.

From the logs:

```
message_cache: exit 0, 96 s, 1805679 states, 6791580 rules fired in 96s.
message_rings: exit 0, 83 s, 1632795 states, 7214112 rules fired in 83s.
message_backstop: exit 0, 51 s, 1146521 states, 5259945 rules fired in 51s.
message_pins: exit 0, 191 s, 8419082 states, 40410289 rules fired in 191s.
pipeline: exit 0, 14 s, 1569384 states, 4637905 rules fired in 14s.
```

## Before and after

| run | before (last record) | after |
|---|---|---|
| message_cache | 316,629 states, 13 s, no error | 1,805,679 states, 96 s, no error |
| message_rings | 575,110 states, 39 s, both liveness properties violated (finding 10) | 1,632,795 states, 83 s, no error, one packet outstanding, backstop off |
| message_backstop | not run, no backstop in the model | 1,146,521 states, 51 s, no error |
| message_pins | 4,859,158 states, 98 s, no error, early rewinds on | 8,419,082 states, 191 s, no error, early rewinds off |
| pipeline | 1,569,384 states, 11 s | 1,569,384 states, 14 s, no error (model unchanged) |

With `NO_HANDLE` sends the traps of full rings are gone and the state spaces grow. The first copy
with every part on but eviction, bank queue, whole-path rewinds and the pins queue (the old rings
cut) passed 13.4 M states at 300 s without finishing. Runs with liveness off and one part less:

| copy | states | time | result |
|---|---|---|---|
| rings cut, early rewinds off, backstop on | 4,202,297 | 59 s | no error, not used (liveness off) |
| rings cut, one packet outstanding, early rewinds and backstop on | over 6.7 M | over 100 s | stopped |
| rings cut, one packet outstanding, backstop off | 1,632,795 | 26 s | no error, kept as message_rings |
| message_cache with the backstop on | over 6.2 M | over 68 s | stopped, backstop moved to its own cut |
| message_pins with early rewinds and the backstop | over 13 M | over 191 s | stopped |
| message_pins with early rewinds, backstop off | over 10.2 M | over 147 s | stopped, early rewinds off |

## Planted bugs

| run | cut | plant | states | time | caught by |
|---|---|---|---|---|---|
| message_epoch | cache | epoch relation set to zero | 262 | 0 s | invariant "slot states agree with the engine" |
| message_busy | cache | fill starts without waiting for `line_busy` | 492 | 0 s | assertion "bank writes a word it does not own" |
| message_behind | cache | line inserted without the parked-behind flag | 1,229 | 0 s | invariant "parked entries keep their line parked-behind" |
| message_pending | cache | fill starts while the line is still pending | 2,017,210 | 154 s | liveness "every window can close" |
| message_escape | rings | no `NO_HANDLE` send, a send waits for room for ever | 118,541 | 8 s | liveness "every handle can be freed" (and "every window can close") |
| pipeline_merge | pipeline | scan sees the bitmap before the same-edge write | 3,003 | 1 s | assertion "sweep result differs from the bitmap at its last read" |

A failing run stops at its first error, so its state count varies with the thread schedule. `make
model-bugs` passed. Every plant was caught, none timed out, and `formal/cex_trace.py`
turned the message_epoch and pipeline_merge counterexamples into traces in the build folder. The
message_pending and message_escape counterexamples need the cache controller, the timeout managers
and full rings, so they stay as step lists.

message_pending now plants the old fault of finding 9 (specification, "Model checking") against
the new rule: the fill starts while the line is still pending. message_escape removes the
`NO_HANDLE` rule, and message_rings then reaches the full-ring trap of finding 10 again. Its
counterexample, in real terms:

1. Connection B (uncached, drained to the SRAM) sends on link 1, times out, and is resent and
   acknowledged. Connection A takes the line, sends on link 1 and times out, so each ring holds one
   rewound handle.
2. A's send waits for room in ring 0 with A's ACK behind it on link 0, and B's send waits for room
   in ring 1 on link 1.
3. Link 1 is lost. No ACK reaches steering, early rewinds only rotate the full rings, and no handle
   is ever freed (22 rules to the trap).

## Hand-off rule of the rewind lane

The model's rewind lane leaves a ring whose link has a send waiting to that send. The RTL's lane
does not. It takes from the 64-entry reserve of the ring, which a waiting send never uses. A copy of
message_rings without the rule, so that a rewind may take the very position a waiting send needs,
completed with 1,926,746 states in 115 s, and a copy of message_backstop with 1,508,992 states in
69 s. Both found no error and both liveness properties held. With `NO_HANDLE` sends the rule is not
needed for progress. The model keeps it, because a ring of one handle cannot hold a reserve, and the
copies without it stand for the RTL's behaviour. message_cache and message_pins were not run
without it.

## Not checked

- Bitmap words of more than one slot in the pipeline model. With two slots per word it reached
  50.3 M states in 300 s without an error and did not finish.
- Windows of more than one slot, rings of more than one handle (so the two room levels), more than
  two planes or one line, and eviction together with link loss, early rewinds, the backstop or the
  queue toward the pins.
- Early rewinds together with the backstop, and early rewinds with more than one packet outstanding.
- Liveness in message_pins.
- The 256-cycle wait and `TRAIL_TIMEOUT`. The model lets both fire at any moment.
- Which rules fired. rumur does not report rule coverage. Scratch copies that turn the `NO_HANDLE`
  send (rings cut) and a backstop acting on a `NO_HANDLE` slot (backstop cut) into errors failed at
  48 and 177 states, so both paths are reached.
- The committed `tests/cases/murphi_message_epoch.trace` and `tests/cases/murphi_pipeline_merge.trace`
  were not refreshed (`make model-traces`).
