# Placement of the whole design at 63d7867

We placed the netlist that `make synth` wrote for the RTL of 63d7867 (the lost-report queue, the
split eviction hold, the saturating demand age and the cache's timing restructure) with the options
of `pnr-placed-81d2d1d.md`: grade 8, `--placer static --ignore-rel-clk`, seed 1, `--lpf
constraints/tracker.lpf`, `--no-route` with `--timing-allow-fail` so that the estimate is printed.
The run took about 30 minutes beside the simulation runs.

```
Info: 	              DP16KD:     208/    208   100%
Info: 	        TRELLIS_COMB:   81221/  83640    97%
Info: Max frequency for clock               '$glbnet$core_clk': 51.62 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock              '$glbnet$rx_clk[3]': 95.81 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$rx_clk[0]': 113.52 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$rx_clk[2]': 184.67 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$sram_clk': 152.04 MHz (PASS at 125.00 MHz)
```

| run | logic cells | core_clk estimate | other clocks below target |
|---|---|---|---|
| aa9537a, seed 1 (`pnr-placed-aa9537a.md`) | 79,103 (94 %) | 49.6 MHz | none |
| 81d2d1d, seed 1 (`pnr-placed-81d2d1d.md`) | 80,460 (96 %) | 55.0 MHz | rx_clk[2] 88.9, rx_clk[3] 114.9 MHz |
| 63d7867, seed 1 | 81,221 (97 %) | 51.6 MHz | rx_clk[3] 95.8, rx_clk[0] 113.5 MHz |

The design gained 761 logic cells with the lost-report queue, the arbiter's window check and the
cache changes, and the core clock estimate fell by 3.4 MHz. The receive clocks below target moved
from links 2 and 3 to links 3 and 0. A placement-only run prints no critical path, so neither was
traced, and routing was not tried. The whole design therefore stays open on every clock (README
known issue 5). Placement picture: `pnr-placed-63d7867-seed1.png`.
