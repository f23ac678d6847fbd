# Out-of-context run: slot_bank

The slot-table bank, now with the rewind, check, fill, evict and clear operations, the aux input and the request and returned-word outputs, was placed and routed alone at 107 MHz (LFE5U-85F, speed grade 8, CABGA554, seed 1, static placer). Every run met the target. The first three lost most of the margin that the send and ACK bank had, and the last two give most of it back.

The RTL is the working tree on top of commit 136815d, with `rtl/slot_decide.v` added and not yet committed.

```
make ooc UNIT=slot_bank
flow/ooc.sh slot_bank <build>/flow/ooc/slot_bank 107 rtl/*.v
```

## Results

| figure | 7f23235 (send, resend, ACK) | this RTL |
|---|---|---|
| Fmax (routed) | 129.5 MHz | 126.0 MHz |
| TRELLIS_COMB | 2,119 | 2,343 |
| LUT4, CCU2C after synthesis | 2,077, 14 | 2,301, 14 |
| TRELLIS_FF | 1,893 | 2,040 |
| DP16KD | 26 | 26 |
| hold | no violation reported | no violation reported |

The synthesis log still maps each of the 24 slot arrays to one DP16KD (`via $__DP16KD_`) and each bitmap copy to one block (`via $__PDPW16KD_`). The 147 new flip-flops are mostly the wider operation (84 bits instead of 66) in the stage registers, plus the release ring and handle, which are now chosen in the decision stage and carried to the commit.

## Runs

| run | change | Fmax | worst path |
|---|---|---|---|
| 1 | decision moved into `slot_decide` | 113.3 MHz | read3, old-word select, decision, release handle select, compare with 14'h3FFF, release4 (10 LUT levels) |
| 2 | 14'h3FFF compared on both handles before the select | 116.2 MHz | raw2, SECDED decode, status, synchronous reset of read3 |
| 3 | zero of an uncorrectable word moved into the old-word select | 114.5 MHz | status3, old-word select, decision, new word, bitmap bit, bits4 |
| 4 | bitmap bit taken from the operation | 130.9 MHz | raw2, SECDED decode, status3 |
| 5 | lint clean-up, same logic | 126.0 MHz | slot_far3, old-word select, decision, new word, new4 |

A release of handle 14'h3FFF is suppressed. In run 1 the compare sat behind the select between the slot's handle and the operation's own handle, and that select waits for the decision. Both handles are now compared in parallel with the decision, and the select only picks the result.

In run 2 the decode drove the synchronous reset of read3, which zeroed an uncorrectable word before the decision stage. The zero is now applied in the old-word select of the decision stage. That select already takes two LUT levels for the two forwarding paths, and the extra input fits in the first level.

In run 3 the bitmap bit was computed from the new slot word, after the whole decision. Apart from fill, evict and clear, every operation that writes leaves its own PSN[12:11] as the slot's epoch, because a resend, ACK or rewind acts only on the same epoch. The bit therefore follows from the operation alone: PSN[11] for sends, rewinds and checks, its inverse for ACKs, 0 for evict and clear, and the fill data's own bit for a fill. It is computed in the decode stage and registered. The testbench model still derives the bit from the written word. A copy of the RTL with the evict and clear bit set to PSN[11], and one with the rebuilt fill's bit inverted, each failed the bank testbench on the summary flags.

## Worst path

```
Info:   clk-to-q  0.40  0.40 Source slot_far3_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.47 Source old3_LUT4_Z_18_D_LUT4_Z_2.F
Info:      logic  0.18  6.35 Source new3_LUT4_Z_5_D_LUT4_Z_D_LUT4_C.F
Info:      logic  0.18  7.82 Source new3_LUT4_Z_6.F
Info:      setup  0.00  7.94 Source new4_TRELLIS_FF_Q_8.DI
Info: 1.84 ns logic, 6.10 ns routing
Info: Max frequency for clock 'clk': 126.01 MHz (PASS at 107.00 MHz)
```

Run 5 changed only how two fields are named, so that the unit lints clean under `-Wall`, and placement gave 4.9 MHz less than run 4. The worst path is now the decision loop itself: the far forwarding select, the old-word select, the decision and the new slot word, eight LUT levels with 6.1 ns of routing. It has 1.4 ns of slack at 107 MHz. nextpnr prints only the worst path, so the slack left in the decode stage in run 5 is not known.

## Decision loop

The stage timing has not changed. An operation from either input is taken at edge a, operations are taken on alternate edges only, and the commit edge is w = a+6. The release, request and returned-word outputs are valid in the cycle that ends at w, together with the monitor and `ack_valid`. The loop from one decision to the next still passes through the decision and write-port registers. An aux operation is forwarded like any other, because both inputs share the stage registers after edge a.

## Not checked

- Only seed 1 was run.
- The op inputs, the scan port and the commit outputs are ports in this run, so routes from steering and the cache controller and to the scan, the rings and the scheduler are not timed. `aux_ready` depends on `in_valid` through one gate, and that path is timed only to the port.
- The bank has not been placed inside the whole design in this form. `tracker_core` still connects it with the 66-bit operation.

## Rerun at 192f23f

The unit was timed again on the committed RTL of 192f23f, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-slot_bank.png` is of this run.

```
flow/ooc.sh slot_bank <build>/ooc 107 rtl/slot_bank.v rtl/slot_decide.v rtl/secded.v
clk: 122.7 MHz against 107.0 MHz, met
TRELLIS_COMB: 2368 of 83640
TRELLIS_FF: 2042 of 83640
DP16KD: 26 of 208
TRELLIS_RAMW: 0 of 10455
```
