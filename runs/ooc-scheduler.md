# Scheduler, out of context at 107 MHz

The scheduler meets 107 MHz alone on the LFE5U-85F, speed grade 8, with 154.8 MHz on seed 1. The unit is
`rtl/scheduler.v` with the queues of `rtl/steer_fifo.v`. It takes window updates and retransmit requests
through two-entry input queues and routes at most one item per cycle, updates first, on registered link
status and registered room flags. The route is held for one cycle in a route register, which writes a
five-entry update queue or a five-entry request queue of the chosen transmit link. The run was made from the
repository root with yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--out-of-context
--placer static --seed 1`, no allow-fail option):

Runs 1 and 2 are the RTL of commit 4f4de3e, run 3 that of 853e41b, unchanged since.

```
flow/ooc.sh scheduler build/closure/scheduler 107 rtl/scheduler.v rtl/steer_fifo.v
```

```
clk: 154.8 MHz against 107.0 MHz, met
TRELLIS_COMB: 1150 of 83640
TRELLIS_FF: 639 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 72 of 10455
```

## Runs

| run | change | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| 1 | first version | 134.6 | 1,092 | 599 | 72 |
| 2 | queue head cleared while empty | 135.9 | 1,114 | 599 | 72 |
| 3 | route register, room counted per link queue | 154.8 | 1,150 | 639 | 72 |

Every run met the target. The second run only picks up the queue changes made for steering, which shares the
queue module.

Run 3 answers the full design, where the same path crossed the die. There the link queues are placed next to
their transmit links on the left and right edges, and the decision, which used each queue's own ready flag,
wrote the far queue's LUT RAM in the same cycle (8 LUT levels, up to 10.7 ns of routing). The decision now
reads a room flag per link queue that the scheduler keeps from the queue's writes and pops. The flag asks for
two free entries, because the route register may hold a write that the count has not yet seen, and the queues
grew from four to five entries so that four can still be filled. Routes reach a transmit link one cycle later
than before. The route monitor keeps its timing.

## Worst path

The worst path is 6.46 ns in seven LUT levels and stays inside the decision. It starts at the registered link
status, chooses the target link of the update at the head, reads that link's room flag, blocks the request
when the update routes, and ends at the enable of the request input queue's store.

```
clk-to-q 0.40 link_live_TRELLIS_FF_Q_1
routing  0.65 link_live[1]
routing  0.85 link[1].upd_space_LUT4_B_D[3]
routing  0.59 req_route_LUT4_Z_D[0]
routing  0.71 u_req_in.to_store
```

No path from the decision ends in a link queue. The queue writes start at the route register.

## Utilization

| cell | count |
|---|---|
| LUT4 | 716 |
| TRELLIS_DPR16X4 | 72 |
| TRELLIS_FF | 639 |
| DP16KD | 0 |

The eight link queues hold their four entries behind the head in LUT RAM (9 DPR16X4 each).

## Not covered by this run

- Only seed 1 was run. The nextpnr log lists no hold violation, which the script checks.
- The request inputs are tied off at the top level, so the request path of this run will be trimmed there.
  Out of context it is kept because its ports are live.

## Rerun at e4f8b33

The unit was run again on the RTL of commit e4f8b33 with `flow/ooc.sh`, which now takes either one
target or a list of clock targets and never uses an allow-fail option. It gives the same 154.8 MHz and
the same utilization. Placement picture: `ooc-scheduler.png`.
