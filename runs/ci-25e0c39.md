# CI on a fresh clone at 25e0c39

`.ci/run` ran on a fresh clone of main at 25e0c39 with an empty HOME and only `/usr/local/bin`,
`/usr/bin` and `/bin` on the path. It passed, exit 0, in 699 s (11 min 39 s). The RTL is that of
81d2d1d, which adds the restructured steering to the RTL of `ci-9c75d71.md`. A placement of the
whole design started on the machine in the last minutes of the run.

```
0 of 66 model tests failed
49 of 49 cases passed; reports in build/tb/runs
PASS: no unknown output or handshake after reset
M001 caught: mutant-check failed ... M007 caught: mutant-check failed
Info: 	          TRELLIS_IO:     113/    365    30%
Info: 	              DP16KD:     208/    208   100%
Info: 	          TRELLIS_FF:   37260/  83640    44%
Info: 	        TRELLIS_COMB:   80460/  83640    96%
```

Synthesis (`yosys stat`) gave 57,794 LUT4, 3,387 CCU2C, 2,249 TRELLIS_DPR16X4, 37,392 TRELLIS_FF
and 208 DP16KD, with no MULT18X18D.

| | 9c75d71 | 25e0c39 |
|---|---|---|
| CI wall time | 12 min 37 s | 11 min 39 s |
| top-level traces in CI | 44 | 49 |
| model tests | 62 | 66 |
| logic cells packed | 80,543 (96 %) | 80,460 (96 %) |
| FF packed | 37,540 | 37,260 |

Steering's restructured issue queue keeps its payload in LUT RAM, which saved 376 flip-flops. The
open traces, the line rate, coverage, the netlist smoke test and place and route were not part of
this run.

These runs place nothing, so this record has no placement picture; the latest placement of the whole
design is in `pnr-placed-aa9537a.md`.
