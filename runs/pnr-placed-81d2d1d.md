# Placement of the whole design at 81d2d1d

We placed the netlist that the fresh-clone CI run synthesized at 25e0c39 (RTL of 81d2d1d, with the
mends of this round: per-bank fill queues, split rewind credits, reset crossings on clock edges and
the restructured steering) to see where the clocks stand at 96 % of the logic cells. The run was
placement only, with the options of `pnr-placed-aa9537a.md`: grade 8, `--placer static
--ignore-rel-clk`, seed 1, `--no-route` with `--timing-allow-fail` so that the estimate is printed.
The annealing refinement took 691 s; the run took about 22 minutes beside other jobs.

```
Info: 	              DP16KD:     208/    208   100%
Info: 	        TRELLIS_COMB:   80460/  83640    96%
Info: Max frequency for clock               '$glbnet$core_clk': 54.97 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock              '$glbnet$rx_clk[2]': 88.94 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$rx_clk[3]': 114.93 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$sram_clk': 149.90 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock            '$glbnet$tx_clk_left': 144.03 MHz (PASS at 125.00 MHz)
```

| run | logic cells | core_clk estimate | other clocks below target |
|---|---|---|---|
| 4fb6f0b, seed 1 (`pnr-congestion-4fb6f0b.md`) | 62,378 (74 %) | 56.3 MHz | none |
| aa9537a, seed 1 (`pnr-placed-aa9537a.md`) | 79,103 (94 %) | 49.6 MHz | none |
| 81d2d1d, seed 1 | 80,460 (96 %) | 55.0 MHz | rx_clk[2] 88.9, rx_clk[3] 114.9 MHz |

The core clock estimate rose by 5.4 MHz over aa9537a with 1,357 more logic cells, which fits the
steering and reset changes of this round, but it stays far below 80 MHz. For the first time two
receive clocks, those of the links on the right side, fall below their target in the estimate. A
placement-only run prints no critical path, so the cause was not traced; routing was not tried.
Placement picture: `pnr-placed-81d2d1d-seed1.png`.
