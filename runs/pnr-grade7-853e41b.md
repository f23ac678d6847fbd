# Exploratory place and route on speed grade 7, RTL at 853e41b

Grade 7 is the later target on the same board and pinout, with every rate and the latency bound
unchanged. We ran the committed seed once on grade 7 to see where the design stands
(`make pnr DEVICE="--85k --package CABGA554 --speed 7" FLOW_OUT=build/pnr-grade7-853e41b`, the same flow and
options as the grade-8 runs). It is not a retargeting: no unit was changed for it.

| clock | target MHz | achieved MHz | slack ns | status |
|---|---|---|---|---|
| core_clk | 80 | 92.17 | 1.651 | met |
| rx_clk[0] | 125 | 147.84 | 1.236 | met |
| rx_clk[1] | 125 | 118.74 | -0.422 | missed |
| rx_clk[2] | 125 | 150.90 | 1.373 | met |
| rx_clk[3] | 125 | 155.26 | 1.559 | met |
| tx_clk_left | 125 | 173.19 | 2.226 | met |
| tx_clk_right | 125 | 180.02 | 2.445 | met |

Hold showed no violation, and the crossing check passed (204 crossings within 7 ns). Utilization is the
grade-8 one: 23,417 LUT4, 16,505 FF, 112 DP16KD.

The miss is in receive link 1:

```
posedge rx_clk[1] -> posedge rx_clk[1]: 8.42 ns (6.30 ns routing, 19 steps)
    from u_core.u_rx1.g_lane[3].lane_word_TRELLIS_FF_Q_7
    to   u_core.u_rx1.check_training_..._TRELLIS_FF_Q_1
```

The path runs from a lane word through its 16-bit training compare and the five-lane AND into the
frame registers. The same path limits every receive clock on grade 8, where it still meets with
0.68 ns of slack at worst (`runs/pnr-full-853e41b.md`). Commit b936376 registers the compare beside the
lane word. Placement picture: `pnr-grade7-853e41b-seed1.png`.

Not checked: the other three seeds, and whether the 1.5 us bound still holds with grade-7 timing
(it does not depend on the grade while every clock meets).
