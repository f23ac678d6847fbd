# Edge refresh one tick early: the route stamp of a route in a tick's cycle

`second_demand_age_200` on link-model seed 3 failed with one model error, while seeds 1, 2 and 4
passed:

```
MODEL: edge 67804 conn 21: edge 141 sent again 250 ticks after the last update
```

## Cause

The walker stamped each route with `tick_now` as it stood in the route's cycle. When `tick` is high
in that same cycle, the counter steps at the same clock edge as the route, and the reference model
counts that tick before the route, as it does for every record at the edge of a tick. The stamp was
then one below the model's count, and the walk saw one tick more than had passed since the route.
The specification said that the walk waits one tick more to cover this. It did so while the model
allowed a refresh at `EDGE_REFRESH` ticks, but once every timer fired only above its register the
walker's compare (`v3_since > edge_refresh`) no longer held the extra tick.

The waveform of the seed 3 run shows the last route of connection 21 in a tick's cycle, and the
refresh decided 251 ticks later by the walker's count:

| Time (ps) | `tick` | `tick_now` | Event |
|---|---|---|---|
| 597,249,464 | 1 | 573 | route of connection 21, `route_wd` tick field 573 |
| 847,699,464 | 0 | 824 | visit of connection 21 in stage 3, `v3_since` 251 |
| 847,711,964 | 0 | 824 | `do_update` for connection 21 in stage 4 |

The model's count for the route is 574, so the refresh routed at tick 824 is 250 ticks after it.
The compare has been short of the extra tick since the timer convention changed. The recent cache
changes moved the routes of this trace, and on seed 3 the last route of connection 21 now falls in
a tick's cycle.

## Fix

The route stamp is now the tick count after the route's cycle (`tick_now + tick`), so a tick in
that cycle counts as before the route, as in the model. The route of connection 21 at 597,249,464 ps
now writes 574. The walker takes `tick` as a new input. The
refresh keeps its compare, so it still fires within one tick and one walker pass of
`EDGE_REFRESH`. The walker testbench routes connection 5 in a tick's cycle with ticks longer than a
pass and fails a refresh before `EDGE_REFRESH` whole ticks. A plant of the old stamp
(`route-tick-early`) is caught by it.

| Check | Before | After |
|---|---|---|
| `second_demand_age_200`, seed 3 | fails (1 model error) | passes |
| Walker plants caught | 8 of 8 | 9 of 9 |
| `make ooc UNIT=conn_cache`, seed 1 | 110.3 MHz | 106.97 MHz, missed |

After the change, `second_demand_age_200` passes on seeds 1 to 4, the 54 CI traces pass on seed 1,
every unit testbench passes, 18 of 18 cache plants are caught, 74 of 74 model tests pass and lint
is clean.

## Timing

Seed 1 misses 107 MHz by 0.003 ns on the fill path, from `evict_credit` through `fill_ready` and
`fill_load` into `fill_room` (9.35 ns, 2.84 ns logic and 6.51 ns routing). The walker is not on it.
The same netlist placed and routed by hand with the same options reaches 117.6, 115.4, 108.7 and
113.0 MHz on seeds 2 to 5, with no hold violation. A trial that registered the test of
`evict_credit` against its limit reached 119.5, 102.1 and 118.6 MHz on seeds 1 to 3 and was not
kept.

The reports of these timing runs were not kept. The fill path was restructured in 1c9fcdc, and the
unit's figures at that commit, with report excerpts and its placement picture, are in
`ooc-conn_cache.md`.

Not checked: `make test-open`, and the unit on seeds above 5.
