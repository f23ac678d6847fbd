# First place and route of the full design

This run placed and routed `tracker_top` with every unit of the main path present in `rtl/`, on the
committed seed (`make pnr FLOW_OUT=build/top/flow`). The units were still being written, so the
figures describe an early netlist and not a candidate for release. The run is recorded as a miss.

| clock | target MHz | achieved MHz | slack ns |
|---|---|---|---|
| core_clk | 80 | 89.93 | 1.380 |
| rx_clk[0] | 125 | 91.83 | -2.890 |
| rx_clk[1] | 125 | 92.14 | -2.853 |
| rx_clk[2] | 125 | 90.81 | -3.012 |
| rx_clk[3] | 125 | 94.76 | -2.553 |
| tx_clk_left | 125 | 132.08 | 0.429 |
| tx_clk_right | 125 | 148.92 | 1.285 |

No hold violation was reported after routing. Utilization was 23,712 LUT4 (28.4 %), 15,777 FF and
112 of 208 DP16KD. The edge clock check passed with the same assignment as the I/O-only run.
Placement took 139 s and routing 165 s.

## Cause

All four receive clocks fail on the same path, from the frame register to the CRC result:

```
ERROR: Max frequency for clock    '$glbnet$rx_clk[2]': 90.81 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_core.u_rx2.frame_TRELLIS_FF_Q_7.Q
...
posedge rx_clk[2] -> posedge rx_clk[2]: 11.01 ns (8.10 ns routing, 31 steps)
```

The check of the 72 covered bits is done in one 8 ns cycle, about 15 LUT levels deep, and routing
takes three quarters of the delay. The fix belongs in the receive link, for example a CRC that is
accumulated beat by beat over the four rx_clk cycles of a frame.

The placement (`pnr-full-seed1.png`) also shows the receive links away from their banks. `u_rx0`
sits near the top centre although link 0 enters at the upper left, which lengthens the routes from
the IDDRX2F outputs. Region constraints for the links can follow once the CRC path is fixed.

## Not checked

The other three seeds were not run, no bitstream was written because the run failed, and the
clock crossings were not bounded.
