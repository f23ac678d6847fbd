# Second backstop after a long wait: the walk's own still-time write under a visit

`drain_wait_own_eviction` on link-model seed 3 failed with one model error, while seeds 1, 2 and 4
passed:

```
MODEL: edge 28478 conn 810: backstop of PSN 0 after 0 ticks with the edge unchanged
```

## Cause

The model saw two CHECKs of connection 810 taken 13 cycles apart, at issue edges 28456 and 28469,
both at age tick 331. The first restarted the still time, so the second came after 0 ticks. The
specification allows one CHECK per `TRAIL_TIMEOUT` at most, so the RTL is wrong and the model is
right.

The walker issued the first CHECK at age tick 308, and the rewind arbiter did not take it for
22.95 us because link 0, its preferred link, had no credit (`route_ok[0]` stayed low over the wait).
A pass later the walk came back to connection 810, which still wanted a check, and waited there as
the specification says, redoing the visit every five cycles behind its own waiting CHECK. A take in
cycle c sets `own_valid` in c+1, and the restarted still time is in `edge_mem` from c+2. A visit of
the same connection issued from c-2 to c+1 read the old still time but reaches stage 4 from c+2 to
c+5, when `bs_valid` and `own_valid` are both low. Nothing marked it stale, because the stale bits
followed only edge moves from the cache controller. Such a visit therefore sent a second CHECK. In
the redo loop, four take phases in five hit this window.

Rows are named by the rising edge that ends the cycle:

| Time (ps) | `age_now` | Event |
|---|---|---|
| 332,968,214 | 308 | `do_check` for connection 810, CHECK of PSN 0 on link 0 waits |
| 355,893,214 | 331 | visit of 810 in stage 4 redone, blocked by its own CHECK |
| 355,905,714 | 331 | visit of 810 issued again, still tick 253 read |
| 355,918,214 | 331 | `bs_take`, the first CHECK (model issue edge 28456) |
| 355,930,714 | 331 | `own_write`, the still tick of 810 becomes 332 |
| 355,955,714 | 331 | the visit issued at 355,905,714 in stage 4 with stall 78, `do_check` |
| 356,080,714 | 331 | `bs_take`, the second CHECK (model issue edge 28469) |

The hazard has been there since the walk began writing `edge_mem` itself. It was not introduced by
loading `own_data` in every free cycle, which gives the same value at the take, nor by the route
stamp, which does not touch `edge_mem`. It needs a CHECK that waits longer than a pass (12.8 us).
At 182a43f the same seed also had long waits at link 0. The walk was held for about 20 us
behind connection 813's CHECK, and connections 819 to 823 went 67 ticks without a backstop. A copy
of 182a43f with this mend still fails in that way, so that failure has another cause.

## Fix

The walk's own `edge_mem` write now counts as an edge move in `hits()`. While `own_valid` is set,
a visit of `own_conn` in stages 1 to 3 is marked stale and redone if it would act. Stage 4 needs no
new term, because there a pending write already blocks a check. At 355,955,714 ps the stale visit
of 810 is now redone, and the visit issued again at 355,968,214 ps reads still tick 332 and does not
act. The walker testbench holds the CHECK of connection 11 for more than a pass, five times, with the
take one cycle later each time. Without the mend, four of the five takes are followed by a second
CHECK. A plant of the old stale term (`own-write-unseen`) is caught by it.

| Check | Before | After |
|---|---|---|
| `drain_wait_own_eviction`, seed 3 | fails (1 model error) | passes |
| Walker plants caught | 9 of 9 | 10 of 10 |
| `make ooc UNIT=conn_walker`, seed 1 | 145.5 MHz, 1,670 LUT4 | 145.6 MHz, 1,707 LUT4 |

After the change, `drain_wait_own_eviction` and `second_demand_age_200` pass on seeds 1 to 4, the
54 CI traces pass on seed 1, every unit testbench passes, 74 of 74 model tests pass and lint is
clean. The walker's worst path is unchanged in kind, from `v4_conn` through the refresh push into
`ref_live` (6.87 ns). The change is confined to the walker, and `conn_cache.v` is untouched.

The walker alone was run again at 807d7d6, whose walker is the one of 6a27caf, with `make ooc
UNIT=conn_walker` (107 MHz, static placer, seed 1). The picture `walker-backstop-own-write.png` is
its placement.

```
Info: Max frequency for clock 'clk': 145.65 MHz (PASS at 107.00 MHz)
Info:   clk-to-q  0.40  0.40 Source v4_conn_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.87 Source ref_live_TRELLIS_FF_Q_2.DI
Info: 2.02 ns logic, 4.85 ns routing
```

Not checked: `make test-open`, the full design's placement, and why link 0 held all its credits
for 23 us. That wait is probably the in-order drain of README known issue 2.
