# Lost link at full size: lost_link_full and full_rings_lost_plane

We ran the two full-size lost-link traces on the working tree on top of 9652915, each alone on seed 1:

```
python3 tests/tb/run_cases.py --sim build/tb/obj/tb_sim --out build/tb/llf tests/cases/lost_link_full.trace
python3 tests/tb/run_cases.py --sim build/tb/obj/tb_sim --out build/tb/runs tests/cases/full_rings_lost_plane.trace
```

`lost_link_full` still fails, so it gives no stop-to-last-request figure for 12,010 handles. The only
figure at the pins comes from `full_rings_lost_plane`, where plane 0 is lost with 12,216 live handles
in its ring and the other three rings near full.

## Results

| trace | lost packets | requests | last request after the stop | worst ACK to update | result |
|---|---|---|---|---|---|
| `full_rings_lost_plane` | 12,209 | 12,248 | 877.7 us | 1,355.1 ns | pass |
| `lost_link_full` | 12,010 | 2,805 | 135.6 us, then the walk stops | 1,013.4 ns | fail |

```
full_rings_lost_plane
lost link: last request at 877.651 us after the stop (link 0, 12209 packets lost, trace line 82)
timeout units    ticks 217, takes 75658, candidates 12259 (timeout 1, silence 0, lost link 12204, early 54), ...

lost_link_full
lost link: last request at 135.570 us after the stop (link 2, 12010 packets lost, trace line 72)
timeout units    ticks 359, takes 62143, candidates 2960 (timeout 0, silence 0, lost link 2960, early 0), ...
FAIL edge 227819 t=2847955.714 ns: conn 1 PSN 181 (trace line 0) was lost at 243.404 us and never requested
```

The 877.7 us is within the 1 ms bound but above the 683.1 us that the specification derives under
"Lost link, 1 ms". In this trace the ACKs of planes 1 to 3 (36,612 packets) arrive during the
recovery at up to 97.4 M events/s over the three live links, above the line rate of the budget. The
run's 30,449 window updates follow those ACKs and take the outbound frames ahead of the requests. We
did not measure the request rate per link over time.

## Why lost_link_full stops

The walk of ring 2 issues 2,960 candidates and then nothing more. A waveform of 1,251 to 1,261 us
shows a deadlock between the rewind credits and the cache controller's drain:

- `u_rewinds.in_flight` is 8 on links 0, 1 and 3, so the arbiter issues nothing, and `replay_ok` is
  low on every live link.
- The drain's stage B holds a parked rewind that waits for `replay_ok` of its link before it takes
  a credit again.
- The credits are held by direct rewinds of uncached connections, which wait on the controller's
  direct port (`drw_valid` high, `drw_ready` low) and can only pass the drain behind stage B.

Nothing changes in the window. The other 9,205 lost packets are never requested.

A parked rewind or check that waited for its credit at the head of the miss buffer, before the
drain takes it, would leave the direct port free. We tried that in a copy of the RTL only, because
the cache controller is outside this change. The walk then got past the deadlock (4,547 lost-link
candidates, last request 578.5 us after the stop) and the run failed first on a drain replay that the
model never saw parked, the cache controller's known issue, after which the engines stayed in XOFF:

```
FAIL edge 131518 t=1644193.214 ns: the SRAM path committed resend conn 202 PSN 12 as a replay, and it was never parked
```

An earlier try of the same copy gave its lost packets' resends the connection's own ACK delay of
1.1 to 1.2 ms, longer than the 992 us handle timeout, and failed on second requests. The testbench
now acknowledges the resend of a packet lost with its link within the default 0.3 to 2 us.

## What was not checked

- No lost-link figure for about 12,000 handles with the other three links at 42 M events/s.
- The figures are from seed 1 only.
- The RTL copy with the drain change passed the 24 CI traces in an earlier build. Its last build was
  run on `lost_link_full` alone.

## On the merged design at 48e7080

With the scheduler's spare registers and route tables, the one-connection-a-cycle walker and the
path health counters merged, `full_rings_lost_plane` fails on its latency check, not on the lost
link: `conn 20: update to 953 on link 1 ends 1537.2 ns after the ACK that let the edge pass 950`,
37 ns over the 1.5 us bound, while the ACKs of the three live planes arrive above line rate. It is
listed open. `lost_link_full` now first fails on the model's check of a rewind's target (`conn 206:
rewind of PSN 5 to target 2, expected 1 (uncached, 1 parked)`), in the same drain-order class as the
cache traces.

These runs place nothing, so this record has no placement picture; the latest placement of the whole design is in `pnr-placed-aa9537a.md`.
