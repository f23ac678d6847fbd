# Random regression and reset traces at d9a7e43

We ran the 24 random traces of `make test-random` on generator seeds 1 and 2, and the eight reset
traces on link model seeds 1 to 4, against the RTL of d9a7e43 (that of fc5a177 with the scheduler of
6c3859d). Neither set had been run before. The commands were those of `tests/tests.mk`, run by hand
with four jobs:

```
make tb-sim TB_JOBS=4
python3 tests/cases/generate.py --random 24 --seed 1 --out build/tb/random-s1/traces
python3 tests/tb/run_cases.py --sim build/tb/obj/tb_sim --out build/tb/random-s1 --jobs 4 build/tb/random-s1/traces/*.trace
python3 tests/cases/generate.py --out build/tb/reset/traces --reset-seeds 1-4
python3 tests/tb/run_cases.py --sim build/tb/obj/tb_sim --out build/tb/reset --jobs 4 build/tb/reset/traces/*_seed[1-4].trace
```

Seed 2 ran the same way. `--reset-seeds` also writes the 40 generated CI and open traces, which we
left out. A seed-1 reset trace is the committed trace with `set seed=1` added, which is the default,
so those eight repeat `make test`. We also ran the CI and open traces for reference.

Every failure below is named by its error at the earliest core clock edge. The runner named the
first line of stdout and then stderr, where the model writes, so a checker line always won over an
earlier model error. Times from the waveforms are simulation times (traffic starts at 79.155 us),
and other times count from the start of the traffic.

## Random traces

Seed 1 passed 12 of 24 and seed 2 passed 14. The passing ones were, for seed 1, 000, 003, 004, 007,
010, 012, 014, 017, 019, 020, 021 and 023, and for seed 2, 000, 003, 004, 005, 007, 008, 012, 014,
015, 016, 018, 021, 022 and 023. Every plain trace passed but one, and every link-loss and thrash
trace failed.

| seed, trace | kind | first error | cause |
|---|---|---|---|
| 1, 001 | link loss | edge 10941: candidate ring 3 handle 373 (reason 1) is not live | B |
| 1, 002 | thrash | edge 7668: backstop of PSN 0 (conn 269), but nothing at or beyond it was reported sent | A |
| 1, 005 | dead path | edge 10963: ring 3 handle 138 aged 46 ticks without a timeout candidate | C, D |
| 1, 006 | thrash | edge 9236: backstop of PSN 0 (conn 582), nothing reported sent | A |
| 1, 008 | link loss | edge 9124: second request for conn 364 PSN 14 21.552 us after the first | B |
| 1, 009 | dead path | end of run: conn 34 PSN 46 was lost at 37.643 us and never requested | D |
| 1, 011 | link loss | edge 10887: second request for conn 930 PSN 12 3.216 us after the first | B |
| 1, 013 | thrash | edge 6804: backstop of PSN 0 (conn 96), nothing reported sent | A |
| 1, 015 | thrash | edge 7449: backstop of PSN 0 (conn 225), nothing reported sent | A |
| 1, 016 | thrash | edge 7478: backstop of PSN 0 (conn 231), nothing reported sent | A |
| 1, 018 | thrash | edge 7763: drain took op 0 PSN 0 (conn 899), the head is conn 885 op 2 PSN 0 | A |
| 1, 022 | link loss | edge 9109: second request for conn 467 PSN 14 22.128 us after the first | B |
| 2, 001 | thrash | edge 7743: drain took op 0 PSN 0 (conn 394), the head is conn 402 op 0 PSN 1 | A |
| 2, 002 | link loss | end of run: conn 186 PSN 0 was requested 2 times, once expected | B |
| 2, 006 | plain | end of run: conn 773 PSN 707 was lost at 15.826 us and never requested | C |
| 2, 009 | link loss | edge 9047: second request for conn 783 PSN 11 20.592 us after the first | B |
| 2, 010 | link loss | edge 9443: path 55 silent for 36 ticks with no walk | B, C |
| 2, 011 | link loss | edge 11182: second request for conn 274 PSN 20 5.568 us after the first | B |
| 2, 013 | thrash | edge 7761: drain took op 0 PSN 0 (conn 721), the head is conn 722 op 0 PSN 1 | A |
| 2, 017 | thrash | edge 15752: backstop of PSN 0 (conn 860), nothing reported sent | A |
| 2, 019 | link loss | edge 10914: second request for conn 917 PSN 5 4.464 us after the first | B |
| 2, 020 | thrash | edge 7940: backstop of PSN 0 (conn 323), nothing reported sent | A |

## Reset traces

| trace | seeds 1, 2, 3, 4 | first error | known issue |
|---|---|---|---|
| `reset_n_mid_traffic` | pass, pass, pass, pass | | |
| `core_pll_unlock` | pass, pass, pass, pass | | |
| `tx_pll_unlock` | fail on all four | edge 9763: conn 140 edge 1 owed on a live link after its last update's link went down | 4 |
| `tx_pll_unlock_right` | fail on all four | edge 9763: the same for conn 180 | 4 |
| `rx_reset_mid_traffic` | fail on all four | edge 10385: lost-link walk of ring 2 while link 2 is live | 1 |
| `link_reset_host` | fail, fail, pass, fail | edge 10163: conn 176 trailing PSN 44 without a live handle and no backstop for 36 ticks | 4 |
| `idle_after_reset` | fail on all four | edge 10727: conn 547 edge 0 sent again 20 ticks after the last update | 4 |
| `sram_reset_keeps_tables` | fail on all four | update 1,543.6 to 1,703.6 ns after its ACK (seed 3, conn 8) | 3 |

Nine of 32 passed. Every failure is of the kind its trace shows on seed 1, so the reset traces found
nothing outside the known issues. The link model seed sets the lane skews, bit phases, XOFF
reactions and the fabric's random choices, while the clock offsets stay fixed. Four of the six
failing traces fail at the same edge on every seed, and `link_reset_host` at the same edge on the
three seeds where it fails. The latency of `sram_reset_keeps_tables` reaches 1,703.6 ns on seed 3,
beyond the 1,516 to 1,532 ns the README gives for known issue 3.

## Causes

**A, cache thrash (known issue 2).** All ten thrash traces fail with the drain order errors of
`cache_thrash_40` and the unparked replays of `ageing_frozen_in_xoff`. In seven of them the first
error is a trailing-slot backstop for a connection whose sends the model has not seen commit. The
waveform of seed 1 trace 002 shows the drain taking the PSN 0 send of conn 269 from the miss buffer
at 80.86 us, and the backstop CHECK of conn 269 PSN 0 issued at 95.96 us with no SRAM path commit of
that connection in between. The context's highest PSN sent is written by the drain (`conn_cache.v`),
which here took the op 15 us before any SRAM path commit, while the context table of the
specification defines it as the highest PSN committed. We have not decided which of the two should
change. `sram_double_error_fill` shows the same model error.

**B, link-loss traces (generator).** The two connections lost with the link had an ACK delay of 40
to 50 us, against a path silence of 20 and a handle timeout of 30 ticks of 1 us. The fabric
acknowledges a resend after the connection's own ACK delay, so each resend's path went silent before
its ACK could come and the packet was requested again (78 requests for 40 lost packets in seed 1
trace 008). For conn 364 PSN 14 (seed 1, trace 008) the send on plane 0 at 9.409 us was lost with
link 0 at 10 us, requested at 13.571 us, resent on path 41 at 14.099 us and requested again at
35.123 us. Its first ACK came at 51.233 us. The same traces also showed the candidate and
dispatch-order errors of `request_on_link_down` and `request_discarded_after_ack`, which the
corrected traces no longer reach. With an ACK delay of 9 to 15 us, which still ends every ACK after
the loss, eight of the nine pass. Seed 2 trace 010 then fails on cause C.

**C, rewind arbiter starves plane 3 (RTL, new).** The rotating priority in `rewind_arbiter.v` (line
124) adds `source_turn` and the loop index in 3 bits. After plane 3 issues, `source_turn` is 4, 4 +
4 wraps to 0, and the loop visits sources 0, 2, 1, 0 and 4 but never 3. A second candidate of ring 3
therefore waits until another plane or the backstop issues. In the waveform of seed 2 trace 006 the
timeout candidate of ring 3 handle 197 (conn 773 PSN 707) is valid from 124.31 us with every link
live, no credit in use and the output queue empty, and `cand_ready` stays low until the window ends
at 141 us. In seed 1 trace 005 ring 3 handles age to 75 ticks, and in seed 2 trace 010 only 8 of the
40 packets lost with link 3 are requested. The model reported no error in trace 006, because it does
not bound how long a candidate waits at the arbiter. Widening the compare (`{1'b0, source_turn} +
{1'b0, i[2:0]} >= 4'd5`) in a copy of the RTL under `build/`, together with the changes below,
cleared the three traces and left the CI traces passing and the earliest errors of the 22 open
traces unchanged. The committed RTL is not changed.

**D, early ACK of a dropped send (testbench, new).** The fabric marked a `drop` send as lost even
when its early ACK was already on the wire. In seed 1 trace 009 the ACK of conn 34 PSN 46 arrived at
37.261 us and the send at 37.603 us. The tracker committed the early ACK and rightly never asked for
the packet, and the fabric failed the run for it. Conn 394 PSN 15 in trace 005 is the same case.

## Testbench and generator changes

| file | change |
|---|---|
| `tests/cases/generate.py` | `random_traces`, link-loss mix: `ackdelay=40000-50000` becomes `ackdelay=9000-15000` for the two connections lost with the link, with a three-line comment |
| `tests/tb/fabric.cpp` | `Fabric::on_wire`: a `drop` or `dropack` send is lost only if no ACK of it is on the wire yet (`&& !p.acked`), with a one-line comment |
| `tests/tb/run_cases.py` | the failure is named by the error at the earliest core clock edge (`error_edge`) |

The 40 regenerated traces under `tests/cases/` are byte-identical to the committed ones. The
checks still fail where they should. With the committed RTL, seed 2 trace 006 still fails because
PSN 707 is never requested, and seed 2 trace 010 still fails on the silence walk.

| run | d9a7e43 | with the three changes | and the arbiter fix in `build/` |
|---|---|---|---|
| random, seed 1 | 12 of 24 | 17 of 24 | 18 of 24 |
| random, seed 2 | 14 of 24 | 18 of 24 | 20 of 24 |
| reset traces, seeds 1 to 4 | 9 of 32 | 9 of 32 | 9 of 32 |
| CI traces | 19 of 19 | 19 of 19 | 19 of 19 |
| open traces | 0 of 22 | 0 of 22 | 0 of 22 |

After both fixes only the ten thrash traces fail among the random traces.

## Earliest errors of the open traces

For 12 of the 22 open traces the earliest error comes before the line the runner printed. For
example, `lost_link_full` first fails at edge 89171 (rewind took ring 0 before ring 3, which had
room 11241) and `idle_after_reset` at edge 10727 (edge 0 sent again 20 ticks after the last update).
Four traces, `full_rings_lost_plane`, `ageing_frozen_in_xoff`, `sram_double_error_fill` and
`request_discarded_after_ack`, first fail on a slot committed out of dispatch order, which spans
known issues 1, 2 and 4.

## Not run

- Generator seeds above 2, and the `make test-random` target itself (its commands ran by hand).
- Cause A was not traced further than the waveform above.
- The arbiter fix was not run through lint, the unit testbenches, synthesis or timing.
- Coverage, the line-rate trace, the netlist smoke test and the four-state start-up were not run.

These runs place nothing, so this record has no placement picture; the latest placement of the whole design is in `pnr-placed-aa9537a.md`.
