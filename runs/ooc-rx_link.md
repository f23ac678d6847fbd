# Out-of-context run: rx_link

The receive link was placed and routed alone with core_clk constrained to 107 MHz and rx_clk to 167 MHz, a third above their nominal 80 MHz and 125 MHz. The final run meets both clocks.

Runs 1 to 5 are the RTL of commit 4e15106, run 6 that of b936376, unchanged since.

```
flow/ooc.sh rx_link build/links/ooc-rx "rx_clk=167 core_clk=107" rtl/rx_link.v rtl/async_fifo.v rtl/cdc_sync.v
```

Runs 1 to 6 used a copy of flow/ooc.sh that passed one `ctx.addClock` per clock through a pre-pack Python script, because `--freq` sets the same target for every clock, and kept `--timing-allow-fail`, so a miss still produced figures while the summary step failed the run. flow/ooc.sh now does the same without the allow-fail option (rerun at the end).

## Result

| clock | target | achieved | worst path |
|---|---|---|---|
| rx_clk | 167 MHz | 223.9 MHz | frame check pipeline to the FIFO write address, 3 LUT levels, 4.47 ns |
| core_clk | 107 MHz | 197.0 MHz | DP16KD output (4.26 ns clock-to-out) into the FIFO output register, 5.08 ns |

| resource | used | estimate per copy |
|---|---|---|
| LUT4 (synthesis) | 837 | 1,300 |
| CCU2C | 25 | |
| TRELLIS_FF | 954 | |
| DP16KD | 2 | 2 |
| TRELLIS_COMB (placed) | 913 | |

Yosys mapped the event FIFO to block RAM as intended:

```
found attribute 'ram_style = block' on memory rx_link.u_fifo.g_block.mem, forced mapping to block RAM
mapping memory rx_link.u_fifo.g_block.mem via $__PDPW16KD_
```

The crossings show up as plain flop-to-synchronizer paths with no logic between them:

```
Info: Max delay posedge core_clk -> posedge rx_clk  : 1.17 ns
Info: Max delay posedge rx_clk   -> posedge core_clk: 0.95 ns
```

## Closure history

The first run reached only 90.2 MHz on rx_clk. The CRC-8 check over 72 bits had been written as the bit-serial loop of the definition and evaluated in one cycle, and synthesis kept it as a chain of 13 LUT levels. The same run also showed a LUT between the link state and the status synchronizer, which would let a glitch reach a crossing. The CRC was split into three 24-bit terms and a final sum (it is linear, and a frame lasts four cycles), and the up level was registered before it crosses.

The second run moved the worst path to the lane deskew, which searched for the earliest lane by trying every lane as the reference. It was replaced by a 16-bit occupancy map of the lane offsets and a window test, registered step by step since the offsets are static once the lanes lock. The FIFO pointers now keep their successors in registers, so the full and empty flags choose between two ready comparisons instead of following an incrementer.

The CRC terms still came out as 8 LUT levels, because the unrolled loop gives ABC a chain to work from. Writing every term bit as a masked XOR reduction, with the masks computed by a constant function, gave balanced trees and closed the clock with margin.

| run | change | rx_clk | core_clk | TRELLIS_COMB |
|---|---|---|---|---|
| 1 | first version | 90.2 MHz | 144.1 MHz | 1,095 |
| 2 | CRC in two stages, registered up level | 124.6 MHz | 148.5 MHz | 1,131 |
| 3 | deskew by occupancy window, pointer successors registered | 139.3 MHz | 171.8 MHz | 929 |
| 4 | CRC terms as masked XOR trees | 217.8 MHz | 195.7 MHz | 873 |
| 5 | lane delay kept at three bits, to be lint clean | 223.9 MHz | 197.0 MHz | 913 |
| 6 | training compare registered with the lane word | 229.8 MHz | 197.0 MHz | 917 |

Run 6 followed the full design. There every receive clock was limited by the path from a lane word
through its training-pattern compare and the five-lane AND into the frame registers (19 steps,
118.7 MHz on rx_clk[1] in an exploratory grade-7 run, `runs/pnr-grade7-853e41b.md`). The compare is now
made on the word being loaded and registered beside it, so the register equals the old compare in
every cycle and the frame path starts from a flop.

## Not checked

- Hold time is not reported by this flow and was not checked.
- The run is out of context, so input and output timing at the IDDRX2F and the route from the I/O ring are not included.
- Only seed 1 was run.
- nextpnr treats rx_clk and core_clk as related. The cross-domain figures above are therefore raw routed delays, to be bounded by the project's crossing check on the full design.

## Rerun at e4f8b33

The unit was run again on the RTL of commit e4f8b33 with `flow/ooc.sh`, which now takes either one
target or a list of clock targets and never uses an allow-fail option. It gives the same 229.8 MHz on rx_clk and 197.0 MHz on core_clk and
the same utilization. Placement picture: `ooc-rx_link.png`.

## Rerun at fc5a177

The unit was timed again on the committed RTL of fc5a177, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-rx_link.png` is of this run.

```
flow/ooc.sh rx_link <build>/ooc "rx_clk=167 core_clk=107" rtl/rx_link.v rtl/async_fifo.v rtl/cdc_sync.v
core_clk: 192.4 MHz against 107.0 MHz, met
rx_clk: 230.5 MHz against 167.0 MHz, met
TRELLIS_COMB: 955 of 83640
TRELLIS_FF: 978 of 83640
DP16KD: 2 of 208
TRELLIS_RAMW: 0 of 10455
```
