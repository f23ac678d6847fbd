# Line rate at the pins, one connection and then 24

We ran the main path at line rate on all four links for 400 us: one connection carrying the whole aggregate
for 200 us, then 24 connections sharing it for another 200 us. The design took every event at the offered
97.7 M events/s, never sent XOFF, and put every window update on the pins within 0.91 us of the ACK that let
the edge pass. The run is still listed as failing, because the reference model reports between 28 and 30
errors of one kind, explained below. No other check failed.

## Setup

The trace is `tests/cases/linerate.trace`, written by `tests/cases/generate.py`. It has two `gen spray`
blocks at 97.7 M events/s, 48.9 M packets/s, each packet a send on the plane of a random path and an ACK on
a plane of its own 0.3 to 3 us later, so sends and ACKs reach the links out of order across the planes. Each
link carries 24.4 M events/s, a 78 % frame load. Connection 1 runs through about 4.8 windows in the first
block, so every slot epoch is used. The link models run at -100, -30, +40 and +100 ppm. The seed changes the
lane skews, bit phases and XOFF reactions of the link models. The traffic is the same in all three runs.

```
make test-linerate
build/tb/obj/tb_sim --trace tests/cases/linerate.trace --seed 2 --errors 1000
build/tb/obj/tb_sim --trace tests/cases/linerate.trace --seed 3 --errors 1000
```

From the report of seed 1:

```
clocks           core_clk 80.0000 MHz, tx_clk_left 125.0000 MHz, tx_clk_right 125.0000 MHz, rx_clk 124.9875 124.9963 125.0050 125.0125 MHz
events           sent 39084 (bad CRC 0), taken 39084, lost 0
commits          39084: DEC_NEW 19542 DEC_RESENT 0 DEC_LATE_SEND 0 DEC_STALE_SEND 0 DEC_ACKED 19542 DEC_EARLY_ACK 0 DEC_DUP_ACK 0
per 10 us        96.20 to 99.00 M events/s taken, first and last intervals left out
link 0           frames 13252, bad 0, XOFF 0.0 ns (0.00 %), held frames 0, relinks 0, our training frames 0, peer XOFF reaction 0.0 ns
ACK to update    908.1 ns over 5939 edge moves: conn 1 past PSN 1142, ack conn 1 PSN 1142 path 33 on link 2 at 26217.9 ns, update on link 0
worst per 100 us 908.1 893.5 866.4 897.1 776.4 ns, by the time of the ACK
run              451.967 us simulated in 2.5 s, seed 1
```

## Results

| seed | events taken per 10 us (M/s) | XOFF, any link | worst ACK to update, one connection | worst ACK to update, 24 connections | model errors |
|---|---|---|---|---|---|
| 1 | 96.2 to 99.0 | 0 ns | 908.1 ns (conn 1, PSN 1142, ACK on link 2, update on link 0) | 897.1 ns | 29 |
| 2 | 96.2 to 99.0 | 0 ns | 910.1 ns (conn 1, PSN 1142, ACK on link 2, update on link 0) | 883.3 ns | 30 |
| 3 | 96.3 to 99.1 | 0 ns | 906.4 ns (conn 1, PSN 1142, ACK on link 2, update on link 0) | 875.4 ns | 28 |

The rate per 10 us follows the offered traffic, whose ACK delays are random, and no frame waited for XOFF, so
the figure is the offered rate and not a limit of the design. Two shorter runs of one connection for 60 us at
110 and 120 M events/s (a trace of one line, `gen spray conns=1 rate=120 end=60000 ackdelay=300-3000 seed=31`)
needed no XOFF either and failed only on the same model errors, so the limit lies above 120 M events/s. The
latency is measured from the first bit of the inbound frame that carries the ACK to the last bit of the
outbound frame with the first update that passes it. The bound is 1.5 us, so the worst case leaves 0.59 us.

## What failed

Every model error reads like `link 1 used edge 971, not published for line 0 after edge 978`. The model
requires that the edge copies used by steering never go back in time across all four links together. Each
steering lane reads the line's edge copy when its event passes the window check and reports it when the event
leaves the lane's issue queue, so an event of one link can leave after an event of another link that read a
newer copy. The specification leaves the age of the edge copy free, and each link on its own never goes back.
The model should keep its check per link. Until it does, this run and `one_conn_aggregate` in CI fail.

## What was checked

- Every event sent reached steering once and in order per link, and every dispatched event committed exactly
  once, in order for its link and slot, with the ack and release outputs its decision calls for.
- Each connection took the lowest free line, and each steering lane used an edge the scan had broadcast, never
  older than the one it used before.
- Every steering outcome, commit, scan read, sweep and route was compared with the reference model, and every
  update at the pins with the model's stream for its connection and link.
- No sweep and no update passed an unacknowledged PSN, every routed update reached the pins of its link, and
  every connection's last update equals its first unacknowledged PSN.
- The clock frequencies match the clock table of the specification.

Not checked here: retransmit requests and the lost-link rewind, whose units are not built, duplicate, early
and retransmitted sends at line rate (the CI traces cover them at lower rates), and grade 7.
