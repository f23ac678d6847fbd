# Top-level testbench

The testbench runs `tracker_top` in Verilator at its pins. Four link models play the packet engines, the
design's own PLL, edge clock and DDR cells are replaced by the behavioural models in `tests/cells/`, and a
commit monitor feeds the reference model (`model/`) with what the core did at every core clock edge. The traces
and the checks are described in `tests/cases/README.md`.

```
make tb-sim                 # build/tb/obj/tb_sim
make test-tb                # the CI traces, reports in build/tb/runs/
make test-linerate          # the line-rate trace, reports in build/tb/linerate/
make test-coverage          # RTL line coverage over the CI traces, against the 90 % target
make tb-sim-vcd             # a second build that can write waveforms
build/tb/obj/tb_sim --trace tests/cases/resend.trace --seed 3 --verbose
build/tb/vcd/tb_sim --trace tests/cases/resend.trace --vcd resend.vcd --vcd-from 1.0 --vcd-to 2.5
```

## Clocking

Every clock is driven from C++ by one scheduler rather than by `--timing` delays. The reference clock and the
forwarded clocks of the links are C++ sources. Each EHXPLLL model registers itself through DPI, measures CLKI,
and hands its dividers and phases to the scheduler, which then drives its outputs through an exported task at
exact femtosecond times. Outputs of one PLL that are phase aligned therefore change in the same evaluation, and
the scheduler evaluates the design once per distinct edge time. The data lanes of a link are set only at the
forwarded clock edges, because the IDDRX2F samples nothing in between. A run costs about 2,700 evaluations per
microsecond, and 450 us at line rate simulate in under 3 s, which a coroutine per clock could not match.

The EHXPLLL output period is the measured CLKI period times CLKI_DIV / (CLKFB_DIV x the feedback output divider)
times the output divider, and each output starts (CPHASE + FPHASE / 8) VCO periods after the measurement ends.
LOCK rises 2 us later (`set pll_lock`), far sooner than the device, to keep runs short. The dynamic phase and
enable inputs are not modelled and a lost CLKI is not detected. CLKDIVF supports DIV "2.0" only. IDDRX2F and
ODDRX2F fail the run if ALIGNWD is used.

## Link models

Each link model has its own forwarded clock offset (-100, -30, +40 and +100 ppm by default), a random skew of
-4 to +4 bit times on each of its five lanes and a random bit phase. It sends training frames until it has locked
onto our transmit lanes and sees data frames from us, then data or idle frames. It decodes our frames at the
pins, checks their CRC, obeys our XOFF after a random reaction of 0.6 to 1.0 us (from the end of our frame), and
retrains whenever we send training frames or it asked for them.

## Monitor

The monitor samples the core signals that `tb_top.sv` brings out by hierarchical reference just before each
rising edge of core_clk: the receive FIFO handshakes, steering outcomes and allocations, bank commits, scan
reads and sweeps, the scan-to-scheduler handshake and the routes. Records are given to the model in edge order
and the model is flushed at the end of each edge. The receive link monitors are sampled on rx_clk and the
transmit link monitors on tx_clk. The clocks are measured over the run and checked against the clock table of
the specification.
