# Rewind arbiter, out of context at 107 MHz

The rewind arbiter meets 107 MHz alone on the LFE5U-85F, speed grade 8, with 132.5 MHz on seed 1. The unit is
`rtl/rewind_arbiter.v` with the output queue of `rtl/steer_fifo.v`. It takes one of the four candidate streams
or the backstop input per issue, picks the carrying link, takes a credit of that link, reads the connection's
edge through the context port and hands the op to a four-entry queue toward steering's rewind lane. The RTL is
the working tree on top of commit 136815d, not yet committed. The runs were made from the repository root with
yosys 0.69 and nextpnr-ecp5 0.11.1 (`--out-of-context --placer static --seed 1`, no allow-fail option):

```
flow/ooc.sh rewind_arbiter /var/cache/cebalrai-rtx/timeout2/ooc-ra5 107 rtl/rewind_arbiter.v rtl/steer_fifo.v
```

```
clk: 132.5 MHz against 107.0 MHz, met
TRELLIS_COMB: 849 of 83640
TRELLIS_FF: 725 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 23 of 10455
```

## Changes since the first build

- Early rewinds (reason 3) of plane p get the ring order p+1, p+2, p+3, p, so the new handle is taken from
  another ring and the early rewind frees a position in its own.
- Steering returns the credit of a rewind or check it parks in the miss buffer (`park_credit_valid`,
  `park_credit_link`). The commit inputs gain `commit_replay` (OP_REPLAY of the committed op): a replayed skip
  returns no credit, and a replayed DEC_REWOUND or DEC_BACKSTOP takes one again, because its request is then in
  the scheduler and will return a credit at `req_done`. The counters are 8 bits wide, and
  `mon_in_flight` is 32 bits. An underflow stops the simulation.
- Returns and charges are registered before they reach the counters. Both wait one cycle, so their order
  is kept and the count stays exact.
- The fields of every source are registered unselected, and the choice is applied a cycle later. An op
  taken in cycle t now reaches rw_valid in t+5 at the earliest (t+4 before). The credit flags are unaffected,
  because the issue still reaches the counters in the idle cycle that follows it.
- The lost-link rotation is worked out a cycle ahead from the next link status and credit flags. The turn only
  moves at an issue, and no issue follows in the next cycle, so the registered choice equals the one the
  current registers give. The unit testbench checks the rotation against the counts at every issue.

## Runs

| run | change | Fmax (MHz) | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| first build, run 3 | | 107.7 | 533 | 18 | 425 |
| ra1 | park credits, replay charges, field capture stage | 91.1 | 675 | 50 | 702 |
| ra2 | returns and charges registered | 109.7 | 673 | 50 | 726 |
| ra4 | credit flag per link, then the route selects it | 113.7 | 606 | 34 | 726 |
| ra5 | lost-link rotation registered | 132.5 | 617 | 34 | 725 |

Run ra1 was limited by the credit returns, which now decode six sources per link and add them to an 8-bit
count in the cycle they arrive. Run ra3, not listed, gave 119.7 MHz, but yosys reported conflicting drivers on
a loop variable shared by two always blocks. The fix is in ra4, and ra3 does not count.

## Worst path

The worst path is 7.55 ns, so the margin is 1.8 ns. It starts at the issue hold flag, adds it to a link's
count, and ends at the registered lost-link choice.

```
clk-to-q 0.40 0.40 Source hold_TRELLIS_FF_Q.Q
logic    0.33 3.30 Source count_next[2]_CCU2C_S1_3$CCU2_COMB0.F
logic    0.18 5.78 Source lost_next_link_LUT4_Z_D_LUT4_Z_B_LUT4_D_Z_LUT4_Z_1.F
setup    0.00 7.55 Source lost_link_TRELLIS_FF_Q.DI
2.45 ns logic, 5.10 ns routing
```

## Utilization

| cell | before | after |
|---|---|---|
| LUT4 | 533 | 617 |
| CCU2C | 18 | 34 |
| TRELLIS_DPR16X4 | 23 | 23 |
| TRELLIS_FF | 425 | 725 |
| DP16KD | 0 | 0 |

The 300 extra flip-flops are the capture stage (260) and the wider counters.

## Not covered by this run

- Only seed 1 was run. The nextpnr log lists no hold violation, which the script checks.
- The candidate queues of the four managers and the context read port will sit elsewhere on the die in the
  full design, and the routes from them are not timed here. cand_ready is still combinational from cand_valid.
- A replayed request takes its credit back, so a link can hold more than 8 requests while parked rewinds
  drain. The scheduler's 32-entry merge queue is then no longer bounded by the credits alone.
- The context port's two-cycle latency is assumed from the cache controller's side and was only modelled in
  the unit testbench.

## Rerun at 192f23f

The unit was timed again on the committed RTL of 192f23f, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-rewind_arbiter.png` is of this run.

```
flow/ooc.sh rewind_arbiter <build>/ooc 107 rtl/rewind_arbiter.v rtl/steer_fifo.v
clk: 127.4 MHz against 107.0 MHz, met
TRELLIS_COMB: 789 of 83640
TRELLIS_FF: 721 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 23 of 10455
```
