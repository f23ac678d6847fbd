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
LOCK rises 2 us later (`set pll_lock`), far sooner than the device, to keep runs short. The trace directive
`pllunlock` holds LOCK low for a time while the outputs keep running, and `resetn` drives RESET_N. The dynamic
phase and enable inputs are not modelled and a lost CLKI is not detected. CLKDIVF supports DIV "2.0" only. IDDRX2F and
ODDRX2F fail the run if ALIGNWD is used.

## Link models

Each link model has its own forwarded clock offset (-100, -30, +40 and +100 ppm by default), a random skew of
-4 to +4 bit times on each of its five lanes and a random bit phase. It sends training frames until it has locked
onto our transmit lanes and sees data frames from us, then data or idle frames. It decodes our frames at the
pins, checks their CRC, obeys our XOFF after a random reaction of 0.6 to 1.0 us (from the end of our frame), and
retrains whenever we send training frames or it asked for them. When our forwarded clock has been silent for
100 ns, as in our transmit reset, the engine's receiver drops its lock and the engine trains toward us until it
sees our data frames again.

The interface document gives no message by which an engine learns that our core was reset. The testbench tells
the engines out of band at the start of every `resetn` and `pllunlock core`, which is the system behaviour the
specification assumes. Each engine then drops the events it still holds that are timed before the reset and
sends nothing more until its link has trained again.

## Monitor

The monitor samples the core signals that `tb_top.sv` brings out by hierarchical reference just before each
rising edge of core_clk: the receive FIFO handshakes, steering outcomes and allocations, bank commits, scan
reads and sweeps, the scan-to-scheduler handshake and the routes. Records are given to the model in edge order
and the model is flushed at the end of each edge. The receive link monitors are sampled on rx_clk and the
transmit link monitors on tx_clk. The clocks are measured over the run and checked against the clock table of
the specification.

## Listed edge moves

Three settings make the report list single edge moves, for directed traces such as `long_sweep_24`:

| key | meaning |
|---|---|
| `list_from` | ns; every edge move whose ACK starts at or after this time is listed with its latency, and the report gives their worst and median |
| `list_count` | exactly this many edge moves must be listed |
| `list_step` | every listed update must move its connection's edge by exactly this many PSNs |

`long_sweep_24` fills 24 lines with 2,047 acknowledged slots each ahead of an open trailing slot (PSN 0), at
120 M events/s over the four links, then sends the 24 trailing ACKs within 0.5 us. Each sweep must end at PSN
2048 in one update within 1.5 us. The set-up is 98,304 events and the whole run takes about 5 s, so the trace
runs in CI at full size and has no shorter variant.

## Four-state start-up

```
make test-fourstate         # Icarus, log in build/fourstate/
```

`fourstate_tb.v` runs `tracker_top` in Icarus from RESET_N through the bank clear and the training of all four
receive links, with every inbound lane sending training frames, and stops 5 us after the last link is up and
the last bank has cleared. The PLL is `tests/cells/icarus/EHXPLLL.v`, which times its outputs with its own
delays, because the Verilator model needs the C++ scheduler. The other cell models are shared with the
Verilator testbench and start at zero, as the device's do after configuration.

From 40 ns after RESET_N rises every output pin must be 0 or 1, and `sram_dq` and `qspi_io` must float. From
the end of core reset every core valid, ready and monitor strobe (the receive FIFO, steering, bank, scan,
scheduler and transmit handshakes, the mon_* strobes, link and XOFF status) is sampled at each falling edge
of core_clk, the receive monitor strobes at each falling edge of their rx_clk, and each transmit monitor strobe,
with its frame when it is set, at each falling edge of its tx_clk. The run fails on the first X or Z and lists
every output pin at the end. Data buses are checked only where a strobe marks them, and no traffic is sent.

## Netlist smoke test

```
make test-netlist           # synthesizes if needed, report in build/netlist/
```

The `synth_ecp5` netlist of `make synth` is written as Verilog and run in Verilator with the ECP5 cell models
installed with yosys, read in place, the project's clock and DDR models, and `tests/cells/netlist/DP16KD.v`
for the block RAMs, which yosys ships only as a blackbox. The project's model is read first, and Verilator
keeps the first of two modules of one name. The harness in `tests/tb/netlist/` drives the pins with the same
link models and reads `spray_64paths` by default (`NETLIST_TRACE=`). The commit monitor has no place in a
flattened netlist, so the checks are at the pins only:

- every engine sees our transmit links leave training, which each does only once its receive link is up, no
  later than 200 us after power-up,
- every outbound frame has a good sync and CRC, and every payload is a window update,
- updates never go back on a link and never pass a PSN the trace leaves unacknowledged,
- the furthest update of every acknowledged connection equals its first unacknowledged PSN in the trace,
- every trace event is sent, and irq_n and sram_ce_n stay high.

The target then runs `fourstate_tb.v` on the netlist in Icarus with `NETLIST` defined, for 45 us from
power-up with training frames on every lane, and fails on any unknown or floating output pin (the pin part of
the four-state check above). Icarus refuses two modules of one name, so that netlist is written with its block
RAMs renamed to `DP16KD_MODEL` and the model is compiled under that name. Note that the yosys flip-flop model
starts at its reset value, as the device does after configuration, so this run finds unknowns from RAM
contents and undriven nets but not a missing reset.

Not checked: anything inside the core, the order and latency of updates against the model, which events
reached steering, unknown values during traffic (Verilator has two states), and whether training and the bank
clear finished in the Icarus run. Traces with disturbances, flagged events or expectations are refused. Traffic
starts 40 us after power-up at the earliest, because the end of the bank clear cannot be seen at the pins.
