# Scheduler, out of context at 107 MHz

The scheduler meets 107 MHz alone on the LFE5U-85F, speed grade 8, with 135.9 MHz on seed 1. The unit is
`rtl/scheduler.v` with the queues of `rtl/steer_fifo.v`. It takes window updates and retransmit requests
through two-entry input queues, routes at most one item per cycle with updates first, and keeps a four-entry
update queue and a four-entry request queue per transmit link. The run was made from the repository root with
yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--out-of-context --placer static --seed 1`, no
allow-fail option):

```
flow/ooc.sh scheduler build/steer/scheduler 107 rtl/scheduler.v rtl/steer_fifo.v
```

```
clk: 135.9 MHz against 107.0 MHz, met
TRELLIS_COMB: 1114 of 83640
TRELLIS_FF: 599 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 72 of 10455
```

## Runs

| run | change | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| 1 | first version | 134.6 | 1,092 | 599 | 72 |
| 2 | queue head cleared while empty | 135.9 | 1,114 | 599 | 72 |

Both runs met the target. The second run only picks up the queue changes made for steering, which shares the
queue module.

## Worst path

The worst path is 7.36 ns in eight LUT levels. It starts at the registered link status, chooses the target
link of the request at the head, checks that link's queue for room, blocks the request when an update routes
in the same cycle, and ends in the data input of a link queue's head.

```
clk-to-q 0.395 link_live_TRELLIS_FF_Q_3
routing  0.899 u_req_in.out_valid_LUT4_A_B_LUT4_Z_2_D_LUT4_D_Z_LUT4_Z_2
routing  0.720 link[2].u_req.in_ready_LUT4_B_Z_LUT4_Z
routing  0.610 link[0].u_req.to_store_LUT4_Z_D_LUT4_Z
routing  0.809 link[0].u_req.store.0.0_DO_2_LUT4_A_Z_LUT4_Z_8
```

The request check will sit at the request queue outputs, after this path, and adds its own stage there.

## Utilization

| cell | count |
|---|---|
| LUT4 | 680 |
| TRELLIS_DPR16X4 | 72 |
| TRELLIS_FF | 599 |
| DP16KD | 0 |

The eight link queues hold their three entries behind the head in LUT RAM (9 DPR16X4 each).

## Not covered by this run

- Only seed 1 was run. The nextpnr log lists no hold violation, which the script checks.
- The request inputs are tied off at the top level, so the request path of this run will be trimmed there.
  Out of context it is kept because its ports are live.
