# Scheduler, out of context at 107 MHz

The scheduler with the request path meets 107 MHz alone on the LFE5U-85F, speed grade 8, with 116.1 MHz
on seed 1. The unit is `rtl/scheduler.v` with the queues of `rtl/steer_fifo.v`, as changed on top of
136815d and not yet committed. It now merges five request pulse sources, keeps a refresh input beside
the scan updates, moves the queues of a link that stops being live, and checks each request against its
timeout manager before the transmit link takes it. The run was made from the repository root with yosys
0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--out-of-context --placer static --seed 1`, no
allow-fail option):

```
flow/ooc.sh scheduler <build>/ooc/scheduler 107 rtl/scheduler.v rtl/steer_fifo.v
```

```
clk: 116.1 MHz against 107.0 MHz, met
TRELLIS_COMB: 3973 of 83640
TRELLIS_FF: 2045 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 222 of 10455
```

## Before and after

| | 136815d | request path |
|---|---|---|
| Fmax (MHz) | 154.8 | 116.1 |
| LUT4 (synthesis) | 716 | 2,539 |
| TRELLIS_COMB (placed) | 1,150 | 3,973 |
| TRELLIS_FF | 639 | 2,045 |
| TRELLIS_DPR16X4 | 72 | 222 |
| DP16KD | 0 | 0 |

The 136815d figures were rerun from a copy of that RTL with the same script and match the e4f8b33 rerun.

## Closure history

| run | change | Fmax (MHz) | LUT4 |
|---|---|---|---|
| 1 | first version: one 32-entry merge queue over eight LUT RAM banks, seven candidates in the route decision | 102.8 | 3,687 |
| 2 | moved items, refreshes and requests pass through two side queues, so the decision chooses among three heads | 125.0 | 3,979 |
| 3 | one 32-entry LUT RAM FIFO per source instead of the banked queue | 80.5 | 2,472 |
| 4 | round robin over the sources in 4-bit arithmetic | 100.8 | 2,528 |
| 5 | FIFO pointers with registered successors and a registered queued flag | 107.3 | 2,425 |
| 6 | pointer successors advanced from themselves, not from the next pointer | 116.1 | 2,539 |

Runs 3 to 6 also include a change to `rtl/steer_fifo.v` made for steering between runs 2 and 3 (the
store is written on every push), so runs 2 and 3 differ in more than the merge.

Run 1 missed on the route decision. With seven candidates (scan update, four move registers, refresh,
merged request), each with its own target link and room flag, the path ran from the registered link
status through the target choice, the room flags and the priority chain into the route payload register,
ten LUT levels and 7.5 ns of routing. We moved every candidate other than the scan update into two
two-entry side queues, one for updates (moved updates and refreshes) and one for requests (moved and new
requests). The decision again chooses among registered heads, so scan updates keep their old path and
the other items take one more cycle.

Run 2 met, but synthesis placed 3,979 LUT4 against the estimate of 2,200. An experiment that tied the
banked queue's write data to one source removed 1,557 of them: the five-way write multiplexer in front of
each of the eight banks cost more than the rest of the queue. The merge now writes one 32-entry FIFO per
source without any multiplexer. Each FIFO has 32 entries because the rewind credits allow all 32
requests in flight to come from one source. The heads are read round robin into one register.

Runs 3 to 5 closed the new round robin. In run 3 the index (turn + offset) mod 5 was built in 32-bit
arithmetic on carry chains. In run 4 the path ran from each FIFO's count through its zero test, the round
robin and the pop back into the count's adder. Runs 5 and 6 keep the write and read pointers with their
successors in registers and register the queued flag, so the pop only selects between prepared values.

## Worst path

The worst path is 8.61 ns in eight LUT levels, inside the merge round robin. It starts at the register of
the source served last, chooses the next source with a request, pops its FIFO and ends at that FIFO's
queued flag.

```
clk-to-q 0.40 merge_turn_TRELLIS_FF_Q
routing  1.16 merge_refill_LUT4_Z_D_LUT4_Z_1_C_LUT4_Z_D[0]
routing  1.12 merge_pick[2]
routing  0.64 source[0].read_next[2]
setup    0.00 source[0].queued_TRELLIS_FF_Q.DI
2.19 ns logic, 6.41 ns routing
```

No path from the decision ends in a link queue, and the queue writes still start at the route register.
The check issue register drives `chk_valid` and `chk_handle` directly, and the answer from a manager goes
through the keep comparison into the verdict register.

## Utilization

| cell | count |
|---|---|
| LUT4 | 2,539 |
| TRELLIS_DPR16X4 | 222 |
| TRELLIS_FF | 2,045 |
| CCU2C | 45 |
| DP16KD | 0 |

The LUT RAM holds the five source FIFOs (26 DPR16X4 each for 32 x 52 bits), the four update link queues
(9 each) and the four request link queues (14 each, 54 bits with ring, handle and origin link). The unit
stays above the specification's estimate of 2,200 LUTs by about 340.

## Not covered by this run

- Only seed 1 was run. The nextpnr log lists no hold violation, which the script checks.
- Out of context every unit sits together. The run does not show the routes between the centre and the
  link queues at the die edges: the check issue reads the head of every link's request queue, and a
  link's request queue is popped by the registered verdict. Both start at registers, but the first has
  a four-way multiplexer on the far side, and only a full place and route can show its routing.
- `tx_upd_valid[k]` is now the queue head gated by the registered link status, so the central status
  register reaches each transmit update queue's write enable through one LUT. A copy of the register
  beside each link would remove that route, but synthesis merges identical registers (a `keep`
  attribute did not prevent it), so it was not kept.
- The SYNTHESIS-guarded assertions (merge overflow, missing or unexpected check answers) are not part of
  the netlist.

## Rerun at fc5a177

The unit was timed again on the committed RTL of fc5a177, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-scheduler.png` is of this run.

```
flow/ooc.sh scheduler <build>/ooc 107 rtl/scheduler.v rtl/steer_fifo.v
clk: 106.4 MHz against 107.0 MHz, MISSED
TRELLIS_COMB: 4081 of 83640
TRELLIS_FF: 1873 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 266 of 10455
```

This run misses by 0.6 MHz. `rtl/scheduler.v` did not change since the runs above, but
`rtl/steer_fifo.v`, whose queues the scheduler uses, moved its store into LUT RAM afterwards. The
worst path (9.40 ns, ten LUT levels) runs from a link's move register through `move_full` and the
side request queue's input into the merge refill, a source pop and its `queued` flag. It is listed
in the README's known issues and not yet fixed.
