# Steering, out of context at 107 MHz

Steering meets 107 MHz alone on the LFE5U-85F, speed grade 8, with 114.1 MHz on seed 1. The unit is
`rtl/steering.v` with its small queues in `rtl/steer_fifo.v`. It carries 84-bit bank operations,
takes a ring handle for every send, has the rewind lane, the miss-buffer read port, the parked-behind
flags and the map insert and remove ports. Sends now wait for `room_send` and rewinds take from the
reserve under `room_rewind`, and a rewind that misses goes to the cache controller's direct port
unless its connection still has entries in the miss buffer. The run was made from the repository
root with yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--out-of-context --placer
static --seed 1`, no allow-fail option):

```
make ooc UNIT=steering
```

The RTL is the working tree on top of commit 136815d, before it was committed.

```
clk: 114.1 MHz against 107.0 MHz, met
TRELLIS_COMB: 10977 of 83640
TRELLIS_FF: 3823 of 83640
DP16KD: 5 of 208
TRELLIS_RAMW: 391 of 10455
```

The "before" column is the working tree just ahead of these changes, synthesised again alongside
run 12 with the same files of the other units. It gave the figures of run 11 exactly.

| | before | after |
|---|---|---|
| Fmax (MHz) | 111.2 | 114.1 |
| TRELLIS_COMB | 9,751 | 10,977 |
| TRELLIS_FF | 3,810 | 3,823 |
| TRELLIS_RAMW | 262 | 391 |
| DP16KD | 4 | 5 |

## Runs

| run | change | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| 1 | first version | 89.6 | 6,368 | 2,673 | 160 |
| 2 | edge copies in LUT RAM, route flags stored in the issue entry | 94.9 | 5,386 | 2,185 | 216 |
| 3 | arbiter written as a priority table, ready flag from a registered fill count | 107.8 | 5,483 | 2,226 | 216 |
| 4 | queue head reads as zero while empty | 124.2 | 5,681 | 2,226 | 216 |
| 5 | 84-bit operations, ring takes, rewind lane, buffer read port, flags, map changes | 90.0 | 9,450 | 3,752 | 262 |
| 6 | last_park output registered before its compare | 85.4 | 9,445 | 3,770 | 262 |
| 7 | flag sweep split into read, compare and decide | 102.2 | 9,591 | 3,793 | 262 |
| 8 | rewind ring test on held sends, rewind resolve reloads only when empty | 102.3 | 9,536 | 3,793 | 262 |
| 9 | rewind resolve valid cleared on its move (a functional fix) | 94.6 | 9,543 | 3,793 | 262 |
| 10 | allocation over two cycles, queue store written on every push | 113.0 | 9,669 | 3,810 | 262 |
| 11 | a comment only, other files of `rtl/` changed meanwhile | 111.2 | 9,751 | 3,810 | 262 |
| 12 | room_send and room_rewind, direct rewind port, parked-rewind count | 103.0 | 10,409 | 4,013 | 304 |
| 13 | last park serial registered before its compare, queue stores kept in LUT RAM | 115.6 | 11,007 | 3,800 | 391 |
| 14 | comments and declaration order only | 105.1 | 10,991 | 3,800 | 391 |
| 15 | flag sweep reads a registered copy of the park record's line writes | 114.1 | 10,977 | 3,823 | 391 |

Run 5 stopped in the insert path. The last_park block RAM has no output register, so its 4.3 ns
clock-to-out fed the compare against the drain index and then the flag enables. We register the read
index and compare it in the next cycle, so an insert now takes effect four edges after
`map_insert_valid`. A compare made a cycle early can only report a waiting entry that has just been
finished, which parks a few events for nothing. Run 5 also carried a register that yosys built for a
loop variable shared by two clocked blocks, which run 6 no longer has.

Run 6 then stopped in the flag sweep, which picked one line's last parked index through a 24-way
multiplexer, compared it and cleared the flag in one cycle. The sweep now reads in one cycle, compares
in the next and decides in the third, and it skips a line whose index was written in between.

Run 7 ran from a lane's resolve stage through its send take into the rewind lane's ring choice and on
into the write enable of the rewind input queue. The rewind lane now avoids a ring whose link holds a
send in its resolve stage, which needs no take logic, and its resolve stage loads only when empty.
Rewinds then pass at one per two cycles, which is well above their paced rate.

Runs 8 and 9 differ only by a functional fix in the rewind lane, yet placement moved the worst path
from the allocation decision (run 8, 9.8 ns) to the issue heads (run 9, 10.6 ns). The latter went from
an issue head through the bank arbiter into the issue queue's own store enable, which waited for the
take to know whether a push bypassed the store. The store is now written on every push, and a bypassed
copy is simply overwritten later. The allocation now registers the winning lane and writes the map in
the next cycle, so the lane compare no longer drives the map enables. Lanes holding the picked
connection wait for the allocation broadcast instead of asking again.

Run 11 differs from run 10 by one comment in `steering.v`. The synthesis still gave 82 more LUTs and
a different placement, and we did not look for the cause among the other files it read.

Run 12 stopped in the new rewind routing. The rewind lane reads the connection's last park serial
from a second 1,024 x 18 block RAM, and the run compared the RAM output against the drain and write
serials (two 18-bit carry chains) in the same cycle. The path took 9.7 ns against the 9.35 ns
period, 4.26 ns of it in the RAM's clock-to-out.

```
clk-to-q 4.26 last_park_rewind.0.0.DOB1
routing  0.79 last_park_rewind.0.0_DOB1[1]
logic    0.18 rres_wait_..._LUT4_Z.F
routing  1.23 rres_wait_..._CCU2C_COUT_A1
...      carry chains of the subtract and the compare (steering.v:148)
```

Run 13 registers the RAM output before the compare, so a rewind that misses stays three cycles in the
resolve stage instead of one (one such rewind per four cycles, cached ones still one per two). Run 12
had also put the queue of parked-rewind indices (127 x 10) into a block RAM, whose output would have
fed the same compare and the queue's own pop. The queue store is now marked for LUT RAM. That
attribute also moved the single-entry stores of the four input skids and the rewind input queue from
flip-flops into LUT RAM, which explains why the flip-flop count fell while registers were added.

Run 14 changed only comments and the order of two declarations against run 13, yet its placement
put the park record far from the flag sweep, and it missed with 105.1 MHz. The path ran from
`record_conn` through the 24 map compares of the park record into the sweep's "index written" bit
(9.51 ns, 2.35 ns of it in one net). The rewind lane's compare against `record_conn` had added load
to that register. The sweep now takes the line writes of its first two steps from a register copy
one cycle late (run 15), which leaves only the map compares between the park record and a flip-flop.
The tests were run again on this version.

## Worst path

The worst path of run 15, 8.77 ns, is the rewind lane's ring choice. It starts at a lane's resolve
stage (a held send), goes through the `room_send`/`room_rewind` test of the rewind's ring order and
the choice of the first usable ring, and ends in the multiplexer of that ring's head into the
rewind's new handle.

```
clk-to-q 0.40 lane[2].res_valid_TRELLIS_FF_Q.Q
routing  1.69 lane[2].res_load_LUT4_Z_D[1]
logic    0.18 room_rewind_LUT4_A_1_Z_LUT4_Z.F
routing  1.21 room_rewind_LUT4_A_1_Z[2]
...      ring choice (five LUT levels)
logic    0.18 rw_ring_LUT4_Z.F
routing  0.73 rw_ring[0]
logic    0.18 rw_handle_LUT4_Z_8.F
setup    0.00 mon_rw_op_TRELLIS_FF_Q_54.DI
```

## Utilization

| cell | count |
|---|---|
| LUT4 | 8,107 |
| CCU2C | 193 |
| TRELLIS_DPR16X4 | 391 |
| TRELLIS_FF | 3,823 |
| DP16KD | 5 |

The block RAMs are the miss buffer (512 x 84, three blocks), `last_park` (1,024 x 10) and its 18-bit
copy for the rewind lane (1,024 x 18), one block each. The LUT RAM holds the edge copies, the issue
queues, the bank queues and the insert queue as before, and now also the direct rewind queue (31 x
84), the parked-rewind queue (127 x 10) and the single-entry stores of the input skids and the rewind
input queue. The growth of about 1,230 COMB cells against the "before" column was not broken down by
block. The new carry chains (87 more CCU2C) are the serial compares, the parked-rewind head compare
and the epoch counters. The unit is now about 2.4 times the requirements' estimate of 4,500 LUTs.

## Not covered by this run

- Only seed 1 was run. The nextpnr log lists no hold violation, which the script checks.
- Ports are not timed out of context. `take_valid` and the other take fields are combinational from
  the resolve stages and from `room_send` and `room_rewind`, because the handle is the manager's
  `head` of the same cycle. The path from a manager's room registers through steering into its own
  head counter is only timed in the full design. `park_credit_valid` is combinational as well.
- The synthesis reads every file in `rtl/`, as `make ooc` does, so the run also parsed files of other
  units that were being changed at the time.
- Run 15 was synthesised from a `steering.v` whose sweep comment was then reworded on the same lines.
  The placement picture `ooc-steering.png` is that of run 15.

## Rerun at 192f23f

The unit was timed again on the committed RTL of 192f23f, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-steering.png` is of this run.

```
flow/ooc.sh steering <build>/ooc 107 rtl/steering.v rtl/steer_fifo.v
clk: 115.6 MHz against 107.0 MHz, met
TRELLIS_COMB: 11151 of 83640
TRELLIS_FF: 3859 of 83640
DP16KD: 5 of 208
TRELLIS_RAMW: 391 of 10455
```
