# Full place and route on four seeds, RTL at b936376

We placed and routed `tracker_top` on the committed seed and three others side by side
(`make -k -j4 pnr-seeds FLOW_OUT=build/final/flow`, grade 8, `--placer static`, `--ignore-rel-clk`,
no allow-fail option). The RTL is that of commit b936376, which registers the receive link's
training-pattern compare beside its lane word; the flow is that of 3c85360. Every seed meets every
clock with hold clean, the crossing check passes on every seed, and a bitstream was written for each.

| seed | core_clk (80) | lowest rx_clk (125) | tx_clk left / right (125) | hold | crossings |
|---|---|---|---|---|---|
| 1 (committed) | 113.51 | 171.47 | 191.83 / 206.44 | 0 violations | 204 within 7 ns |
| 2 | 118.33 | 171.91 | 210.97 / 205.59 | 0 violations | 204 within 7 ns |
| 3 | 111.94 | 142.71 | 196.31 / 192.23 | 0 violations | 204 within 7 ns |
| 4 | 115.74 | 190.84 | 185.53 / 199.60 | 0 violations | 204 within 7 ns |

Against the run at 853e41b (`runs/pnr-full-853e41b.md`), in MHz:

| figure | 853e41b | b936376 |
|---|---|---|
| core_clk, committed seed | 112.13 | 113.51 |
| core_clk, lowest seed | 105.99 | 111.94 |
| rx_clk, lowest over all seeds | 136.52 | 142.71 |
| rx_clk, committed seed, lowest | 136.52 | 171.47 |

Utilization (seed 1): 23,305 LUT4 of 83,640 (27.9 %), 16,525 FF (19.8 %), 112 DP16KD of 208, 3 EHXPLLL,
4 CLKDIVF, 8 ECLKSYNCB. Placement took 111 to 149 s and routing 194 to 324 s per seed.

## What limits each clock

- core_clk: the slot read in a bank, from a slot block's unregistered output (about 4.3 ns clock to out)
  through the six-row mux into `raw2`, 8.81 ns on seed 1 with 4.01 ns of routing. A bank's 24 blocks
  spread over many columns; a region per bank, as the floorplan intent has it, would shorten this.

  ```
  posedge core_clk -> posedge core_clk: 8.81 ns (4.01 ns routing, 9 steps)
      from u_core.u_bank3.g_row[4].g_col[0].mem.0.0
      to   u_core.u_bank3.raw2_TRELLIS_FF_Q_21
  ```
- rx_clk: on seed 3 the route from the registered training compare to the FIFO block RAM of link 2
  (7.01 ns, 5.87 ns of it routing). On the other seeds the training and frame-check logic, 4.8 to 5.9 ns.
- tx_clk: the training state to the request queue read, about 5 ns.

## Not checked

The I/O timing at the pins and the clock-network skew between each ODDRX2F's SCLK and ECLK are not
analysed by nextpnr. The crossing check bounds the route into every synchronizer, not the RAM data
paths. Placement picture: `pnr-full-b936376-seed1.png`.
