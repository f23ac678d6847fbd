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
beside the checks. It took 16 min 9 s on a fresh clone with an empty HOME at c444508
(`runs/ci-c444508.md`; 14 min 32 s at 678ae2b, `runs/ci-678ae2b.md`).
Other targets:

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
named; "open" means not met or not built. The simulation figures below were taken on the RTL of
1c9fcdc (`runs/verification-1c9fcdc.md`).

| target (specification) | figure | status | run |
|---|---|---|---|
| every unit built at full size | every unit is in the top level, the event trace, the path health counters and the SRAM scrub included; path disable is specified but not built | open for path disable | RTL at 1c9fcdc |
| streams match the bit-exact model per connection and link; no window passes an unacknowledged slot; no acknowledged packet requested as of the request check | 55 of 63 top-level traces pass with the model comparison (the 55 CI traces, at 9206dd3); 8 fail (known issues 1 to 3); random traces 24 and 24 of 24 on generator seeds 1 and 2; the 8 reset traces on link-model seeds 1 to 4, 32 of 32 (random and reset traces rerun at 9206dd3 with the same results) | open | `runs/refresh-order.md` (9206dd3), `runs/verification-1c9fcdc.md`, `make test-open` |
| 96 M events/s sustained, all four links | 96.20 to 99.00 M events/s per 10 us over 400 us, no XOFF | met in simulation | `runs/verification-1c9fcdc.md` |
| ACK at the pins to window update at the pins, cached connection, 1.5 us | worst 900.8 ns at line rate and within the bound in every CI trace (1,318.6 ns in `full_rings_lost_plane`); a line flagged parked-behind misses it: 9.0 us in `parked_behind_acks`, 38.5 us in `lost_link_under_thrash`, 861.7 us in `cache_thrash_40`, 14.1 us in `evict_at_event_limit` | open | `runs/verification-1c9fcdc.md`, known issue 3 |
| lost link declared down and rewound within 1 ms | `full_rings_lost_plane` (rings within 84 entries of full, 12,209 lost packets) requests the last 885.6 us after the stop and passes in CI; a send report lost at the pins is requested 65.7 us after a clock stop and within 3.8 us of 16 bad frames, whatever the timer registers hold (three traces in CI); `lost_link_full` (12,010 live handles, 12 of 36 connections uncached) requests the last 597.9 us after the stop but fails under thrash | met with the rings full; open under thrash | `runs/verification-1c9fcdc.md`, known issues 1 and 2 |
| beyond 24 connections: backpressure, never drop | parked events drain in order into the SRAM; the drain, the rewind lane and evictions no longer wait on each other (`drain_wait_*` pass in CI), also with the miss buffer at its event limit (`evict_at_event_limit` completes its evictions and applies every ACK); evict and fill 33.1 us at the SRAM under 97.7 M events/s (`evict_fill_line_rate`, CI) and 38.9 to 39.2 us from removal to insert under 80 to 97.7 M events/s, against 46.8 us; the thrash traces fail | evict and fill met; open under thrash | `runs/verification-1c9fcdc.md`, `runs/verification-182a43f.md`, known issue 2 |
| core_clk 80 MHz, grade 8, whole design | placer estimate 51.6 MHz at 63d7867 (97 % of the logic cells, seed 1, placement only), with rx_clk[3] and rx_clk[0] at 95.8 and 113.5 MHz against 125; 55.0 MHz at 81d2d1d (96 %); 49.6 MHz at aa9537a (94 %); 53.0 to 56.3 MHz at 4fb6f0b (74 %), where router2 stalled at 2,200 overused wires around steering; earlier RTL (e4f8b33) met on four seeds | open | `runs/pnr-placed-63d7867.md`, `runs/pnr-placed-81d2d1d.md`, `runs/pnr-congestion-4fb6f0b.md`, `runs/pnr-full-e4f8b33.md`, known issue 5 |
| every unit alone a third above its clock (107 MHz core, 167 MHz link and SRAM clocks) | scheduler 120.5 (119.0 and 114.3 on seeds 2 and 3) at be0e46b (`runs/refresh-order.md`); steering 108.9 at 1585de6 (109.4, 116.0 and 112.9 on seeds 1 to 3 at 81d2d1d); cache 109.6 (112.0 and 118.5 on seeds 2 and 3) at 1c9fcdc; at 63d7867: rewind arbiter 108.5 (115.1 and 109.6), host port 128.8 / 195.7 with both clocks; walker 145.6 at 6a27caf; at f34c284: timeout manager 114.0; at 9c75d71 with both clocks: receive link 197.0 / 217.0, transmit link 225.3 / 189.0, SRAM 148.1 / 167.03 MHz; earlier runs: orphan queue 223.2 at 7dbc03c (`runs/pnr-inter-unit.md`), bank 122.7 and event trace 111.8 at 192f23f (`runs/ooc-slot_bank.md`, `runs/ooc-event_trace.md`), scan 131.3 at fc5a177 (`runs/ooc-window_scan.md`), path health 114.5 at c92a552 (`runs/ooc-rerun-c92a552.md`) | met on seed 1, the SRAM clock only on seed 1 | `runs/ooc-conn_cache.md`, `runs/walker-backstop-own-write.md`, `runs/ooc-rerun-63d7867.md`, `runs/ooc-rerun-81d2d1d.md`, `runs/crossings-ooc.md`, known issue 19 |
| every port on its pin with its I/O standard | 113 I/O from the package database, checked on every pack | met in CI at 678ae2b | `doc/pins.rst`; `make pins-check` (`runs/ci-678ae2b.md`) |
| every clock crossing listed, synchronized and bounded on the routed design | the check requires at least 262 synchronizer crossings (266 in the RTL) and the six held-data crossings within their bounds of 16 to 40 ns; the four units that contain crossings pass it at 9c75d71, each routed with both clocks; the routed whole design is not checked, because no run of this RTL routed | open for the whole design | `runs/crossings-ooc.md`, known issue 5 |
| CI on a fresh clone | `.ci/run` passed at c444508 in 16 min 9 s and at 678ae2b in 14 min 32 s: lint, 74 model tests, 13 unit-test fragments, 54 traces, four-state start-up, 7 of 7 planted bugs caught, synthesis and pack | met | `runs/ci-c444508.md`, `runs/ci-678ae2b.md` |
| design packs for the device | `make pack` at 678ae2b: 81,310 of 83,640 logic cells (97 %), 37,501 FF, 208 of 208 DP16KD, 113 I/O; no bitstream without a routed design | pack met, bitstream open | `runs/ci-678ae2b.md`, known issues 5 and 17 |
| RTL line coverage of the testbench, 90 % | 97.5 % of 4,774 line points over the CI traces | met | `runs/verification-1c9fcdc.md` |
| protocol model-checked before the cache RTL | four message-model cuts, the pipeline model and the rewind model explore their whole state space within five minutes, no error, liveness where a cut allows; nine planted bugs caught | met for the cut-down sizes; the models leave out the lost send report (known issue 7) | `runs/verification-1c9fcdc.md`, `runs/murphi-models.md` |
| CI plants bugs and catches each | 7 drawn rows, 7 caught | met in CI at 678ae2b | `tests/mutations/table.tsv`, `runs/ci-678ae2b.md` |
| no multipliers | no MULT18X18D in synthesis | met | `make synth` in CI at 678ae2b |
| LUTs (customer estimate 50,000) and block RAMs (estimate 148, 208 on the device) | 58,232 LUT4, 3,490 CCU2C, 2,268 TRELLIS_DPR16X4, 208 DP16KD in synthesis at 678ae2b | over the estimates; every block RAM of the device used | `runs/ci-678ae2b.md`, known issue 17 |
| four-state run with no unknown control output after reset | no unknown output or handshake after reset | met in CI at 678ae2b | `runs/ci-678ae2b.md` |
| smoke test on the synthesized netlist | `spray_64paths` passes at the pins on the netlist of the RTL of 63d7867 in Verilator, and its start-up in Icarus shows no unknown output | met at 63d7867 | `runs/verification-1c9fcdc.md` |
| grade 7 with every rate and bound unchanged | one seed met at b936376 on the earlier RTL | open | `runs/pnr-grade7-b936376.md` |

## Known issues

Each item is open, with its reason. Nothing here is waived.

1. Lost link under thrash: `lost_link_full` walks all 12,010 candidates of ring 2 and requests every
   lost packet, the last 597.9 us after the stop, but fails on the cache under thrash (item 2):
   8,463 to 9,274 events per link are never sent, because the links are in XOFF for 49 % of the run,
   and connections end with their edges short of their acknowledged PSNs. Its first error is a
   rewind of a cached connection that steering sends to the cache controller's direct port while the
   line is still flagged parked-behind and its parked entries are finished; the reference model
   accepts only the bank there, or the miss buffer while the flag lags, although the drain replays
   such a rewind into the bank. A later error is a parked event behind its connection's edge that
   the drain replays where the model expects a drop (not yet traced).
2. Cache under thrash: `cache_thrash_40`, `cache_thrash_short`, `ageing_frozen_in_xoff`,
   `sram_errors` and `lost_link_full` fail. The in-order drain waits for a whole evict and fill
   whenever its head entry belongs to the connection leaving or entering the line, so the miss
   buffer stays above its XOFF level (`cache_thrash_40` holds every link in XOFF 93 % of the run).
   The first errors are a parked-behind update 42.0 us after its ACK (`cache_thrash_40`, item 3), an
   edge that ends at 165 with every PSN below 168 acknowledged (`cache_thrash_short`), 227 events
   never sent (`ageing_frozen_in_xoff`) and an SRAM SECDED count of 3 where 5 is expected
   (`sram_errors`). Rewinds that park behind their connection's entries wait for that evict and
   fill too, so on link-model seeds 2 and 4 `drain_wait_thrash` requests two packets 2.5 to 4.7 us
   past their bound (about 28 us after their candidates). It passes on seed 1 in CI.
3. Latency: a line flagged parked-behind misses the 1.5 us bound. Its connection is cached, but its
   ACKs park behind the connection's earlier entries in the miss buffer until the drain has
   replayed them into the bank, where steering's events go first. In `parked_behind_acks` a
   connection at 4 M events/s gets a line under 90 M events/s of other traffic with the events of
   its evict and fill still parked, and its updates follow their ACKs by up to 9.0 us. The same
   cause fails `lost_link_under_thrash` (38.5 us), `cache_thrash_40` (861.7 us, behind the thrash of
   item 2) and `evict_at_event_limit` (14.1 us, with every ACK sent at the full frame rate on all
   four links, above the stated load; its evictions and fills complete and every ACK is applied). Meeting it needs a replay of a flagged line's entries that keeps pace with its
   new events. After an XOFF release the engines send their backlog at the full frame rate, and a
   cached ACK waits behind the events being parked in its FIFO and lane; the specification's
   budget has no term for this, nor for edge refreshes ahead of an update. The derivation of the
   budget covers ACKs spread over the planes, and ACKs on any plane are not measured.
4. The model does not bound how long a candidate waits at the rewind arbiter, which hid the
   arbiter's starvation fault (R5-4) until a random trace showed it. Lines idle for 256 ticks or
   more count as equally old, and the lowest is evicted; the model accepts any of them and does not
   check that choice. The model does not check the drain's replay limit (a replay only while its
   link has at most 6 in flight); the RTL's own bound of 8 per link stops the simulation if broken.
   The model's check for late handle timeouts stops for the rest of a run once any silence or
   lost-link walk has started, because its walks close only at the end. In a trace with both a
   clock stop and a link loss, a lost report of the clock-stopped plane could be requested during
   the loss's recovery, which the link-loss check would count as an extra request; no trace has both.
5. Place and route: the whole design does not route. On the RTL of 4fb6f0b (62,378 logic cells,
   74 %) router2 stalls at 2,200 overused short wires around steering, the hub that drives the four
   bank operations and the ring takes, and the placer estimates core_clk at 53 to 56 MHz. The paths
   that cross far-apart units are named in `runs/pnr-congestion-4fb6f0b.md`. The packed design now
   needs 97 % of the logic cells and all 208 block RAMs (63d7867). The placer estimates core_clk at
   51.6 MHz at 63d7867 (55.0 MHz at 81d2d1d, 49.6 MHz at aa9537a), and two receive clocks at 95.8
   and 113.5 MHz against 125 MHz, not yet traced (`runs/pnr-placed-63d7867.md`). No routed figure
   of this RTL exists, so crossings, hold, phase paths, the bitstream and grade 7 are not shown for
   it.
6. Not built: path disable (rules in the specification, read independently, PD-1 to PD-6). The SRAM
   scrub's skip of a connection being evicted or filled is not exercised by any test, and its skip
   tests can be a cycle stale, so a word of a connection cached in that cycle can be read and
   written back (its eviction rewrites the table).
7. The Murphi models are cut down to complete within five minutes: windows of one slot, rings of one
   handle, two planes, one line. What each cut leaves out is in the specification and in
   `runs/murphi-models.md`. The message model does not contain the engine's repeated ACK, an ACK
   lost at a link loss or the engine's lost send report.
8. A release queue of a timeout manager is bounded only by an assertion: six sources can deliver up
   to four releases a cycle to one ring against two write ports. No run has overflowed it.
9. A send that waits 256 cycles for ring room goes on without a handle; its packet is then covered
   only by the trailing-slot backstop. The request check compares connection and slot, so a request
   must reach its check within one ring lap (at least 590 us); this holds by the queue depths but is
   not checked. A rewind parked longer than `HANDLE_TIMEOUT` is followed out by the rewind of its
   own timeout, so the engine can get two requests of one packet close together and resend twice.
10. Our outbound retrain bit is 0 in every data frame, because training is sent as training frames.
11. The receive deskew resolves a lane spread below 8 bit times. A stopped receive clock that
    restarts within the few cycles between the drain and the write-side reset can still lose one
    event. The handshake then ends on a dead clock, which always declares the link lost, also during
    a host reset, so a lost send report comes again with the lost bit and a lost ACK comes again
    when its packet is requested. No test reaches the gap.
12. nextpnr does not analyse the clock-network skew between each ODDRX2F's SCLK and ECLK, nor the I/O
    timing at the pins; the link, SRAM and QSPI budgets in the specification use assumed figures.
    The held-data crossing check adds grade 8 cell maxima to routed net delays, so a grade 7 run
    needs its own figures. The release of an asynchronous clear from another clock and the skew of a
    Gray-coded bus are not checked.
13. Every trace runs in Verilator against behavioural cell models whose DDR sampling is ideal, and no
    zero-delay simulation can show a fault of a reset that asserts between two clock edges of
    another domain. The assertion of a transmit reset runs from a core flop through asynchronous
    sets into the scheduler within one core cycle, which no run times yet.
14. The walker's still times and route stamps are 12 bits, and the walk keeps them below 2,048 ticks
    as it visits each connection. The walk waits at a connection whose backstop or refresh cannot be
    queued, for example while no link is live. A wait of more than about 1,000 ticks lets the still
    times of the connections behind it pass 2,048, after which they read as never expired until they
    wrap at 4,096. No test reaches it.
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
19. Units near their out-of-context target: steering meets 107 MHz at 109.4 MHz (81d2d1d), with the
    lookup match through the line encoder, the edge-copy LUT RAM and the window subtract as its worst
    path on seeds 1 to 3; the rewind arbiter at 108.5 MHz on seed 1 (63d7867); the SRAM controller's
    sram_clk meets 167 MHz at 167.03 MHz on seed 1 and misses it on seeds 2 and 3 (148.0 and 159.8
    MHz, 160.1 and 150.2 before the reset change).
20. Lost send reports rest on an assumed engine rule, which the link models play. A report outside
    its plane's window (after a host reset, or more than 102.4 us after the relock) is an ordinary
    send. When its link stays down more than 64 us it comes on another link, takes its handle from
    that link's ring with the low four path bits, and that ring's silence walk reads it as a path of
    its own plane; the bank skips it for the path mismatch and its handle timeout covers the packet.
    When a second loss marks the FIFOs again while the lost-report queue is full and held for the
    first walk, an ACK that reached the pins before the second loss can commit after the second
    walk's first rewinds. No test reaches either case.
21. An outbound frame that an engine drops while it retrains at its own request (its receiver has
    lost lock) takes its update or request with it. The update is not sent again as a resent edge,
    so only a later update or the edge refresh brings the edge to the engine. The link model reports
    such frames and the checker takes them as flushed (`rx_reset_mid_traffic` on link-model seed 16).
22. The walker's refresh queue drops an entry when any update of its connection is handed over or
    routed, whatever its edge. The sequencer's edge found at an eviction can therefore be dropped by
    the route of an older refresh of the same connection still ahead of it in the queue, and the
    engine then gets that edge only with the next refresh. Found by reading the code; no test reaches
    it. A refresh also waits at the scheduler while the scan path holds any update, so under a long
    busy scan the walk can stall behind its full refresh queue (item 14); its wait was not measured.
