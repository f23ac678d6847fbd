# Verification at 8b138ef

This record collects the checks run on commit 8b138ef (RTL of e4f8b33). The CI command ran on a fresh
clone with an empty HOME (`.ci/run`, which calls `make ci`) and passed in 10 min 24 s; it had also
passed on 590f4d4 (13 min 18 s) and 9ab34ed (12 min 23 s). Line coverage ran on 8b138ef in the working
tree. The netlist smoke test ran on 590f4d4, whose RTL differs from e4f8b33 only by the XOFF term of
the routing status in `tracker_core`.

| check | command | result |
|---|---|---|
| lint | `make lint` (verilator -Wall, waivers in `tests/lint_waivers.vlt`) | clean |
| reference model unit tests | `make model-test` | 41 of 41 pass |
| receive and transmit link unit tests | `make unit-links` | rx and tx pass on seeds 1 to 3; loss declared 821 to 862 ns after a clock stop |
| steering and scheduler unit tests | `make unit-steer` | 7 steering cases and the scheduler pass |
| bank and scan unit tests | `make unit-bank-scan` | both pass; the long sweep's last update leaves 41 cycles (512 ns) after the first trailing ACK |
| top-level traces against the model | `make test-tb` | 16 of 16 pass (seed 1) |
| random regression, 24 generated traces (generator seed 1) | `make test-random` | 24 of 24 pass |
| four-state start-up in Icarus | `make test-fourstate` | no unknown output or core handshake at 32.9 us |
| planted bugs | `make mutants` | 5 of 5 rows caught (4 by failing traces, 1 by the pin-plan check) |
| synthesis and packing | `make synth pack` | 23,343 TRELLIS_COMB, 16,529 FF, 112 DP16KD, no MULT18X18D; edge-clock check passes |
| RTL line coverage of the CI traces | `make test-coverage` | 95.2 % of line coverage points (1,000 of 1,050), target 90 % |
| netlist smoke test (590f4d4) | `make test-netlist` | spray_64paths on the synthesized netlist: links train, 178 updates at the pins, final edge right for 10 of 10 connections, no CRC error; Icarus start-up of the netlist with no unknown output at 45 us |

Steering's unit test measures the sustained rate: one connection on random lanes with banks at one
operation per two cycles moves 1.902 events per cycle (152 M/s at 80 MHz) and 24 connections 1.838
(147 M/s), against the 1.22 per cycle that line rate needs.

```
PASS rate_striped: 120000 taken (120000 dispatched, 0 behind, 0 errors, 0 parked), 1 lines, 0 errors
RATE one connection, random lanes, banks at one op per two cycles: 40087 events in 21077 cycles, 1.902 events per cycle
long sweep: last update taken 41 cycles (512 ns) after the first trailing ACK was offered
16 of 16 cases passed; reports in build/tb/runs
M005 caught: mutant-check failed
```

The long-sweep trace at the pins gives every one of its 24 updates within 787.2 ns of its ACK (median
721.8 ns), each moving the edge by a whole window.

## Not covered

The lowest coverage is in `tx_link.v` (76.3 %), whose request path has no source until the timeout
managers exist. The netlist smoke test checks the pins only: it cannot compare with the model, because
the commit monitor has no signals in a netlist. `tx_pll_unlock` passes on seed 1, which CI runs, and
fails its own coverage check on seed 4 of seeds 1 to 7 (see the known issues in the README). Only the
receive-link, RESET_N, core PLL and left transmit PLL resets are exercised; the right transmit PLL
and sram_clk are not.
