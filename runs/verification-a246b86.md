# Verification of the integrated design at a246b86

These runs used the RTL of a246b86, the first commit with the timeout, request, cache, SRAM and
host units in the top level. They were made from the working tree of that commit (`make ...
BUILD=<folder>`), CI on a fresh clone.

| run | command | result |
|---|---|---|
| CI on a fresh clone, empty HOME | `.ci/run` | pass in 27 min 43 s: lint, 61 model tests, 10 unit testbenches, 19 top-level traces, four-state start-up, 7 of 7 planted bugs caught, synthesis and pack (62,092 logic cells, 32,950 FF, 203 DP16KD) |
| line rate, 400 us on all four links | `make test-linerate` | pass: 96.20 to 99.00 M events/s per 10 us (97.04 M/s over the run), worst ACK to update 918.2 ns over 5,920 edge moves |
| RTL line coverage over the 19 CI traces | `make test-coverage` | 94.9 % of 3,816 line points, against 90 % |
| four-state start-up in Icarus | `make test-fourstate` (inside CI) | pass |
| the 22 failing traces | `make test-open` | fail, each listed in the README's known issues |

```
event rate       97.04 M events/s taken by steering from 0.226 us to 402.976 us
per 10 us        96.20 to 99.00 M events/s taken, first and last intervals left out
ACK to update    918.2 ns over 5920 edge moves: conn 21 past PSN 244, ack conn 21 PSN 244 path 50 on link 3 at 329548.8 ns, update on link 3
total                          3816   3621   94.9%  (target 90%)
```

The line-rate trace carries no drops, so the timeout units only take handles in it (19,542 takes,
no candidate). The coverage of the least covered units is 75.3 % for `slot_decide.v` (its
uncorrectable branches are exercised in the bank only by the unit tests), 83.6 % for `host_regs.v`
and 84.0 % for `qspi_target.v` (only `host_registers` drives the host port, and it fails), and
83.8 % for `tx_link.v`. The event trace and the path health counters are not instantiated and have
no coverage points.

Not run on this RTL: the netlist smoke test, the random regression and any routed design (see
`runs/pnr-trial-integrated.md`).
