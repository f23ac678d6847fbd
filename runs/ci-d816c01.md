# CI on a fresh clone at d816c01

`.ci/run` ran on a fresh clone of main at d816c01 with an empty HOME and only `/usr/local/bin`,
`/usr/bin` and `/bin` on the path. It passed, exit 0, in 37 min 39 s. For its first 22 minutes six
unit planted-bug runners (up to 15 simulators) shared the machine with it, so the time is not a
figure for the CI target. The run at a246b86 took 27 min 43 s (`verification-a246b86.md`). The run
at 192f23f passed the same stages in 28 min 38 s on an idle machine; only its result and time were
kept, so it has no excerpts of its own. The RTL of d816c01 is that of fc5a177.

```
0 of 61 model tests failed
  12000 lost-link requests over links 0, 1, 3 (4000, 4000, 4000), last at 463.5 us
19 of 19 cases passed; reports in build/tb/runs
PASS: no unknown output or handshake after reset
M001 caught: mutant-check failed ... M007 caught: mutant-check failed
clock_check: edge clocks, dividers and PLLs as planned
Info: 	          TRELLIS_IO:     113/    365    30%
Info: 	              DP16KD:     203/    208    97%
Info: 	          TRELLIS_FF:   32782/  83640    39%
Info: 	        TRELLIS_COMB:   62378/  83640    74%
```

Synthesis (`yosys stat`) gave 47,156 LUT4 and 2,270 CCU2C and no MULT18X18D. The run places and
routes nothing, so it has no placement picture; the latest placement of this design is in
`pnr-trial-integrated.md`. The 22 traces of `make test-open`, the line-rate run and coverage were
not part of it.
