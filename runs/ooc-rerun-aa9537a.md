# Out-of-context reruns at aa9537a

The units that the inter-unit timing changes and the SRAM scrub touched were timed alone on the RTL
of aa9537a, seed 1, with the commands of their own run records. The host port's wrapper
(`tests/unit/host/host_port.v`) was given the scrub ports for this run, so the new registers are
timed with real inputs. The cache controller was placed and routed again on seeds 2 and 3 from the
same netlist (`nextpnr-ecp5 --out-of-context --placer static --freq 107 --seed N`), because on the
scrub's branch it missed on those seeds.

| unit | target (MHz) | achieved (MHz) | TRELLIS_COMB | before |
|---|---|---|---|---|
| conn_cache with the walker and the scrub, seed 1 | 107 | 114.0 | 11,882 | 108.1 (fdd88b6) |
| conn_cache, seed 2 | 107 | 112.7 | | 105.6 on the scrub branch |
| conn_cache, seed 3 | 107 | 118.9 | | 105.6 on the scrub branch |
| steering | 107 | 112.1 | 11,274 | 115.6 |
| timeout_manager | 107 | 116.0 | 3,127 | 114.9 |
| host_port | 107 core, 67 SCK | 130.3 core, 190.5 SCK | 2,391 | 137.7 / 193.0 |

```
clk: 114.0 MHz against 107.0 MHz, met
Info: Max frequency for clock 'clk': 112.71 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 118.89 MHz (PASS at 107.00 MHz)
clk: 112.1 MHz against 107.0 MHz, met
clk: 116.0 MHz against 107.0 MHz, met
core_clk: 130.3 MHz against 107.0 MHz, met
qspi_sck: 190.5 MHz against 67.0 MHz, met
```

With the timing changes the cache controller meets 107 MHz on all three seeds; its high-PSN
compare no longer sets its worst path. Steering lost 3.5 MHz to the registered first-free search.
Placement picture of the cache controller on seed 1: `ooc-rerun-aa9537a.png`. Hold was not checked
on the seed 2 and 3 runs beyond their logs, which report no hold violation section.
