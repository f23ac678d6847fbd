# Crossing check on the routed units

The post-route crossing check used to bound only the routes into synchronizer first stages. The data
that crosses as held data, the LUT RAM of the SRAM controller's command store and completion queue,
the transmit update and request queues, and the host port's held request and read words, had no bound
after routing. nextpnr runs the whole design with `--ignore-rel-clk`, and out of context it reads a LUT
RAM output as logic of its read address, so its own cross-clock figure for `sram_ctrl` is 1.12 ns while
the command store's worst path from its write clock is 5.19 ns.

`flow/crossings.py` now also traces every path from a flop, LUT RAM or block RAM output of one clock
to a register input of another, with the routed delay of each net and the grade 8 cell maxima of the
ECP5 timing database. A path must end in a synchronizer's first flop, be an asynchronous clear, or start
at the source cells of a held crossing of the list and meet its bound (16, 25 or 40 ns). Each run names
the held crossings it must find, and a missing one fails. The whole design does not route (README, known
issue 5), so the check ran on the four units that contain crossings, each placed and routed with both of
its clocks by `make ooc-crossings` (seed 1, static placer, a third above the nominal clocks).

RTL of ba422cb with the new check, `flow/ooc.sh` and the `ooc-crossings` rules of `flow/flow.mk`,
Yosys 0.69 and nextpnr-0.11.1, LFE5U-85F grade 8, CABGA554.

```
make -k -j4 ooc-crossings
```

## Result

| unit | clocks (target, achieved) | synchronizer crossings, worst route | held-data crossings, paths, worst against bound | result |
|---|---|---|---|---|
| `rx_link` | rx_clk 167 / 231.5, core_clk 107 / 192.2 MHz | 30 of 30, 0.732 ns | none expected | pass |
| `tx_link` | tx_clk 167 / 207.3, core_clk 107 / 238.0 MHz | 28 of 28, 0.735 ns | update queue 36 paths 1.128 ns < 16 ns, request queue 36 paths 1.128 ns < 16 ns | pass |
| `sram_ctrl` | sram_clk 167 / 171.8, core_clk 107 / 143.6 MHz | 27 of 27, 0.727 ns | command store 132 paths into 15 registers 5.189 ns < 16 ns, completion queue 85 paths 2.395 ns < 25 ns | pass |
| `host_port` | qspi_sck 67 / 190.5, core_clk 107 / 130.3 MHz | 3 of 3, 0.760 ns | request 49 paths 1.466 ns < 25 ns, read data 32 paths 1.546 ns < 40 ns | pass |

```
sram_ctrl/crossings.txt:crossings: 27, reset synchronizers: 1, bound 7.0 ns, held-data paths: 217, faults: 0
sram_ctrl/crossings.txt:held sram_command: 1 copies, 132 paths into 15 registers, worst 5.189 ns, bound 16.0 ns
sram_ctrl/crossings.txt:held sram_completion: 1 copies, 85 paths into 2 registers, worst 2.395 ns, bound 25.0 ns
 5.189 ns  ok    sram_command < 16.0 ns  core_clk -> sram_clk  cmd_mem.0.59$DPRAM_COMB0 -> rd_bin_TRELLIS_FF_Q_2.DI
host_port/crossings.txt:held host_request: 1 copies, 49 paths into 3 registers, worst 1.466 ns, bound 25.0 ns
host_port/crossings.txt:held host_read: 1 copies, 32 paths into 1 registers, worst 1.546 ns, bound 40.0 ns
reset assertion core_clk -> qspi_sck  banks_ready_TRELLIS_FF_CE, 2 inputs
reset assertion core_clk -> rx_clk  wr_reset_TRELLIS_FF_Q, 2 inputs
```

The command store's worst path is the entry's last-command flag into the read position. The register
names with long suffixes in the reports (`u_retire_sync.sync_out_LUT4_C_Z_...`) are registers of the
read position that synthesis named after neighbouring nets, so the check names crossings by their
source cells, whose names survive. The two asynchronous clears from another clock are the receive link's
write-side reset and the host port's ready reset, both reset synchronizers of the table.

## Before and after

The check of ba422cb, run on the same routed units through `nextpnr-ecp5 --run`:

| unit | before | after |
|---|---|---|
| `rx_link` | fail: 2 faults, the bad frame count's Gray register taken for a first stage fed by logic | pass |
| `tx_link` | pass, 28 crossings, queue storage not checked | pass, 28 crossings and 72 held paths |
| `sram_ctrl` | pass, 27 crossings, LUT RAM reads not checked | pass, 27 crossings and 217 held paths |
| `host_port` | pass, 3 crossings, held words not checked | pass, 3 crossings and 81 held paths |

The `rx_link` faults were false. Synthesis named the source register of the bad frame count
(`u_bad_sync.sync_meta_TRELLIS_FF_DI_Q_TRELLIS_FF_Q`) after the synchronizer it feeds, and the old check
took every flop with that name for a first stage. A flop with the name that takes nothing from another
clock is now skipped, and a first stage fed through logic from another clock still fails. The old check
would have failed the same way on a routed whole design, once per receive link.

## Rerun at 9c75d71

The same rules ran again (`make -k -j4 ooc-crossings`, seed 1) on the RTL of 9c75d71, which
registers the transmit resets on a core edge, brings the core reset into tx_clk through two flops and
moves the SRAM sequencer's clear to an sram_clk edge. All four units pass.

| unit | clocks achieved | synchronizer crossings | held-data worst against bound | result |
|---|---|---|---|---|
| `rx_link` | rx_clk 217.0, core_clk 197.0 MHz | 30 | none expected | pass |
| `tx_link` | tx_clk 189.0, core_clk 225.3 MHz | 29 (the core reset into tx_clk adds one) | 1.128 ns < 16 ns | pass |
| `sram_ctrl` | sram_clk 167.03, core_clk 148.1 MHz | 27 | command store 4.628 ns < 16 ns, completion queue 2.377 ns < 25 ns | pass |
| `host_port` | qspi_sck 186.6, core_clk 132.8 MHz | 3 | request 1.710 ns < 25 ns, read data 1.471 ns < 40 ns | pass |

```
tx_link/crossings.txt:crossings: 29, reset synchronizers: 2, bound 7.0 ns, held-data paths: 72, faults: 0
held sram_command: 1 copies, 132 paths into 15 registers, worst 4.628 ns, bound 16.0 ns
```

The SRAM controller meets its 167 MHz sram_clk target by 0.03 MHz on this seed (README known issue
19).

## Whole design, placed only

The whole design of ba422cb was synthesized (`make synth`) and placed with the flow's options and
`--no-route --timing-allow-fail` (seed 1, 22.5 minutes, 78,991 logic cells), and the check was run on
the placed netlist with the whole design's settings. Its net delays are then nextpnr's estimates, not
routed delays, so this run shows only that every crossing of the whole design is found and classified:

```
crossings: 262, reset synchronizers: 14, bound 7.0 ns, held-data paths: 586, faults: 0
held sram_command: 1 copies, 132 paths into 15 registers, worst 5.592 ns, bound 16.0 ns
held sram_completion: 1 copies, 85 paths into 2 registers, worst 2.388 ns, bound 25.0 ns
held tx_update: 4 copies, 144 paths into 4 registers, worst 1.010 ns, bound 16.0 ns
held tx_request: 4 copies, 144 paths into 4 registers, worst 1.010 ns, bound 16.0 ns
held host_request: 1 copies, 49 paths into 3 registers, worst 2.426 ns, bound 25.0 ns
held host_read: 1 copies, 32 paths into 1 registers, worst 1.930 ns, bound 40.0 ns
 5.952 ns  ok    core_clk -> tx_clk_left  u_core.g_tx[1].u_tx.levels_core_TRELLIS_FF_Q -> u_core.g_tx[1].u_tx.u_level_sync.sync_meta_TRELLIS_FF_Q_2
RESULT pass
```

No path between two clocks outside the list was found. Ten asynchronous clears cross clocks, each
from a reset synchronizer or a reset register of the table (the write-side resets of the four receive
links, the core reset into sram_clk and both transmit clocks, the transmit resets into core_clk and
the host port's ready reset). The estimated route into the transmit links' control-level synchronizers
is 5.95 ns against the 7.0 ns bound, the smallest margin of the run.

## The check failing on bad inputs

- `sram_ctrl` routed netlist with the command store's cells renamed (`cmd_mem` to `cmd_store`): 133 faults,
  132 of them `unlisted crossing core_clk -> sram_clk` and `sram_command: 0 copies found, 1 expected`.
- The same netlist with the command store's bound set to 4.0 ns in a copy of the script: 13 faults such as
  `sram_command: rd_bin_TRELLIS_FF_Q_2.DI at 5.189 ns, over 4.0 ns`.
- `host_port` through the make rule with `host_port_HELD="host_request=1 host_read=2"`:
  `FAULT host_read: 1 copies found, 2 expected`, and `flow/ooc.sh` and make fail.
- A two-clock toy design whose synchronizer takes the XOR of two flops of the other clock:
  `FAULT sync_meta_TRELLIS_FF_Q: fed by TRELLIS_COMB a2_LUT4_D, not by a flop`.

## Not checked

- The routed whole design. Out of context each unit is placed alone, so the routes are shorter than in
  the full placement, and the routes between units at the top level (the host request between `u_qspi`
  and `u_core.u_host`, the resets from the clock and reset unit) are not in those runs. The placed
  whole design has them with estimated delays only.
- Only seed 1. Hold is not analysed beyond nextpnr's report, which gave no violation.
- The cell delays are grade 8 constants, not read from nextpnr, whose Python interface gives only the
  routed net delays. The skew of a Gray bus and the release of an asynchronous clear are not measured.

Placement picture: `crossings-ooc.png` (`sram_ctrl`).
