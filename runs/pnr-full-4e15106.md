# Full place and route, all main-path units, RTL at 4e15106

We placed and routed `tracker_top` with every unit of the main path on the committed seed and three
others side by side (`make -k -j4 pnr-seeds FLOW_OUT=build/pnr-4e15106`, grade 8, `--placer static`,
`--ignore-rel-clk`, no allow-fail option). The RTL is that of commit 4e15106; the flow is that of
commit 3c85360, except that seed 3 ran the crossing check of the commit before, which counted second
synchronizer stages as faults (fixed in 3c85360, where the same routing gives 204 crossings and no fault).

## Results

| seed | core_clk (80) | lowest rx_clk (125) | tx_clk left / right (125) | hold | crossings | verdict |
|---|---|---|---|---|---|---|
| 1 (committed) | 90.06 | 147.67 | 211.33 / 202.72 | 0 violations | 204, all within 7 ns | met |
| 2 | **79.21** (-0.124 ns) | 160.67 | 191.13 / 181.32 | not reached | 204, all within 7 ns | missed |
| 3 | 97.19 | 163.13 | 205.09 / 201.29 | not reached | old check, see above | met on timing |
| 4 | 95.02 | 160.03 | 181.23 / 200.68 | 0 violations | 204, all within 7 ns | met |

sram_clk drives only its reset synchronizer and the SRAM clock pin in this build. Utilization (seed 1):
23,168 LUT4 of 83,640 (27.7 %), 16,429 FF (19.6 %), 112 DP16KD of 208 (96 slot blocks, 8 bitmap
blocks, 8 receive FIFO blocks; the miss buffer has no reader yet and is trimmed), 3 EHXPLLL, 4 CLKDIVF,
8 ECLKSYNCB, 113 I/O. Placement took 133 s and routing 395 s on seed 1.

Before and after the receive CRC fix (seed 1, against the first run in `runs/pnr-full-seed1.md`):

| clock | first run | this run |
|---|---|---|
| core_clk | 89.93 | 90.06 |
| rx_clk[0..3], lowest | 90.81 | 147.67 |
| tx_clk left / right | 132.08 / 148.92 | 211.33 / 202.72 |

## What limits core_clk

On every seed the worst core_clk path is in the scheduler. It starts at the registered link status,
decides the route, tests the room of the per-link update and request queues and ends at a link
queue's LUT-RAM write enable:

```
posedge core_clk -> posedge core_clk: 12.62 ns (10.70 ns routing, 17 steps)
    from u_core.u_scheduler.link_live_TRELLIS_FF_Q
    to   u_core.u_scheduler.link[0].u_req.store.0.4$DPRAM_COMB3
```

The link queues are placed beside their transmit links at the left and right edges, while the decision
sits in the middle, so one cycle carries the route across the die. Out of context the same path was
7.36 ns. The fix is a registered route stage with room flags that need no look at the queue in the
same cycle. The receive and transmit clocks keep at least 1.2 ns of slack, their worst paths being the
training-frame check and the request queue read.

## Not checked

The committed seed and seed 4 meet every clock with hold clean, which is the sign-off rule, but seed 2
misses by 0.124 ns, so the margin is thin. Seed 3's hold and crossing figures were not reached. The I/O
timing at the pins and the clock skew between the ODDRX2F's SCLK and ECLK are not analysed by
nextpnr. Placement picture: `pnr-full-4e15106-seed1.png`.
