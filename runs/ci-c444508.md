# CI on a fresh clone at c444508

`.ci/run` ran on a fresh clone of main at c444508 with an empty HOME and only `/usr/local/bin`,
`/usr/bin` and `/bin` on the path. It passed, exit 0, in 969 s (16 min 9 s). The RTL is that of
1c9fcdc, as in `ci-678ae2b.md`; since that run only the reference model's lost-report drop count
and its test contract were reworded to call existing code (807d7d6), with the run records and the
README.

```
0 of 74 model tests failed
54 of 54 cases passed; reports in build/tb/runs
```

Synthesis and pack gave the figures of `ci-678ae2b.md`, which has the rest of the excerpts. No
placement was made, so the latest picture is in `pnr-placed-63d7867.md`.
