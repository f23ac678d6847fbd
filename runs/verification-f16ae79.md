# Verification at f16ae79

The runs below used the RTL of 08cb9d7, which f16ae79 leaves unchanged (it adds the scrub rules to
the specification). Every command is a make target of the repository, run on this machine with the
default jobs unless named.

| run | command | result |
|---|---|---|
| lint | `make lint` | clean |
| model tests | `make model-test` | 62 of 62 pass |
| CI traces | `make test-tb` | 36 of 36 pass |
| open traces | `make test-open` | 0 of 7 pass (README known issues 1 to 3) |
| unit tests | `make unit-cache unit-walker unit-health unit-host unit-links unit-trace unit-timeout unit-steer` | pass |
| cache planted bugs | `make unit-cache-planted` | 13 of 13 caught |
| health planted bugs | `make unit-health-planted` | 5 of 5 caught |
| four-state start-up | `make test-fourstate` | pass |
| line rate | `make test-linerate` | 96.20 to 99.00 M events/s per 10 us, worst ACK to update 918.2 ns |
| coverage | `make test-coverage` | 97.5 % of 4,476 line points over the 36 CI traces |
| random, generator seed 1 | `make test-random RANDOM_SEED=1` | 16 of 24 pass |
| random, generator seed 2 | `make test-random RANDOM_SEED=2` | 21 of 24 pass |
| reset traces, link seeds 1 to 4 | `generate.py --reset-seeds 1-4`, then `run_cases.py` | 32 of 32 pass |

```
event rate       97.04 M events/s taken by steering from 0.226 us to 402.976 us
per 10 us        96.20 to 99.00 M events/s taken, first and last intervals left out
ACK to update    918.2 ns over 5920 edge moves: conn 21 past PSN 244, ack conn 21 PSN 244 path 50 on link 3
total                          4476   4363   97.5%  (target 90%)
```

The lowest line coverage is in the QSPI target (84.0 %) and the transmit link (85.7 %). The reset
traces passed 9 of 32 at d9a7e43 (`random-d9a7e43.md`); the walker and the lost-link fixes since
then account for the rest.

## Failing random traces

Eight of the eleven failures are in the cache-thrash and link-loss mixes, with the errors of the
open traces (the drain's order against the model's, a backstop of a connection whose sends the
drain had not yet committed, a rewind sent to the bank that the model expected at the SRAM path).
Three are new kinds, not yet traced:

| trace | first error |
|---|---|
| seed 1, random_002 | `MODEL: edge 18083: path 19 silent for 36 ticks with no walk` |
| seed 1, random_006 | `MODEL: edge 41917 conn 558: line 4 evicted, but line 6 was used less recently` |
| seed 1, random_016 | `MODEL: edge 29617 conn 227: 129 rewinds parked, more than 128` |

Not run here: the netlist smoke test, place and route and the Murphi models.

These runs place nothing, so this record has no placement picture; the latest placement of the whole design is in `pnr-placed-aa9537a.md`.
