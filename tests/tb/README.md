# Top-level testbench

The testbench runs `tracker_top` in Verilator at its pins. Four link models play the packet engines, a
pin-level model plays the SRAM, a QSPI host plays the management controller, the design's own PLL, edge clock
and DDR cells are replaced by the behavioural models in `tests/cells/`, and a commit monitor feeds the
reference model (`model/`) with what the core did at every core clock edge. The traces and the checks are
described in `tests/cases/README.md`.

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
forwarded clock edges, because the IDDRX2F samples nothing in between. The SRAM model (`sram_model.h`) and the
QSPI host (`qspi_host.h`) are further sources of the scheduler. The SRAM model changes `sram_dq` when read data
enters and leaves our capture window and sees the pins after every evaluation. The host steps SCK, CS_N and IO
at 50 MHz in mode 0, with SCK stopped low and CS_N high between transactions. Both inout buses are built with
`--pins-inout-enables`, so the testbench sets what the design reads and sees what it drives. A run costs about 2,700 evaluations per
microsecond, and 450 us at line rate simulate in under 3 s, which a coroutine per clock could not match.

The EHXPLLL output period is the measured CLKI period times CLKI_DIV / (CLKFB_DIV x the feedback output divider)
times the output divider, and each output starts (CPHASE + FPHASE / 8) VCO periods after the measurement ends.
LOCK rises 2 us later (`set pll_lock`), far sooner than the device, to keep runs short. The trace directive
`pllunlock` holds LOCK low for a time while the outputs keep running, and `resetn` drives RESET_N. The dynamic
phase and enable inputs are not modelled and a lost CLKI is not detected. CLKDIVF supports DIV "2.0" only. IDDRX2F and
ODDRX2F fail the run if ALIGNWD is used.

## Start-up

Traffic starts 100 ns after the first core clock edge at which every receive link is up, every bank has
cleared, the four handle rings and the connection contexts have cleared (`units_ready` in `tb_top.sv`, about
77 us after the core reset ends), every engine sees our data frames and the host is idle. A trace that sets a
timer (`tick`, `handle`, `silence`, `trail`, `refresh`, `park`, `evict`) has all seven timer registers written
over the QSPI pins as soon as the banks are ready, and again after each core reset, which returns them to
their defaults. The model is given the same values. The trace's `qspi` accesses go to the same host. A read
is checked against its `expect` value, and its response byte must be 0x00, or 0xFF when the trace expects the
reset answer 0xFFFFFFFF. A read of a path health counter (0x0A00 + 8p + 0 to 3) without an `expect` value is
compared with the count of the checker's own records since the last core reset: steering outcomes of SEND,
RESEND and ACK events, candidates taken with reason timeout, and commits decided DEC_REWOUND, each by its
path. The records are those the model checks, so a trace makes such reads only while no event is on its way.

## Link models

Each link model has its own forwarded clock offset (-100, -30, +40 and +100 ppm by default), a random skew of -4
to +4 bit times on each of its five lanes and a random bit phase. It sends training frames until it has locked
onto our transmit lanes and sees data frames from us, then data or idle frames. It decodes our frames at the pins,
checks their CRC, obeys our XOFF after a random reaction of 0.6 to 1.0 us (from the end of our frame), and
retrains whenever we send training frames or it asked for them. An engine that asks for retraining drops its lock
at once, so a payload frame of ours that ends after that is lost. The checker counts such an update as flushed and
tells the model that it left, and a request is asked for again when its handle times out. When our forwarded clock
has been silent for 100 ns, as in our transmit reset, the engine's receiver drops its lock and the engine trains
toward us until it sees our data frames again.

The engines share one fabric (`fabric.h`), which holds every packet they sent and answers our payloads as the
specification assumes the engines do. A retransmit request is answered with a resend on the link it came in
on, `reqdelay` later, with the packet's path in that plane, and the resend is acknowledged on a running plane
after a delay from the connection's ACK delay range, or from the default 0.3 to 2 us for a packet lost with its
link, whose long ACK delay only placed its first ACK after the stop. A request for a packet whose ACK the
engines have already put on the wire is answered with that ACK again, on the link of the request and
`reqdelay` later, and nothing is resent. A refresh, an update that repeats the furthest edge the
engines have seen, makes the engines report every send at or beyond that edge that has no ACK again, each on
the plane of its last send or resend. The fabric also applies the trace's losses. The ACK of a `drop` or
`dropack` send never comes (a drop does not apply to a packet whose early ACK went on the wire before its send),
a `norecord` send goes out with a bad CRC, a dead path loses the ACKs of the packets sent on it and of the
earlier packets of that path not yet acknowledged, and a `linkloss` stops the link like `clockstop` and loses
the ACKs of the plane's packets that have none by the stop. A resend made for a request is never lost again,
but the original ACK of a packet taken by a link loss stays lost after the request. An event that the fabric
loses takes no frame slot. Sixteen frames in a row with a bad CRC lose our receive link, so the frames an
engine sends after them, until its link has trained again, count as disturbed like those of a `garble`. An event marked `first` that meets our XOFF in the first data frame after the relock
takes the first frame after the hold.

An engine whose receiver sees our data frames turn to training frames that it did not ask for reports its
unacknowledged sends of that plane again with the `lost` bit, as `tests/cases/README.md` describes. The fabric
picks them from the packets it holds (last report at the pins in the 2 us before) and from the engine's queue,
holds them until their own link carries our data frames again or 64 us have passed, and then puts them at the
front of the chosen engine's queue. The report line `fabric` counts them and the runs moved to another link. For
each packet taken by a `linkloss` or a `badframes` run marked `lost` whose send came again with the `lost` bit, a
line `lost report:` gives the link and time of that report and the time of the packet's first request, both from
the loss.

The fabric fails the run on a request for a packet the engines never sent, on a second request sooner than
HANDLE_TIMEOUT x TICK less one tick after the ring take of the first request's handle (unless a link loss took
the packet after the first request), on a lost packet that is never requested, on a `drop`,
`dropack` or link-loss packet requested more than once (only requests answered by a resend count, and a
link-loss packet counts only those after the stop, because a request before it did not recover the packet),
on a `drop` or `dropack` packet first requested later
than HANDLE_TIMEOUT x TICK + 2 ticks + 20 us after its last send or resend report before the request (plus EDGE_REFRESH + 1 ticks and 12.8 us when its send
frame was lost too and no recorded send of its connection follows, and plus the time in between during which our
XOFF held the engine of a link that was up, because handle ageing stops then), and on a link loss whose last
request comes later than `lostbound` after the stop or during whose recovery another packet is resent for a
request. The report gives the line `lost link: last request at X us after the stop`. A request that the request
check keeps for a packet
whose ACK committed before the check's accept edge fails the run as an acknowledged packet requested. The
accept edge is six edges before the check record (the scheduler's CHECK_LATENCY of 4, its verdict and
monitor registers, and the sampling edge). An ACK committed at or after the accept edge raced the lookup, and
the report lists such requests as acked after check.

A link is down while its forwarded clock is stopped and while its engine sends training frames. It carries no
events then, so our XOFF toward it holds back no ACK, and that time does not stretch the bound.

The interface document gives no message by which an engine learns that our core was reset. The testbench tells
the engines out of band at the start of every `resetn` and `pllunlock core`, which is the system behaviour the
specification assumes. Each engine then drops the events it still holds that are timed before the reset and
sends nothing more until its link has trained again.

## Monitor

The monitor samples the core signals that `tb_top.sv` brings out by hierarchical reference just before each
rising edge of core_clk: the receive FIFO handshakes, steering outcomes and allocations, bank and SRAM path
commits, scan reads and sweeps, the scan-to-scheduler handshake, the routes and request checks, and for the
timeout, cache and SRAM half the ticks, ring takes and done bits, candidates, silence and lost-link walks, the
rewind lane, the drain and the direct rewind port, map changes and the levels `route_live`, XOFF held,
`need_room`, `park_xoff`, steering's parked-behind flags and the sends held with `room_send`, which let the
rewind lane pass over a ring.
Records are given to the model in edge order and the model is flushed at the end of each edge. The receive
link monitors are sampled on rx_clk, and the transmit link monitors and request discards on tx_clk. The clocks
are measured over the run and checked against the clock table of the specification.

Four records are placed where the model expects them. The rewind lane takes its handle at least one edge
before it hands the operation on, so a rewind take, and every later take of its ring, is given to the model at
the edge of its rewind-lane record. The drain engine pops the miss buffer before it has read the connection's
context, so its record is taken at the decision stage with the action chosen there, and given to the model at
the edge of its pop, or at a later edge when an earlier drain record went in later, because the drain decides
in pop order. An entry can wait in the drain far longer than the record lag, behind an evict and fill. The
record of a rewind the drain takes from the direct port is taken the same way. A rewind sent to a bank also
carries the edge at which it entered the bank queue, which sets its order among the events of its slot, and a
CHECK carries the edge at which the rewind arbiter took it from the walker, which restarts its timer. A
candidate is given at the edge at which its manager wrote it to the candidate queue, because it may wait there
for credit long after the walk read its handle. A window drop of the drain also shows on the SRAM path's commit
monitor (`mon_sp_window`), after its drain record. It goes to neither the model nor the parked list, and must
match a drop the drain made, and every drop must commit by the end of the run. The scan sweeps what is pending
of a line after the line's map removal, and such a sweep is checked against the connection leaving the line.
Events in the receive pipeline of a lost link, and the bad-CRC frames ahead of them, are declared lost once
the link's drain has delivered its FIFO, its write side is held in reset and steering has decided every event
read, because the lost-link walk waits only for events that can still arrive.

An event the receive FIFO hands to the lost-report queue (`lost_take`) goes to the model as a lost take at the
edge of the FIFO read and never waits for a steering outcome. Each event leaves its FIFO once, to steering or
to that queue. A steering record carries the edge of its FIFO read, where the model judges whether a send with
the `lost` bit should have been honoured. The monitor also gives the model every `link_lost` pulse, the
receive links' `link_up`, the RTL's `lost_window`, the queue's CHECK taken by the rewind arbiter
(`lost_valid` and `lost_ready`) and each drop (`lost_drop`). A CHECK in the rewind lane is paired with the
arbiter's takes of walker and queue CHECKs in take order, leaving out those dropped after their take, and a
queue CHECK must name the report the arbiter took.

| key | default | meaning |
|---|---|---|
| `timeout_units` | 1 | 0 runs the model without the timeout, request, cache and SRAM records |
| `rx_entry` | 400 | ns from the first bit of an event frame to its receive FIFO write, for the lost-link walk check |

At the end of the drain nothing new is recorded, and the run goes on for at most 20 us until every payload
already routed has reached the pins, because the edge refreshes keep the scheduler busy.

Bank words are flipped through the `SLOT_BANK_INJECT` hook of `slot_bank.v`, which the build defines.
`tb_top.sv` drives `inject_valid`, `inject_addr` and `inject_mask` of the bank for one core cycle. An SRAM word
is flipped in the SRAM model at address {conn, PSN[10:0]}.

## Listed edge moves

Three settings make the report list single edge moves, for directed traces such as `long_sweep_24`:

| key | meaning |
|---|---|
| `list_from` | ns; every edge move whose ACK starts at or after this time is listed with its latency, and the report gives their worst and median |
| `list_count` | exactly this many edge moves must be listed |
| `list_step` | every listed update must move its connection's edge by exactly this many PSNs |

`long_sweep_24` fills 24 lines with 2,047 acknowledged slots each ahead of an unsent trailing slot (PSN 0), at
120 M events/s over the four links, then sends the 24 trailing packets and their ACKs, the ACKs within 0.5 us.
The trailing packets go last, so that no handle holds a ring's tail through the set-up, and the trace sets the
trailing-slot backstop beyond the set-up. Each sweep must end at PSN
2048 in one update within 1.5 us. The set-up is 98,304 events and the whole run takes about 5 s, so the trace
runs in CI at full size and has no shorter variant.

## Four-state start-up

```
make test-fourstate         # Icarus, log in build/fourstate/
```

`fourstate_tb.v` runs `tracker_top` in Icarus from RESET_N through the bank, ring and context clears and the
training of all four receive links, with every inbound lane sending training frames, and stops 5 us after the
last link is up and the last of the clears has ended. The PLL is `tests/cells/icarus/EHXPLLL.v`, which times its outputs with its own
delays, because the Verilator model needs the C++ scheduler. The other cell models are shared with the
Verilator testbench and start at zero, as the device's do after configuration.

The SRAM data lines are pulled low, as on the board, so a read returns a zero word. From 40 ns after RESET_N
rises every output pin and `sram_dq` must be 0 or 1, and `qspi_io` must float, because CS_N stays high. From
the end of core reset every core valid, ready and monitor strobe (the receive FIFO, steering, bank, scan,
scheduler and transmit handshakes, the mon_* strobes, link and XOFF status) is sampled at each falling edge
of core_clk (with the ring takes and done bits, candidates, rewind lane, drain, map changes, ticks, request
checks, SRAM commands and the host port's answer toggle), the receive monitor strobes at each falling edge of their rx_clk, and each transmit monitor strobe,
with its frame when it is set, at each falling edge of its tx_clk. The run fails on the first X or Z and lists
every output pin at the end. Data buses are checked only where a strobe marks them, and no traffic is sent.

## Netlist smoke test

```
make test-netlist           # synthesizes if needed, report in build/netlist/
```

The `synth_ecp5` netlist of `make synth` is written as Verilog and run in Verilator with the ECP5 cell models
installed with yosys, read in place, the project's clock and DDR models, the SRAM model, and
`tests/cells/netlist/DP16KD.v` for the block RAMs, which yosys ships only as a blackbox. The project's model is
read first, and Verilator keeps the first of two modules of one name. `tests/tb/netlist/trellis_io.v` replaces
the yosys TRELLIS_IO in the same way, because Verilator cannot resolve its test for a floating T at the
top-level pins, and `tbuf.v` models the generic `$_TBUF_` that yosys leaves for a tristate driver that is not
an I/O cell. The harness in `tests/tb/netlist/` drives the pins with the same
link models and reads `spray_64paths` by default (`NETLIST_TRACE=`). The commit monitor has no place in a
flattened netlist, so the checks are at the pins only:

- every engine sees our transmit links leave training, which each does only once its receive link is up, no
  later than 200 us after power-up,
- every outbound frame has a good sync and CRC, and every payload is a window update,
- updates never go back on a link and never pass a PSN the trace leaves unacknowledged,
- the furthest update of every acknowledged connection equals its first unacknowledged PSN in the trace,
- every trace event is sent, irq_n stays high, qspi_io is never driven, and the SRAM model sees clock edges
  and reports no error.

The target then runs `fourstate_tb.v` on the netlist in Icarus with `NETLIST` defined, for 45 us from
power-up with training frames on every lane, and fails on any unknown or floating output pin (the pin part of
the four-state check above). Icarus refuses two modules of one name, so that netlist is written with its block
RAMs renamed to `DP16KD_MODEL` and the model is compiled under that name. Note that the yosys flip-flop model
starts at its reset value, as the device does after configuration, so this run finds unknowns from RAM
contents and undriven nets but not a missing reset.

Not checked: anything inside the core, the order and latency of updates against the model, which events
reached steering, unknown values during traffic (Verilator has two states), and whether training and the bank
clear finished in the Icarus run. Traces with disturbances, flagged events or expectations are refused. Traffic
starts 90 us after power-up at the earliest, because the end of the ring clear cannot be seen at the pins.
