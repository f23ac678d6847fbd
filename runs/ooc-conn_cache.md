# Out-of-context run: conn_cache

The core side of the connection cache controller was placed and routed alone at 107 MHz (LFE5U-85F,
speed grade 8, CABGA554, seed 1, static placer), with `slot_decide` and `secded` as its only
submodules. The first complete run reached 64.2 MHz. The final RTL meets 107 MHz on seeds 1, 2
and 3 (110.0, 112.7 and 110.7 MHz). Most of the work went into the tracking of the highest PSN sent
per cached line, the rest into the fill path and the choice of the line to evict.

The RTL is the working tree on 136815d, not yet committed.

```
flow/ooc.sh conn_cache <build>/ooc/conn_cache 107 rtl/conn_cache.v rtl/slot_decide.v rtl/secded.v
```

## Cause and fix

The first version kept the highest PSN sent of each of the 24 lines in flip-flops and merged the four
banks' send commits into them: a stage that dropped the older of two sends to one line, a read of the
line's value per bank, and a compare and write with forwarding of the write before. Every access was
a 24-way multiplexer of 24 bits (about 490 LUT4 each in this flow, six of them), and the compare fed
the write enables of all 576 flip-flops. The worst path ran from the bank's line number through the
forwarding compare and the 24-bit subtraction into the line registers:

```
Info: clk-to-q  0.40  0.40 Source m3_line_TRELLIS_FF_Q_19.Q
Info:    logic  0.18  9.41 Source m3_valid_LUT4_C_Z_LUT4_Z.F
Info:  routing  1.95 11.36 Net m3_valid_LUT4_C_Z[3] (116,65) -> (90,53)
Info:    setup  0.00 15.57 Source line_high_TRELLIS_FF_Q_145.DI
Info: 3.42 ns logic, 12.15 ns routing
```

The highest PSN is now kept per bank in LUT RAM (24 x 24 for each bank), written only by that bank's
own send commits, so each copy has one writer and needs no merge. A bank commits at most every other
cycle. The line's highest, which only the walker's backstop test and the eviction need, is the latest
of the four copies. The backstop test asks only whether any copy is at or beyond the edge, and the
eviction takes the latest in two registered compare steps. This removed about 6,100 cells.

The next run failed on the read, compare and write of one bank's copy in a single cycle (99.0 MHz).
The copy is now read in one cycle and compared in the next. After that the walker's read of the
four copies failed (95.7 MHz): the walker's line number went through the read-port multiplexer, the
LUT RAM and the eviction's compare in one cycle. The read address is now a register and the
eviction compares one cycle after it captures the four values. The fourth run failed on the
compare feeding the LUT RAM write address (102.8 MHz), so the write now takes a third cycle, with
the pending write and the previous one forwarded into the compare.

The remaining misses were in the fill path. The fill FIFO is LUT RAM, and its output went through the
SECDED decode into the fill counters' adders (103.5 MHz). The counters now count from registers one
cycle later. Run 6 met timing with the SRAM path's slot decision as the worst path (9.22 ns), and
zeroing an uncorrectable word one stage ahead of the decision took a LUT level out of it. Run 7 then
missed on the fill FIFO read and decode into the decode-stage registers (9.47 ns), which had shifted
with the placement. The FIFO word is now registered before the decode, and the decode feeds the
FILL op register.

Run 8 met timing on seeds 1 and 2, but seed 3 missed at 103.5 MHz on the choice of the line to evict:
the 24-way multiplexer of the idle counts fed the comparison and the enables of the chosen line in
one cycle (9.66 ns). The idle count is now registered and compared in the next cycle, which makes
the scan over the 24 lines one cycle longer. Runs 10 and 11 also carry the later
additions (the scan eviction handshake, the direct rewind port, the orphan outputs and the wait for
the SRAM path on both connections).

## Results

| run | RTL | Fmax | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|
| 1 | first version, highest PSN per line in flip-flops | 64.2 MHz, missed | 14,183 | 5,123 | 46 | 10 |
| 2 | highest PSN per bank in LUT RAM | 99.0 MHz, missed | 7,937 | 4,237 | 142 | 10 |
| 3 | read and compare in separate cycles | 95.7 MHz, missed | 8,063 | 4,573 | 142 | 10 |
| 4 | registered read address for the walker and the eviction | 102.8 MHz, missed | 8,048 | 4,676 | 142 | 10 |
| 5 | write in a third cycle | 103.5 MHz, missed | 8,189 | 4,796 | 142 | 10 |
| 6 | fill counters from registers | 108.5 MHz | 8,196 | 4,798 | 142 | 10 |
| 7 | uncorrectable word zeroed before the decision | 105.6 MHz, missed | 8,187 | 4,798 | 142 | 10 |
| 8 | fill word registered before its decode | 114.0 MHz (seed 2 114.9, seed 3 103.5 missed) | 8,150 | 4,802 | 142 | 10 |
| 9 | an SRAM return that no entry waits for is ignored | 111.6 MHz | 8,157 | 4,802 | 142 | 10 |
| 10 | pick registered, eviction handshake, direct rewind port, orphans | 110.0 MHz (seed 2 112.7, seed 3 110.7) | 8,322 | 4,838 | 142 | 10 |
| 11 | final, one constant changed from run 10 | 110.0 MHz (seed 2 112.7, seed 3 110.7) | 8,322 | 4,838 | 142 | 10 |

The final netlist has 5,842 LUT4, 633 CCU2C, 4,838 flip-flops, 142 TRELLIS_DPR16X4 (the four
banks' highest-PSN copies and the fill, write-back and refresh FIFOs) and 10 DP16KD. No hold
violation was reported. The worst path of run 11 on seed 1 runs from the incoming connection's
number through the drain's test for a blocked direct rewind into the clock enables of the replay
op, 9.09 ns (1.65 ns logic, 7.44 ns routing) against 9.35 ns:

```
Info: clk-to-q  0.40  0.40 Source seq_new_TRELLIS_FF_Q_6.Q
Info:    logic  0.18  7.34 Source mb_valid_LUT4_A_1_Z_LUT4_D_Z_LUT4_Z_2_B_LUT4_D_Z_LUT4_D.F
Info:    setup  0.00  9.09 Source replay_op_TRELLIS_FF_Q_5.CE
Info: 1.65 ns logic, 7.44 ns routing
```

Seeds 2 and 3 were placed and routed from the same netlist with the same nextpnr options. Their
worst paths are the fill word's decode into the counting stage (8.87 ns) and the address test of
the offered RMW op into the entry table (9.03 ns). All three are mostly routing, so the margin of
about 0.3 ns is thin, and a change anywhere in the unit can move the worst path.

The unit is well above the specification's estimate of 3,500 LUTs for the cache and SRAM controller
together: 8,150 logic cells for the core side alone. The largest parts are the four 84-bit aux
registers and the RMW entry table, the three 24-way map lookups, the nine 32-bit counters and the
five SECDED coders.

## Block RAMs

| RAM | Size | Blocks | Readers |
|---|---|---|---|
| Edge | 1,024 x 24 | 4 (two copies) | rewind arbiter port; internal port |
| Highest sent and table valid | 1,024 x 25 | 2 | internal port |
| Last update tick and link | 1,024 x 14 | 1 | internal port (walker) |
| Walker record (edge bits, stall tick) | 1,024 x 24 | 2 | walker |
| Fill demand FIFO | 1,024 x 18 | 1 | sequencer |

The specification's estimate for the cache and SRAM controller together is six blocks. The edge is
kept twice because the rewind arbiter reads it in any cycle with a fixed latency, and the walker
keeps its own record so that it never writes a RAM that another unit writes.

## Not checked

- The flow script runs seed 1. Seeds 2 and 3 were run by hand from the same netlist (final RTL, and run 8).
- The ports are unconstrained in this run, so the paths from the banks' commit monitors, the aux
  ready inputs and the SRAM command port into the unit are timed only from their registers.

## Two-lane command port and pipelined drain

The unit was changed for the specification's evict-and-fill time and the drain rate, and run again
out of context with the same command on seed 1. The drain now passes each entry through three
registers (context read, decision, issue) and pops the miss buffer when it takes an entry. It has
eight read-modify-write entries instead of four, two fills may wait in the aux registers, and the
slot mover sends reads and write-backs in pairs on the second command lane. This run misses 107 MHz.

| run | RTL | Fmax | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|
| 11 | before (as above) | 110.0 MHz | 8,322 | 4,838 | 142 | 10 |
| 12 | two lanes, pipelined drain, first version | 95.7 MHz, missed | 9,295 | 4,914 | 193 | 10 |
| 13 | fills kept to two neighbouring slots | 103.0 MHz, missed | 9,280 | 4,925 | 194 | 10 |
| 14 | a replay no longer waits on the fill load decision | 97.2 MHz, missed | 9,287 | 4,925 | 194 | 10 |
| 15 | RMW address test made as the op enters the issue stage | 95.7 MHz, missed | 9,423 | 4,933 | 194 | 10 |

Run 12 failed on the aux register load: the fill's load decision fed the replay's, which fed the
drain's issue stage. Run 14 takes the fill offer instead of the fill load into the replay decision,
which removed that path. Its worst path is now the address test of the offered RMW op against the
eight entries, through the choice of the free entry into the clock enables of the entry addresses,
10.29 ns (2.02 ns logic, 8.27 ns routing):

```
Info:   clk-to-q  0.40  0.40 Source entry_addr[0]_TRELLIS_FF_Q_20.Q
Info:      logic  0.18  2.08 Source rmw_accept_LUT4_Z_A_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_3.F
Info:      setup  0.00  10.29 Source entry_addr[1]_TRELLIS_FF_Q_15.CE
```

Run 13, on a different placement, failed on the eviction's old-word encode (old edge, slot offset
and SECDED encode in one cycle). Run 15 makes the address test when the op enters the issue stage
and keeps the result in a register, which entries only leave while the op waits. Its worst path is
the drain's decision stage, 10.45 ns (2.70 ns logic, 7.75 ns routing): the connection compare with
the last highest-sent record, the 24-bit comparison of the send's PSN with that value and the
window test, into the clock enables of the record and the kind of the issue stage.

```
Info:   clk-to-q  0.40  0.40 Source b_op_TRELLIS_FF_Q_7.Q
Info:      logic  0.18  2.07 Source drain_last_valid_LUT4_C.F
Info:      setup  0.00  10.45 Source drain_last_conn_TRELLIS_FF_Q_2.CE
```

The decision needs its forwarding compare and its window test made one cycle earlier, as the entry
moves into stage B, and the eviction's encode needs a stage behind the offset. Neither has been
made or run, so the unit does not meet 107 MHz.

The block RAMs are unchanged (10 DP16KD). The RMW entries' ops, the 32-word fill FIFO and the two
write-back FIFOs added 52 TRELLIS_RAMW.

Not checked: seeds 2 and 3 were not run for runs 12 to 14.

## Decision stage and old-word encode moved

Runs 16 to 22 bring the unit back to 107 MHz with the same command on seed 1. The drain's window
test and both compares of the send's PSN with the highest sent (against the last record the drain
wrote and against the context read in A) are now made as the entry moves from A into B, where the
last record cannot change because B is empty. The decision stage only selects between registered
results. The forwarding flag is cleared in B when the sequencer writes that connection's highest
sent. The last record's PSN is now written only with a highest-sent write. Before, every decision
overwrote it while the recorded connection stayed, so a later entry of that connection could take
the highest sent of another one.

The eviction's old word now passes a register behind the offset subtraction, and the SECDED encode
and the acknowledged-word test for the new edge run one cycle later. The write-back FIFOs still
bound the words in flight through the credits, so the extra stage costs one cycle per eviction.

Run 16 then failed on the drain's take decision feeding the read-port address and the write
collision compare (9.55 ns). The collision is now compared for each of the four readers in
parallel and chosen by the grant. Run 17 failed on the aux register load, where the fill's load
decision selected the register data (9.63 ns). The fill offer alone now selects the data, which is
exact because a replay never loads the bank the fill is offered to.

The fill FIFO was deepened from 32 to 64 words (limit 62 words read but not loaded), because in
the top-level testbench about 31 reads were always in flight while a line moved. It did not
shorten the move there, which is held by full write-back FIFOs (see below).

| run | RTL | Fmax | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|
| 15 | before (as above) | 95.7 MHz, missed | 9,423 | 4,933 | 194 | 10 |
| 16 | decision compares in A to B, encode stage | 104.7 MHz, missed | 9,494 | 5,072 | 194 | 10 |
| 17 | collision compared per reader | 103.8 MHz, missed | 9,556 | 5,073 | 194 | 10 |
| 18 | fill FIFO 64 words | 108.7 MHz | 9,787 | 5,077 | 214 | 10 |
| 19 | aux data picked by the fill offer | 108.0 MHz | 9,731 | 5,080 | 214 | 10 |
| 20 | lost-link record tagged per loss | 107.4 MHz (seed 2 106.4 missed, seed 3 111.4) | 9,834 | 5,095 | 214 | 10 |
| 21 | port blocked tests registered | 113.6 MHz (seed 2 106.3 missed, seed 3 108.4) | 9,835 | 5,099 | 214 | 10 |
| 22 | final, fill credit limit registered | 114.0 MHz (seed 2 108.7, seed 3 114.1) | 9,790 | 5,100 | 214 | 10 |

Run 20 adds a pass tag to the last-update record: an update handed over to a link whose loss is
still being resent carries that loss's parity, so the pass does not send it again, and an update
handed over while no link is live is stored as not sent. The walker also drops a refresh when an
update of its connection was handed over after its read. Run 20 met 107 MHz on seed 1 by 0.04 ns,
reached 111.4 MHz on seed 3 and missed on seed 2 (106.4 MHz) on the drain's take decision: the
blocked test of the port's connection against the evicted and filled ones, into the internal read
address and the read-during-write bypass that yosys builds for the edge RAM (9.40 ns).

Run 21 registers the blocked tests of the miss-buffer head and the direct port, and an op is taken only once it has been at its port for a cycle, so that the test
belongs to it. Both ports hold an op while it waits, and the drain never takes in two consecutive
cycles, so the drain rate is unchanged. An op taken in the cycle after a block rises is held by
the sequencer's quiet wait like one taken just before. Seed 2 of run 21 then missed (106.3 MHz)
on the fill credit's compare with its limit, through the SRAM command grants into the write-back
credits. Run 22, the final RTL, registers that compare from the credit's next value.

Its worst path on seed 1 is the write-back FIFO count into the SRAM command address, 8.77 ns
(2.19 ns logic, 6.58 ns routing):

```
Info:   clk-to-q  0.40  0.40 Source even_count_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  8.77 Source cmd_addr_TRELLIS_FF_Q_1.DI
Info: 2.19 ns logic, 6.58 ns routing
```

The final netlist has 6,668 LUT4, 708 CCU2C, 5,100 flip-flops, 214 TRELLIS_DPR16X4 and 10 DP16KD.
No hold violation was reported. The unit testbench passes in both modes (slot moves 3,046 and
3,078 cycles, 2,822 with the SRAM free; drain 27.45 M/s and 28.33 M/s with the SRAM free; direct
rewinds 28.56 and 30.98 M/s). Two new checks follow the lost-link pass. The first hands over one
update with no link live and one on link 1, then drops link 1 and expects only the second to be
sent again. The second drops link 2 and hands over an update to it during the pass, which that
pass must leave alone and the next loss of link 2 must send again. Plants of the three changes
(sent bit forced, tag ignored, parity kept) are each caught.

Seeds 2 and 3 were placed and routed by hand from the run 22 netlist with the same options and
reach 108.7 and 114.1 MHz, without hold violations.

Not checked: the ports are unconstrained, so the registered blocked tests move the port paths
only as far as the unit's own registers show. In the top-level testbench the slot move of one line
takes about 4,000 cycles, because the write-back FIFOs stay full while the SRAM command port
accepts a transfer every other cycle.

## Rerun at 192f23f

The unit was timed again on the committed RTL of 192f23f, seed 1, so that the figure in the README
names a commit.

```
flow/ooc.sh conn_cache <build>/ooc 107 rtl/conn_cache.v rtl/slot_decide.v rtl/secded.v
clk: 110.8 MHz against 107.0 MHz, met
TRELLIS_COMB: 9850 of 83640
TRELLIS_FF: 5100 of 83640
DP16KD: 10 of 208
TRELLIS_RAMW: 214 of 10455
```

## SRAM scrub

The scrub adds a walk pointer with its skip tests, the pacing counters, a copy of the table valid
bits in one DP16KD and a scrub flag on each read-modify-write entry. The unit was timed on seed 1
with the walker inside, on the working tree of f16ae79 with the scrub added:

```
flow/ooc.sh conn_cache <build>/ooc 107 rtl/conn_cache.v rtl/conn_walker.v rtl/slot_decide.v rtl/secded.v
clk: 113.5 MHz against 107.0 MHz, met
TRELLIS_COMB: 11878 of 83640
TRELLIS_FF: 5758 of 83640
DP16KD: 11 of 208
TRELLIS_RAMW: 269 of 10455
```

The first version reached 94.3 MHz. The copy of the table valid bits was mapped to a DP16KD without
its output register, and the 4.26 ns from its clock to its output fed the scrub's take decision and
from there the enables of the entry table:

```
Info:   clk-to-q  4.26  4.26 Source table_mem.0.0.DOB0
Info:      logic  0.18  8.28 Source entry_load_LUT4_Z.F
Info:      setup  0.00 10.60 Source entry_read_TRELLIS_FF_Q_2.CE
```

The read of the copy is now registered twice. The connection under the pointer changes only once
in 2,048 words, so the skip tests wait two cycles after each change of connection. The take is
decided one cycle ahead into `scrub_go`, which is safe because the drain needs at least two cycles
from a take to its issue stage. The next two runs missed on paths the scrub does not add to: the
read-pending test of the entries into the command grants, now a count of entries whose read is
still to be sent (`read_waiting`), and the SRAM path's sent flag into the walker. A scrub entry
then kept only its address in the op, which saved about 70 LUT4 of multiplexer, and the unit met
107 MHz on seed 1.

| run | change | seed 1 | TRELLIS_COMB | FF | DP16KD | RAMW |
|---|---|---|---|---|---|---|
| f16ae79 | before the scrub | 103.3 MHz, missed | 11,032 | 5,575 | 10 | 269 |
| 23 | scrub, first version | 94.3 MHz, missed | 11,897 | 5,757 | 11 | 269 |
| 24 | table valid read registered twice, in-flight and due tests registered | 105.2 MHz, missed | 11,947 | 5,761 | 11 | 269 |
| 25 | take decided a cycle ahead, read-pending count | 104.8 MHz, missed | 11,948 | 5,758 | 11 | 269 |
| 26 | a scrub entry keeps only its address in the op | 113.5 MHz | 11,878 | 5,758 | 11 | 269 |

The run before the scrub missed on a path from `seq_old` through the context edge write into the
walker's link death counts. A run 27 that also registered the SRAM path's sent flag into the walker
reached 107.7 MHz and was not kept. No hold violation was reported. Synthesis of run 26 gives
8,174 LUT4 and 810 CCU2C, against 7,486 and 743 before.

Seeds 2 and 3 were placed and routed by hand from the netlists with the same options:

| RTL | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| f16ae79, before the scrub | 103.3 MHz, missed | 104.9 MHz, missed | 107.0 MHz |
| run 26, with the scrub | 113.5 MHz | 105.6 MHz, missed | 105.6 MHz, missed |

Seed 2 of run 26 misses on the path from `seq_old` into the walker's refresh queue, seed 3 on the
zeroing count through the RMW take into the entry table, where the scrub's take adds one LUT4.
The unit keeps 107 MHz on the committed seed, and the margin across seeds stays as thin as it was
before the scrub.

The unit testbench passes in both modes with its new scrub checks, and five plants of the scrub
(`tests/unit/cache/planted.txt`) are each caught. Not checked: the ports are unconstrained, and
the skip of the connections of an eviction or fill is not exercised by the unit testbench.

## Eviction hold split

The eviction hold was split into `seq_leaving` and `seq_hold`, the demand age now saturates with
two scan pointers, and the walker clamps old route stamps. With that, the unit reached 108.5, 104.1
and 112.2 MHz on seeds 1 to 3, where it had reached 107.2, 113.8 and 110.0 MHz before. The timing
work below followed, and the RTL of its final run is that of 63d7867. Seed 1 was run with the flow
script, and seeds 2 and 3 were placed and routed by hand from the same netlist with the same
options.

```
make ooc UNIT=conn_cache
```

All three worst paths were mostly routing. They ended on wide clock enables or on the LUT RAM write
enables, and each was reached through a compare that still had to be made in the same cycle:

- Seed 1, 9.22 ns: `seq_old` through the `b_leaving` compare and `b_high_write` into the clock
  enables of `drain_last_conn`.
- Seed 2, 9.61 ns: `seq_old` through the context edge write address and the walker's compare with
  the waiting backstop (`bs_take`) into the clock enables of `own_data`.
- Seed 3, 8.91 ns: the monitored op's decision through `walk_sent` into the write enables of
  `ahead_mem`.

```
Info:   clk-to-q  0.40  0.40 Source seq_old_TRELLIS_FF_Q_9.Q
Info:      setup  0.00  9.61 Source u_walker.own_data_TRELLIS_FF_Q_33.CE
Info: 1.84 ns logic, 7.78 ns routing
```

Seeds 4 to 12 of the same netlist (109.2 to 116.7 MHz) showed three more paths within 10 % of the
clock. These were the walker's compare of the visit with the held connections and with the edge
write, through the redo decision into `ref_entry` and `ref_tail` (8.85 to 9.16 ns), and the zeroing
count's compare with its end into `read_waiting` (9.12 ns).

We changed the following, and none of it moves an event by a cycle:

- `b_leaving` uses `b_old`, which is compared one cycle ahead against `seq_old_next`, the value
  `seq_old` will take. `walk_sent` is registered with the monitor outputs it was decoded from.
- The walker loads `own_data`, `stamp_data`, `redo_conn` and the free `ref_entry` at the tail in
  every cycle in which they hold nothing pending. The decisions then reach only the valid flags and
  the queue pointers.
- The walker compares the visit with the held connections in stage 3. The cache gives it the next
  values (`hold_old_next`, `hold_new_next`) for this, and the specification's port table was changed
  to match.
- A walk step is taken off `dead_left` one cycle late through `dead_step`, and the end of the mask
  is found from the count less the step still owed.
- The zeroing keeps its distance to the end (`zero_left`) instead of the end, so the last pair is
  found without an adder.

| run | change | seed 1 | seed 2 | seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| before | hold split, as first written | 108.5 MHz | 104.1 MHz, missed | 112.2 MHz | 12,916 | 6,215 |
| 28 | own write, `walk_sent` and leaving compare registered | 114.4 MHz | 115.3 MHz | 106.9 MHz, missed | 12,931 | 6,217 |
| 29 | held compare in stage 3, walker loads while free | 112.0 MHz | 116.4 MHz | 117.1 MHz | 12,982 | 6,228 |
| 30 | death count one cycle late | 111.7 MHz | 118.9 MHz | 113.5 MHz | 12,941 | 6,232 |
| 31 | zeroing distance, final | 110.3 MHz | 116.2 MHz | 111.5 MHz | 12,996 | 6,232 |

Run 31 reaches 115.1, 119.1, 114.7, 112.1 and 116.9 MHz on seeds 4 to 8. Synthesis gives 8,524 LUT4,
1,050 CCU2C, 293 TRELLIS_DPR16X4 and 11 DP16KD, and no hold violation was reported on any seed. The
placement of run 31, seed 1, was the picture at 63d7867. Its worst path runs from the issue
stage's connection through the drop's test against the RMW entries into the clock enables of
`drop_op`:

```
Info:   clk-to-q  0.40  0.40 Source drain_high_conn_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  9.06 Source drop_op_TRELLIS_FF_Q_44.CE
Info: 1.65 ns logic, 7.41 ns routing
```

On seed 3 the worst path runs from `ready` through the SRAM command grants into `evict_credit`
(8.97 ns). On seed 2 it runs from the demand FIFO's block RAM output through the stamp subtraction
into `demand_age` (8.61 ns). That path is set by the 4.26 ns from the RAM's clock to its output,
and it is also the worst path on seeds 4, 5 and 7 (8.40 to 8.92 ns).

The walker was also run against its previous version in a throwaway testbench with random inputs
(three runs of 400,000 cycles), with the held connections given one cycle earlier to the new one.
Its outputs, its memory writes and its redo and step decisions matched in every cycle.

The unit testbench passes in both modes, the walker testbench passes and its eight plants are each
caught. Of the cache plants, 17 of 18 were caught at that point. `credit-ignored` was not planted,
because its original text no longer matched `b_advance`; the row was re-pointed in 63d7867. In the top-level testbench 48 of the 50 CI traces pass. drain_wait_thrash and
rx_reset_mid_traffic fail with the same messages at the same edges as on the RTL before the timing
work, and the reports and logs of all 50 traces are the same as there apart from the run time.

Not checked: the ports are unconstrained. The margin on seed 1 is 0.29 ns, and the remaining near
paths (the drop test, the command grants and the demand age) were left as they are.

## Fill credits from registers

At dfcabcd the unit missed 107 MHz on seed 1 (106.97 MHz) on the slot mover's fill logic. The
eviction credit's limit test and the fill count's empty test made `fill_ready`, which with the aux
port state made `fill_load`, and the load then went through the `fill_next` adder and the room
compare into `fill_room`:

```
Info:   clk-to-q  0.40  0.40 Source evict_credit_TRELLIS_FF_Q_12.Q
Info:      logic  0.18  3.91 Source fill_load_LUT4_Z.F
Info:      logic  0.33  8.50 Source $nextpnr_CCU2C_139$CCU2_COMB0.F
Info:      setup  0.00  9.35 Source fill_room_TRELLIS_FF_Q_2.DI
Info: 2.84 ns logic, 6.51 ns routing
```

Seed 2 had the same path from `fill_count` (8.51 ns), and seed 3 the drop's test against the RMW
entries into the clock enables of `drop_op` (8.67 ns). The change, committed as 1c9fcdc, was timed on
dfcabcd without the walker mend of 6a27caf. Nothing in it moves an event by a cycle:

- `fill_ready` is the AND of two flags per bank. `fill_queued` is set from the count and the push
  and load of the cycle, as `wb_nonempty` is. `evict_open` is set from the credit register's
  equality tests with 15, 16 and 17, and the fill load and write-back grant only choose among them,
  so the command grants no longer pass an adder on their way to the flag.
- The fill credit plus the grant counted late, and its two room tests, are made from registers.
  The fill load only selects the sum or the sum less one, and one of the two room tests.
- A fill word enters its queue with its decoded data, and the FILL op zeroes the data where the
  rebuild bit is set. This takes the uncorrectable test off the reset inputs of the 29 data
  flip-flops of `f2_entry`, which was the worst path of run 32 on seed 2 (8.99 ns) and of dfcabcd
  on seed 4 (9.20 ns).

| run | change | seed 1 | seed 2 | seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| before | dfcabcd | 106.97 MHz, missed | 117.6 MHz | 115.4 MHz | 12,971 | 6,232 |
| 32 | fill load selects registered sums and flags | 117.0 MHz | 111.3 MHz | 114.6 MHz | 13,060 | 6,240 |
| 33 | fill data zeroed at the queue output, final | 118.8 MHz | 115.7 MHz | 113.7 MHz | 13,068 | 6,240 |

Seed 1 was run with `make ooc UNIT=conn_cache`, and seeds 2 and 3 were placed and routed by hand
from the same netlist with the same options. On seeds 4 to 10 the final netlist reaches 111.5 to
119.3 MHz, where dfcabcd reached 105.2 to 122.4 MHz and missed on seed 9 (9.51 ns, from `c_valid`
through `fill_load` into `fill_room`). No hold violation was reported. Synthesis gives 8,556 LUT4
and 1,062 CCU2C, against 8,499 and 1,050 before, with 293 TRELLIS_DPR16X4 and 11 DP16KD as before.

The worst paths of run 33 no longer touch the fill credits:

- Seeds 1 and 3, 8.42 and 8.80 ns: the demand FIFO's block RAM output through the stamp
  subtraction into `demand_age`, of which 4.26 ns is the RAM's clock to output.
- Seed 2, 8.65 ns (2.30 ns logic, 6.34 ns routing): `aux_full` through the bank takes and
  `replay_done_seq` into `finished`.

```
Info:   clk-to-q  4.26  4.26 Source demand_mem.0.0.DOB15
Info:      setup  0.00  8.42 Source demand_age_TRELLIS_FF_Q_5.DI
Info: 5.51 ns logic, 2.91 ns routing
```

The unit testbench was also run with the RTL before this change as a second instance beside it,
on the same inputs. Its 83 outputs and the fill load, room, credit and grant signals matched in
every cycle in both modes. In the mode with bank stalls the eviction limit was reached in 285
cycles and a bank's room was closed in 206, and one uncorrectable fill word was rebuilt. The unit
testbench passes in both modes, and the 54 CI traces pass with reports and logs the same as at
dfcabcd apart from the run time. The plant `evict-credit-ignored` was rewritten for the new
`fill_ready`. All 18 cache plants and the walker's 9 are caught, but that plant is caught only by
the runner's time-out of 900 s. The same plant at dfcabcd also runs into the time-out, with the
same lines printed before it and no error line.

Not checked: the ports are unconstrained, so the path from `aux_ready` into `fill_load` is not
timed in these runs. Each seed shows only its worst path, so paths close behind the three
above were not seen.

## At 1c9fcdc

The fill-credit change was timed without the walker mend of 6a27caf, which adds the walk's own
pending write to the stale test of a visit. The unit at 1c9fcdc, with both, was run again with
`make ooc UNIT=conn_cache` and on seeds 2 and 3 from the same netlist: 109.6, 112.0 and 118.5 MHz,
all met, with 13,101 TRELLIS_COMB.

```
pnr.log: Info: Max frequency for clock 'clk': 109.59 MHz (PASS at 107.00 MHz)
pnr-s2.log: Info: Max frequency for clock 'clk': 111.96 MHz (PASS at 107.00 MHz)
pnr-s3.log: Info: Max frequency for clock 'clk': 118.51 MHz (PASS at 107.00 MHz)
```

The placement picture `ooc-conn_cache.png` is of 1c9fcdc, seed 1.
