# CI on a fresh clone at 375dbe7

`.ci/run` ran on a fresh clone of main at 375dbe7 with an empty HOME and only `/usr/local/bin`,
`/usr/bin` and `/bin` on the path. It passed, exit 0, in 1,838 s (30 min 38 s). This was the first
run with synthesis and packing beside the checks: the implementation half ended after about 17
minutes, and the checks half (lint, 62 model tests, 12 unit-test fragments, 37 top-level traces,
the four-state start-up and 7 planted bugs) set the time. An Icarus start-up of the synthesized
netlist from another build ran on the machine during the first half.

```
0 of 62 model tests failed
  12000 lost-link requests over links 0, 1, 3 (4000, 4000, 4000), last at 463.5 us
37 of 37 cases passed; reports in build/tb/runs
PASS: no unknown output or handshake after reset
M001 caught: mutant-check failed ... M007 caught: mutant-check failed
clock_check: edge clocks, dividers and PLLs as planned
Info: 	          TRELLIS_IO:     113/    365    30%
Info: 	              DP16KD:     208/    208   100%
Info: 	          TRELLIS_FF:   37123/  83640    44%
Info: 	        TRELLIS_COMB:   79103/  83640    94%
```

Synthesis (`yosys stat`) gave 57,087 LUT4, 3,212 CCU2C, 2,225 TRELLIS_DPR16X4, 37,255 TRELLIS_FF
and 208 DP16KD, with no MULT18X18D.

| | a246b86 | 192f23f | 375dbe7 |
|---|---|---|---|
| CI wall time | 27 min 43 s | 28 min 38 s | 30 min 38 s |
| top-level traces in CI | 19 | 19 | 37 |
| unit-test fragments | 10 | 10 | 12 |
| logic cells packed | 62,092 | 62,157 | 79,103 |

The netlist smoke test (`make test-netlist`) is outside CI. It ran on the synthesized netlist of the
RTL of 08cb9d7 at c92a552: `spray_64paths` passed at the pins in Verilator, and the start-up in
Icarus showed no unknown output or handshake. The 7 open traces, the line rate, coverage and place
and route were not part of this run.

These runs place nothing, so this record has no placement picture; the latest placement of the whole design is in `pnr-placed-aa9537a.md`.
