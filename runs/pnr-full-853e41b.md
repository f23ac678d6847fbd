# Full place and route with the registered scheduler route

We placed and routed `tracker_top` on the committed seed and three others side by side
(`make -k -j4 pnr-seeds FLOW_OUT=build/closure/flow`, grade 8, `--placer static`, `--ignore-rel-clk`, no
allow-fail option). The RTL is that of commit 853e41b (4e15106 with the scheduler change below). The flow is that of commit
3c85360. Every seed meets every clock with hold clean, and the
routed crossing check passes on every seed.

## Cause and fix

In the run at 4e15106 the worst core_clk path of every seed was in the scheduler. It started at the
registered link status, chose the route, tested the room of the chosen link's update and request queues
through their ready flags, and ended at the far queue's LUT-RAM write enable. The link queues are placed
beside their transmit links at the left and right edges and the decision sits in the middle, so that one
cycle carried the route across the die (seed 2, 79.21 MHz):

```
posedge core_clk -> posedge core_clk: 12.62 ns (10.70 ns routing, 17 steps)
    from u_core.u_scheduler.link_live_TRELLIS_FF_Q
    to   u_core.u_scheduler.link[0].u_req.store.0.4$DPRAM_COMB3
```

The decision now reads only registers near it: the link status, the input queue heads and one room flag per
link queue. The scheduler counts each queue's fill from its writes and pops, and the flag asks for two free
entries because the route register may still hold a write the count has not seen. The route is registered
(one-hot write strobe per link queue and the payload), and the queues are written from that register a cycle
later. Each queue grew from four to five entries so that four can still be filled. The route monitor keeps
its timing. Out of context the scheduler went from 135.9 to 154.8 MHz (`runs/ooc-scheduler.md`).

## Results

| seed | core_clk (80) | rx_clk[0..3] (125) | tx_clk left / right (125) | sram_clk (125) | hold | crossings |
|---|---|---|---|---|---|---|
| 1 (committed) | 112.13 | 166.25 / 136.52 / 188.64 / 190.11 | 189.36 / 203.58 | 1069.52 | 0 violations | 204, no fault |
| 2 | 108.90 | 167.08 / 159.08 / 141.34 / 200.68 | 199.76 / 212.90 | 1069.52 | 0 violations | 204, no fault |
| 3 | 105.99 | 147.75 / 160.90 / 139.98 / 187.13 | 201.57 / 189.00 | 989.12 | 0 violations | 204, no fault |
| 4 | 107.04 | 187.65 / 157.36 / 170.47 / 161.79 | 181.16 / 188.29 | 863.56 | 0 violations | 204, no fault |

Every figure is in MHz, after routing. The crossing check reported the same line on every seed:

```
crossings: 204, reset synchronizers: 12, bound 7.0 ns, faults: 0
```

Utilization is the same on every seed: 23,417 LUT4 of 83,640 (28.0 %), 16,505 FF (19.7 %), 112 DP16KD of
208, 3 EHXPLLL of 4, 4 CLKDIVF of 4 and 8 ECLKSYNCB of 10. The full design gained 249 LUT4 and 76 FF against
4e15106, more than the 36 LUT4 and 40 FF that the scheduler gained out of context. We did not trace where the
rest comes from. Placement took 143 to 191 s and routing 269 to 511 s per seed.

## Before and after

| seed | core_clk at 4e15106 | core_clk now | lowest rx_clk at 4e15106 | lowest rx_clk now |
|---|---|---|---|---|
| 1 | 90.06 | 112.13 | 147.67 | 136.52 |
| 2 | **79.21** (missed) | 108.90 | 160.67 | 141.34 |
| 3 | 97.19 | 105.99 | 163.13 | 139.98 |
| 4 | 95.02 | 107.04 | 160.03 | 157.36 |

At 4e15106 seed 3 met its clocks but failed the crossing check of the commit before 3c85360, which counted
second synchronizer stages as faults. The receive links are unchanged, so the lower receive figures come
from placement alone.

## What limits each clock now

- core_clk: the slot bank read in `rtl/slot_bank.v` on seeds 1 to 3. A slot RAM block's unregistered output
  (4.26 ns clock to output) passes the six-row read mux (`row_word`, three LUT levels) into `raw2`, and the
  24 blocks of a bank are spread over up to 70 columns, so 4 to 5 ns of the path is routing (9.44 ns on
  seed 3). On seed 4 it is the bitmap write address `bitmap_waddr` of bank 2, through the `< 384` compare
  (carry chain) and four LUT levels into the summary flag register `ones` (9.34 ns, 7.18 ns routing).
  Both stay above 105 MHz, so we changed neither. The per-bank regions of the floorplan intent would shorten
  the first of them.
- rx_clk: the training-frame check and the frame tick of the receive link, from the lane word registers
  (`lane_word`) to `check_training` or `frame_tick`, 13 to 19 steps. Seed 1's rx_clk[1] has the smallest
  slack of the run, 0.675 ns.
- tx_clk: the training state of the transmit link (`training_tx`) into the request FIFO's read enable
  (`ram_read`), 4.7 to 5.5 ns.
- sram_clk drives only its reset synchronizer and the SRAM clock pin.

The placement picture of the committed seed is `pnr-full-853e41b-seed1.png`.

## Not checked

nextpnr reports one path per clock, so the scheduler's own worst path in the full design is not known,
only that it no longer limits any seed. The I/O timing at the pins and the skew between the ODDRX2F's SCLK
and ECLK are not analysed by nextpnr. The growth of 249 LUT4 was not traced.
