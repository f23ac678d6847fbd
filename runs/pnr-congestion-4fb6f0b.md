# Routing congestion and inter-unit paths of the integrated design at 4fb6f0b

We placed and routed the synthesized `tracker_top` of 4fb6f0b (its RTL is that of fc5a177) to find
why neither router finishes and why the placer estimates core_clk far below 80 MHz. Every run used
grade 8, `--placer static --ignore-rel-clk`, the committed constraints and `--timing-allow-fail`,
which is used here only to reach the end of a diagnostic run and never in `make pnr`.

| run | what | result |
|---|---|---|
| 1 | placement only, seed 1 (`--no-route`) | core_clk estimate 56.3 MHz, rx_clk[1] 117.4 MHz; every other clock met |
| 2 | placement only, seed 2 | core_clk 53.0 MHz, rx_clk[0] 77.1 MHz, rx_clk[2] 87.5 MHz |
| 3 | placement and router2, seed 1 | overused wires 85,108 at iteration 1, 2,200 at 18, then rising to 5,607 at 32; stopped |
| 4 | as run 3 with `--router2-heatmap` | the same placement and the same iterations; congestion maps of every iteration |

```
Info: 	        TRELLIS_COMB:   62378/  83640    74%
Info: 	              DP16KD:     203/    208    97%
Info: Max frequency for clock               '$glbnet$core_clk': 56.28 MHz (FAIL at 80.00 MHz)
Info:     iter=18 wires=1206324 overused=2200 overuse=2203 archfail=NA
Info:     iter=32 wires=1233820 overused=5607 overuse=5649 archfail=NA
```

## Congestion

At iteration 18 the overused wires are the short general wires (H02 and V02 about 500 each, H06
316, V06 225, H01 147), not the global clocks or the block RAM ports. They sit in one area around
X55 to X85, Y35 to Y65. Of the 8,773 cells placed there, 3,268 belong to steering (its bank queues
alone 1,601 of their 3,226), 1,917 to banks 0 and 2, 666 to manager 1, 817 to the orphan queues and
530 to transmit link 1. Steering is the hub of the design: it drives four 84-bit bank operations
and the rings' take ports, and it receives the rings' room and head, the scan's line state, the
cache controller's map and the rewind lane. The placer packs the units that talk to it around it,
and the wires between them do not fit.

## Inter-unit paths

No routed timing report exists, so we estimated the paths on the placement of run 1 with a simple
model (LUT 0.45 ns, each net 0.3 ns plus 0.05 ns per tile of Manhattan distance, block RAM
clock-to-out 4.2 ns). The model puts 5,700 core_clk endpoints beyond 10 ns and 140 beyond 14 ns:

| estimate (ns) | 10 | 11 | 12 | 13 | 14 to 18.9 |
|---|---|---|---|---|---|
| endpoints | 3,519 | 979 | 498 | 103 | 143 |

The longest paths cross units that sit far apart:

- 18.9 ns: a manager's registered `room_rewind` (ring 2 at X102) through steering's rewind lane (at
  X44 to X64) into `take_valid`, then into each manager's 14-bit occupancy adder and head enable.
  The four managers are placed at X43 to X111.
- 18.0 ns: the scan's `line_busy` through steering's 24-bit first-free search (a carry chain),
  the lane's idle test and the winner into `alloc_pick_conn`, 21 levels.
- 16.6 ns: the cache controller's highest-PSN compare (`g_high`) through a carry chain into
  `write_valid`, 20 levels inside one unit.
- About 11.6 ns by logic depth alone: the scheduler's check from the managers' release queues
  through a bank, the cache controller and a manager; the managers' `cmd_b_point` through the
  orphan queue's LUT RAM read and back.

Every unit met 107 MHz alone because its ports were unconstrained and its cells close together.
The fixes are to register the take at the managers, to register the orphan queue's head, to split
the first-free search and the cache's compare, and to give steering, the managers and the rewind
arbiter one region of their own with the banks around them.

Placement picture of run 1: `pnr-placed-4fb6f0b-seed1.png`. Not run: any routed timing report,
hold, the crossing and phase checks, the bitstream and grade 7, because no run routed.
