# Full place and route on four seeds, RTL at fa3997b

This is the place and route of the final RTL of this build (`make -k -j4 pnr-seeds
FLOW_OUT=build/pnr-fa3997b`, grade 8, `--placer static`, `--ignore-rel-clk`, no allow-fail option, flow
of 3c85360). Against b936376 (`runs/pnr-full-b936376.md`) the transmit link now reports its queue
status through a synchronizer and the scheduler routes by it. Every seed meets every clock with hold
clean, the crossing check passes on every seed, and a bitstream was written for each.

| seed | core_clk (80) | lowest rx_clk (125) | tx_clk left / right (125) | hold | crossings |
|---|---|---|---|---|---|
| 1 (committed) | 116.12 | 202.51 | 203.33 / 190.59 | 0 violations | 204 within 7 ns |
| 2 | 110.52 | 192.38 | 190.99 / 203.96 | 0 violations | 204 within 7 ns |
| 3 | 111.98 | 182.85 | 206.36 / 208.07 | 0 violations | 204 within 7 ns |
| 4 | 108.92 | 199.68 | 195.01 / 200.80 | 0 violations | 204 within 7 ns |

Utilization (seed 1): 23,439 LUT4 of 83,640 (28.0 %), 16,529 FF (19.8 %), 112 DP16KD of 208, 3 EHXPLLL,
4 CLKDIVF, 8 ECLKSYNCB. The new queue-status synchronizers are driven from core_clk flops, so the
crossing check counts them as later stages of the queue reset synchronizer, and the count stays 204.

The worst core_clk paths stay in the banks: the slot read from a block's output through the row mux
into `raw2` (8.61 ns on seed 1, 3.81 ns of it routing), and on seed 4 the far forwarding compare into
the bitmap word (9.18 ns, 7.35 ns of routing over 19 steps). The receive clocks, at 182.9 MHz or more,
no longer limit anything. Placement picture: `pnr-full-fa3997b-seed1.png`.

Not checked: pin I/O timing, the SCLK-to-ECLK skew of the ODDRX2F, and the RAM data paths of the
crossings.
