# Out-of-context run: slot_bank

The slot-table bank was placed and routed alone at 107 MHz (LFE5U-85F, speed grade 8, CABGA554, seed 1, static placer). It met the target on the first complete run, and the final RTL gives the same figures.

The RTL is that of commit 7f23235, unchanged since.

```
flow/ooc.sh slot_bank build/bankscan/slot_bank 107 rtl/slot_bank.v rtl/secded.v
```

## Results

| figure | value |
|---|---|
| Fmax (routed) | 129.5 MHz against 107 MHz |
| TRELLIS_COMB | 2,119 (2,077 LUT4, 14 CCU2C) |
| TRELLIS_FF | 1,893 |
| DP16KD | 26 |
| hold | no violation reported |

The synthesis log maps each of the 24 slot arrays `g_row[r].g_col[c].mem` to one DP16KD in 2K x 9 mode (`mapping memory ... via $__DP16KD_`). The two bitmap copies each map to one block in 512 x 36 mode (`via $__PDPW16KD_`). The row read mux is a single `$pmux` of 36 bits with six selects. After mapping it is three LUT levels.

The bitmap takes two blocks where the specification first counted one. A DP16KD is 36 bits wide only as a simple dual-port RAM, with one write port and one read port. The scan may read a 32-bit word on every cycle, and the bank needs its own read for the read-modify-write, so one block cannot serve both. Both copies take every write. The four banks therefore use 104 blocks instead of 100.

## Worst path

```
Info: clk-to-q  4.26  4.26 Source g_row[4].g_col[2].mem.0.0.DOB4
Info:  routing  1.73  5.99 Net g_row[4].g_col[2].mem.0.0_DOB4[0] (73,22) -> (73,47)
Info:    logic  0.18  6.66 Source g_row[5].g_col[2].mem.0.0_DOB4_LUT4_B_Z_LUT4_Z.F
Info:    logic  0.18  7.60 Source raw2_TRELLIS_FF_Q_15_DI_LUT4_Z.F
Info:    setup  0.00  7.72 Source raw2_TRELLIS_FF_Q_15.DI
Info: 4.80 ns logic, 2.92 ns routing
```

The path runs from a slot RAM output through the row mux into the raw word register. The block's clock-to-output time is more than half of it. The RAM output is therefore registered before the SECDED decode, which has a stage of its own. Every other path has at least 1.6 ns of slack, including the decision stage and the write-port fan-out to the 26 blocks.

## Decision loop

An op is taken at edge a, and ops are taken on alternate edges only. The stages are:

| edge | stage |
|---|---|
| a | op registered |
| a+1 | slot RAM and own bitmap copy read |
| a+2 | raw word registered |
| a+3 | decoded word and forwarding hits registered |
| a+4 | decision, new slot data and new bitmap word registered |
| a+5 | encoded word in the write port registers, commit outputs valid |
| a+6 | RAMs and summary flags written (commit edge) |

The op taken at a-2 writes at a+4, and its data sits in the write port registers while the op taken at a decides. The op taken at a-4 writes at a+2, after the read at a+1, and is taken from two places down a write history register. The loop from one decision to the next therefore passes through two registers (decision, then write port) and spans two cycles by construction. No multicycle constraint is used. The unit testbench asserts the property that this relies on: ops are never taken on adjacent edges, and no RAM read shares an edge with a write.

## Not checked

- Only seed 1 was run.
- The scan port and the op input are ports in this run, so routes from steering and to the scan are not timed.
- The run that started before the flow script was last changed stopped with a shell parse error and is not counted.

## Rerun at e4f8b33

The unit was run again on the RTL of commit e4f8b33 with `flow/ooc.sh`, which now takes either one
target or a list of clock targets and never uses an allow-fail option. It gives the same 129.5 MHz and
the same utilization. Placement picture: `ooc-slot_bank.png`.
