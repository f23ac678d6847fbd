# CI on a fresh clone at c7c71cd

`.ci/run` ran on a fresh clone of main at c7c71cd with an empty HOME and only `/usr/local/bin`,
`/usr/bin` and `/bin` on the path. It passed, exit 0, in 1,071 s (17 min 51 s). The RTL is that of
63d7867. A placement of the whole design, the netlist build and a Verilator build in another
checkout ran on the machine at the same time, which explains most of the longer wall time.

```
0 of 74 model tests failed
54 of 54 cases passed; reports in build/tb/runs
PASS: no unknown output or handshake after reset
M001 caught: mutant-check failed ... M007 caught: mutant-check failed
Info: 	          TRELLIS_IO:     113/    365    30%
Info: 	              DP16KD:     208/    208   100%
Info: 	          TRELLIS_FF:   37493/  83640    44%
Info: 	        TRELLIS_COMB:   81221/  83640    97%
```

Synthesis (`yosys stat`) gave 58,183 LUT4, 3,478 CCU2C, 2,268 TRELLIS_DPR16X4, 37,625 TRELLIS_FF
and 208 DP16KD, with no MULT18X18D.

| | 25e0c39 | c7c71cd |
|---|---|---|
| CI wall time | 11 min 39 s | 17 min 51 s, beside other runs |
| top-level traces in CI | 49 | 54 |
| model tests | 66 | 74 |
| unit-test fragments | 12 | 13 |
| logic cells packed | 80,460 (96 %) | 81,221 (97 %) |
| FF packed | 37,260 | 37,493 |

The open traces, the line rate, coverage, the netlist smoke test and place and route were not part
of this run; they are in `verification-63d7867.md` and `pnr-placed-63d7867.md`, which also has the
latest placement picture.
