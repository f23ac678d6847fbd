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
traces against the model, the four-state start-up in Icarus and the planted-bug check, and it
synthesizes the whole design and packs it for the LFE5U-85F CABGA554; synthesis and packing run
beside the checks. It took 30 min 38 s on a fresh clone with an empty HOME at 375dbe7 (known
issue 14). Other targets:

| target | what it does |
|---|---|
| `make test` | unit testbenches and the top-level CI traces |
| `make test-open` | the top-level traces that fail on this RTL (known issues 1 to 3) |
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
| `make -k -j4 ooc-crossings` | the four units that contain crossings, out of context with both clocks, each with the crossing check |
| `make release` | every result from committed files: all of the above |

`build/` holds every output and is never committed.

## Status

Figures come from the run records in `runs/` and the commits they name. "Met" means met in the run
named; "open" means not met or not built. Most simulation figures below were taken on the RTL of
08cb9d7 (`runs/verification-f16ae79.md`); aa9537a adds the SRAM scrub and the inter-unit timing
changes, on which the CI traces, the open traces and the unit tests were run again.

| target (specification) | figure | status | run |
|---|---|---|---|
| every unit built at full size | every unit is in the top level, the event trace, the path health counters and the SRAM scrub included; path disable is specified but not built | open for path disable | RTL at aa9537a |
| streams match the bit-exact model per connection and link; no window passes an unacknowledged slot; no acknowledged packet requested as of the request check | 37 of 44 top-level traces pass with the model comparison at aa9537a (`sram_scrub`, written from the specification alone, among them); 7 fail (known issues 1 to 3); at 08cb9d7 random traces 16 and 21 of 24 on generator seeds 1 and 2, and the 8 reset traces on link-model seeds 1 to 4, 32 of 32 | open | `runs/verification-f16ae79.md`, `make test-open` |
| 96 M events/s sustained, all four links | 96.20 to 99.00 M events/s per 10 us over 400 us, no XOFF | met in simulation | `runs/verification-f16ae79.md` |
| ACK at the pins to window update at the pins, cached connection, 1.5 us | worst 918.2 ns at line rate; 1,537.2 ns in `full_rings_lost_plane` and 1,634.9 ns in `cache_thrash_40`; ACKs parked behind a flagged line up to 16.2 us in `parked_behind_acks` and 18.5 us in the CI trace `two_demands_one_idle_line` at ba422cb | open | `runs/verification-f16ae79.md`, known issue 3 |
| lost link declared down and rewound within 1 ms | `full_rings_lost_plane` (12,209 lost packets) requested the last 877.7 us after the stop on the working tree over 9652915 with the lost-link changes later committed in 48e7080; at 48e7080 it misses on latency instead; `lost_link_full` (12,010 live handles) requests all of them, the last 1,296.0 us after the stop; model figure 463.5 us for 12,000 requests in CI at 375dbe7 | open | `runs/lost-link-full.md`, `runs/ci-375dbe7.md`, known issue 1 |
| beyond 24 connections: backpressure, never drop | parked events drain in order into the SRAM (`conn_25_parked` and `quiet_25th` pass in CI at 375dbe7); evict and fill 38.8 to 40.5 us a line under thrash, 71.7 to 75.6 us under 80 to 90 M events/s against the specification's 46.8 us, on the working tree over 9652915 with the cache changes later committed in 8df38d9; thrash traces fail | open | `runs/cache-thrash.md`, `runs/ci-375dbe7.md`, known issue 2 |
| core_clk 80 MHz, grade 8, whole design | placer estimate 49.6 MHz at aa9537a (94 % of the logic cells, seed 1, placement only); 53.0 to 56.3 MHz at 4fb6f0b (74 %), where router2 stalled at 2,200 overused wires around steering; earlier RTL (e4f8b33) met on four seeds | open | `runs/pnr-placed-aa9537a.md`, `runs/pnr-congestion-4fb6f0b.md`, `runs/pnr-inter-unit.md`, known issue 5 |
| every unit alone a third above its clock (107 MHz core, 167 MHz link and SRAM clocks) | timeout manager 116.0 MHz, steering 112.1, scheduler 124.6 (4a85bd6), walker 137.0, cache 114.0 (112.7 and 118.9 on seeds 2 and 3), rewind arbiter 110.1, orphan queue 223.2, bank 122.7, scan 131.3, path health 114.5, event trace 111.8, host port 130.3 / 190.5, SRAM 143.6 / 171.8, receive link 192.2 / 231.5, transmit link 238.0 / 207.3 MHz | met, each on its own run | `runs/ooc-rerun-aa9537a.md`, `runs/ooc-rerun-c92a552.md`, `runs/pnr-inter-unit.md`, `runs/ooc-*.md` |
| every port on its pin with its I/O standard | 113 I/O from the package database, checked on every pack | met in CI at 375dbe7 | `doc/pins.rst`; `make pins-check` (`runs/ci-375dbe7.md`) |
| every clock crossing listed, synchronized and bounded on the routed design | the check requires 262 synchronizer crossings and the six held-data crossings with their bounds; the four units that contain crossings pass it out of context at ba422cb, each routed with both clocks; on the placed, unrouted whole design every one is found and no other path crosses clocks (estimated delays); the routed whole design is not checked, because no run of this RTL routed | open for the whole design | `runs/crossings-ooc.md`, `runs/pnr-placed-aa9537a.md`, known issue 5 |
| CI on a fresh clone | `.ci/run` passed at 375dbe7 in 30 min 38 s: lint, 62 model tests, 12 unit-test fragments, 37 traces, four-state start-up, 7 of 7 planted bugs caught, synthesis and pack | met | `runs/ci-375dbe7.md` |
| design packs for the device | `make pack` in the fresh-clone CI run at 375dbe7 (RTL of aa9537a): 79,103 of 83,640 logic cells (94 %), 37,123 FF, 208 of 208 DP16KD, 113 I/O; no bitstream without a routed design | pack met, bitstream open | `runs/ci-375dbe7.md`, known issues 5 and 17 |
| RTL line coverage of the testbench, 90 % | 97.5 % of 4,476 line points over the 36 CI traces | met | `runs/verification-f16ae79.md` |
| protocol model-checked before the cache RTL | four message-model cuts and the pipeline model explore their whole state space within five minutes, no error, liveness where a cut allows; six planted bugs caught | met for the cut-down sizes | `runs/murphi-models.md` (models of a747ae6) |
| CI plants bugs and catches each | 7 drawn rows, 7 caught | met in CI at 375dbe7 | `tests/mutations/table.tsv`, `runs/ci-375dbe7.md` |
| no multipliers | no MULT18X18D in synthesis | met | `make synth` in CI at 375dbe7 |
| LUTs (customer estimate 50,000) and block RAMs (estimate 148, 208 on the device) | 57,087 LUT4, 3,212 CCU2C, 2,225 TRELLIS_DPR16X4, 208 DP16KD in synthesis at 375dbe7 | over the estimates; every block RAM of the device used | `runs/ci-375dbe7.md`, known issue 17 |
| four-state run with no unknown control output after reset | no unknown output or handshake after reset | met | `runs/verification-f16ae79.md` |
| smoke test on the synthesized netlist | `spray_64paths` passes at the pins on the netlist of the RTL of 08cb9d7 in Verilator, and its start-up in Icarus shows no unknown output | met at c92a552 | `make test-netlist` at c92a552 (`runs/ci-375dbe7.md`) |
| grade 7 with every rate and bound unchanged | one seed met at b936376 on the earlier RTL | open | `runs/pnr-grade7-b936376.md` |

## Known issues

Each item is open, with its reason. Nothing here is waived.

1. Lost link: `lost_link_full` walks all 12,010 candidates of ring 2 and requests every lost
   packet, the last 1,296.0 us after the stop, above the 1 ms bound, because the lost-link rewinds
   of its uncached connections wait behind evictions under thrash (item 2), and at its end 6,028 to
   6,851 events per link still wait in the engines. Its first error is the model's check of a
   rewind's target (`conn 205: rewind of PSN 386 to target 2, expected 0 (cached, 0 parked)`): the
   rewind lane looks the connection up when it loads the rewind, and the connection was inserted
   before the handle take. `full_rings_lost_plane` requests its 12,209 lost packets within 877.7 us
   and fails on a second request for conn 4 PSN 2, 872 us after the first, from a handle timeout of
   880 us that its resend's ACK delay of 1,000 us exceeds. The 1 ms bound is not shown at the pins
   for 12,010 handles. An event lane whose head would park while the miss buffer holds 472 entries
   waits for the drain, and if the drain's head belongs to a connection being evicted or filled, the
   eviction waits for that lane (design review R5-3). No run has shown it.
2. Cache under thrash: `cache_thrash_40`, `cache_thrash_short`, `lost_link_under_thrash`,
   `ageing_frozen_in_xoff` and `sram_errors` fail, and so do the random thrash mixes. The in-order
   drain waits for a whole evict and fill whenever its head entry belongs to the connection leaving
   or entering the line, so the miss buffer stays above its XOFF level (`cache_thrash_40` takes
   10,614 of about 144,000 events, XOFF 97.6 %). The first errors are a request during the recovery
   of the link loss (`lost_link_under_thrash`), `line 2 ended at edge 99, first unacked PSN is 141`
   (`cache_thrash_short`), an eviction that stays in its slot moves from about 150 us, so that
   parked entries are never drained (`ageing_frozen_in_xoff`), the latency of item 3
   (`cache_thrash_40`) and in `sram_errors` an SRAM SECDED count of 3 where 5 is expected. While 124
   parked rewinds wait behind evictions, the rewind arbiter issues nothing, so timeouts, silence
   walks and backstops come late (`drain_wait_thrash`). An
   evict and fill takes 71.7 to 75.6 us under 80 to 90 M events/s, against 46.8 us.
3. Latency: updates 1,634.9 ns (`cache_thrash_40`) after their ACK. After an XOFF release the engines send their backlog at the full frame rate, steering
   parks one event per cycle for all four lanes, and a cached ACK waits behind the events being
   parked in its FIFO and lane. The specification's 1.5 us budget has no term for this, nor for
   edge refreshes ahead of an update. A line flagged parked-behind misses the bound too. Its
   connection is cached, but its ACKs park behind the connection's earlier entries in the miss
   buffer until the drain has replayed them into the bank, where steering's events go first.
   In `parked_behind_acks` (outside CI) a connection at 4 M events/s gets a line under 90 M
   events/s of other traffic with the events of its whole evict and fill still parked, and its
   updates follow their ACKs by up to 16.2 us (15.9 to 16.2 us on link model seeds 1 to 3, 62 to
   72 updates over the bound). The same cause fails the CI trace `two_demands_one_idle_line` (89 of
   91 such updates over the bound, up to 18.5 us) and adds failures to `cache_thrash_40` (up to
   1,254.6 us), `cache_thrash_short` (45.1 us), `lost_link_under_thrash` (46.9 us), `sram_errors`
   (7.0 us) and four random thrash mixes of generator seed 1 (up to 319.7 us). Meeting it needs a
   replay of a flagged line's entries that keeps pace with its new events, which is not a small
   change.
4. Random traces: seed 1 fails 8 of 24, on `path 19 silent for 36 ticks with no walk` (and path 2
   in another), `line 4 evicted, but line 6 was used less recently` (and three more of that kind or
   `line 1 evicted after 0 ticks idle`) and `backstop of PSN 0, but nothing at or beyond it was
   reported sent` (two), not yet traced. The model does not bound how long a candidate waits at the
   rewind arbiter, which hid the arbiter's starvation fault (R5-4) until a random trace showed it.
5. Place and route: the whole design does not route. On the RTL of 4fb6f0b (62,378 logic cells,
   74 %) router2 stalls at 2,200 overused short wires around steering, the hub that drives the four
   bank operations and the ring takes, and the placer estimates core_clk at 53 to 56 MHz. The paths
   that cross far-apart units (a manager's room flag through steering's rewind lane into every
   manager's take, the scan's line state into steering's first-free search) are named in
   `runs/pnr-congestion-4fb6f0b.md`. With the path health counters and the scrub the packed design
   needs 94 % of the logic cells and all 208 block RAMs (375dbe7). The inter-unit paths cut since
   then (`runs/pnr-inter-unit.md`) moved the placer's estimate only to 57.3 MHz, and at 94 % it is
   49.6 MHz (`runs/pnr-placed-aa9537a.md`). No routed figure of this RTL exists, so crossings, hold, phase paths, the bitstream
   and grade 7 are not shown for it.
6. Not built: path disable (rules in the specification, read independently, PD-1 to PD-6). The SRAM
   scrub's skip of a connection being evicted or filled is not exercised by any test, and its skip
   tests can be a cycle stale, so a word of a connection cached in that cycle can be read and
   written back (its eviction rewrites the table).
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
    restarts within the few cycles between the drain and the write-side reset can still lose one
    event. The handshake then ends on a dead clock, which always declares the link lost, also during
    a host reset, so the walk, the timeouts and the backstop cover it, and a lost ACK comes again
    when its packet is requested. No test reaches the gap.
12. nextpnr does not analyse the clock-network skew between each ODDRX2F's SCLK and ECLK, nor the I/O
    timing at the pins; the link, SRAM and QSPI budgets in the specification use assumed figures.
13. Every trace runs in Verilator against behavioural cell models whose DDR sampling is ideal.
14. CI takes longer than the 20 minutes aimed at: 30 min 38 s at 375dbe7. Synthesis and packing
    now run beside the checks and end after about 17 minutes, so the checks half (37 traces, 12
    unit-test fragments, 7 planted bugs, each of which rebuilds the testbench) sets the time.
15. Functions called in continuous assignments are re-evaluated by Icarus only when their arguments
    change. Two such calls that read module state were found and fixed in `tracker_core.v` and
    `timeout_manager.v`; the other units were not searched for the pattern.
16. The cache controller keeps inline pointer queues of one shape. `steer_fifo.v` cannot stand in for
    them as it is, because its head and ready flag are registers and answer a cycle later; a shared
    LUT RAM queue is not yet written.
17. The path health counters take 11,054 logic cells against about 2,500 planned: each of 13
    sources counts into its own pair of 64-entry LUT RAM banks, whose read multiplexers cost three
    LUT4 per bit. Lanes and timeout candidates only report paths of their own plane, so 16-entry banks
    would do for eight of the sources (`runs/ooc-path_health.md`). Their counter read ends at the
    host port's answer in one cycle and was never timed in the whole design.
18. A QSPI READ also fetches the registers after its last word, so a single READ of event-trace
    window word 1 or 2 advances the window (interface document, "Event trace").
19. The rewind arbiter meets 107 MHz alone at 110.1 MHz with its four-bit turn, down from 127.4 MHz.
