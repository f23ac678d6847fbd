# Place and route of the I/O ring with a stand-in core

This run places and routes `tracker_top` with the real pin plan, `clock_reset`, `rx_phy` and `tx_phy`,
before the tracker units existed. `tracker_core` was replaced by a stand-in kept out of the
repository. It registers the 20 bits of each receive link in its `rx_clk`, folds them to one parity
bit, brings the four bits into `core_clk` through `cdc_sync`, and drives each transmit link from a
counter in `tx_clk_left` or `tx_clk_right` that takes one synchronized bit back. Every clock domain
therefore has logic behind it, and no I/O cell is optimized away.

The run was made on the committed seed and the three others side by side:

```
make -k -j4 pnr-seeds FLOW_OUT=build/top/io-only \
    RTL="rtl/tracker_top.v rtl/clock_reset.v rtl/rx_phy.v rtl/tx_phy.v rtl/cdc_sync.v <stand-in core>"
```

## Edge clock assignment

The first pack failed:

```
Info: Promoted 'g_rx[0].u_rx_phy.rx_eclk' to bank 7 ECLK0.
Info: Promoted 'g_rx[1].u_rx_phy.rx_eclk' to bank 6 ECLK0.
...
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
ERROR: Packing design failed.
```

nextpnr-ecp5 gives out the two edge clocks of a bank in the order in which it meets their IOLOGIC
users, and that order follows the instance names of the netlist. It then puts each CLKDIVF on the
divider whose index equals that of its ECLK. With the receive gearing first in name order, all four
receive links took ECLK0, so the two links of each side asked for the same CLKDIV0. This is the
conflict that the design review predicted for the divider of each side.

The gearing instances are now named after the ECLK index they must take (`u_eclk0_rx0`,
`u_eclk1_tx0`, `u_eclk1_rx1`, `u_eclk0_tx1` and so on), which makes the packer meet the intended
user of ECLK0 first in every bank. `flow/clock_check.py` reads the promotions from the log and the
ECLKSYNCB, CLKDIVF and PLL sites from the netlist, and fails the pack and every routed run when they
differ from the plan.

| | first pack | after renaming |
|---|---|---|
| receive ECLK, links 0 to 3 | 0, 0, 0, 0 | 0, 1, 0, 1 |
| transmit ECLK, links 0 to 3 | 1, 1, 1, 1 | 1, 0, 1, 0 |
| pack | failed | passed, clock check passed |
| place and route | not reached | routed on 4 of 4 seeds, every clock met |

The written configuration shows each side's dividers on different edge clocks:

```
arc: W2_CLKI0 G_BANK7ECLK0
arc: W2_CLKI1 G_BANK6ECLK1
arc: E2_CLKI0 G_BANK2ECLK0
arc: E2_CLKI1 G_BANK3ECLK1
```

The forwarded clocks reach their ECLKSYNCB over the dedicated PCLKT path (`X0/Y44/JPADDIC_PIO`,
`G_JPCLKT70`, `ECLKI_ECLKSYNC0` for link 0). `tx_eclk_left` runs from `EHXPLL_LL` CLKOP over
`G_JLLCPLL0CLKOP` to ECLKSYNC1 of bank 7 and ECLKSYNC0 of bank 6, and `tx_eclk_right` from
`EHXPLL_LR` in the same way. The core PLL is on `EHXPLL_UR`.

## ODDRX2F

The 12 ODDRX2F (two lanes and the forwarded clock of four links) pack and route with ECLK from the
bank's ECLKSYNCB and SCLK from the same PLL's 125 MHz output on a global clock. The ODDRX1F
fallback was not needed.

## Results

| seed | core_clk | rx_clk[0..3] (lowest) | tx_clk_left | tx_clk_right | sram_clk | hold violations |
|---|---|---|---|---|---|---|
| 1 (committed) | 390.9 | 296.4 | 297.6 | 299.1 | 1069.5 | 0 |
| 2 | 414.6 | 291.0 | 336.6 | 338.2 | 989.1 | 0 |
| 3 | 356.6 | 285.1 | 342.2 | 396.8 | 1069.5 | 0 |
| 4 | 335.0 | 310.8 | 403.6 | 319.6 | 1069.5 | 0 |

Figures are achieved MHz against 80 MHz for `core_clk` and 125 MHz for the others. Utilization on
seed 1 is 163 LUT4, 232 FF, 3 of 4 EHXPLLL, 4 of 4 CLKDIVF, 8 of 10 ECLKSYNCB, 32 IOLOGIC, 1 SIOLOGIC
(the SRAM clock) and 113 of 365 I/O. ecppack wrote a bitstream on every seed. The placement of
seed 1 is in `pnr-io-only.png`.

## Not checked

- nextpnr gives every clock network a delay of zero. A post-route query returned 0.000 ns at both
  the ECLK and the SCLK pin of each transmit IOLOGIC, so the SCLK to ECLK alignment that ODDRX2F
  needs and the IDDRX2F capture window against the forwarded clock are checked by no run.
- The 250 MHz edge clocks drive only IOLOGIC, so they have no entry in the Fmax table.
- Clock pairs were excluded with `--ignore-rel-clk`. The stand-in's crossings appear in the report
  with their routed delays but were not bounded.
- The 25 MHz reference reaches the three PLLs through fabric routing from bank 4. Its jitter was
  not analysed.
- The stand-in says nothing about the timing of the real units.
