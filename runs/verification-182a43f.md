# Verification at 182a43f

The runs below used the RTL of f34c284, which the later commits up to 182a43f leave unchanged (they
change the reference model, the testbench, the flow scripts and the documents). They followed the
mends of this round: the engine's repeated ACK for a released packet, the timer convention, the
per-bank fill queues, the split rewind credits with park room, the reset crossings and the held-data
crossing check. Every command is a make target of the repository, run on this machine.

| run | command | result |
|---|---|---|
| lint | `make lint` | clean, with the asynchronous-reset waiver narrowed to `core_rst` |
| model tests | `make model-test` | 66 of 66 pass |
| model planted faults | `make model-faults` | 124 of 124 caught, every test seen failing |
| CI traces | `make test-tb` | 49 of 49 pass |
| open traces | `make test-open` | 0 of 7 pass (README known issues 1 to 3) |
| unit tests | `make test-unit` | pass |
| four-state start-up | `make test-fourstate` | pass |
| line rate | `make test-linerate` | 96.20 to 99.00 M events/s per 10 us, worst ACK to update 900.8 ns |
| coverage | `make test-coverage` | 97.4 % of 4,633 line points over the CI traces |
| random, generator seed 1 | `make test-random RANDOM_SEED=1` | 24 of 24 pass |
| random, generator seed 2 | `generate.py --random 24 --seed 2`, then `run_cases.py` | 24 of 24 pass |
| reset traces, link seeds 1 to 4 | `generate.py --random 0 --reset-seeds 1-4`, then `run_cases.py` | 32 of 32 pass |
| Murphi models | `make model` | the four message cuts, the pipeline model and the new rewind model complete without error |
| netlist smoke test | `make test-netlist` (synthesis of 9c75d71, same RTL) | `spray_64paths` passes at the pins in Verilator, and the Icarus start-up shows no unknown output or handshake |

```
event rate       97.04 M events/s taken by steering from 0.226 us to 402.976 us
per 10 us        96.20 to 99.00 M events/s taken, first and last intervals left out
ACK to update    900.8 ns over 5920 edge moves: conn 1 past PSN 3702, ack conn 1 PSN 3702 path 48 on link 0
total                          4633   4513   97.4%  (target 90%)
rewind: exit 0, 1 s, 94538 states, 287198 rules fired in 1s.
message_pins: exit 0, 75 s, 8419082 states, 40410289 rules fired in 75s.
```

## Traces written for the faults of this round

Each was written from the specification and the failing case, apart from the mend and before it,
and failed on the RTL before the mend.

| trace | before the mends | at 182a43f |
|---|---|---|
| `ack_after_bad_frames` | the engine resent a packet whose ACK reached the pins | pass, CI |
| `ack_before_clock_stop` | the same, ACK lost with the clock stop | pass, CI |
| `link_reset_dead_engine` | no request within 137 us | pass, CI |
| `evict_idle_255` | no eviction | pass, CI |
| `handle_timeout_phase` | 27 of 32 requests early, the earliest 16.956 us after its take | pass, CI |
| `fill_zeroed_table` | 2,051 SRAM reads of the table, at most 4 expected | pass, CI (4 reads) |
| `evict_fill_line_rate` | evict and fill 76.9 us at the SRAM against 46.8 us | pass, CI (33.1 us) |
| `drain_wait_lost_link` | the drain stops at 122.7 us; 377 of 944 lost packets requested | pass, CI (last request 674.5 us after the stop) |
| `drain_wait_own_eviction` | the drain stops at 227.0 us | pass, CI |
| `drain_wait_thrash` | the drain stops at 7.7 us | pass, CI |
| `parked_behind_acks` | passed under the old exemption | fails, updates up to 9.0 us after their ACK (known issue 3) |

```
evict and fill   line 23, conn 24 out and 300 in: 33.1 us, 2048 writes and 1 reads at the SRAM
lost link: last request at 885.643 us after the stop (link 0, 12209 packets lost, trace line 82)
lost link: last request at 605.706 us after the stop (link 2, 12010 packets lost, trace line 72)
parked behind    9037.1 ns over 18 edge moves: conn 325 past PSN 62, ack conn 325 PSN 62 path 26 on link 1
```

`full_rings_lost_plane` now passes in CI: 12,209 lost packets, the last requested 885.6 us after the
stop, worst update 1,273.9 ns. `lost_link_full` requests all 12,010 lost packets, the last 605.7 us
after the stop, and still fails under thrash: 8,068 to 9,045 events per link never sent and
connections whose edges stop short of their acknowledged PSNs.

## Evict and fill

Remove-to-insert per eviction on measurement traces from the generator at each rate (not committed),
three seeds per rate, RTL before and after eb429ae:

| M events/s | before | full table | table zeroed below slot 1 |
|---|---|---|---|
| 97.7 | 106.5 to 109.7 us | 39.0 to 39.1 us | 33.8 to 34.0 us |
| 90 | 90.6 to 95.6 us | 39.1 us | 30.1 to 30.3 us |
| 85 | 80.6 to 83.4 us | 38.9 to 39.2 us | 28.1 to 28.2 us |
| 80 | 73.5 to 77.8 us | 38.9 to 39.0 us | 26.6 to 26.8 us |

## What failed or was not run

- The seven open traces fail: `cache_thrash_40` (worst parked-behind update 897.9 us, links in XOFF
  93 %), `cache_thrash_short`, `sram_errors`, `ageing_frozen_in_xoff`, `lost_link_full`,
  `lost_link_under_thrash` (a parked-behind update 28.2 us after its ACK) and `parked_behind_acks`.
- On other link-model seeds, `drain_wait_own_eviction` (seed 3) reports three connections with no
  backstop for 67 ticks and `drain_wait_thrash` (seed 2) two first requests 1.7 and 4.7 us past
  their bound, both while the rewind arbiter holds its issues behind parked rewinds that wait for
  evictions.
- Place and route of the whole design was not part of these runs.

These runs place nothing, so this record has no placement picture; the latest placement of the whole
design is in `pnr-placed-aa9537a.md`.
