# Place and route on speed grade 7, RTL at b936376

After the receive link's training compare was registered (b936376), we ran the committed seed on
grade 7 again (`make pnr DEVICE="--85k --package CABGA554 --speed 7" FLOW_OUT=build/final-g7`, the
grade-8 flow and options otherwise). No unit was changed for grade 7.

| clock | target MHz | 853e41b | b936376 | status |
|---|---|---|---|---|
| core_clk | 80 | 92.17 | 96.44 | met |
| rx_clk, lowest of four | 125 | 118.74 | 170.15 | met |
| tx_clk_left | 125 | 173.19 | 165.70 | met |
| tx_clk_right | 125 | 180.02 | 175.69 | met |

Hold shows no violation and the crossing check passes (204 crossings within 7 ns). The worst core_clk
path is the bank slot read into `raw2`, as on grade 8 (10.37 ns, 4.70 ns of routing). Placement picture:
`pnr-grade7-b936376-seed1.png`.

Only the committed seed was run on grade 7, so the sign-off rule (the committed seed and one of three
others) is not yet shown for this grade, and the grade-7 retargeting proper (every rate and the latency
bound, with no unit growing by more than a tenth) has not been started.
