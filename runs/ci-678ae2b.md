# CI on a fresh clone at 678ae2b

`.ci/run` ran on a fresh clone of main at 678ae2b with an empty HOME and only `/usr/local/bin`,
`/usr/bin` and `/bin` on the path. It passed, exit 0, in 872 s (14 min 32 s), while the unit
planted-bug runs of the cache and the walker used two more cores. The RTL is that of 1c9fcdc.

```
0 of 74 model tests failed
54 of 54 cases passed; reports in build/tb/runs
PASS: no unknown output or handshake after reset
M001 caught: mutant-check failed ... M007 caught: mutant-check failed
Info: 	          TRELLIS_IO:     113/    365    30%
Info: 	              DP16KD:     208/    208   100%
Info: 	          TRELLIS_FF:   37501/  83640    44%
Info: 	        TRELLIS_COMB:   81310/  83640    97%
```

Synthesis (`yosys stat`) gave 58,232 LUT4, 3,490 CCU2C, 2,268 TRELLIS_DPR16X4, 37,633 TRELLIS_FF
and 208 DP16KD, with no MULT18X18D.

| | c7c71cd | 678ae2b |
|---|---|---|
| CI wall time | 17 min 51 s, beside a placement | 14 min 32 s |
| RTL | 63d7867 | 1c9fcdc, with the two walker mends and the fill-credit change |
| logic cells packed | 81,221 (97 %) | 81,310 (97 %) |
| FF packed | 37,493 | 37,501 |

The open traces, the line rate, coverage, the netlist smoke test and place and route were not part
of this run; they are in `verification-1c9fcdc.md`, `verification-63d7867.md` and
`pnr-placed-63d7867.md`, which has the latest placement picture.
