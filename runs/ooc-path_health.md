# Path health counters, out of context at 107 MHz

`path_health` alone does not meet 107 MHz on the LFE5U-85F, speed grade 8. The last run reached
104.8 MHz on seed 1, 2 % short, with 4 DP16KD as planned. The unit is `rtl/path_health.v` on top of
136815d, not yet committed (sha256 b0f966a330f4c468...). The runs were made from the repository
root with yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 (`--out-of-context --placer static
--seed 1`, no allow-fail option):

```
flow/ooc.sh path_health <build>/ooc/path_health 107 rtl/path_health.v
```

```
clk: 104.8 MHz against 107.0 MHz, MISSED
TRELLIS_COMB: 16044 of 83640
TRELLIS_FF: 3962 of 83640
DP16KD: 4 of 208
TRELLIS_RAMW: 0 of 10455
```

## Cause and fix

The first version added the pending counts to the word read from block RAM and wrote it back in
the same cycle. Its worst path ran from the visited slot through the 64-to-1 selection of the
pending counts and the 32-bit adders into the block RAM write data, and the unit reached 51.0 MHz.
The visit was then split over two cycles. The pending counts, flags and tick are taken into
registers on the first edge, and the sum and the state update are formed from those registers in
the next cycle. A host read of a word that is being written on its edge now takes the written word.
The path of the next visit is also decoded one cycle early into a one-hot register, because that
select fans out to all 256 pending counts and its routing alone took 9 ns. Finally, the two tick
differences of the stored words were moved into the first cycle of the visit.

The remaining worst path runs from the registered ACK flag of the visit through the threshold
compare and the hit into the status bits, 9.55 ns with 6.66 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source taken_acked_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.55 Source status_TRELLIS_FF_Q_31.DI
Info: 2.89 ns logic, 6.66 ns routing
```

The hit could be registered before it sets the status bit, which costs one more cycle of report
delay. That change has not been made or run.

## Before and after

| run | change | Fmax (MHz) | LUT4 (synthesis) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 1 | first version | 51.0 | 12,228 | 16,330 | 3,552 |
| 2 | visit over two cycles | 89.3 | 12,326 | 16,392 | 3,863 |
| 3 | tick rebuild in the second cycle | 88.3 | 12,265 | 16,331 | 3,801 |
| 4 | next visit decoded a cycle early | 105.1 | 12,078 | 16,144 | 3,929 |
| 5 | stored tick differences in the first cycle | 104.8 | 11,978 | 16,044 | 3,962 |

The unit uses 1,492 CCU2C, most of them in the 256 pending counts of 10 bits, and is far above
the 2,800 LUTs that the specification's logic budget carries for the host port, counters and
trace together.

## Not checked

The path from the block RAM output through the read adder to `ext_read_data` ends at a port and
is not timed out of context. In the full design it continues through the answer select of
`host_regs` into `answer_data`, in one 12.5 ns cycle. Only seed 1 was run, and the unit has not
been placed in the full design.
