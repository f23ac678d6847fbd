# Steering, out of context at 107 MHz

Steering meets 107 MHz alone on the LFE5U-85F, speed grade 8, with 124.2 MHz on seed 1. The unit is
`rtl/steering.v` with its small queues in `rtl/steer_fifo.v`. The run was made from the repository root
with yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--out-of-context --placer static
--seed 1`, no allow-fail option):

The RTL is that of commit 4f4de3e, unchanged since.

```
flow/ooc.sh steering build/steer/steering 107 rtl/steering.v rtl/steer_fifo.v
```

```
clk: 124.2 MHz against 107.0 MHz, met
TRELLIS_COMB: 5681 of 83640
TRELLIS_FF: 2226 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 216 of 10455
```

## Runs

| run | change | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| 1 | first version | 89.6 | 6,368 | 2,673 | 160 |
| 2 | edge copies in LUT RAM, route flags stored in the issue entry | 94.9 | 5,386 | 2,185 | 216 |
| 3 | arbiter written as a priority table, ready flag from a registered fill count | 107.8 | 5,483 | 2,226 | 216 |
| 4 | queue head reads as zero while empty | 124.2 | 5,681 | 2,226 | 216 |

In the first run the worst path went from the head of a lane's issue queue through the bank arbiters into the
reload of that queue's head, ten LUT levels with 1.8 ns of routing on the last hop into the 92 enables. The
per-line edge copies were flip-flops read through a 24-way AND-OR per lane, about 1,500 LUTs. yosys also built a
register for a loop variable that a clocked block shared with combinational ones. We moved the edge copies
into LUT RAM with one read port per lane and a fresh bit per line that reads as edge 0 until the scan's first
broadcast. The per-line writes now use a generate loop.

Run 2 then stopped in the bank queue, where the grant fed two small adders that computed `in_ready`. The queue
now keeps a registered fill count and sets `in_ready` from it directly, and the round-robin arbiter is written
as an explicit priority table per turn. Run 3 met 107 MHz with less than 1 MHz to spare. Its path still ran from
the issue head through the arbiter into the head reload enable. The queue head is now cleared whenever it
empties, so the stored route bits serve as requests without an AND with `out_valid`, and the head enable is only
`~out_valid | out_ready`. That gave run 4.

## Worst path

The final worst path, which sets the 124.2 MHz, is the allocation decision in seven LUT levels, with 6.2 ns of
its 7.9 ns in routing. It starts at the registered allocation broadcast, compares it with the held event's
connection in a lane, forms the allocation request, picks the lowest requesting lane and ends at the write
enable of the CAM entry.

```
clk-to-q 0.395 alloc_conn_TRELLIS_FF_Q
routing  0.903 alloc_valid_LUT4_B_1_D_LUT4_Z
routing  0.510 lane[2].res_hit_LUT4_D_1_Z_LUT4_D_Z_LUT4_B
routing  1.288 alloc_fire_LUT4_Z
routing  1.240 line_conn_TRELLIS_FF_Q_99_CE_LUT4_Z
routing  0.542 line_conn_TRELLIS_FF_Q_107
```

The decision and the CAM write share one cycle so that a lookup in the next cycle already sees the new entry.
Allocations are rare, so a later split into two cycles would cost little rate, but it would also need the
held events to compare against the last two allocations.

## Utilization

| cell | count |
|---|---|
| LUT4 | 4,157 |
| CCU2C | 93 |
| TRELLIS_DPR16X4 | 216 |
| TRELLIS_FF | 2,226 |
| DP16KD | 0 |

The LUT RAM holds the edge copies (4 lanes x 12 DPR16X4), the issue queues (4 x 25) and the bank queues
(4 x 17). The figure of 5,681 COMB cells is above the requirements' estimate of 4,500 LUTs for this unit. The
largest parts are the four CAM lookups (96 comparators of 10 bits) and the 66-bit four-to-one operation
multiplexers in front of the bank queues.

## Not covered by this run

- The miss buffer (512 x 45 bits) and the behind and protocol-error counters have no reader in this build,
  so synthesis removes them and the run shows no DP16KD. With a reader the buffer takes two DP16KD.
- Only seed 1 was run. The nextpnr log lists no hold violation, which the script checks.
- Ports are not timed out of context. `ev_ready`, `bank_valid`, `bank_op`, the allocation broadcast and
  `miss_xoff` come straight from registers. The `mon_*` outputs are combinational from the issue heads and the
  arbiters.

## Rerun at e4f8b33

The unit was run again on the RTL of commit e4f8b33 with `flow/ooc.sh`, which now takes either one
target or a list of clock targets and never uses an allow-fail option. It gives the same 124.2 MHz and
the same utilization. Placement picture: `ooc-steering.png`.
