# Out-of-context run: tx_link

The transmit link was placed and routed alone with core_clk constrained to 107 MHz and tx_clk to 167 MHz. The final run meets both clocks.

The runs below are the RTL of commit 4e15106; the rerun at the end is that of e4f8b33, which adds the queue-status synchronizer and its output (fa3997b).

```
flow/ooc.sh tx_link build/links/ooc-tx "tx_clk=167 core_clk=107" rtl/tx_link.v rtl/async_fifo.v rtl/cdc_sync.v
```

## Result

| clock | target | achieved | worst path |
|---|---|---|---|
| tx_clk | 167 MHz | 225.4 MHz | synchronized send_training level to a queue read enable, 5 LUT levels, 4.44 ns |
| core_clk | 107 MHz | 247.2 MHz | request queue full flag to itself through the write enable, 4 LUT levels, 4.05 ns |

| resource | used | estimate per copy |
|---|---|---|
| LUT4 (synthesis) | 222 | 700 |
| CCU2C | 16 | |
| TRELLIS_FF | 471 | |
| TRELLIS_DPR16X4 | 18 | |
| DP16KD | 0 | 1 |
| TRELLIS_COMB (placed) | 384 | |

Both queues went to LUT RAM as intended, nine 16 x 4 blocks each for the 36-bit entries:

```
mapping memory tx_link.u_update_fifo.g_lut.mem via $__TRELLIS_DPR16X4_
mapping memory tx_link.u_request_fifo.g_lut.mem via $__TRELLIS_DPR16X4_
```

```
Info: Max delay posedge core_clk -> posedge tx_clk  : 0.97 ns
Info: Max delay posedge tx_clk   -> posedge core_clk: 0.94 ns
```

## Closure history

The first run missed tx_clk at 161.8 MHz. The worst path ran from the read-side empty comparison through the read enable, the pointer incrementer and the Gray encoder into the read pointer (6.18 ns). The FIFO now keeps each pointer's successor and its Gray code in registers and registers the empty flag, so the read enable only selects between prepared values. A one-cycle-old empty flag can delay a read but never allow a bad one, because the synchronized write pointer only moves forward. The second run also registers the three control levels in core_clk before they cross, because they come from gates in the core.

The third run left 0.5 ns of margin on the CRC-8 of the frame body, which synthesis had kept as the chain of the bit-serial definition (6 LUT levels). Each CRC bit is now a masked XOR of the body, with the masks computed by a constant function, and the path left the top of the report.

| run | change | tx_clk | core_clk | TRELLIS_COMB |
|---|---|---|---|---|
| 1 | first version | 161.8 MHz | 190.9 MHz | 369 |
| 2 | pointer successors and empty flag registered, control levels registered | 187.7 MHz | 240.8 MHz | 394 |
| 3 | control level register given a reset | 183.0 MHz | 283.5 MHz | 389 |
| 4 | CRC bits as masked XOR trees | 225.4 MHz | 247.2 MHz | 384 |

## Not checked

- Hold time is not reported by this flow and was not checked.
- The ODDRX2F cells and their ECLK are outside this run. The frame logic runs on tx_clk only.
- The LUT RAM data path (written in core_clk, read asynchronously into a tx_clk register) is not reported as a crossing by nextpnr. Its delay must stay below the pointer synchronizer latency, which the routed crossing check has to bound.
- Only seed 1 was run.

## Rerun at e4f8b33

With the queue-status synchronizer of fa3997b, run with `flow/ooc.sh` (one script for one or several
clock targets, no allow-fail option):

| clock | target | 4e15106 | e4f8b33 |
|---|---|---|---|
| tx_clk | 167 MHz | 225.4 MHz | 221.7 MHz |
| core_clk | 107 MHz | 247.2 MHz | 249.8 MHz |

TRELLIS_COMB 387, TRELLIS_FF 473, 18 TRELLIS_RAMW, no DP16KD. Placement picture: `ooc-tx_link.png`.

## Request discard and request level

The transmit link now drops queued requests while `peer_xoff` or `send_training` is high as seen in
tx_clk, one per cycle, and reports each drop on `mon_req_discard`. It also counts the requests it takes
(sent or dropped) in a Gray-coded counter, synchronizes that into core_clk and offers `req_level`, the
requests written and not yet seen taken, to the scheduler's two-request rule. The queue's own read pointer
would not do, because it runs up to two entries ahead of the takes through the FIFO's output stages. The
run is the RTL as changed on top of 136815d, not yet committed, with the same command as above.

| | 136815d | discard and level |
|---|---|---|
| tx_clk (target 167 MHz) | 221.7 MHz | 207.3 MHz |
| core_clk (target 107 MHz) | 249.8 MHz | 238.0 MHz |
| LUT4 (synthesis) | 225 | 239 |
| CCU2C | 16 | 25 |
| TRELLIS_FF | 473 | 539 |
| TRELLIS_COMB (placed) | 387 | 431 |
| TRELLIS_DPR16X4 | 18 | 18 |
| Max delay core_clk to tx_clk, tx_clk to core_clk | 0.96, 0.95 ns | 1.14, 1.01 ns |

The 136815d column was rerun from a copy of that RTL and matches the e4f8b33 rerun. Both clocks meet
without a change for timing. The tx_clk worst path is still the synchronized training level into a
queue's read enable (4.82 ns, five LUT levels), which now also feeds the drop. The core_clk worst path is
the new level, from the write side's reset through the write count's adder and the subtraction into
`req_level` (4.20 ns).

The level adds five synchronizer bits per link, 28 data crossings per transmit link instead of 23. The
routed crossing check of the full design was not run for this change.

## Rerun at fc5a177

The unit was timed again on the committed RTL of fc5a177, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-tx_link.png` is of this run.

```
flow/ooc.sh tx_link <build>/ooc "tx_clk=167 core_clk=107" rtl/tx_link.v rtl/async_fifo.v rtl/cdc_sync.v
core_clk: 238.0 MHz against 107.0 MHz, met
tx_clk: 207.3 MHz against 167.0 MHz, met
TRELLIS_COMB: 431 of 83640
TRELLIS_FF: 539 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 18 of 10455
```
