# Out-of-context run: window_scan

The window-advance scan was placed and routed alone at 107 MHz (LFE5U-85F, speed grade 8, CABGA554, seed 1, static placer). The first complete run missed at 89.0 MHz. Two RTL changes brought it to 138.7 MHz and cut its logic below the unit's 5,000-LUT estimate.

The RTL is that of commit 7f23235, unchanged since.

```
flow/ooc.sh window_scan build/bankscan/window_scan 107 rtl/window_scan.v
```

## Cause and fix

The first run failed on the round-robin pick. `line_busy` fed a rippled 24-bit priority encoder that produced a binary `pick_index`, and that index was compared with every line number to set `line_busy` again. That is nine LUT levels in one cycle:

```
Info: clk-to-q  0.40  0.40 Source line_busy_TRELLIS_FF_Q_3.Q
Info:    logic  0.18  7.42 Source pick_index_LUT4_Z_3.F
Info:  routing  0.73  8.15 Net pick_index[0] (53,67) -> (53,68)
Info:    logic  0.18  8.32 Source line_busy_TRELLIS_FF_Q_21_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
```

The pick now makes a one-hot grant, the lowest set bit of the eligible lines above the last pick (else of all eligible lines), computed as `x & -x` on the carry chain. `line_busy` is set from the grant bit directly. The binary line number is encoded from the grant only for the registered `pick_line`, and the round-robin mask is updated one cycle after the pick. The mask only affects fairness, so the delay is harmless.

The second change was for area. The mask stage compared each of the 128 positions with the edge offset twice. Yosys mapped those 256 compares to carry chains, which accounted for most of the 467 CCU2C in the run before. The offset is now decoded one stage earlier into a 128-bit thermometer (an 8-way block decode and a 16-way decode within a block), and the high and low search ranges are registered. Each mask bit is then one LUT.

## Results

| run | RTL | Fmax | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| 1 | first version | 89.0 MHz, missed | 5,393 | 2,024 | 9 |
| 2 | one-hot grant | 142.3 MHz | 5,459 | 2,049 | 9 |
| 3 | summary parity fixed (a functional bug) | 141.5 MHz | 5,457 | 2,049 | 9 |
| 4 | offset thermometer | 138.7 MHz | 4,222 | 2,297 | 9 |

The final netlist has 4,040 LUT4, 51 CCU2C and 2,297 flip-flops. Nine TRELLIS_DPR16X4 hold the 16-entry update FIFO, and no block RAM is used. No hold violation was reported.

The worst path in run 4 is still the pick: from `line_pending` through the grant carry chain and the one-hot to binary encode into `pick_line`. It takes 7.21 ns (2.26 ns logic, 4.95 ns routing) against 9.35 ns. The find-first stages (16-bit chunks, then across chunks, and the 16-group summary search) are each registered and are not the limit. Every path other than the pick therefore has at least 2.1 ns of slack.

## Not checked

- Only seed 1 was run.
- The 3,200 input pins from the banks (flags and scan data) are ports in this run, so the routes from four bank regions into the scan are not timed. They will be timed in the full design.
- The runs that started before the flow script was last changed stopped with a shell parse error and are not counted above.

## Rerun at e4f8b33

The unit was run again on the RTL of commit e4f8b33 with `flow/ooc.sh`, which now takes either one
target or a list of clock targets and never uses an allow-fail option. It gives the same 138.7 MHz and
the same utilization. Placement picture: `ooc-window_scan.png`.

## Rerun with the eviction inputs

The scan gained an eviction handshake and an allocation that carries `alloc_edge` and
`alloc_pending`, so that a filled line starts at its context edge and sweeps once. `evict_valid` asks
for a line to leave. The line stays valid until it has no pending bit and no sweep in flight, then
turns invalid, and `evict_done` pulses. The sweep pipeline itself is unchanged. The runs used the
working tree on 136815d before these changes were committed.

```
flow/ooc.sh window_scan <build>/ooc/window_scan 107 rtl/window_scan.v
```

| run | RTL | Fmax | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| 4 | 7f23235, e4f8b33 | 138.7 MHz | 4,222 | 2,297 | 9 |
| 5 | eviction without handshake | 148.8 MHz | 4,861 | 2,297 | 9 |
| 6 | handshake, eviction beside every line update | 111.9 MHz | 5,070 | 2,304 | 9 |
| 7 | handshake, eviction clears only the valid bit | 131.3 MHz | 4,926 | 2,304 | 9 |

Most of the added cells are the allocation edge: each of the 24 line edges now takes a third source
(the allocation's edge besides the sweep result and its own value), where an allocation used to
clear it.

Run 6 put the completion of an eviction into the same priority chain as the line's pending, busy and
edge updates, and also tested the round-robin grant of the evicted line. Its worst path ran from the
eviction's line number through the 24-way selection of pending, busy and the ACK hits into the clock
enables of every line's edge (8.94 ns). A line without pending cannot be picked, so the grant is not
needed, and the completion now only clears the valid bit. In run 7 the worst path is again the
round-robin pick through the grant carry chain into `pick_line`, 7.62 ns (2.23 ns logic, 5.38 ns
routing) against 9.35 ns. The netlist has 4,744 LUT4 and 51 CCU2C. No hold violation was reported.
Only seed 1 was run.

## Rerun at fc5a177

The unit was timed again on the committed RTL of fc5a177, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-window_scan.png` is of this run.

```
flow/ooc.sh window_scan <build>/ooc 107 rtl/window_scan.v
clk: 131.3 MHz against 107.0 MHz, met
TRELLIS_COMB: 4926 of 83640
TRELLIS_FF: 2304 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 9 of 10455
```
