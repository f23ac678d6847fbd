# Out-of-context reruns at 63d7867

The units that the mends of this round touched were timed alone at 107 MHz with the static placer:
the rewind arbiter with `make ooc UNIT=rewind_arbiter` on seed 1 and the same netlist on seeds 2 and
3 (`nextpnr-ecp5 --out-of-context --placer static --freq 107 --seed N`), and the host port with both
of its clocks and the crossing check (`make build/flow/ooc-crossings/host_port/done`), because the
protocol error count gained a source. The cache controller has its own record
(`ooc-conn_cache.md`). `lost_reports` is small and is timed only inside `tracker_core`.

| unit | achieved (MHz), seeds 1 / 2 / 3 | TRELLIS_COMB | before |
|---|---|---|---|
| rewind_arbiter | 108.5 / 115.1 / 109.6 | 976 | 110.8 / 108.1 / 115.5 at 188d46a |
| host_port, core_clk / qspi_sck | 128.8 / 195.7, seed 1 | | 132.8 / 186.6 at 9c75d71 |

```
Info: Max frequency for clock 'clk': 108.47 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 115.14 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 109.65 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'core_clk': 128.85 MHz (PASS at 107.01 MHz)
held host_request: 1 copies, 49 paths into 3 registers, worst 1.455 ns, bound 25.0 ns
held host_read: 1 copies, 32 paths into 1 registers, worst 1.530 ns, bound 40.0 ns
RESULT pass
```

The arbiter takes the lost reports on its check input and flags a report outside its window in its
third stage, where the context edge arrives, so that the flag passes the output queue and never
reaches the queue's push. The credit returns and charges are netted in one registered stage, which
kept the returns of a drop off the credit path. Its worst path on seed 1 now runs from the held
link of an issue through the credit count's carry chain into the lost-link rotation, 9.2 ns of
9.35 ns, so the unit stays in the README's list of units near their target.

The picture is the arbiter's placement on seed 1.
