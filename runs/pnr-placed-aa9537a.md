# Placement of the whole design at aa9537a

We placed the netlist that the fresh-clone CI run synthesized at 375dbe7 (RTL of aa9537a, with the
path health counters, the event trace and the SRAM scrub in the top level) to see where core_clk
stands. The run was placement only: grade 8, `--placer static --ignore-rel-clk`, seed 1,
`--no-route` with `--timing-allow-fail` so that the estimate is printed. It took 29 minutes on an
idle machine.

```
Info: 	        TRELLIS_COMB:   79103/  83640    94%
Info: 	              DP16KD:     208/    208   100%
Info: Max frequency for clock               '$glbnet$core_clk': 49.61 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock               '$glbnet$sram_clk': 144.40 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$qspi_sck$TRELLIS_IO_IN': 158.45 MHz (PASS at 50.00 MHz)
```

| run | logic cells | block RAMs | core_clk estimate |
|---|---|---|---|
| 4fb6f0b, seed 1 (`pnr-congestion-4fb6f0b.md`) | 62,378 (74 %) | 203 | 56.3 MHz |
| timing branch before the merges, seed 1 (`pnr-inter-unit.md`) | 63,149 | 203 | 57.3 MHz |
| aa9537a, seed 1 | 79,103 (94 %) | 208 | 49.6 MHz |

Every other clock met its target in the estimate, the four receive clocks included. The 16,000
logic cells of the path health counters, the event trace and the scrub took back more than the
inter-unit fixes gave. Routing was not tried at 94 %, since the design did not route at 74 %.
Placement picture: `pnr-placed-aa9537a-seed1.png`.
