# CI on a fresh clone at 9c75d71

`.ci/run` ran on a fresh clone of main at 9c75d71 with an empty HOME and only `/usr/local/bin`,
`/usr/bin` and `/bin` on the path. It passed, exit 0, in 757 s (12 min 37 s), on the machine of this
round, which runs the checks half far faster than the one of 375dbe7. Other simulations and
out-of-context runs shared the machine during the run.

```
0 of 62 model tests failed
44 of 44 cases passed; reports in build/tb/runs
PASS: no unknown output or handshake after reset
M001 caught: mutant-check failed ... M007 caught: mutant-check failed
clock_check: edge clocks, dividers and PLLs as planned
Info: 	          TRELLIS_IO:     113/    365    30%
Info: 	              DP16KD:     208/    208   100%
Info: 	          TRELLIS_FF:   37540/  83640    44%
Info: 	        TRELLIS_COMB:   80543/  83640    96%
```

Synthesis (`yosys stat`) gave 57,911 LUT4, 3,376 CCU2C, 2,249 TRELLIS_DPR16X4, 37,672 TRELLIS_FF
and 208 DP16KD, with no MULT18X18D.

| | 375dbe7 | 9c75d71 |
|---|---|---|
| CI wall time | 30 min 38 s | 12 min 37 s |
| top-level traces in CI | 37 | 44 |
| model tests | 62 | 62 |
| logic cells packed | 79,103 (94 %) | 80,543 (96 %) |
| LUT4 in synthesis | 57,087 | 57,911 |

The growth in logic cells comes from the cache controller's per-bank fill queues and write-back
FIFOs (about 250 LUT4 and 24 LUT RAM blocks more alone) and the reset crossings. The open traces,
the line rate, coverage, the netlist smoke test and place and route were not part of this run; they
are in `verification-182a43f.md` and `crossings-ooc.md`.

These runs place nothing, so this record has no placement picture; the latest placement of the whole
design is in `pnr-placed-aa9537a.md`.
