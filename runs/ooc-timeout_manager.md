# Path timeout manager, out of context at 107 MHz

The path timeout manager meets 107 MHz alone on the LFE5U-85F, speed grade 8, with 114.4 MHz on seed 1, and
takes 3,003 TRELLIS_COMB per copy, down from 4,813. The unit is `rtl/timeout_manager.v` with the candidate
queue of `rtl/steer_fifo.v`, and the run is of one copy (PLANE 0). It holds the ring of 12,288 entries in 18
blocks of 2K x 9 and the done bits in one block of 16K x 1, with both ports of the done block in use. The RTL
is the working tree on top of commit 136815d, not yet committed. The runs were made from the repository root
with yosys 0.69 and nextpnr-ecp5 0.11.1 (`--out-of-context --placer static --seed 1`, no allow-fail option):

```
flow/ooc.sh timeout_manager /var/cache/cebalrai-rtx/tmarea/ooc-final 107 rtl/timeout_manager.v rtl/steer_fifo.v
```

```
clk: 114.4 MHz against 107.0 MHz, met
TRELLIS_COMB: 3003 of 83640
TRELLIS_FF: 943 of 83640
DP16KD: 19 of 208
TRELLIS_RAMW: 99 of 10455
```

The synthesis log maps each of the 18 entry arrays `g_row[r].g_col[c].mem` and `done_mem` to one DP16KD, and
the tick table and the seven queues to LUT RAM. The done array carries `no_rw_check`. Without it yosys refuses
the second write port and builds the 16K bits from flip-flops.

## Area reduction

The four copies took about 19,000 of the 83,640 TRELLIS_COMB of the whole design. We measured where one copy
spends them by removing each part in a copy of the RTL and packing it again (yosys `synth_ecp5 -nowidelut`,
then `nextpnr-ecp5 --pack-only`). The two 256-entry tick tables, the sixteen silence counters with their
comparators and the six release queues took two thirds of the unit. Small carry chains cost more than they
appear to, because each chain of four or five CCU2C cells packs with a few extra cells at its ends.

| part | before | after |
|---|---|---|
| tick tables (walk and orphan ages) | 1,245 (two) | 705 (one) |
| path silence (counters, comparators, walk) | 988 | 559 |
| release queues (six of 16 entries) | 683 | 302 |
| positions, walks, ports, candidate queue, entry read | 1,897 | 1,437 |
| total | 4,813 | 3,003 |

- One tick table of take counts serves both ages. The orphan borrows its read for the cycle after the grant,
  and the walk's bound holds in that cycle. A walk result never uses a bound read within three cycles of a
  restart, and only a restart changes `walk_tick` or the table, so the held bound is the same value.
- Ring positions are 14-bit handles instead of {seq, lap, pos} in 31 bits. The tail, the walks and the head
  lie within one ring of each other, so the gap tests became equality tests, the walk ends became recorded
  head positions, the occupancy became an up/down count, and the early rewind is settled by a tail step since
  its grant. The walk keeps a 16-bit take count for the table, and orphan ages stay exact while a ring takes
  fewer than 53,248 handles within `handle_timeout` ticks, as before.
- Each path has one comparator with `path_silence`, lowered by one on an age tick, instead of two. The
  8-bit counters and comparators of the unit are written as LUT logic rather than carry chains.
- The release queues are inline LUT RAM with 5-bit pointers and an unregistered head, with the same 16
  entries and the same refusal in the cycle after reset. One lap comparator serves port A.

No cycle count at the ports changed. Besides the unit testbench, the new RTL was run in lockstep with the
tm5 RTL under random takes, releases, checks, orphans, ticks, path events, lost-link pulses and early
rewinds, comparing every output in every cycle: 10 seeds of 250,000 cycles on the first step (positions, one
table, inline queues), 8 seeds of 150,000 cycles on a later step and 3 seeds of 120,000 cycles on the final
RTL, with 16,700 to 36,700 takes per seed. No output differed. The same comparison reported a planted change
of the silence threshold about a hundred cycles after the first age tick. That testbench is not part of the
repository.

## Changes since the first build

- Room has two registered levels, `room_send` (at least 64 free positions) and `room_rewind` (at least 2).
  A take in the current cycle is counted at once and a tail step a cycle later, so each level holds in the
  cycle it is high. Both are low during the clear after reset.
- Early rewinds: while `need_room` is high the tail is issued as a reason-3 candidate, one at a time. The
  next one waits for `early_done` and for the handle to be settled here, that is, for the tail to pass it or
  for its orphan to be decided. A refused orphan leaves the handle at the tail, so the next early rewind
  repeats it. The manager shows the handle in flight on `early_pending` and `early_handle`.
- Orphans: `orphan_valid, orphan_handle, orphan_ready`. The done bit and entry are read on port B after the
  check, and the done bit is written on port B only if the handle is live and at least `handle_timeout` ticks
  old. The write carries the lap read with the done bit, so a position released and taken again meanwhile
  stays live. The age comes from the 16-bit take count at each tick, in a second 256-entry tick table until
  tm6 and in the one shared table since.
  The result is shown on `mon_orphan_accept` and `mon_orphan_refuse`.
- The comparison of each path's quiet count with `path_silence` is kept in a flag for the next cycle, so the
  silence walk start no longer waits for sixteen comparators.

The timeout walk already moved forward only in the first build. Its pointer only steps forward, the tail reads
stop at it (asserted), and the silence and lost-link walks run from the tail to the head recorded at their
start. A forward-only assertion on the walk pointer has been added.

## Runs

| run | change | Fmax (MHz) | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|---|---|
| first build, run 11 | | 117.9 | 1,802 | 462 | 99 | 1,064 |
| tm1 | room levels, early rewind per commit, orphans | 116.7 | 2,214 | 511 | 163 | 1,218 |
| tm2 | room levels count the take of the cycle | 115.8 | 2,221 | 511 | 163 | 1,218 |
| tm3 | early_pending and early_handle outputs | 109.4 | 2,206 | 511 | 163 | 1,218 |
| tm4 | silence comparison registered per path | 124.2 | 2,256 | 575 | 163 | 1,234 |
| tm5 | a check waits while a release is queued | 110.9 | 2,253 | 560 | 163 | 1,218 |
| tm6 | area reduction, see above | 114.4 | 2,039 | 142 | 99 | 943 |

In TRELLIS_COMB, tm4 took 4,870, tm5 4,813 and tm6 3,003. tm5 is the working tree before the area reduction
and is the "before" of every table here.

In tm3 the worst path (9.14 ns) went from a path's quiet count through its `path_silence` comparator, the
walk start and the tail restart to the tail read pointer. It was the same path as in tm2 and already in the
first build, and the small change of tm3 only moved the placement. tm4 removes the comparator from it.

## Worst path

The worst path of tm6 is 8.74 ns. It starts at `poll_ok`, forms the port B grant behind the release queue
heads (a queued release holds the check off) and ends through the lap comparator of the granted position at
`cmd_b_lap`. tm5 ended at the same register, from `poll_wait`, in 9.02 ns.

```
clk-to-q 0.40 0.40 Source poll_ok_TRELLIS_FF_Q.Q
logic    0.18 6.47 Source g_release[5].store.0.0_DO_3_LUT4_D_Z_LUT4_Z.F
logic    0.33 8.29 Source $nextpnr_CCU2C_35$CCU2_COMB0.F
setup    0.00 8.74 Source cmd_b_lap_TRELLIS_FF_Q.DI
3.16 ns logic, 5.59 ns routing
```

## Utilization

| cell | tm5 | tm6 |
|---|---|---|
| TRELLIS_COMB | 4,813 | 3,003 |
| LUT4 | 2,253 | 2,039 |
| CCU2C | 560 | 142 |
| TRELLIS_DPR16X4 | 163 | 99 |
| TRELLIS_FF | 1,218 | 943 |
| DP16KD | 19 | 19 |

Four copies need 76 blocks and about 12,000 TRELLIS_COMB. The tick table alone is 705 of them per copy, in
64 LUT RAM cells and their read multiplexer. One more DP16KD per copy would hold it.

## Not covered by this run

- Only seed 1 was run. The nextpnr log lists no hold violation, which the script checks.
- One copy only. The other three differ in PLANE alone, but where the four are placed beside steering and
  the banks in the full design is not timed here.
- The take, release, check and orphan inputs are ports here, so routes from steering, the banks, the
  scheduler and the orphan merge queue are not timed. `orphan_ready` is combinational from `chk_valid`.
- The orphan age is exact while a ring takes fewer than 53,248 handles within `handle_timeout` ticks. This
  is not checked in hardware.
- The release queues (16 entries each) are still only asserted. Port A takes banks 0 and 1 and the SRAM
  path. With banks committing on alternate cycles and the SRAM path once per cycle, up to two releases per
  cycle can arrive against one write per cycle, so the commit rates alone give no bound.
- Seven planted bugs of `tests/unit/timeout/planted.txt` were moved to their new lines and two were added
  (an orphan that never gets the table read, an early rewind settled at its grant). `bypass-off` was
  missed by the testbench already with the tm5 RTL, because a check no longer meets a release in flight. The
  testbench now releases a handle on port A one cycle before an orphan of it, which must be refused.
- The lockstep runs took takes only while the room levels allowed them and reached two to three laps of
  the ring. Changes of `handle_timeout` and `path_silence` while handles age were exercised at random
  moments only.

## Rerun at fc5a177

The unit was timed again on the committed RTL of fc5a177, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-timeout_manager.png` is of this run.

```
flow/ooc.sh timeout_manager <build>/ooc 107 rtl/timeout_manager.v rtl/steer_fifo.v
clk: 114.9 MHz against 107.0 MHz, met
TRELLIS_COMB: 3081 of 83640
TRELLIS_FF: 944 of 83640
DP16KD: 19 of 208
TRELLIS_RAMW: 99 of 10455
```

The same command at 192f23f gave 96.4 MHz and missed: the port B grant chain fed the lap compare of
the chosen position (`poll_wait` through `walk_request`, `fair_turn` and the release select into
`cmd_b_lap`, 10.37 ns). fc5a177 compares each candidate's lap beside the grant.
