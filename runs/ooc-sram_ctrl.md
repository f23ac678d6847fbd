# Out-of-context run: sram_ctrl

The SRAM controller (core command port, both crossings and the NoBL sequencer) was placed and routed alone with sram_clk constrained to 167 MHz and core_clk to 107 MHz, a third above their nominal 125 MHz and 80 MHz (LFE5U-85F, speed grade 8, CABGA554, seed 1, static placer). The final run meets both clocks. The pin cells are in `rtl/sram_phy.v`, which is not part of this run, because nextpnr accepts I/O registers only on constrained pins and refuses them out of context.

The RTL is the working tree on top of commit 136815d, with `rtl/sram_ctrl.v` and `rtl/sram_phy.v` added and not yet committed.

```
flow/ooc.sh sram_ctrl <build>/ooc "sram_clk=167 core_clk=107" rtl/sram_ctrl.v rtl/cdc_sync.v
```

## Result

| clock | target | achieved | worst path |
|---|---|---|---|
| sram_clk | 167 MHz | 174.4 MHz | acknowledge synchronizer through the run state, the issue of C and the move of Q into the enable of P's registers (8 LUT levels, 5.74 ns) |
| core_clk | 107 MHz | 144.4 MHz | completion head through the retire pointer (two carry chains) and the store fill level into `cmd_ready` (6.93 ns) |

| resource | used |
|---|---|
| LUT4, CCU2C after synthesis | 900, 43 |
| TRELLIS_COMB (placed) | 1,668 |
| TRELLIS_FF | 971 |
| TRELLIS_DPR16X4 (LUT RAM) | 104 |
| DP16KD | 0 |

Both queues are LUT RAM: the command store holds 32 entries of two commands (117 bits) and the completion queue 32 entries of two completions (85 bits). Neither uses a block RAM.

```
Info: Max frequency for clock 'sram_clk': 174.37 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 144.40 MHz (PASS at 107.01 MHz)
Info: Max delay posedge core_clk -> posedge sram_clk: 0.94 ns
Info: Max delay posedge sram_clk -> posedge core_clk: 0.94 ns
```

## Closure history

The first run missed sram_clk at 151.0 MHz. The conflict check compared the current command with every command in flight (nine 21-bit comparisons and an OR) in the cycle before the issue decision. The comparison now happens once per command, when it moves from the fetch register Q to the next register P, and each in-flight position keeps one bit that moves with its entry, so a waiting command is never compared again. The completion queue's room and the conflict flag were registered, and the fetch flag that says the store holds another entry now follows the read pointer instead of comparing it after each load.

The load condition of Q was then written as `~q_valid | ~p_valid | c_move` instead of through the move signals of P and Q. The logic is the same, and synthesis then stopped chaining the move decisions.

Runs 10 to 12 follow a change of function. The unit test measured 83.0 M words/s for a random mix of reads and writes, below the specification's 87.5 M, because every write after a read waits for two deselect cycles. The sequencer now lets the next read go ahead of a write that the turnaround holds, once per write, when the two touch different words, and the read's completion waits in a register (E) so that completions still reach the core in command order. The mix reaches 89.4 M words/s. The extra issue path cost 22 MHz (run 10). Q became a two-entry queue loaded whenever it has room at the edge, so the fetch no longer waits for the issue decision (run 11), and the in-flight count became two counters, issued and completed, so the issue decision only enables one of them instead of feeding an adder (run 12).

The comments of run 12 were tidied and one expression rewritten without a change of logic, and the result fell to 166.8 MHz (run 13), so seed 1 alone varies by several MHz here. Two changes then shortened the issue path. C's readiness (valid, no conflict, and a write allowed by the turnaround) is kept in a register from the next values of its terms, so the issue decision is one LUT deep, with a simulation check that the register always equals its terms (run 14). The conflict comparisons use the low 10 address bits instead of 21, so each is shallower and the in-flight addresses take fewer flip-flops. A different word with the same low bits is a false conflict, which only makes a command wait: the random mix lost 0.4 M words/s (89.4 to 89.0), where 8 bits lost 1.5 M and 12 bits gave 152.6 MHz on sram_clk (run 15).

| run | change | sram_clk | core_clk | TRELLIS_COMB |
|---|---|---|---|---|
| 1 | first version | 151.0 MHz | 139.4 MHz | 1,819 |
| 2 | conflict bits move with the in-flight entries | 155.2 MHz | 139.2 MHz | 1,546 |
| 3 | completion queue room registered | 152.6 MHz | 138.4 MHz | 1,560 |
| 4 | conflict flag registered | 155.7 MHz | 131.9 MHz | 1,573 |
| 5 | fetch flag follows the read pointer | 156.8 MHz | 146.3 MHz | 1,611 |
| 6 | three fetch registers, comparison at Q to P | 160.7 MHz | 149.7 MHz | 1,604 |
| 7 | Q load condition flattened | 170.5 MHz | 142.6 MHz | 1,604 |
| 8 | synchronizer outputs kept by name | 178.4 MHz | 138.6 MHz | 1,607 |
| 9 | completion wires declared before use, for Icarus (no logic change) | 171.9 MHz | 144.1 MHz | 1,599 |
| 10 | a read may go ahead of a write held by the turnaround | 151.1 MHz | 134.8 MHz | 1,727 |
| 11 | Q as a two-entry queue, loaded on room | 161.0 MHz | 142.7 MHz | 1,802 |
| 12 | in-flight count as issued and completed counters | 173.3 MHz | 139.3 MHz | 1,803 |
| 13 | comments and one expression rewritten, same logic | 166.8 MHz | 144.1 MHz | 1,813 |
| 14 | C's readiness registered, 8 address bits compared | 169.8 MHz | 142.6 MHz | 1,645 |
| 15 | 10 address bits compared (final) | 174.4 MHz | 144.4 MHz | 1,668 |

Run 9 moved a declaration only, and the different placement it gave shows how much placement alone moves the result: 6.5 MHz of sram_clk (0.21 ns) between runs 8 and 9. Run 8 answers the crossing check rather than timing. Synthesis drops the names of most registers, and the registers behind the single-bit synchronizers were renamed after the synchronizers' first stage. `flow/crossings.py`, which finds first stages by name, then took them for synchronizers fed by logic and failed with nine faults in the pin trial below. The synchronizer outputs now carry `keep`, and the same trial passes with 27 crossings and no fault.

## Core reset fix

The top-level trace `idle_after_reset` failed in the SRAM model with `write of 0x0091f4 with the data bus not driven` at 85.166 us, which is 6.0 us after the traffic origin and so at the assertion of RESET_N, not after the reset. RESET_N asserts core_rst and sram_rst together. The core reset reached the SRAM side through `link_rst`, which is asserted asynchronously and cleared the whole pin stage at once, including the drive-enable and output-enable history. The command already in the address and control I/O registers still reached the SRAM, while its data slot lost its drive enable (a write) or its output enable (a read). The data pipeline has no reset, so only the enables were lost. A new unit test (`--test corereset`, 12 core resets alone in saturated traffic, sram_clk running) fails on the old RTL on seeds 1 to 4 with 14 to 20 errors, both `write ... with the data bus not driven` and `sram_oe_n high at the data edge of the read`.

The pin stage now has no reset and only power-up values, so a command that has been issued always runs out with its enables. The sequencer and the completion stages are reset by `link_stop`, which is `link_rst` passed through two sram_clk flops. The issue decision therefore stops at a clock edge, and every register that samples it sees the same last command. The crossings, the ready flag and the completion write pointer still clear at once on `link_rst`. The test takes the SRAM contents as its reference at each release, so a write issued after a core reset from an entry the core never wrote shows up as a wrong word. A copy whose core reset leaves the store write pointer alone (stale entries reissued) fails `corereset` with wrong read data and passes `random`.

| run | RTL | sram_clk | core_clk | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| 15 | before (pin stage on `link_rst`) | 174.4 MHz | 144.4 MHz | 1,668 | 971 |
| 16 | after (`link_stop`, pin stage without reset) | 171.8 MHz | 143.6 MHz | 1,676 | 972 |

```
Info: Max frequency for clock 'sram_clk': 171.76 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 143.58 MHz (PASS at 107.01 MHz)
```

The worst sram_clk path of run 16 is the one of run 15 (a P flag through the issue decision and the move of Q into the enable of a C register, 9 LUT levels, 5.82 ns). Seed 1 hides a loss of margin. The same netlists were placed with seeds 2 and 3 outside `flow/ooc.sh`: run 15 gave 177.3 and 174.3 MHz on sram_clk, run 16 gave 160.1 and 150.2 MHz. Five intermediate versions of the fix varied in the same way (seed 1 between 154 and 178 MHz, seeds 2 and 3 between 142 and 164 MHz), so the issue path has little margin left at 167 MHz once the reset nets change.

## Pin trial

A trial top level (`sram_ctrl`, `sram_phy`, `clock_reset` and a pseudo-random client, with the SRAM pins of `constraints/tracker.lpf`) was placed and routed with the full flow's options (`--placer static --ignore-rel-clk`, seed 1) on the RTL of run 15. It is not part of the repository. It gave:

- all 61 SRAM I/O cells packed into IOLOGIC (21 address, 3 control, 36 data, `sram_k` in its ODDRX1F),
- sram_clk 173.5 MHz and core_clk 136.7 MHz against 125 MHz and 80 MHz, with the pins spread over banks 0 and 1,
- `flow/crossings.py`: 27 crossings, 3 reset synchronizers, no fault,
- the proposed phase-path check: 108 paths, worst 3.90 ns from the write-enable flop through its inverter to a tristate register (bound 5.0 ns), worst 1.10 ns from a capture register to its falling-edge flop (bound 4.0 ns). The same check with a 3.0 ns bound failed on 32 paths (run 8 RTL), as it should.

## Not checked

- nextpnr reported no hold violation. Hold is not analysed beyond that.
- Only seed 1 was run through `flow/ooc.sh`. Seeds 2 and 3 were run for runs 15 and 16 only, as above.
- nextpnr treats the two clocks as related out of context. The cross-domain figures above are raw routed delays. The full design bounds them with the crossing check.
- The I/O timing at the pins is not analysed by nextpnr. It rests on the budget in the specification.
- The full design was not placed and routed with the controller.

## Rerun at 192f23f

The unit was timed again on the committed RTL of 192f23f, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-sram_ctrl.png` is of this run.

```
flow/ooc.sh sram_ctrl <build>/ooc "sram_clk=167 core_clk=107" rtl/sram_ctrl.v rtl/cdc_sync.v
core_clk: 143.6 MHz against 107.0 MHz, met
sram_clk: 171.8 MHz against 167.0 MHz, met
TRELLIS_COMB: 1676 of 83640
TRELLIS_FF: 972 of 83640
DP16KD: 0 of 208
TRELLIS_RAMW: 104 of 10455
```
