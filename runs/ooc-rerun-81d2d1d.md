# Out-of-context reruns at 81d2d1d

The units that the mends of this round touched were timed alone, seed 1, with `make ooc
UNIT=<module>` (107 MHz, static placer). The cache controller was placed and routed again on seeds 2
and 3 from the same netlist, and steering on seeds 2 and 3 from a copy of `flow/ooc.sh` with only
the seed changed (`nextpnr-ecp5 --out-of-context --placer static --freq 107 --seed N`). The units
with clock crossings were timed with both clocks by `make ooc-crossings` (`crossings-ooc.md`).

| unit | RTL | achieved (MHz), seeds 1 / 2 / 3 | TRELLIS_COMB | before |
|---|---|---|---|---|
| steering | 81d2d1d | 109.4 / 116.0 / 112.9 | 11,293 | 106.5 / 103.1 / 114.7 at f34c284; 112.1 at aa9537a |
| conn_cache with the walker and the scrub | f34c284 | 107.2 / 113.8 / 110.0 | 12,704 | 114.0 / 112.7 / 118.9 at aa9537a |
| rewind_arbiter | f34c284 | 110.8 | 914 | 110.1 at aa9537a |
| timeout_manager | f34c284 | 114.0 | 3,170 | 116.0 at aa9537a |
| conn_walker | f34c284 | 139.4 | 1,607 | 137.0 |

```
Info: Max frequency for clock 'clk': 109.41 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 107.22 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 113.75 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 109.96 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 110.78 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 113.96 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 139.39 MHz (PASS at 107.00 MHz)
```

The split of the rewind credits and the park-room rule cost steering its margin, and at f34c284 it
missed 107 MHz on seeds 1 and 2 through a lane's issue-queue head, the bank or park grant and the
queue's wide load enables. At 81d2d1d the queue head holds only the route and steering meets the
target on three seeds; its worst path is now the lookup match through the line encoder, the
edge-copy LUT RAM and the 24-bit window subtract, 8.6 to 9.1 ns against 9.35 ns. The cache
controller, which gained the per-bank fill queues and the drain's credit split, meets 107 MHz by
0.2 MHz on seed 1. No unit was run on more seeds than the table gives.

1585de6 forms the miss-buffer levels through one function with the same logic per candidate count;
steering then gave 108.9 MHz on seed 1 (`Max frequency for clock 'clk': 108.93 MHz`), the other
seeds not rerun.

The picture is steering's placement at 81d2d1d.
