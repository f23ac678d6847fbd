# Full place and route on four seeds, RTL at e4f8b33

This is the place and route of the final RTL of this build (`make -k -j4 pnr-seeds
FLOW_OUT=build/pnr-e4f8b33`, grade 8, `--placer static`, `--ignore-rel-clk`, no allow-fail option,
flow of 3c85360). Against fa3997b (`runs/pnr-full-fa3997b.md`) the scheduler also routes around a link
whose engine holds it in XOFF, one more AND term in `tracker_core`. Every seed meets every clock with
hold clean, the crossing check passes on every seed, and a bitstream was written for each.

| seed | core_clk (80) | lowest rx_clk (125) | tx_clk left / right (125) | hold | crossings |
|---|---|---|---|---|---|
| 1 (committed) | 116.25 | 192.64 | 196.54 / 214.41 | 0 violations | 204 within 7 ns |
| 2 | 116.36 | 154.70 | 186.05 / 198.26 | 0 violations | 204 within 7 ns |
| 3 | 116.01 | 200.80 | 208.68 / 213.45 | 0 violations | 204 within 7 ns |
| 4 | 110.53 | 172.32 | 185.80 / 192.49 | 0 violations | 204 within 7 ns |

Utilization (seed 1): 23,343 LUT4 of 83,640 (27.9 %), 16,529 FF (19.8 %), 112 DP16KD of 208, 3 EHXPLLL,
4 CLKDIVF, 8 ECLKSYNCB.

The worst core_clk paths are in the banks: on seed 1 the bitmap write address through the
all-zeros summary flag (8.60 ns, 6.82 ns of routing over 25 steps), on seed 4 the slot read from a
block through the row mux into `raw2` (9.05 ns). The lowest receive clock, 154.7 MHz on seed 2, is the
route from the link-lost flag to the FIFO block RAM of link 2 (6.46 ns, 5.33 ns of it routing).

```
posedge core_clk -> posedge core_clk: 8.60 ns (6.82 ns routing, 25 steps)
    from u_core.u_bank0.bitmap_waddr_TRELLIS_FF_Q_1
    to   u_core.u_bank0.zeros_TRELLIS_FF_Q_48
```

Placement picture: `pnr-full-e4f8b33-seed1.png`. Not checked: pin I/O timing, the SCLK-to-ECLK skew
of the ODDRX2F, and the RAM data paths of the crossings.
