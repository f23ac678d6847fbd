# Verification at 1c9fcdc

The runs below used the RTL of 1c9fcdc: the mends of this round (the engine's lost send report and
the lost-report queue, the split eviction hold, the saturating demand age, the walker's route-stamp
clamp), the two walker mends found on other link-model seeds (the route stamp of a route in a
tick's cycle, dfcabcd, and the walk's own pending write in the stale test, 6a27caf), and the
cache's fill-credit timing change. `verification-63d7867.md` has the same runs on the RTL before
the walker mends. Every command is a make target of the repository or the generator and runner it
names, run on this machine.

| run | command | result |
|---|---|---|
| lint | `make lint` | clean |
| model tests | `make model-test` | 74 of 74 pass |
| model planted faults | `make model-faults` | 132 of 132 caught, every test seen failing |
| CI traces | `make test-tb` | 54 of 54 pass |
| open traces | `make test-open` | 0 of 8 pass (README known issues 1 to 3) |
| unit tests | `make test-unit` | pass, the new `lost_reports` bench included |
| unit planted bugs | `make unit-lost-planted`, `unit-cache-planted`, `unit-timeout-planted`, `unit-walker-planted` | 7 of 7 and 35 of 35 at 63d7867; cache 18 of 18 and walker 10 of 10 at 1c9fcdc |
| four-state start-up | `make test-fourstate` | pass |
| line rate | `make test-linerate` | 96.20 to 99.00 M events/s per 10 us, worst ACK to update 900.8 ns |
| coverage | `make test-coverage` | 97.5 % of 4,774 line points over the CI traces |
| random, generator seed 1 | `generate.py --random 24 --seed 1`, then `run_cases.py` | 24 of 24 pass |
| random, generator seed 2 | `generate.py --random 24 --seed 2`, then `run_cases.py` | 24 of 24 pass |
| reset traces, link seeds 1 to 4 | `generate.py --random 0 --reset-seeds 1-4`, then `run_cases.py` | 32 of 32 pass |
| planted bugs | `make mutants` | 7 of 7 caught |
| Murphi models | `make model`, run at 63d7867 | the four message cuts, the pipeline model and the rewind model complete without error; the models did not change since |
| netlist smoke test | `make test-netlist` (synthesis of 63d7867, not rerun) | `spray_64paths` passes at the pins in Verilator, and the Icarus start-up shows no unknown output or handshake |
| synthesis and pack | `make synth pack` | 58,232 LUT4, 3,490 CCU2C, 2,268 TRELLIS_DPR16X4, 37,633 FF, 208 DP16KD; 81,310 of 83,640 logic cells packed (97 %) |

```
event rate       97.04 M events/s taken by steering from 0.226 us to 402.976 us
per 10 us        96.20 to 99.00 M events/s taken, first and last intervals left out
total                          4774   4655   97.5%  (target 90%)
message_pins: exit 0, 55 s, 8419082 states, 40410289 rules fired in 55s.
```

## Traces of this round

Each was written from the specification and the failing case, apart from the mend and before it.

| trace | before the mends (e62ec8d) | at 1c9fcdc |
|---|---|---|
| `last_send_before_clock_stop` | PSN 10 never requested | pass, CI: reported on link 3 after the 64 us wait, requested 65.7 us after the stop |
| `sends_after_bad_frames` | PSN 14 requested 1,020.1 us after the loss, 15 to 17 never | pass, CI: PSN 10 to 21 requested 2.7 to 3.8 us after the loss |
| `send_before_stop_trail_255` | last lost packet requested 1,028.6 us after the stop | pass, CI: all 23 within 65.7 us |
| `evict_at_event_limit` | the drain decides nothing from 157.7 us, the eviction never ends | four evictions of 29.9 to 30.5 us, every ACK applied; fails on parked-behind updates up to 14.1 us after their ACK (known issue 3) |
| `second_demand_age_200` | no parked-age XOFF for a demand 327 ticks old | pass, CI: XOFF due twice, on at most 0.463 us after its due time |
| `second_demand_age_100` | pass | pass, CI |

```
lost report: conn 0 PSN 10 (trace line 27) on link 3 at 64.980 us after the loss, first request at 65.675 us
lost report: conn 0 PSN 21 (trace line 41) on link 1 at 2.284 us after the loss, first request at 3.755 us
evictions        4: line 9 30.1 us line 0 30.5 us line 1 30.3 us line 19 29.9 us
parked behind    14050.5 ns over 561 edge moves: conn 103 past PSN 304, ack conn 103 PSN 304 path 12 on link 0
```

Other figures that moved: `drain_wait_lost_link` requests its last lost packet 84.6 us after the
stop (674.5 us at 182a43f), because the drain no longer stops at the entries of a connection whose
line is still settling. `full_rings_lost_plane` keeps 885.6 us, with its worst update at 1,318.6 ns.
`lost_link_full` requests its last packet 597.9 us after the stop and still fails under thrash.
`cache_thrash_40`'s worst parked-behind update is 861.7 us (897.9 us before), and
`lost_link_under_thrash`'s 38.5 us.

## Link-model seeds

The traces touched by this round, on link-model seeds 2 to 4 (`tb_sim --seed N`):

| trace | seed 2 | seed 3 | seed 4 |
|---|---|---|---|
| the three lost-report traces, `second_demand_age_200`, `drain_wait_own_eviction`, `drain_wait_lost_link`, `link_reset_host`, `rx_reset_mid_traffic` | pass | pass | pass |
| `drain_wait_thrash` | two requests 4.7 and 3.5 us past their bound | pass | two requests 3.7 and 2.5 us past their bound |
| `evict_at_event_limit` | parked-behind updates, 3.7 us first | the same, 3.5 us | the same, 3.6 us |

At 63d7867 `second_demand_age_200` failed on seed 3 with an edge refresh one tick early
(`walker-route-tick.md`) and `drain_wait_own_eviction` on seed 3 with a second backstop 13 cycles
after the first (`walker-backstop-own-write.md`); both mends are in this RTL. The
`drain_wait_thrash` requests were traced: each rewind parked behind its connection's entries while
the drain waited for an evict and fill of 26.5 us (README known issue 2).

## What failed or was not run

- The eight open traces fail, as listed in the README's known issues 1 to 3.
- No routed whole design exists, so nothing here is timed on the device beyond the units alone.
