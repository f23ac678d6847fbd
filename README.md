# cebalrai-rtx: spray retransmission tracker

FPGA image of the spray retransmission tracker of an AI-fabric NIC, for the Lattice ECP5 LFE5U-85F,
speed grade 8 (grade 7 later), package CABGA554, built with the open flow (Yosys synth_ecp5,
nextpnr-ecp5, ecppack) and verified with Verilator, Icarus and rumur.

The tracker keeps a 2,048-slot table for every packet of 1,024 connections sprayed over 64 paths on
four planes. The four packet engines report each send and each per-packet ACK as a 64-bit event over
their own inbound links, 96 M events/s in all. The tracker advances each connection's trailing edge,
sends cumulative window updates back, times out handles per plane, rewinds what silent paths and lost
links hold and asks for retransmission. The 24 busiest connections are cached on chip in four
slot-table banks interleaved by PSN; the other connections live in a 2M x 36 SRAM, reached by a
cache controller that drains parked events in order and evicts and fills lines. A QSPI host port
gives registers, counters and an interrupt.

The design is described in `doc/specification.rst`, everything seen at the pins and registers in
`doc/interface.rst` (pin table in `doc/pins.rst`), and the review findings with the test that covers
each in `doc/design_review.rst`.

## Build and test

The CI command, run by `.ci/run` on a clean checkout:

```
make ci
```

It lints the RTL, runs the reference model's unit tests, the unit testbenches, the top-level CI
traces against the model, the four-state start-up in Icarus and the planted-bug check, and then
synthesizes the whole design and packs it for the LFE5U-85F CABGA554. It took 27 min 43 s on a
fresh clone with an empty HOME at a246b86 (known issue 14), mostly in synthesis. Other targets:

| target | what it does |
|---|---|
| `make test` | unit testbenches and the top-level CI traces |
| `make test-open` | the top-level traces that fail on this RTL (known issues 1 to 4) |
| `make test-linerate` | 400 us at line rate on all four links |
| `make test-random` | 24 generated random traces against the model |
| `make test-coverage` | RTL line coverage of the CI traces |
| `make test-fourstate` | start-up in Icarus, failing on any unknown output or core handshake |
| `make test-netlist` | a CI trace on the synthesized netlist, pin-level checks only |
| `make mutants` | the planted-bug check alone (`tests/mutations/table.tsv`) |
| `make model` | the Murphi models, each complete within five minutes (outside CI) |
| `make model-bugs` | each Murphi model with a planted protocol bug, which must fail |
| `make synth`, `make pack` | synthesis and packing of `tracker_top` |
| `make pnr` | full place and route on the committed seed, with the crossing and phase checks and bitstream |
| `make -k -j4 pnr-seeds` | the committed seed and three others side by side |
| `make ooc UNIT=<module>` | one unit out of context at 107 MHz |
| `make release` | every result from committed files: all of the above |

`build/` holds every output and is never committed.

## Status

Figures come from the run records in `runs/` and the commits they name. "Met" means met in the run
named; "open" means not met or not built. The RTL of this build is at fc5a177. Against the RTL of
3537816 and a246b86, where most figures below were taken, it changes the loop variables of two
always blocks, the SRAM SECDED pulses to the host counters and the timeout manager's lap compare.

| target (specification) | figure | status | run |
|---|---|---|---|
| every unit built at full size | every unit of the main path and of the timeout, request, cache, SRAM and host half is in the top level; the event trace and path health counters are built and unit-tested but not instantiated | open for the trace, the health counters, path disable and the SRAM scrub | RTL at 192f23f; unit testbenches pass in CI at a246b86 and 192f23f (`runs/verification-a246b86.md`) |
| streams match the bit-exact model per connection and link; no window passes an unacknowledged slot; no acknowledged packet requested as of the request check | 19 of 41 top-level traces pass with the model comparison at 3537816, again in CI at a246b86, 192f23f and d816c01; 22 fail (known issues 1 to 4) | open | `runs/verification-a246b86.md`, `make test-open` |
| 96 M events/s sustained, all four links | 96.20 to 99.00 M events/s per 10 us over 400 us, no XOFF | met in simulation at a246b86 | `runs/verification-a246b86.md` |
| ACK at the pins to window update at the pins, cached connection, 1.5 us | worst 918.2 ns at line rate and within the bound in the 19 CI traces; 1,516 to 1,532 ns in three failing traces under evict-and-fill load or after an SRAM reset | open | `runs/verification-a246b86.md`, known issue 3 |
| lost link declared down and rewound within 1 ms | `lost_link_full` (12,010 live handles on plane 2) fails at 3537816: one lost packet is never requested; model figure 463.5 us for 12,000 requests over three links (model test `lost_link_at_full_size`, a747ae6) | open | `make model-test` in CI at a246b86, 192f23f and d816c01 (`runs/ci-d816c01.md`), which bounds it to 460 to 470 us; known issue 1 |
| beyond 24 connections: backpressure, never drop | parked events drain in order into the SRAM (`conn_25_parked` passes in CI at a246b86); thrash traces fail at 3537816 | open | `runs/verification-a246b86.md`, known issue 2 |
| core_clk 80 MHz, grade 8, whole design | earlier RTL (e4f8b33) met on four seeds; this RTL not yet routed (see known issue 5) | open | `runs/pnr-trial-integrated.md` |
| every unit alone a third above its clock (107 MHz core, 167 MHz link and SRAM clocks) | rerun on committed RTL, seed 1: timeout manager 114.9 MHz, steering 115.6, cache 110.8, rewind arbiter 127.4, bank 122.7, scan 131.3, host port 137.7 / 193.0, SRAM 143.6 / 171.8, receive link 192.4 / 230.5, transmit link 238.0 / 207.3 MHz; scheduler 122.1 MHz with the spare registers and prepared route tables of 6c3859d (106.4 MHz before); path health 104.8 MHz (not instantiated) | met for every instantiated unit | `runs/ooc-*.md` (fc5a177, 192f23f; scheduler: `runs/ooc-scheduler.md`, run 15) |
| every port on its pin with its I/O standard | 113 I/O from the package database, checked on every pack | met | `doc/pins.rst`; `make pins-check` in CI at a246b86, 192f23f and d816c01 |
| every clock crossing listed, synchronized and bounded on the routed design | 254 crossings required after routing; not yet counted, because no run of this RTL routed | open | `runs/pnr-trial-integrated.md`, known issue 5 |
| CI on a fresh clone | `.ci/run` passed at a246b86 in 27 min 43 s, at 192f23f in 28 min 38 s and at d816c01 in 37 min 39 s beside other runs: lint, 61 model tests, 10 unit testbenches, 19 traces, four-state start-up, 7 of 7 planted bugs caught, synthesis and pack | met | `runs/verification-a246b86.md`, `runs/ci-d816c01.md` |
| design packs for the device | `make pack` in CI at a246b86: 62,092 logic cells (74 %), 32,950 FF, 203 DP16KD (62,157 cells at 192f23f, 62,378 at d816c01); no bitstream without a routed design | pack met, bitstream open | `runs/verification-a246b86.md` |
| RTL line coverage of the testbench, 90 % | 94.9 % of 3,816 line points over the 19 CI traces | met at a246b86 | `runs/verification-a246b86.md` |
| protocol model-checked before the cache RTL | four message-model cuts and the pipeline model explore their whole state space within five minutes, no error, liveness where a cut allows; six planted bugs caught | met for the cut-down sizes | `runs/murphi-models.md` (models of a747ae6) |
| CI plants bugs and catches each | 7 drawn rows, two of them in the new decision module, 7 caught | met in CI at a246b86, 192f23f and d816c01 | `tests/mutations/table.tsv`, `runs/verification-a246b86.md` |
| no multipliers | no MULT18X18D in synthesis | met | `make synth` in CI at 192f23f and d816c01 (`runs/ci-d816c01.md`) |
| LUTs (customer estimate 50,000) and block RAMs (estimate 148, 208 on the device) | 62,092 logic cells (74 %), 32,950 FF, 203 DP16KD at a246b86 (47,271 LUT4 and 2,154 CCU2C in synthesis at 192f23f, 47,156 and 2,270 at d816c01) | over the estimates, within the device | `runs/verification-a246b86.md` |
| four-state run with no unknown control output after reset | no unknown output or handshake after reset, in CI at a246b86, 192f23f and d816c01 | met | `runs/verification-a246b86.md` |
| smoke test on the synthesized netlist | passed at 8b138ef; not run on this RTL | open | `runs/verification-8b138ef.md` |
| grade 7 with every rate and bound unchanged | one seed met at b936376 on the earlier RTL | open | `runs/pnr-grade7-b936376.md` |

## Known issues

Each item is open, with its reason. Nothing here is waived.

1. Lost link: in `lost_link_full` one packet lost with link 2 (conn 1 PSN 181) is never requested, so
   the 1 ms bound is not shown at the pins. `request_on_link_down` fails on a lost-link candidate the
   model finds not live, and `rx_reset_mid_traffic` starts the lost plane's walk only after the link
   has relocked, because steering's lane of another link waited 26 us. `full_rings_lost_plane` ends
   with an ACK that never reached steering. Causes not yet traced.
2. Cache under thrash: `cache_thrash_40`, `cache_thrash_short`, `lost_link_under_thrash`,
   `ageing_frozen_in_xoff`, `quiet_25th` and `two_demands_one_idle_line` fail. The drain stops for
   about 1,300 cycles while a connection's SRAM table is zeroed, which holds the engines in XOFF
   under thrash; the testbench does not yet record direct-port rewinds and some drain decisions; a
   filled line ends short of its acknowledged PSNs in `quiet_25th`.
3. Latency: updates 1,516 to 1,532 ns after their ACK in `cache_thrash_40`, `sram_reset_keeps_tables`
   and `sram_errors`. The 1.5 us budget of the specification was derived without evict-and-fill
   traffic in the banks.
4. Edge resends and backstop: the cache controller's walker takes about 5 cycles per connection, so
   a pass over 1,024 connections takes up to about 90 us, and it guesses the link of a connection's
   last update at the scan handshake rather than from the scheduler's route. `tx_pll_unlock`,
   `tx_pll_unlock_right` and `tx_reset_full_window` miss the resend of a flushed update,
   `host_registers` and `idle_after_reset` see edge resends for connections that never had an
   update, and `sram_double_error_fill` requests a rebuilt slot 347.8 us after its send against the
   trace's 277 us. `silent_path_rewound`, `single_drops_busy_path`, `request_discarded_after_ack` and
   `link_reset_host` fail on the ring order of a rewind's new handle, a commit order of one slot and
   a second request, not yet traced to the RTL or the testbench.
5. Place and route: the whole design needs 62,041 of 83,640 logic cells. At 70,073 cells (before the
   timeout managers and the host counters were reduced) neither router finished and the placer
   estimated core_clk at 56 to 59 MHz; the run on the reduced design is recorded in
   `runs/pnr-trial-integrated.md`. No routed figure of this RTL meets timing yet, so crossings, hold,
   phase paths and grade 7 are not shown for it.
6. Not built or not instantiated: path disable, the SRAM scrub, the event trace and the per-path
   health counters (the last two are built and unit-tested; path health takes about 12,000 LUT4 and
   misses 107 MHz out of context at 104.8 MHz), and the bad-frame count of the receive links for
   the host's CRC-error counters (they read 0).
7. The Murphi models are cut down to complete within five minutes: windows of one slot, rings of one
   handle, two planes, one line. What each cut leaves out is in the specification and in
   `runs/murphi-models.md`.
8. A release queue of a timeout manager is bounded only by an assertion: six sources can deliver up
   to four releases a cycle to one ring against two write ports. No run has overflowed it.
9. A send that waits 256 cycles for ring room goes on without a handle; its packet is then covered
   only by the trailing-slot backstop. The request check compares connection and slot, so a request
   must reach its check within one ring lap (at least 590 us); this holds by the queue depths but is
   not checked.
10. Our outbound retrain bit is 0 in every data frame, because training is sent as training frames.
11. The receive deskew resolves a lane spread below 8 bit times. A stopped receive clock that
    restarts within the few cycles between the drain and the write-side reset can lose one event.
12. nextpnr does not analyse the clock-network skew between each ODDRX2F's SCLK and ECLK, nor the I/O
    timing at the pins; the link, SRAM and QSPI budgets in the specification use assumed figures.
13. Every trace runs in Verilator against behavioural cell models whose DDR sampling is ideal.
14. CI takes longer than the 20 minutes aimed at, mostly in synthesis: 27 min 43 s at a246b86 and
    28 min 38 s at 192f23f on an otherwise idle machine (`runs/ci-d816c01.md`).
16. Functions called in continuous assignments are re-evaluated by Icarus only when their arguments
    change. Two such calls that read module state were found and fixed in `tracker_core.v` and
    `timeout_manager.v`; the other units were not searched for the pattern.
17. The cache controller keeps six inline pointer queues of one shape (write, reference and read
    order among them). `steer_fifo.v` cannot stand in for them as it is, because its head and
    ready flag are registers and answer a cycle later; a shared LUT RAM queue is not yet written.

