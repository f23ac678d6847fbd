# Path health counters, out of context at 107 MHz

We rebuilt `path_health` around LUT RAM, and it now meets 107 MHz alone on the LFE5U-85F, speed
grade 8, seed 1, with no block RAM. It misses the 2,500 LUT4 target of the rebuild. The unit is
`rtl/path_health.v` as committed with this record (run on a working tree with the same file). The runs were made from the repository
root with yosys (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 (`--out-of-context --placer static
--seed 1`, no allow-fail option):

```
flow/ooc.sh path_health <build>/ooc/path_health 107 rtl/path_health.v
```

```
clk: 118.0 MHz against 107.0 MHz, met
TRELLIS_COMB: 11054 of 83640
TRELLIS_FF: 1836 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 580 of 10455
```

Synthesis gives 6,366 LUT4, 465 CCU2C, 580 TRELLIS_DPR16X4 and 1,836 TRELLIS_FF.

## Design

Each of the 13 sources (four lanes, four timeout candidate ports, five commit sources) counts
into its own pair of 64-entry LUT RAM banks, so the increments need no decode by path and no
count is lost. A source counts into one bank per cycle and the sweep empties an entry of the
other, so each bank sees one access per cycle. The sweep takes both banks of one path in two
cycles and adds the sums to the main counters (64 x 4 x 32 bits, LUT RAM). Every stored word
carries a 4-bit clear generation, so a clear moves to the next generation instead of zeroing. A
counter read looks at both banks of its path on the request edge, holds back the source's own
event of that cycle for one cycle, and adds the main word and the sums on their way to it. The
ACK age and the threshold keep the per-path flags of the previous version, with the stored words
in LUT RAM and a state sweep of one path per cycle.

## Runs

| run | change | Fmax (MHz) | LUT4 | DPR16X4 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| 5 | block RAM version (previous record) | 104.8 | 11,978 | 0 | 16,044 | 3,962 |
| 6 | two banks per source, second bank read in the cycle after the request | 51.6 | 5,837 | 580 | 10,139 | 1,366 |
| 7 | both banks read on the request edge, event held back a cycle | 82.9 | 6,373 | 580 | 11,027 | 1,571 |
| 8 | main counters read in one cycle and written in the next | 84.0 | | 580 | 11,357 | 1,758 |
| 9 | generation of the next cycle registered | 90.7 | | 580 | 11,324 | 1,756 |
| 10 | threshold compares made a cycle before the hit, status a cycle after | 98.2 | | 580 | 11,331 | 1,734 |
| 11 | bank sums formed before the generation check | 100.3 | | 580 | 11,043 | 1,734 |
| 12 | read pairs registered per source, summed in the next cycle | 105.4 | | 580 | 11,103 | 1,811 |
| 13 | sums of the last take forwarded from pend in the next cycle | 110.5 | | 580 | 11,074 | 1,813 |
| 14 | two-tick threshold compare from a registered flag | 111.8 | 6,352 | 580 | 11,040 | 1,814 |
| 15 | merge address registered | 101.1 | | 580 | 11,041 | 1,820 |
| 16 | sweep take and step registered a cycle early, against their fan-out to 26 banks | 111.7 | | 580 | 11,062 | |
| 17 | each bank's write generation registered | 114.8 | | 580 | 11,061 | |
| 18 | the file as left, lines wrapped and two wires named | 118.0 | 6,366 | 580 | 11,054 | 1,836 |

## Not met: 2,500 LUT4

Synthesis gives 6,366 LUT4 with 580 TRELLIS_DPR16X4 (6,352 at run 14). Synthesized without the pending
banks the unit takes 3,177 LUT4, and without the per-path flags 4,963, so the banks take about
3,175 LUT4 and the flags about 1,390. Each bank is 64 deep, four DPR16X4 per 4 bits, and with
`-nowidelut` its 4:1 read mux costs three LUT4 per bit. The 13 sources need two read ports each,
and the bank widths (20 bits for a lane, 12 for the others) follow from 8-bit counts and the
4-bit generation. The flags cost a decode of the four lane paths per path and the 64:1 muxes of
the visit and the ACK age read.

## Not checked

The counter read adds its parts in the cycle after the request and ends at `ext_read_data`, which
is not timed out of context. In the full design it continues through the answer select of
`host_regs` into `answer_data`, in one 12.5 ns cycle. Only seed 1 was run. Runs 15 to 18 show about 5 MHz of placement spread between runs that
differ little.

## Next step

Lane k and timeout manager k only report paths of plane k, so eight of the 13 sources could count
into 16-entry banks, one TRELLIS_DPR16X4 per 4 bits with no read multiplexer, instead of 64-entry
ones. Only the five commit sources need the whole 64. This was worked out on paper and not built.
