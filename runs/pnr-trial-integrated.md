# Place and route trials of the integrated design

These runs placed and routed `tracker_top` with the timeout, request, cache, SRAM and host units for
the first time (grade 8, `--placer static`, `--ignore-rel-clk`, no allow-fail option, seed 1 unless
named). They ran on snapshots of the working tree before the commits of this build, not on a
committed RTL, and none produced a routed design. They decided the area work that went into the
commits: the host counters moved into LUT RAM and the timeout managers shrank by 38 %.

| run | RTL | logic cells | FF | DP16KD | placer estimate, core_clk | router |
|---|---|---|---|---|---|---|
| 1 | tree at 20:31, before area work | 70,073 (83 %) | 34,260 | 203 | 55.9 MHz | router1: 292,000 arcs left after 30 min, stopped |
| 2 | same netlist | 70,073 | 34,260 | 203 | 55.9 MHz | router2: overused wires 94,124 falling to 11,360 at iteration 10, then rising to 12,425 at iteration 15, stopped |
| 3 | same netlist, seed 2, placement only | 70,073 | 34,260 | 203 | 59.2 MHz | not run |
| 4 | tree at 22:25, host counters in LUT RAM, smaller timeout managers | 62,041 (74 %) | 32,926 | 203 | 50.8 MHz | router2: see below |

```
Info: 	        TRELLIS_COMB:   62041/  83640    74%
Info: 	              DP16KD:     203/    208    97%
Info: Max frequency for clock               '$glbnet$core_clk': 50.76 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock              '$glbnet$rx_clk[0]': 120.06 MHz (FAIL at 125.00 MHz)
Info:     iter=19 wires=1211924 overused=2214 overuse=2218 archfail=NA
Info:     iter=26 wires=1220641 overused=2436 overuse=2442 archfail=NA
```

Every clock other than core_clk and rx_clk[0] met its target in the placer's estimate of run 4, the
host clock at 187.8 MHz. The estimate of core_clk fell although the design shrank, so the limit is
not congestion alone: the units meet 107 MHz out of context with their ports unconstrained, and the
paths between them (steering's take into the managers' room flags, the scheduler's check into the
managers' port grant and orphan handshake, the cache controller's ports) were never timed before
this run. The placer does not report the path, and no routed report exists yet.

Run 4 stops improving at about 2,200 overused wires. The next steps are to read the critical path
from a routed or placement report, register the inter-unit handshakes that cross the die, and give
the banks, the managers and steering their own regions.

Placement picture: `pnr-trial-integrated.png`, a placement-only run of the run-4 netlist on seed 1
(cells of each unit, flip-flops included). Every region of the die is used, and the four
managers (`g_ring`), steering and the cache controller, which talk to each other every cycle, sit
far apart.

Not checked on any of these runs: hold, the crossing and phase checks, the bitstream, grade 7.
