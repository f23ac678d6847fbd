# Inter-unit paths of core_clk

Every core unit meets 107 MHz alone, but the placer estimated core_clk of the whole design at 56 MHz.
We cut the deepest paths between the timeout managers, steering and the cache controller, and tried
a floorplan for the core units. All runs below are placement only (`--no-route`), grade 8, static
placer, seed 1, `--ignore-rel-clk`, with `--timing-allow-fail` so that the estimate is printed.

## Paths and fixes

The depth figures come from a rough model on the placed netlist: 0.45 ns per LUT, 0.3 ns plus
0.05 ns per tile of Manhattan distance per net, 4.2 ns clock-to-out of a block RAM. The model
charges a carry chain's cells as separate nets, so it overstates them.

- Take into the managers, 18.9 ns. A manager's registered room flag went across the die into
  steering's rewind lane, which picked a ring through the ring order and sent the take back to
  every manager, where it fed the 14-bit occupancy adder and the head enables. The manager now
  moves only its head on the take. Occupancy counts a registered copy of the take, and the room
  flags compare occupancy with each limit for zero, one and two pending takes, so the take only
  selects a compare. The flags mean what they meant before. Steering turns the ring order into a
  precedence matrix when the rewind loads, so a room flag reaches the take through three gates and
  no ring index.
- First free cache line, 18.0 ns. The 24-bit first-free search (x & -x on a carry chain) fed the
  lanes' allocation requests and the winner's connection. The search now runs on the next value
  of `line_used` and its result is registered, for both outcomes of the insert of that cycle. It
  is built from six groups of four lines. A plain prefix OR was tried first: the mapper made it a
  chain of 12 LUTs and steering missed 107 MHz alone (97.9 MHz).
- Highest PSN sent in the cache, 16.6 ns. The forwarding compare of the line numbers fed a 24-bit
  serial compare. The line matches are now registered a stage early, and the PSN is compared with
  the three candidates at once, so the forwarding only selects a result.
- Orphan queue head, part of the 11.6 ns class. The queue's head was a LUT RAM read that went
  straight into a manager's port grant. The head is now a register (`steer_fifo`, as in the lanes), with
  the same latency as before.

No cycle count seen by the model changed, so the model and the latency budget are unchanged. The
scan's pick was also rewritten as a prefix OR. It made the scan slower alone (113.1 MHz against
131.3 MHz), so it was taken out again.

## Floorplan

nextpnr-ecp5 0.11.1 accepts regions from a `--pre-place` script (`ctx.createRectangularRegion`,
`ctx.constrainCellToRegion`), and the static placer keeps constrained cells inside them.
`flow/floorplan.py` counts the sites of each region and stops the run when a region's own cells
would fill more than 70 % of its logic or all of its block RAM sites. It failed as intended on a
core region of X 13 to 113 (24,369 logic cells against 33,936 sites), and on a netlist where no
cell matched.

- A first plan with the banks on the outer RAM rows, the scan and the cache in their own regions
  and one quarter per manager never finished on the unchanged netlist: the logic overlap of the static placer stayed at 16
  to 17 % for over 150 iterations against the 10 % it needs to stop, and the run was ended.
- One core region of X 8 to 118 and Y 36 to 80 for steering, the managers, the rewind arbiter and
  the orphan queue placed, as did the same region with one quarter of it per manager. Both gave a
  lower estimate than no floorplan.

The floorplan is therefore off in `make pnr` and can be turned on with
`FLOORPLAN=flow/floorplan.py`.

## Results

Runs 1 to 3 placed the first netlist of the fixes, whose free-line search was still the plain
prefix OR, and runs 4 and 5 the RTL as it stands. Before is the placement of the unchanged RTL on
the same seed.

| run | RTL | floorplan | core_clk | other clocks below target | logic cells | DP16KD | worst depth |
|---|---|---|---|---|---|---|---|
| before | unchanged | none | 56.28 MHz | rx_clk[1] 117.4 MHz | 62,378 | 203 | 18.9 ns |
| 1 | fixes | none | 55.47 MHz | rx_clk[0] 102.5 MHz | 62,714 | 203 | 15.9 ns |
| 2 | fixes | core region | 54.92 MHz | rx_clk[2] 112.5, tx_clk_left 100.2 MHz | 62,714 | 203 | 18.9 ns |
| 3 | fixes | core and manager quarters | 50.46 MHz | none | 62,714 | 203 | 17.6 ns |
| 4 | final | none | 57.33 MHz | rx_clk[0] 110.2 MHz | 63,149 | 203 | 15.4 ns |
| 5 | final | core and manager quarters | 55.75 MHz | none | 63,149 | 203 | 15.5 ns |

The other clocks move by up to 50 MHz from run to run with no change in their own logic, so a
difference of a few MHz in core_clk is within the noise of one seed.

Histogram of the estimated arrival at core_clk endpoints (ns: count), from the depth model:

| run | 10 | 11 | 12 | 13 | 14 | 15 | 16 | 17 | 18 |
|---|---|---|---|---|---|---|---|---|---|
| before | 3,519 | 979 | 498 | 103 | 60 | 34 | 27 | 16 | 6 |
| 1 | 2,183 | 1,033 | 560 | 280 | 56 | 46 | 0 | 0 | 0 |
| 2 | 2,054 | 1,967 | 1,114 | 382 | 108 | 24 | 7 | 0 | 2 |
| 3 | 2,948 | 2,043 | 1,086 | 918 | 344 | 190 | 61 | 9 | 0 |
| 4 | 2,325 | 808 | 484 | 392 | 164 | 23 | 0 | 0 | 0 |
| 5 | 2,341 | 1,237 | 728 | 471 | 149 | 18 | 0 | 0 | 0 |

```
Info: 	        TRELLIS_COMB:   63149/  83640    75%
Info: 	              DP16KD:     203/    208    97%
Info: Max frequency for clock               '$glbnet$core_clk': 57.33 MHz (FAIL at 80.00 MHz)
```

Placement picture of run 5: `pnr-inter-unit.png`. The core region holds steering in the middle
rows and one manager per quarter, and the banks, the scan and the cache that talk to them every
cycle are pushed to the left edge and the top and bottom rows. We take this to be why both
floorplans lowered the estimate: the paths from the banks into steering and the managers grew
longer than the paths between the core units became shorter.

## What remains

In the depth model of run 4 the worst paths are now inside units and in code outside these fixes:

- steering's window check, an asynchronous read of the edge copy followed by a 24-bit subtract into
  `check_distance` (15.4 ns in all four lanes)
- the cache controller's walker record (`walk_mem_data`, 15.2 ns)
- the take into a manager that the placer spread over the whole width (ring 2 from X 50 to X 121,
  15.1 ns), and the managers' release queue heads, which are read from LUT RAM into the lap compare
- the scan's pick and the scheduler's check handshake, 14 to 15 ns

## Units alone

| unit | before | after |
|---|---|---|
| timeout_manager | 114.9 MHz | 116.0 MHz |
| steering | 115.6 MHz | 112.1 MHz |
| conn_cache | 110.8 MHz | 121.5 MHz |
| orphan_queue | not run | 223.2 MHz |

Seed 1, `flow/ooc.sh` at 107 MHz with the file lists of the units' own run records, and for the
orphan queue `rtl/orphan_queue.v rtl/steer_fifo.v`.

## Tests

On the final RTL: `make lint`, `make model-test`, the 19 CI traces (all pass), the 22 open traces
(each fails with the same first error as on the unchanged RTL), `unit-timeout`, `unit-cache`,
`unit-steer`, `unit-ringtest` and `unit-bank-scan`.

## Not run or open

- The placer prints no path with `--no-route`, and its report has none, so we do not know which
  path sets its estimate. Reloading the placed netlist for a timing report failed in packing
  (`failed to place PLL 'u_clock_reset.u_left_pll'`).
- `make pnr` was not run, because no placement estimate came near 80 MHz. No run was routed, so
  hold, the crossing and phase checks, the bitstream and grade 7 are not shown for this RTL.
- Only seed 1 was placed.
- The depth model and the placer disagree: the model's worst arrival fell from 18.9 to 15.4 ns,
  while the placer's estimate stayed near 55 MHz.
