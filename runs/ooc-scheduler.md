# Scheduler, out of context at 107 MHz

The scheduler meets 107 MHz alone again on the LFE5U-85F, speed grade 8, with 122.1 MHz on seed 1
(125.1 and 118.7 MHz on seeds 2 and 3). The unit is `rtl/scheduler.v` with the queues of
`rtl/steer_fifo.v`, as changed on top of 9652915 and not yet committed. `rtl/steer_fifo.v` is unchanged.
The run was made from the repository root with yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5
0.11.1 (`--out-of-context --placer static --seed 1`, no allow-fail option):

```
flow/ooc.sh scheduler <build>/ooc/scheduler 107 rtl/scheduler.v rtl/steer_fifo.v
```

```
clk: 122.1 MHz against 107.0 MHz, met
TRELLIS_COMB: 4224 of 83640
TRELLIS_FF: 2029 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 266 of 10455
```

Seeds 2 and 3 were placed and routed by hand from the same synthesized netlist with the options of the
script. None of the three logs lists a hold violation. The placement picture `ooc-scheduler.png` is of
the seed 1 run.

## Before and after

| | 136815d | run 6 | fc5a177 (run 7) | run 15 |
|---|---|---|---|---|
| Fmax, seed 1 (MHz) | 154.8 | 116.1 | 106.4 | 122.1 |
| LUT4 (synthesis) | 716 | 2,539 | 2,383 | 2,496 |
| TRELLIS_COMB (placed) | 1,150 | 3,973 | 4,081 | 4,224 |
| TRELLIS_FF | 639 | 2,045 | 1,873 | 2,029 |
| TRELLIS_DPR16X4 | 72 | 222 | 266 | 266 |
| CCU2C | | 45 | 30 | 39 |
| DP16KD | 0 | 0 | 0 | 0 |

The 136815d figures were rerun from a copy of that RTL with the same script and match the e4f8b33 rerun.
The fc5a177 figures were rerun for this record from the committed RTL and gave the same 106.4 MHz.

## Closure history

| run | change | Fmax (MHz) | LUT4 |
|---|---|---|---|
| 1 | first version: one 32-entry merge queue over eight LUT RAM banks, seven candidates in the route decision | 102.8 | 3,687 |
| 2 | moved items, refreshes and requests pass through two side queues, so the decision chooses among three heads | 125.0 | 3,979 |
| 3 | one 32-entry LUT RAM FIFO per source instead of the banked queue | 80.5 | 2,472 |
| 4 | round robin over the sources in 4-bit arithmetic | 100.8 | 2,528 |
| 5 | FIFO pointers with registered successors and a registered queued flag | 107.3 | 2,425 |
| 6 | pointer successors advanced from themselves, not from the next pointer | 116.1 | 2,539 |
| 7 | rerun at fc5a177, with the store of `steer_fifo.v` in LUT RAM | 106.4 | 2,383 |
| 8 | spare register behind the merge head | 109.5 | 2,520 |
| 9 | room of the routed link prepared for each preferred link | 113.7 | 2,520 |
| 10 | spare check register, registered `chk_valid`, answers compared per manager | 112.2 | 2,538 |
| 11 | one-hot route mask per head instead of the prepared room (dropped) | 108.8 | 2,555 |
| 12 | route table and room flags per preferred link in registers | 111.1 | 2,572 |
| 13 | one-hot round robin in the merge | 120.5 | 2,528 |
| 14 | one-hot round robin in the check issue | 125.3 | 2,457 |
| 15 | tables loaded from `link_up`, six-entry link queues, answer compare as in run 7 | 122.1 | 2,496 |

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

## Worst path of run 6

The worst path was 8.61 ns in eight LUT levels, inside the merge round robin. It starts at the register of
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

## Rerun at fc5a177

The unit was timed again on the committed RTL of fc5a177, seed 1, so that the figure in the README
names a commit.

```
flow/ooc.sh scheduler <build>/ooc 107 rtl/scheduler.v rtl/steer_fifo.v
clk: 106.4 MHz against 107.0 MHz, MISSED
TRELLIS_COMB: 4081 of 83640
TRELLIS_FF: 1873 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 266 of 10455
```

This run misses by 0.6 MHz. `rtl/scheduler.v` did not change since the runs above, but
`rtl/steer_fifo.v`, whose queues the scheduler uses, moved its store into LUT RAM afterwards.

## Runs 8 to 15

The routed report of run 7 gives one path of 9.40 ns in ten LUT levels. It starts at a link's move
register, decodes whether a moved request is waiting (`move_full`), and so decides whether the side
request queue takes the merge head. That take reloads the merge head register, so it also decides
whether a source FIFO is popped, and the pop ends at the source's `queued` flag:

```
clk-to-q 0.40 link[0].move_held_TRELLIS_FF_Q_19
routing  1.35 merge_load_LUT4_Z
routing  1.06 source[4].pop_LUT4_Z
setup    0.00 source[4].queued_TRELLIS_FF_Q
1.80 ns in LUTs, 7.21 ns routing
```

Two handshakes were chained through one register: the moves decide the side queue's take, and the take
decides the pop. We put a spare register behind the merge head (run 8). A source is popped whenever the
spare is empty, into the head if the head is free or taken, else into the spare, and the head reloads
from the spare first. The pop now follows a registered flag, and the requests keep their latency of
9 + `CHECK_LATENCY` cycles from pulse to transmit queue. The run-7 path is gone, and the route decision
became the worst path at 109.5 MHz.

The route decision looked up the room of each head's target link after resolving the link rule, four
room flags behind a two-bit target. Runs 9 to 12 prepare, for every preferred link, the link it goes to
and the room in that link's queue, so a head only selects one of four prepared flags. In run 12 these
tables are registers beside the decision, loaded from the room flags of the cycle before. A room flag
therefore keeps three entries free instead of two, and the link queues grow from five to six entries, so
the decision routes at the same fill as before. The tables are loaded from `link_up` at the edge that
loads `link_live`, so a route still follows the status of two edges before its monitor, as the unit test
expects. Loaded from `link_live` one edge later (runs 12 to 14), the unit test failed 223 routes. Run 11
tried a one-hot mask per head instead and came out slower.

Runs 13 and 14 write both round robins (the merge over five sources and the check issue over four
links) as a one-hot grant from a mask of the sources after the last one served, so a head is selected by
AND and OR. The binary choice before cost five LUT levels ahead of a five-way multiplexer. The order of
service is unchanged.

Scan updates keep their path of 3 core_clk from the input queue to the transmit queue write, and the
scheduler unit test still reports 3 cycles for the fastest update and 9 + `CHECK_LATENCY` for the
fastest request. No cycle was added where the reference model counts cycles.

With the RTL of run 15 the scheduler unit test passes at answer latencies 2 and 4, and its eleven
planted scheduler bugs are each caught. The 19 CI traces pass, and the line-rate trace gives the same
worst ACK-to-update latency as the committed RTL, 918.2 ns. The whole design synthesizes and packs
(62,534 TRELLIS_COMB). The 22 open traces fail as on the committed RTL, and two of them report a
different first error:

- `full_rings_lost_plane` sends the second requests of conns 2 to 4 PSN 2 871 us after the first,
  inside the checker's guard of one handle timeout. The committed RTL also requests conns 2 to 5 PSN 2
  twice, but after the guard.
- `sram_reset_keeps_tables` names conn 14 at 1,548.1 ns instead of conn 13 at 1,516.1 ns, in the same
  backlog after the SRAM reset.

## Worst path of run 15

The worst path is 8.19 ns in eight LUT levels. It runs from the grant register of the moves through the
choice of the moved request into the write data of the side request queue's LUT RAM:

```
clk-to-q 0.40 move_grant_TRELLIS_FF_Q_1
routing  1.01 link[0].move_full_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D
routing  1.26 u_side_req.in_data_LUT4_Z_43_D_LUT4_Z
setup    0.00 u_side_req.store.0.10$DPRAM_COMB1
1.44 ns in LUTs, 6.36 ns routing
```

## Ports between units

The scheduler's ports toward the timeout managers, steering, the cache controller, the scan and the
transmit links were never timed against the other units, and the placer estimates core_clk at about
51 MHz in the integrated trial. We counted the LUT levels between each port and the scheduler's
registers on the synthesized netlists of runs 7 and 15, following LUT4, CCU2C and LUT RAM read arcs
from a port to the first flip-flop or LUT RAM write (or back from an output to a register). Ports not
listed have none: every other output is a register, and `req_*` and `link_up` (run 7) enter registers
directly.

| port | direction | LUT levels, run 7 | run 15 | use |
|---|---|---|---|---|
| `chk_valid` | out | 1 | 0 | manager's port grant and orphan handshake |
| `tx_upd_valid` | out | 1 | 1 | transmit update FIFO write |
| `chk_ready` | in | 5 | 3 | advances the check slot |
| `chk_done`, `chk_live`, `chk_rewind` | in | 6 | 6 | keep comparison into the verdict register |
| `chk_conn`, `chk_slot` | in | 6 | 7 | keep comparison into the verdict register |
| `tx_req_level` | in | 10 | 9 | two-request rule, check round robin, check slot |
| `tx_upd_ready` | in | 4 | 4 | pop of the link's update queue |
| `upd_valid`, `ref_valid` | in | 3 | 3 | ready logic of the input queues |
| `link_up` | in | 0 | 3 | route tables |

- `chk_valid` is now a one-hot register of the manager asked (`slot_target`). A checked request picked
  while the slot waits for its manager goes into a spare check register, so `chk_ready` only advances
  the slot and no longer reaches the round robin or `in_check`.
- `tx_upd_valid` stays the queue head gated by `link_live`. A register in its place would add a cycle to
  the scan-update path.
- The answer ports keep the ring-indexed comparison. A comparison per manager with the ring chosen after
  the verdict register took them to four or five levels in runs 10 to 14, but moves the lines that the
  scheduler's planted bugs in `tests/unit/steer/plant.sh` name, so it was not kept. A 21-bit equality
  needs three levels in any case, and a register ahead of it would add a cycle between the answer and
  the transmit write.
- `tx_req_level` enters the two-request rule of every link and so the check round robin. A register on
  it would show a take by the transmit link one cycle late, which lengthens the per-link request loop
  that sets the lost-link rewind rate.
- `link_up` now reaches the route tables through three levels instead of entering `link_live` alone.

## Utilization

| cell | count |
|---|---|
| LUT4 | 2,496 |
| TRELLIS_DPR16X4 | 266 |
| TRELLIS_FF | 2,029 |
| CCU2C | 39 |
| DP16KD | 0 |

The LUT RAM holds the five source FIFOs (26 DPR16X4 each for 32 x 52 bits), the four update link queues
(9 each), the four request link queues (14 each, 54 bits with ring, handle and origin link) and the
two input and two side queues (44 in all). The sixth entry of the link queues fits in the same LUT RAM.
The unit stays above the specification's estimate of 2,200 LUTs by about 300.

## Not covered by these runs

- Out of context every unit sits together, so the runs do not show the routes between the centre and the
  link queues at the die edges, nor the inter-unit paths of the table above. Only a full place and
  route can show them.
- The LUT level counts come from a short Python pass over the yosys JSON that is not part of the
  repository. It reported the combinational `chk_valid` of run 7 and its register in run 15, but no
  other check of it was made.
- The SYNTHESIS-guarded assertions (merge overflow, missing or unexpected check answers) are not part of
  the netlist.

## Rerun at 4a85bd6

`route_fit` now reads the routed link from `route_link` instead of restating the link rule; the
value is the same for every input. The unit was timed again with the same command, seed 1:

```
clk: 124.6 MHz against 107.0 MHz, met
TRELLIS_COMB: 4194 of 83640
```
