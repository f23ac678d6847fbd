# cebalrai-rtx: spray retransmission tracker

FPGA image of the spray retransmission tracker of an AI-fabric NIC, for the Lattice ECP5 LFE5U-85F,
speed grade 8 (grade 7 later), package CABGA554, built with the open flow (Yosys synth_ecp5,
nextpnr-ecp5, ecppack) and verified with Verilator, Icarus and rumur.

The tracker keeps a 2,048-slot table for every packet of 1,024 connections sprayed over 64 paths on
four planes. The four packet engines report each send and each per-packet ACK as a 64-bit event over
their own inbound links, 96 M events/s in all. The tracker advances each connection's trailing edge,
sends cumulative window updates back, and will rewind what silent paths and lost links hold. The 24
busiest connections are cached on chip in four slot-table banks interleaved by PSN.

The design is described in `doc/specification.rst`, everything seen at the pins and registers in
`doc/interface.rst` (pin table in `doc/pins.rst`), and the review findings with the test that covers
each in `doc/design_review.rst`.

## Build and test

The CI command, run by `.ci/run` on a clean checkout:

```
make ci
```

It lints the RTL, runs the reference model's unit tests, the unit testbenches, the short top-level
traces against the model, the four-state start-up in Icarus and the planted-bug check, and then
synthesizes the whole design and packs it for the LFE5U-85F CABGA554. It takes about 12 minutes on
this machine. Other targets:

| target | what it does |
|---|---|
| `make test` | unit testbenches and the top-level CI traces |
| `make test-linerate` | 400 us at line rate on all four links |
| `make test-random` | 24 generated random traces against the model |
| `make test-coverage` | RTL line coverage of the CI traces |
| `make test-fourstate` | start-up in Icarus, failing on any unknown output or core handshake |
| `make test-netlist` | a CI trace on the synthesized netlist, pin-level checks only |
| `make mutants` | the planted-bug check alone (`tests/mutations/table.tsv`) |
| `make model` | both Murphi models, each within five minutes (outside CI) |
| `make model-bugs` | each Murphi model with a planted protocol bug, which must fail |
| `make synth`, `make pack` | synthesis and packing of `tracker_top` |
| `make pnr` | full place and route on the committed seed, with the crossing check and bitstream |
| `make -k -j4 pnr-seeds` | the committed seed and three others side by side |
| `make ooc UNIT=<module>` | one unit out of context at 107 MHz |
| `make release` | every result from committed files: all of the above |

`build/` holds every output and is never committed.

## Status

Figures come from the run records in `runs/`, each naming the commit it ran on. "Met" means met in
the run named; "open" means not met or not yet built.

| target (specification) | figure | status | run |
|---|---|---|---|
| 96 M events/s sustained, all four links (line rate 97.7 M/s) | 96.2 to 99.1 M events/s per 10 us, no XOFF, 400 us | met in simulation | `runs/linerate-2026-12-20.md` |
| ACK at the pins to window update at the pins, cached connection | worst 0.92 us against 1.5 us at line rate; worst 787 ns for 24 long sweeps at the pins | met in simulation | `runs/linerate-2026-12-20.md`, `runs/verification-8b138ef.md` |
| core_clk 80 MHz, grade 8 | 116.25 MHz on the committed seed, 110.53 to 116.36 on seeds 2 to 4 | met on all four seeds | `runs/pnr-full-e4f8b33.md` |
| rx_clk and tx_clk 125 MHz, grade 8 | at least 154.7 MHz on every seed | met on all four seeds | `runs/pnr-full-e4f8b33.md` |
| hold | no violation on any seed | met | `runs/pnr-full-e4f8b33.md` |
| every unit alone a third above its clock (107 MHz core, 167 MHz link clocks) | 124.2 to 154.8 MHz core units; links 197.0 to 249.8 MHz | met | `runs/ooc-*.md`, rerun at e4f8b33 with placement pictures |
| every port on its pin with its I/O standard | 113 I/O from the package database, checked on every pack | met | `doc/pins.rst`; `make pins-check` in CI at 8b138ef (`runs/verification-8b138ef.md`) |
| every clock crossing listed, synchronized and bounded on the routed design | 204 crossings within 7 ns on every seed | met | `runs/pnr-full-e4f8b33.md` |
| bitstream packs | ecppack on every seed | met | `runs/pnr-full-e4f8b33.md` |
| RTL line coverage of the testbench, 90 % | 95.2 % of line coverage points | met | `runs/verification-8b138ef.md` |
| streams match the bit-exact model per connection and link; no window passes an unacknowledged slot; no acknowledged packet requested | 16 traces pass with the model comparison | met for the main path | `runs/verification-8b138ef.md` |
| protocol model-checked before the bank and cache RTL | two Murphi models, depth-bounded, no error; planted bugs caught | met within the depth bound | `runs/murphi-models.md` |
| CI plants bugs and catches each | 5 drawn rows, 5 caught | met | `tests/mutations/table.tsv`; CI at 8b138ef (`runs/verification-8b138ef.md`) |
| no multipliers | no MULT18X18D in synthesis | met | `make synth` in CI at 8b138ef (`runs/verification-8b138ef.md`) |
| LUTs (customer estimate 50,000) and block RAMs (estimate 148, 208 on the device) | 23,343 LUT4 and 112 DP16KD for the main path; 190 DP16KD planned for the whole design | main path only | `runs/pnr-full-e4f8b33.md` |
| lost link declared down and its paths rewound within 1 ms | detection in 0.82 to 0.86 us after a clock stop; rewind not built | open | `make unit-links` in CI at 8b138ef (`runs/verification-8b138ef.md`) |
| relock without disturbing the other links | receive-link reset, RESET_N, core PLL and left transmit PLL unlock in mid-traffic; the first event after each committed, the other links within 1.5 us | met on seed 1; `tx_pll_unlock` misses its own coverage check on seed 4 | `runs/verification-8b138ef.md` |
| beyond 24 connections: backpressure, never drop | parked with XOFF, nothing dropped; no eviction yet | open | `conn_25_parked` at 8b138ef (`runs/verification-8b138ef.md`) |
| per-path timeouts, retransmit requests, lost-link rewind | not built | open | |
| connection cache and SRAM controller | not built | open | |
| host register port, counters, IRQ | not built | open | |
| per-path health counters, SRAM scrub, event trace | not built | open | |
| four-state run with no unknown control output after reset | no unknown output or core handshake at 32.9 us | met | `runs/verification-8b138ef.md` |
| smoke test on the synthesized netlist | spray_64paths at the pins: links train, final edge right for 10 of 10 connections, no CRC error; Icarus start-up of the netlist with no unknown output | met | `runs/verification-8b138ef.md` |
| grade 7 with every rate and bound unchanged | committed seed meets every clock at b936376 (core_clk 96.44 MHz); other seeds, the final RTL and the retargeting not done | open | `runs/pnr-grade7-b936376.md` |

## Known issues

Each item is open, with its reason. Nothing here is waived.

1. Not built: the path timeout managers (handle rings, timeouts, whole-path silence, trailing-slot
   backstop, request repeat, edge refresh, lost-link rewind), the connection cache and SRAM controller
   (eviction, fill, replay; the SRAM pins are held idle), the host register port (QSPI held idle,
   counters, IRQ), per-path health counters with path disable, the SRAM scrub and the event trace.
   Their rules are in the specification and the reference model, with unit tests in `model/tests`.
2. A lost send record leaves a hole that nothing recovers until the trailing-slot backstop exists.
   `crc_errors` and `rx_reset_mid_traffic` list the connection that stops (40 and 81) and pass on
   that account.
3. Connections beyond 24 are parked and never applied, because nothing evicts a line. Once the miss
   buffer reaches its high-water mark every link is held in XOFF for good.
4. An update routed to a link that goes down waits in that link's queue until it relocks instead of
   moving to a live link.
5. The Murphi models are explored to a fixed depth (24 and 40 steps) within five minutes, not
   completely, and check no progress property. What each leaves out is in `runs/murphi-models.md`.
6. Until the timeout managers exist, steering allocates handles from a wrapping counter per ring with
   no check for a full ring, the released handles go nowhere, and a send takes its handle when
   steering dispatches it. The message model showed that a send must take its handle when steering
   accepts it, even if it is parked, or full rings can deadlock against parked events.
7. Two points are open in the request rules: an early rewind that takes its new handle from the ring it
   has just freed can block the waiting send again, and an ACK that commits between the request check
   and the pins cannot stop the request.
8. Our outbound retrain bit is 0 in every data frame, because training is sent as training frames.
   Recovery of a plane relies on the engine retraining toward us while it receives our training frames.
9. The receive deskew resolves a lane spread below 8 bit times. A stopped receive clock that restarts
   within the few cycles between the drain and the write-side reset can lose one event.
10. A reset of tx_clk or core_clk alone flushes both transmit queues of the links it touches, and the
    updates in them are lost until the edge refresh exists. `tx_pll_unlock` lists them. On seed 4 of
    1 to 7 that trace fails its own coverage check, because no update was waiting for link 0 when its
    queue reset ended, so the write in the first cycle after it was not exercised. CI runs seed 1.
11. nextpnr does not analyse the clock-network skew between each ODDRX2F's SCLK and ECLK, nor the I/O
    timing at the pins; the link budgets in the specification are derived with assumed figures. The
    crossing check bounds the route into every synchronizer but not the RAM data paths separately,
    such as the LUT-RAM read of the transmit queues in tx_clk.
12. The line-rate run and every trace run in Verilator against behavioural cell models whose DDR
    sampling is ideal.
13. Grade 7 has one placed-and-routed seed, which meets every clock; the other seeds and the
    retargeting proper (rates, the latency bound, unit growth within a tenth) are not done.
