# Out-of-context run: host port

The two halves of the host port, `qspi_target` on `qspi_sck` and `host_regs` on core_clk, were placed and routed together through the wrapper `tests/unit/host/host_port.v`, which joins them as the top level will. SCK was constrained to 67 MHz and core_clk to 107 MHz, a third above 50 MHz and 80 MHz. Every run met both clocks.

Runs 1 and 2 held the 48 event counters in flip-flops, each with its own 32-bit incrementer, behind a 48-to-1 read selection. That took 1,536 flip-flops, 768 CCU2C and most of the 5,595 TRELLIS_COMB, far above the 2,800 LUTs that the specification's logic budget carries for the host port, counters and trace together. Run 3 moves the counters into LUT RAM and cuts the port to 2,245 TRELLIS_COMB.

| run | change | qspi_sck | core_clk | TRELLIS_COMB |
|---|---|---|---|---|
| 1 | first version | 202.6 MHz | 158.5 MHz | 5,614 |
| 2 | burst flag removed (it always equalled the fetch flag) | 197.6 MHz | 159.8 MHz | 5,595 |
| 3 | counters in LUT RAM with an update engine | 180.5 MHz | 135.0 MHz | 2,245 |

Run 2 used the working tree at 136815d, where `rtl/qspi_target.v` (sha256 1550b942...), `rtl/host_regs.v` (25a9bb1b...) and the wrapper (1e24aaf9...) were not yet committed. Run 3 used the same files except `rtl/host_regs.v` (f227c8d3...), also uncommitted. `rtl/cdc_sync.v` was as committed (17b8b042...). Run 2 was repeated with the same tools before the change and gave the same figures.

```
flow/ooc.sh host_port <build>/ooc "qspi_sck=67 core_clk=107" tests/unit/host/host_port.v rtl/qspi_target.v rtl/host_regs.v rtl/cdc_sync.v
```

## Counter storage

The stored words of the counters are held in LUT RAM, 48 words of 32 bits in 24 TRELLIS_DPR16X4. Each counter keeps only a pending count of its recent pulses in flip-flops. An update engine visits one counter a cycle in rotation. Its first stage reads the stored word and the pending count and restarts the pending count with the pulses of that cycle, and its second stage writes their sum back. A visit of the counter still being written takes the sum instead of the RAM word.

In the cycle of a register access the engine visits the counter addressed instead of the next one in rotation, which waits a cycle. A read of a counter therefore takes the stored word and the pending count on the same edge, and the answer is their sum. That is the counter's value on the edge that ends the access cycle, as in run 2, so a read includes every `count_event` pulse up to two cycles before that edge and never tears. The read still takes two core cycles, so the fetch budget of the interface is unchanged.

`CONTROL.CLEAR_COUNTERS` zeroes every pending count and marks every stored word void on the same edge as before, losing the pulses of that cycle. The next visit of each counter writes its pending count alone, and a sum still in the second stage is voided with the rest. A core reset does the same asynchronously.

The pending counts are sized from the spacing of accesses:

- `qspi_target` sends a request only after it has seen the answer to the previous one. The answer leaves 2 core cycles after an access, needs two SCK edges to be seen, and the next request needs two core edges in the synchronizer and one more to become an access. Accesses are therefore at least 5 core cycles apart at any SCK rate.
- Two rotation visits of a counter are 48 rotation cycles apart plus the cycles held by accesses. The 59 cycles between two visits hold at most 12 accesses 5 cycles apart, so visits are at most 60 cycles apart. A visit for an access only shortens the interval.
- The increment per cycle is 1 for 40 counters, 3 for the two SRAM ECC counters, 4 for five counters and 5 for `ORPHAN_RELEASES`, whose unused bit 29 is counted too. The bounds are 60, 180, 240 and 300 pulses, which fit 6, 8, 8 and 9 bits.

The single-source counts add their pulse through a ripple in LUTs, which costs less than a carry chain with a restart gate on every bit. The timer clamp was also rewritten without 32-bit comparisons, which removed 40 CCU2C and gives the same values.

## Result

| clock | target | run 2 | run 3 | worst path of run 3 |
|---|---|---|---|---|
| qspi_sck | 67 MHz | 197.6 MHz | 180.5 MHz | ready synchronizer through the fetch decision into the enable of the held request, 5 LUT levels, 5.54 ns |
| core_clk | 107 MHz | 159.8 MHz | 135.0 MHz | held register address through the engine's target into the pending selection and the taken count, 7 LUT levels, 7.41 ns |

`qspi_target` did not change, and its slower figure in run 3 is a placement difference.

| resource | run 2 | run 3 |
|---|---|---|
| LUT4 (synthesis) | 3,533 | 1,695 |
| CCU2C | 896 | 144 |
| TRELLIS_DPR16X4 | 0 | 24 |
| TRELLIS_FF | 2,292 | 967 |
| TRELLIS_COMB (placed) | 5,595 | 2,245 |
| TRELLIS_RAMW | 0 | 24 |
| DP16KD | 0 | 0 |

Each TRELLIS_DPR16X4 counts as six TRELLIS_COMB after packing, four in RAM mode and two beside its write port. `host_regs` alone, run the same way with core_clk at 107 MHz, went from 5,421 to 2,058 TRELLIS_COMB and meets 131.8 MHz.

The crossings are plain flop-to-flop routes:

```
Info: Max delay posedge core_clk -> posedge qspi_sck: 1.42 ns
Info: Max delay posedge qspi_sck -> posedge core_clk: 1.39 ns
```

The core_clk to qspi_sck figure is `banks_ready` through the ready logic into the asynchronous clear of the ready synchronizer. The qspi_sck to core_clk figure is a bit of the held write data into its capture flop.

## Crossing check

`flow/crossings.py` was run on the netlist of run 3 in a further nextpnr run (seed 1, same clocks, `--post-route`, bound 7.0 ns, minimum 3):

```
crossings: 3, reset synchronizers: 1, bound 7.0 ns, faults: 0
 0.561 ns  ok    core_clk -> qspi_sck  u_regs.answer_toggle_TRELLIS_FF_Q -> u_target.u_answer_sync.sync_meta_TRELLIS_FF_Q_1
 0.523 ns  ok    qspi_sck -> core_clk  u_target.request_toggle_TRELLIS_FF_Q -> u_regs.u_request_sync.sync_meta_TRELLIS_FF_Q
 0.522 ns  ok    core_clk -> qspi_sck  u_regs.irq_active_TRELLIS_FF_Q -> u_target.u_answer_sync.sync_meta_TRELLIS_FF_Q
reset synchronizer u_target.u_ready_reset.sync_meta_TRELLIS_FF_Q on qspi_sck
RESULT pass
```

## Unit tests

`make unit-host` passes on seeds 1, 2 and 3 with 803 checks. The testbench now also runs every event bit in every cycle during a 64-word burst read, measures the spacing of accesses and fails below 5 core cycles:

```
INFO closest accesses 9 core cycles apart, largest pending count 260
DONE 803 checks, 0 failures
```

`make unit-host-planted` catches all 17 planted bugs. The five new ones narrow the orphan release count to 8 bits, answer a read without its pending count, drop the bypass of the word being written, let the rotation run on during an access, and repeat accesses every cycle. They fail COUNTER_FULL_RATE, ATOMIC, COUNTER_TRAFFIC, ATOMIC and ACCESS_SPACING.

## Not checked

- Only seed 1 was run.
- Hold time is not reported by this flow and was not checked.
- The run is out of context, so the I/O timing at the QSPI pins, the SCK insertion delay through fabric routing and the route of `qspi_cs_n` to the asynchronous clears are not included. The full design was not placed and routed again.
- nextpnr treats the two clocks as related. The cross-domain figures above are raw routed delays. The held request and read data are bounded only by these figures (25 ns and 40 ns allowed).
- The pending widths rest on the request handshake of `qspi_target`, which the testbench checks only in simulation. The testbench reaches a 52-cycle interval at most (260 pulses), not the 60-cycle bound.

Placement picture: `ooc-host.png` (run 2).

## Rerun at 192f23f

The unit was timed again on the committed RTL of 192f23f, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-host.png` is of this run.

```
flow/ooc.sh host_port <build>/ooc "qspi_sck=67 core_clk=107" tests/unit/host/host_port.v rtl/qspi_target.v rtl/host_regs.v rtl/cdc_sync.v
core_clk: 137.7 MHz against 107.0 MHz, met
qspi_sck: 193.0 MHz against 67.0 MHz, met
TRELLIS_COMB: 2257 of 83640
TRELLIS_FF: 967 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 24 of 10455
```
