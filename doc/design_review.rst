=============
Design review
=============

This table keeps the findings of the design review of the architecture (DR-1 to DR-18), of the
second review of the plan (R2-1 to R2-6), of two readings of the changed timeout, request and
cache architecture against the requirements (R3-1 to R3-8, and an independent one, R4-1 to R4-7),
of an independent reading of the path-disable rules (PD-1 to PD-6), of the faults that the lost-link
traces showed in the built design (R5-1 to R5-4), and the faults of the rules that the top-level
traces found once the walker ran at one connection per cycle and under cache thrash (T-1 to T-7),
and the faults that traces and checks written from the specification found in the built design
after that (R6-1 to R6-7), each with its failing case, its severity, the fix or the reason for none, and the test or run that covers it. "Passes at 0fee3df" means that the test was run
on a clean checkout of that commit. A run record is named with the commit that added it. Every
unit that the findings name is now built, except path disable (PD-1 to PD-6). Where a top-level trace covers a finding, its result at
3537816 is given, either a pass in CI (``make test-tb``) or a failure with its first error, which
the README lists as a known issue (``make test-open``). The reference model (``model/``) or Murphi
test of the same rule is named beside it. All 61 model tests pass at 3537816 (``make model-test``).
Rows T-3 to T-7 are changes to the specification that the top-level cache traces led to. No review
round has read them yet, and their results are those of the working tree on 9652915.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - Connection 5's PSN 5,000 is dropped on path 17 while 23 other connections keep ACKs arriving
       on that path about every 1.3 us, so the path never counts as silent and the edge stops at
       5,000 for good.
     - Serious
     - Handles time out by age. Each manager walks its ring in send order and rewinds every live
       handle older than the handle timeout. A path with no ACK for the silence time is rewound
       whole. Built in the path timeout managers.
     - Trace ``single_drops_busy_path`` (three single drops on path 17 while other connections keep
       ACKs coming on it) passes in ``make test-tb`` on the RTL of fc5a177. At 3537816 it failed on
       a rewind that took another ring first, where the model allowed that only for a ring that took
       a send's handle in the same cycle. The rewind lane also passes over a ring whose link holds a
       send with ``room_send`` (steering, "Rewind lane"), which the testbench records.
       Model test ``timeout_walk_in_send_order`` passes at 0fee3df and at 3537816.
   * - DR-2
     - With the edge at 5,000, sends 5,001 to 5,003 arrive on planes 1 to 3 before the send of
       5,000. Judged by the highest send seen, the ACK of 5,000 marks done a handle that has been
       reused, and the late send re-arms an acknowledged slot. A duplicate ACK ahead of a hole does
       the same.
     - Serious
     - The bank decides from slot state and epoch alone, no context value feeds the decision, and a
       handle is released only by the commit that takes it out of its slot.
     - ``tests/cases/early_dup_ack.trace``, ``resend.trace`` and ``murphi_message_epoch.trace``
       pass at 0fee3df. ``tests/unit/bank/`` (29 cells of the decision table checked) passes at
       0fee3df. ``formal/message.m``: no error to bound 24, and the epoch check removed is caught
       (``runs/murphi-models.md``, db51a39).
   * - DR-3
     - A silent path with about 768 handles fills the 512-entry transmit FIFOs of the other links
       with requests. An update then waits up to 24.6 us, and a lost-link rewind keeps the FIFOs
       full for about 475 us.
     - Serious
     - Updates and requests cross into tx_clk as two queues, and the transmit link takes updates
       first at each frame boundary, so an update waits at most for the frame in progress. The
       specification derives the 1.5 us budget stage by stage, 1,094 ns at worst. Built in the
       scheduler and the transmit link.
     - The 1.5 us check in every top-level trace, ``lines_24`` and ``spray_64paths`` among them,
       passes at 0fee3df. ``tests/unit/links/`` (update priority) passes at 0fee3df. Line rate:
       worst 0.91 us (``runs/linerate-2026-12-20.md``, b2e7f5f, RTL at 3c85360). With requests
       present, the 1.5 us check passes at 3537816 in the CI traces that carry requests,
       ``pinned_handle_early_rewind`` and ``backstop_lost_send_record`` among them. The line-rate
       trace has not been run on this RTL.
   * - DR-4
     - The send frame of PSN 5,000 fails its CRC and the packet is lost as well, so no handle
       exists and nothing rewinds it. Frames flushed by a link reset, a lost request and a lost
       update that would open a full window stall a connection the same way.
     - Serious
     - A receive link reset drains its good events first. A trailing slot with no live handle is
       requested, a rewind takes a handle so that its request repeats, and an edge not sent for the
       refresh time is sent again. Built in the receive links, the path timeout managers and the
       cache controller's walker.
     - Link side: ``crc_errors`` and ``rx_reset_mid_traffic`` pass at 0fee3df, each with the
       expected hole where an event was lost. At 3537816 ``crc_errors`` passes in CI and
       ``rx_reset_mid_traffic`` fails on a model error, the lost-link walk of ring 2 starting only
       after link 2 relocked. It passes on the working tree over 9652915 (see R5-1). Recovery:
       trace ``backstop_lost_send_record`` passes at 3537816 in CI. Its packets lost with their send
       frames are requested by the backstop, and the last one sent by the edge refresh. Model tests
       ``idle_connection_never_requested`` and ``edge_refresh_after_programmed_time`` pass at 0fee3df
       and at 3537816.
   * - DR-5
     - 40 active connections thrash the cache, the miss buffer reaches its high-water mark and
       every link stays in XOFF beyond the timeout. Every path with live handles times out, and up
       to 3 x 12,288 packets are requested although their ACKs are waiting in the engines.
     - Serious
     - Handle ageing stops while any link that is up is held in XOFF. A full ring rewinds its oldest
       handle early for a send, so it never holds ageing still for good. Built in the tick generator,
       which gives no age tick while such a link is held in XOFF, and in the path timeout managers.
     - XOFF path: ``xoff_stall`` and ``conn_25_parked`` pass at 0fee3df and at 3537816 in CI. Trace
       ``ageing_frozen_in_xoff`` (the parked-age XOFF holds every engine for three handle timeouts)
       fails at 3537816 on a drain record the model does not expect (known issue). Model test
       ``ageing_stops_during_xoff`` passes at 0fee3df and at 3537816.
   * - DR-6
     - Handles are taken in send order, so occupancy is the span back to the oldest live handle.
       At about 12,000 live handles the slack is 288 sends (24 us), and one pinned handle stops the
       plane.
     - Serious
     - Age timeouts bound the span, and a full ring rewinds its oldest handle early. The largest
       timeout at the maximum send rate is 1,000 us. Built in the path timeout managers, which
       rewind the tail of a full ring early with its new handle from another ring.
     - Trace ``pinned_handle_early_rewind`` (three packets whose ACKs are lost pin ring 1, which
       fills and rewinds them early) passes at 3537816 in CI. Trace ``full_rings_lost_plane`` fails
       at 3537816 (known issue, see R2-1). Model tests ``full_ring_rewinds_its_tail_early`` and
       ``full_rings_with_a_lost_plane`` pass at 3537816. They replace ``full_rings_and_lost_plane``,
       which passed at 0fee3df.
   * - DR-7
     - The plan uses 196 block RAMs where the estimates add up to 148, leaving 12 of 208.
     - Serious
     - No change to the rings. The lost-link figure of about 12,000 requests needs 12,288 handles
       per plane, 16 blocks per ring. Never evicting a line with outstanding packets would deadlock
       beyond 24 connections and leave the SRAM unused. With every queue in LUTs and two bitmap
       copies per bank the design needs 190 of 208.
     - ``runs/pnr-full-853e41b.md`` (b2e7f5f): 112 DP16KD placed for the main-path units on every
       seed. The last synthesis of the whole design takes 203 of the 208 block RAMs, and no placed
       figure of this RTL is recorded in ``runs/``.
   * - DR-8
     - Under thrash the least recently used line is evicted while its ACK sits in a receive FIFO.
       The ACK then waits about 94 us for the evict, the fill and its own refill.
     - Serious
     - A line is evictable only after it has been idle for the eviction idle time, which covers
       the worst pin-to-steering delay of 42.8 us. Built in the cache controller, which evicts only
       a line that has had no event for more than ``EVICT_IDLE`` whole ticks.
     - Parking: ``conn_25_parked`` passes at 0fee3df and at 3537816 in CI. Eviction: trace
       ``cache_thrash_40`` (48 connections at 90 M events/s) fails at 3537816 on an update 1,532 ns
       after its ACK under evict-and-fill load, and ``quiet_25th`` fails as well (known issues, see
       R2-5). Model test ``evict_and_fill_per_slot`` passes at 3537816. It replaces
       ``parked_age_and_eviction_rules``, which passed at 0fee3df.
   * - DR-9
     - A lost-link walk at one handle per cycle issues 20 M rewinds/s per bank on top of 18 M/s of
       events and an evict and fill, about 49 M/s against 40 M/s. Events back up and cached ACKs
       wait about 8.5 us.
     - Serious
     - Rewinds are paced to what the outbound links drain, 25.9 M/s in all, and events have
       priority in the banks. The bank then runs at 89 %. Built in the rewind arbiter, which issues a
       rewind only on a link with one of its 8 credits and spreads a lost link's rewinds over the
       live links in turn.
     - Link side: ``rx_reset_mid_traffic`` passes at 0fee3df. The resets of the other domains in
       mid-traffic are in ``reset_n_mid_traffic``, ``core_pll_unlock`` and ``tx_pll_unlock`` (pass
       at 590f4d4 on seed 1). At 3537816 ``reset_n_mid_traffic`` and ``core_pll_unlock`` pass in CI,
       while ``rx_reset_mid_traffic`` (see DR-4) and ``tx_pll_unlock`` (see R3-5) fail as known
       issues. Walk and pacing: trace ``lost_link_full`` fails at 3537816 because conn 1 PSN 181 is
       lost and never requested (known issue, see R3-1). Model test
       ``lost_link_walk_spread_and_paced`` passes at 3537816. It replaces
       ``lost_link_walk_order_and_completion``, which passed at 0fee3df.
   * - DR-10
     - ACKs of PSN 0 and 1 arrive 12 ns apart on planes 0 and 1, their updates leave on links 0 and
       1, and edge 2 reaches the pins before edge 1. A per-plane order check also fails when later
       events overtake a parked one, and a latency check fails for an ACK that cannot move the edge.
     - Serious
     - Outputs are compared per connection and link, with the link recorded at a free point.
       Commit order is checked per plane and connection. The 1.5 us bound applies to the ACK that
       lets the edge pass. Edge copies are checked per link.
     - All 11 top-level traces pass at 0fee3df, ``spray_64paths`` and ``one_conn_aggregate`` among
       them. The line-rate trace passes on seeds 1 to 3 with no model error
       (``runs/linerate-2026-12-20.md``, b2e7f5f). Planted bugs:
       ``make mutants`` at 0fee3df catches all 5 rows of ``tests/mutations/table.tsv`` (4 in the
       RTL, caught by failing traces, and 1 in the constraints, caught by the pin check).
   * - DR-11
     - A long sweep sent one update per 128-PSN step, up to 16 on one link.
     - Minor
     - One update when the sweep stops.
     - ``lines_24`` and ``one_conn_aggregate`` pass at 0fee3df. ``tests/unit/scan/`` passes at
       0fee3df. ``formal/pipeline.m``: no error to 40 edges (``runs/murphi-models.md``, db51a39).
   * - DR-12
     - An evicted context had no room in the SRAM, which the slot tables fill.
     - Minor
     - Every context stays on chip. Built in the cache controller, which keeps the context of all
       1,024 connections in its block RAMs.
     - Trace ``cache_thrash_40`` fails at 3537816 (known issue, see DR-8). The cache unit test
       (``make unit-cache``) passes at 3537816.
   * - DR-13
     - A rewind of an uncached connection by SRAM read-modify-write could overtake that
       connection's parked ACK.
     - Minor
     - Rewinds of a connection with parked events queue behind them. Built in steering, which parks
       such a rewind in the miss buffer, and in the cache controller's drain, which applies it in
       order.
     - ``formal/message.m`` asserts that no rewind overtakes a parked ACK: no error to bound 24
       (``runs/murphi-models.md``, db51a39). Trace ``cache_thrash_short`` (32 connections thrash the
       cache, with a rewind in the SRAM) fails at 3537816, because the engines are held in XOFF and
       trace events are never sent (known issue). Trace ``lost_link_under_thrash`` fails at 3537816
       (known issue, see R3-2). Model tests ``parked_entries_drained_in_order_into_sram`` and
       ``uncached_rewind_applied_ahead_of_the_drain`` pass at 3537816.
   * - DR-14
     - Resetting a receive link's write side made its Gray pointer jump while the core could still
       read.
     - Minor
     - Reset by a drain-first handshake, with the read side held before the write side resets. A
       stopped clock that restarts between the last empty check and the write-side reset can still
       lose one event (known issue).
     - ``rx_reset_mid_traffic`` passes at 0fee3df, fails at 3537816 and passes again on the working
       tree over 9652915 (see DR-4). ``tests/unit/links/`` (handshake, clock stop and
       first frame after the reset) passes at 0fee3df on seeds 1 to 3. The restart case is not
       tested, but a handshake that ends on a dead clock now always declares the loss (R5-2).
   * - DR-15
     - At line rate the plane rate is 12.2 M/s, not 12 M/s.
     - Minor
     - Budgets use line rate, which leaves 8.6 M/s per link for requests.
     - ``runs/linerate-2026-12-20.md`` (b2e7f5f, RTL at 3c85360): 96.2 to 99.1 M events/s taken per
       10 us at the offered 97.7 M/s, no XOFF, all three seeds pass. Requests at line rate have not
       been run, because the line-rate trace has not been run on the RTL with the path timeout
       managers.
   * - DR-16
     - The 47 us evict and fill holds only if each bank slot moves one old word out and one new
       word in.
     - Minor
     - Stated as the fill rule. Built in the cache controller's slot mover, which sends its reads
       and its write-backs in pairs over the SRAM port's two commands per transfer.
     - The cache unit test (``make unit-cache``) passes at 3537816. A slot move of 4,096 SRAM words
       takes 2,822 cycles (35.3 us) with a free SRAM, against the test's limit of 3,744 cycles
       (46.8 us), and 3,046 and 3,078 cycles with a busy one. Trace ``cache_thrash_40`` fails at
       3537816 (known issue, see DR-8).
   * - DR-17
     - A 36-bit SRAM crossing at 80 MHz carries less than 87.5 M words/s.
     - Minor
     - The crossing is 72 bits wide, 160 M words/s. Built in the SRAM controller, which takes two
       commands per core cycle.
     - The cache unit test passes at 3537816 with its slot moves in two-command transfers (see
       DR-16). The SRAM unit test (``make unit-sram``) passes at 3537816 on seeds 1 to 3 and carries
       89.0 M words/s at the pins for a random mix of reads and writes. Trace ``cache_thrash_40``
       fails at 3537816 (known issue, see DR-8).
   * - DR-18
     - CLKDIV0 of a side serves only ECLK0 and CLKDIV1 only ECLK1, so two receive links of a side
       on one ECLK index cannot both have their divided clock.
     - Minor
     - The two receive links of a side use different ECLK indices, and the transmit edge clock
       takes the other index in each bank. The gearing instances are named after their ECLK index,
       because the packer assigns edge clocks in name order.
     - Pin and bank plan. ``flow/clock_check.py`` passes in ``runs/pnr-io-only.md`` and
       ``runs/pnr-full-seed1.md`` (14b3351). The flow fails a routed run when the check fails, and
       every seed of ``runs/pnr-full-853e41b.md`` (b2e7f5f) met.
   * - R2-1
     - 24 full windows give 49,152 outstanding packets, 12,288 per plane, so all four rings are
       full. Plane 0 is lost, and its first rewind needs a handle on a full live ring, whose oldest
       live packet is rewound early and needs a handle in turn. Taking before releasing deadlocks
       the managers. Otherwise healthy packets are requested, using up the 25.9 M requests/s that
       the 475 us depends on.
     - Serious
     - Built in steering, the path timeout managers and the rewind arbiter. A send takes its handle
       when a steering lane accepts it, even if parked, and only while its ring has 64 free entries.
       A rewind takes its new handle from the first ring with 2 free entries in the arbiter's order,
       and at most 32 rewinds are in flight, so the reserve always holds a handle for them. A ring
       with a send waiting, or with 192 or fewer free positions, has its tail rewound early, with the
       new handle taken from the other rings first.
     - Trace ``full_rings_lost_plane`` (all four rings within 84 entries of full, then plane 0 is
       lost) fails at 3537816 on an ACK that never reached steering. It passes on the working tree
       over 9652915, with the last of 12,209 requests 877.7 us after the stop. Model tests
       ``full_rings_with_a_lost_plane``, ``full_ring_rewinds_its_tail_early`` and
       ``lost_link_walk_spread_and_paced`` pass at 3537816. They replace
       ``full_rings_and_lost_plane`` and ``lost_link_walk_order_and_completion``, which passed at
       0fee3df. ``formal/message.m``: rings and slots agree and no state is stuck, to bound 24
       (``runs/murphi-models.md``, db51a39).
   * - R2-2
     - 24 cached connections each wait for their trailing slot with the other 2,047 acknowledged,
       and the 24 missing ACKs arrive within 0.5 us. A sweep of 2,048 slots at 128 per step takes
       16 steps, 24 x 16 x 12.5 ns = 4.8 us, so most of the 24 updates miss 1.5 us.
     - Serious
     - Fixed in the built scan. The acked bit's meaning flips with the epoch, so nothing is
       cleared, and summary flags per bitmap word let a sweep skip complete groups. A sweep takes
       one read in this case, and the derived worst latency is 1,094 ns.
     - Long-sweep case of ``tests/unit/scan/`` passes at 0fee3df: every sweep took one read, and
       the last update left the scan 512 ns after the first trailing ACK was offered. The
       top-level 1.5 us check passes at 0fee3df in ``lines_24`` and ``one_conn_aggregate``, and at
       line rate the worst is 0.92 us (``runs/linerate-2026-12-20.md``). The top-level trace
       ``long_sweep_24`` gives the case itself at the pins: 24 connections each waiting only for
       its trailing slot, 24 ACKs within 0.5 us, every update a whole window ahead and at the pins
       within 787 ns (passes at 590f4d4).
       ``formal/pipeline.m``: no error to 40 edges, and the same-edge merge removed is caught
       (``runs/murphi-models.md``, db51a39).
   * - R2-3
     - An idle connection has PSNs 0 to 99 acknowledged, so its edge is 100 and slot 100 has no
       live handle. The backstop requests PSN 100, which was never sent, for as long as the
       connection is idle, on up to 1,024 connections.
     - Serious
     - Built in the cache controller. The context keeps the highest PSN reported sent, and the
       walker checks a trailing slot only when that is at or beyond the edge. A lost last send record
       is covered by the edge refresh, to which the engine answers an unchanged edge by reporting
       its unacknowledged sends again (assumed engine behaviour). The highest PSN feeds no slot
       decision, so DR-2 stays fixed.
     - Trace ``idle_connection_never_requested`` (an idle connection with every packet acknowledged)
       passes at 3537816 in CI with no request. The lost last send record is covered by
       ``backstop_lost_send_record`` (see DR-4). Model tests ``idle_connection_never_requested`` and
       ``edge_refresh_after_programmed_time`` pass at 0fee3df and at 3537816. The Murphi models leave
       the backstop out.
   * - R2-4
     - Plane 0 is lost after delivering PSN 100. Its request waits about 58 us behind about 500
       others in a 512-entry FIFO, the ACK arrives on plane 1 after 10 us, and the sender is asked
       to resend an acknowledged packet.
     - Serious
     - Built in the scheduler, the path timeout managers and the transmit links. A request carries
       its ring and handle, and the scheduler discards it just before the transmit link takes it
       unless the handle is still live, marked as taken by a rewind, and held by the same connection
       and slot. At most two checked requests per link wait in the transmit queue (R3-4), so an ACK
       that commits after the check lets through at most two request frames and the crossing. The
       specification states the correctness rule as of the request check.
     - Trace ``request_discarded_after_ack`` (ACKs race the timeouts of their packets) passes in
       ``make test-tb`` on the RTL of fc5a177. At 3537816 it failed on a slot committed out of
       dispatch order, because the model placed a bank rewind at its handle take, while events pass
       it until it enters the bank queue. Model test
       ``queued_request_discarded_after_ack`` passes at 0fee3df and at 3537816, and
       ``request_check_needs_rewind_flag`` checks the rewind flag and passes at 3537816.
       ``formal/message.m``: no acknowledged packet requested, to bound 24
       (``runs/murphi-models.md``, db51a39).
   * - R2-5
     - 24 connections share the full load, an event every 246 ns each, so no line idles for the
       pin-to-steering delay. The two parked events of a quiet 25th connection never reach the
       high-water mark, so nothing sends XOFF or evicts, and it waits forever.
     - Serious
     - Built in the cache controller. When the oldest parked event reaches ``PARK_AGE``, its
       ``park_xoff`` sends XOFF on every link until the eviction of a line idle for ``EVICT_IDLE``
       starts. That line is evicted and the waiting connection filled.
     - Trace ``quiet_25th`` (a quiet 25th connection behind 24 busy ones at line rate) fails at
       3537816 with its edge short of the acknowledged PSNs at the end (known issue). Model test
       ``evict_and_fill_per_slot`` passes at 3537816. It replaces ``quiet_25th_connection_filled``
       and ``parked_age_and_eviction_rules``, which passed at 0fee3df. ``formal/message.m``: no
       stuck state with a parked connection, to bound 24 (``runs/murphi-models.md``, db51a39).
       ``conn_25_parked`` passes at 0fee3df and at 3537816 in CI for parking without loss.
   * - R2-6
     - Per-path timeout lists need a 14-bit next link for each of 12,288 entries, 10 more blocks
       per plane and 40 in all, 236 of 208.
     - Serious
     - Built in the path timeout managers and the banks. No lists. Each manager walks its ring in
       send order, a whole-path rewind carries the path number, and the bank acts only if the slot's
       path matches. Each manager takes 19 blocks, 18 for the ring entries and 1 for the done bits.
     - Trace ``silent_path_rewound`` (a dead path is rewound whole) passes in ``make test-tb`` on
       the RTL of fc5a177. At 3537816 it failed on the same model rule of the ring order as
       ``single_drops_busy_path`` (DR-1). Model tests
       ``timeout_walk_in_send_order`` and ``silent_path_rewound_only_where_path_matches`` pass at
       0fee3df and at 3537816. ``formal/message.m`` walks a silent path with the bank's path check,
       no error to bound 24 (``runs/murphi-models.md``, db51a39). Block RAMs: see DR-7.
   * - R3-1
     - Link 2 is lost. Each rewind's request goes on the slot's plane or the next up link and takes
       its handle from that link's ring, so all 12,288 requests go to link 3, which has 8.63 M
       requests/s beside its updates: 1,424 us of requests, about 1,470 us in all against 1 ms.
     - Serious
     - The rewind arbiter spreads lost-link rewinds over every live link in turn, each paced by its
       own 8 credits, and takes the new handle from the carrying link's ring.
     - Trace ``lost_link_full`` (12,010 live handles on plane 2, link 2 lost) fails at 3537816: conn 1
       PSN 181 is never requested (known issue). The walk stops after 2,960 candidates (R5-3).
       Model test ``lost_link_at_full_size``: 12,000 requests, 4,000 on each live link, last at
       463.5 us.
   * - R3-2
     - 30 active connections, six of them uncached with parked events, and a link is lost. Their
       rewinds wait behind serial fills of about 159.6 us each, so the sixth connection's first
       request leaves after about 1,000 us.
     - Serious
     - The miss buffer is drained in order into SRAM read-modify-writes for uncached connections,
       without a fill. A rewind of an uncached connection is parked behind that connection's events
       and applied in the SRAM by the same drain. Fills serve only window advance.
     - Trace ``lost_link_under_thrash`` fails at 3537816 on a drain record the model does not expect
       (known issue). Model tests ``parked_entries_drained_in_order_into_sram`` and
       ``uncached_rewind_applied_ahead_of_the_drain`` pass.
   * - R3-3
     - The interface document zeroed all 2M SRAM words after an SRAM reset, while the specification
       kept them. Zeroed, an uncached connection with edge 3,000 and 2,048 outstanding sends is
       later filled as free slots of epoch 0, positions 3,000 to 4,095 read as acknowledged, and the
       update to 4,096 passes 1,096 unacknowledged packets.
     - Serious
     - An SRAM reset alone keeps the contents, and the controller reissues its commands in flight.
       Each connection has a table-valid flag in the context, cleared by a core reset. A fill of a
       connection without it writes free words without reading, and its first read-modify-write
       zeroes its table first.
     - Trace ``sram_reset_keeps_tables`` fails at 3537816 on an update 1,516 ns after its ACK (known
       issue); the fill after the SRAM reset itself reads the kept words. Model test
       ``fill_carries_the_sram_words`` and the SRAM unit test's reset cases pass.
   * - R3-4
     - A request passes the check and enters transmit link 1's queue. Receive link 1 is lost, the
       slot is rewound again onto link 2, resent and acknowledged, and link 1 relocks 2 ms later and
       sends the old request for an acknowledged packet. A 20 us engine XOFF does the same.
     - Serious
     - At most two checked requests per link wait toward the pins, and the transmit link discards
       its queued requests while the engine holds it in XOFF or while it trains. The handles stay
       live, so the walk or the repeat asks again.
     - Trace ``request_on_link_down`` fails at 3537816 on a lost-link candidate the model finds not
       live. The candidate had waited in its manager's queue, and the testbench now records it at
       the queue write. The trace passes on the working tree over 9652915. Model test
       ``request_discarded_at_transmit_side`` and the transmit-link unit test's discard check pass.
   * - R3-5
     - The last ACK of a full window arrives, its update waits in transmit link 1's queue, and the
       left PLL unlocks and clears it. No ACK is left to start a sweep, so the sender stalls for
       about 1,000 us until the edge refresh.
     - Serious
     - When a transmit reset or a link loss ends a link's liveness, the cache controller sends the
       current edge of every connection whose last update went to that link again, on a live link.
       The walker (``conn_walker``) takes the link from the scheduler's route record and resends
       within one pass of 12.8 us.
     - Traces ``tx_reset_full_window``, ``tx_pll_unlock`` and ``tx_pll_unlock_right`` fail at
       3537816, because the walker guessed the link of the last update at the handshake, and pass
       in CI with ``conn_walker``. Model tests ``edge_resent_after_link_loss`` and
       ``edge_not_owed_after_xoff_and_settled_by_a_move`` and the walker unit test pass.
   * - R3-6
     - A fill that finds an uncorrectable SRAM word rebuilt it as free of epoch 0, which reads as
       acknowledged where PSN bit 11 is 1.
     - Minor
     - The word is rebuilt as rewound with no handle and the epoch of its window PSN, so it reads as
       unacknowledged and the backstop requests it. It is counted.
     - Trace ``sram_double_error_fill`` fails at 3537816: the rebuilt slot is requested 347.8 us after
       its send against the trace's 277 us bound, because the walker's pass took up to 90 us and it
       noted an edge move only at its visit. It passes in CI with ``conn_walker``, which records the
       age tick of each move as it happens and passes in 12.8 us. Model tests ``uncorrectable_fill_rebuilt_unacknowledged`` and
       ``uncorrectable_fill_backstop`` and the cache unit test pass.
   * - R3-7
     - At a link loss only the lost link's FIFO was drained, while ACKs for its packets can wait in
       the other three FIFOs for up to 42.7 us and commit after the first rewinds are requested.
     - Minor
     - All four receive FIFOs are drained up to the write pointers they had at the loss before the
       walk starts.
     - Trace ``acks_in_other_fifos_at_loss`` passes at 3537816 in CI.
   * - R3-8
     - A host reset of a healthy link ignores good frames until the engine sees our training frames,
       about 5 events, and each lost ACK becomes a needless request.
     - Minor
     - The host port sends XOFF first and waits for its reaction bound before the reset.
     - Trace ``link_reset_host`` fails at 3537816 on a second request that the testbench rejects.
       Its cause was the engine model, which lost the event marked for the first frame after the
       relock when that frame still carried our xoff. It passes on the working tree over 9652915.
       The host unit test checks the XOFF-first sequence.
   * - R4-1
     - A cached slot holds a live handle h of ring 1 and its word takes a double-bit error. The
       ACK is decided on a free slot of epoch 0 (DEC_EARLY_ACK) and releases nothing, so h stays
       live with no slot holding it. Its timeout rewind skips, the walk does not return, the tail
       stays at h, and after about 1.0 ms ring 1 has no room for sends. Lane 1 stalls, plane 1 is
       held in XOFF, and with it all ageing stops.
     - Serious
     - A rewind that skips because its slot no longer holds the old handle reports that handle as a
       possible orphan. The ring releases it only if it is still live and at least
       ``HANDLE_TIMEOUT`` old, because a position taken again after a release is always younger.
       Early rewinds follow each other's commit, acted or skipped, so a full ring is emptied.
     - Trace ``bank_double_error_orphan`` passes at 3537816 in CI: the orphan is released and 13,000
       later sends need no early rewind. Independent ring test ``tests/unit/ringtest`` checks orphans
       accepted and refused by age.
   * - R4-2
     - Two demands wait and line L is the only evictable line. The fill of the first ends, and L,
       never stamped as used by the insert, is chosen again at once. The scan evict clears the new
       connection's pending sweep before the round robin reaches it, so an edge that the SRAM path
       had already let pass never moves.
     - Serious
     - A line is stamped as used at its insert, by every event and by every replay. The scan evict
       is a handshake that completes only when the line has no pending bit and no sweep in flight,
       after steering and the bank pipelines hold no operation of it. An idle line must have had no
       event for more than ``EVICT_IDLE`` whole ticks.
     - Trace ``two_demands_one_idle_line`` passes in ``make test-tb`` on the RTL of fc5a177. At
       3537816 it failed on a direct-port rewind replayed into the bank of its newly filled
       connection, which the testbench did not record. The testbench records the drain's
       direct-port decisions and steering's parked-behind flags, and the specification states the
       replay ("Uncached connections"). Model test ``line_moved_only_after_sweep_and_sram_quiet``
       passes.
   * - R4-3
     - After a core reset every context reads highest sent 0 and edge 0, so after 200 us the
       backstop asks for PSN 0 of every idle connection, a packet never sent, zeroes up to 1,024
       SRAM tables for it and repeats the request every 100 us.
     - Serious
     - The highest PSN sent resets to 2^24 - 1, which reads as nothing sent. A check restarts the
       connection's edge-still time, so it is made at most once per ``TRAIL_TIMEOUT``.
     - Trace ``idle_connection_never_requested`` passes at 3537816 in CI. Trace ``idle_after_reset``
       fails on its latency-coverage check (known issue).
   * - R4-4
     - Link 0 is lost with its 12,288 handles spread over about 1,000 connections, 24 of them
       cached. Nearly every rewind parks behind up to 256 events in the miss buffer and holds its
       credit there, so the 24 credits of the three live links turn over every 2.9 us or more and
       the rewinds take 1.5 ms or more.
     - Serious
     - A rewind of an uncached connection with no entry in the miss buffer goes straight to the
       SRAM path, ahead of the drain. Only a rewind whose connection has parked entries parks, its
       credit returns when it parks, and at most 128 rewinds may be parked.
     - Trace ``lost_link_under_thrash`` fails at 3537816 (see R3-2). Cache unit test: direct rewinds
       at 28.6 M/s and the drain at 27.5 M/s, against 25.88 M/s.
   * - R4-5
     - The drain has a read-modify-write of connection d in flight when the fill of d starts. The
       fill reads the SRAM word before the drain writes it, so the send is written to a stale SRAM
       copy and its handle and effect are lost.
     - Serious
     - A fill's first SRAM access waits until the SRAM path has no read-modify-write of the old or
       the new connection in flight.
     - No top-level trace. Model test ``line_moved_only_after_sweep_and_sram_quiet`` and the cache
       unit test's fill-order check pass.
   * - R4-6
     - A connection given a line while older entries of it remain in the miss buffer parks its new
       ACKs behind up to 256 entries, about 5.9 us, though it is cached when they reach the pins.
     - Minor
     - None. The bound applies to such a line and is not met there, a listed miss (README, known
       issue 3).
     - Trace ``parked_behind_acks`` (outside CI, fails with updates up to 9.0 us after their ACK at 182a43f).
   * - R4-7
     - The largest timeout ignored the 64-entry send reserve: (12,288 - 64) / 12.21 M/s - 5 us =
       996 us, not 1,000 us.
     - Minor
     - ``HANDLE_TIMEOUT`` x ``TICK`` must not exceed 995 us at line rate.
     - Specification, "Largest timeout".
   * - PD-1
     - Engine 1 holds link 1 in XOFF. The host disables all 16 paths of plane 1, and a notice that
       followed the link rule would leave on link 2 with mask 0xFFFF and no plane, so engine 2 stops
       spraying on 16 of its own paths.
     - Serious
     - A notice carries its plane and is never moved. Each plane holds its latest notice and sends
       it on its own link when the mask changes, when the link becomes live again and every
       ``EDGE_REFRESH``. Specification, "Path disable".
     - None yet: path disable is not built in the RTL or the model (README known issue 6).
   * - PD-2
     - A tx_clk_left unlock clears the queues of links 0 and 1 while plane 0's notice is queued. A
       resend only on relock would wait for the ``EDGE_REFRESH`` repeat, up to 16.3 ms, while engine 0
       keeps spraying on disabled paths.
     - Serious
     - The held notice is sent again whenever its link becomes live again, which includes the end of
       a transmit reset and of the engine's xoff.
     - None yet (as PD-1). The transmit-reset trace must include a disable.
   * - PD-3
     - A core reset brings plane 0's change number from 5 back to 0. An engine that keeps only newer
       notices refuses the next ones and sprays on the newly disabled path for good.
     - Serious
     - Notices stay in order on their own link, so the engine applies every notice, and the first
       after each training whatever its number. The number is 0 after a core reset and only shows a
       missed change.
     - None yet (as PD-1).
   * - PD-4
     - With ``HANDLE_TIMEOUT`` at 900 us, a send 5 us after a disable walk starts is reached only by
       the next walk, 251 us after its take, beyond the one-walk bound first written. Reusing the
       silence flag, an ACK on the path would also clear the need for the next walk.
     - Minor
     - A disabled path is due whenever it has had a send since its last walk started, and only a walk
       start clears that. The bound is two walks of the ring, 307 us, plus candidate pacing.
     - None yet (as PD-1).
   * - PD-5
     - An engine that retransmits on the disabled path loops: resent, lost, walked and requested on
       every walk, until the connection's window fills.
     - Minor
     - The assumed engine behaviour now includes no retransmission on a disabled path after the
       notice.
     - Specification, "Path disable". No test of the engine side.
   * - PD-6
     - ``PATH_DISABLE`` had no address, bit order or reset value, and the notice no payload layout.
     - Minor
     - Addresses 0x0020 and 0x0021, reset by a core reset only, and the notice layout are in
       "Path disable". The interface document takes them when the feature is built.
     - None yet (as PD-1).
   * - T-1
     - ``EDGE_REFRESH`` 5 ticks and ``HANDLE_TIMEOUT`` 20 ticks: a packet whose send was recorded is
       lost at a stalled edge. Every refresh makes the engine report it again as a retransmitted
       send, which gives it a new handle, so its handle never reaches the timeout and the packet is
       never requested. The slow walker had hidden this by refreshing about once in 90 us.
     - Serious
     - ``EDGE_REFRESH`` must be set above ``HANDLE_TIMEOUT`` plus two ticks (specification, "Timeout
       walk"). Trace ``backstop_lost_send_record`` now sets 30 and 20 ticks, and its packet lost with
       the last send record gets a bound that includes the refresh time.
     - Trace ``backstop_lost_send_record`` passes in CI.
   * - T-2
     - The reference model owed a resent edge whenever a link stopped being live, an engine's XOFF
       included, and kept a moved update's old link as the last one unless the two matched. An
       engine's XOFF loses nothing, and the rule says so.
     - Minor
     - The model owes a resent edge only at ``link_dead`` and takes every moved update as the
       connection's last update on its new link, as the scheduler's route record does.
     - Model test ``edge_not_owed_after_xoff_and_settled_by_a_move`` passes. Planted: with the old
       move rule restored the test fails.
   * - R5-1
     - Link 2 loses its clock while steering's lane of link 0 waits 26 us behind duplicate ACKs.
       Link 2 relocks before the other FIFOs reach their marks, and its engine sends again. The walk
       of ring 2 ends at the head of its start, so it would rewind sends taken after the relock,
       whose packets are healthy.
     - Serious
     - A lost link stays in reset (``relock_hold`` of the receive link) until its plane's walk has
       started. The walk start also waits for the lost link's own mark, because that link is down
       from the start of its drain while the drain still delivers its FIFO.
     - Trace ``rx_reset_mid_traffic`` passes on the working tree over 9652915. Receive-link unit test
       ``RELOCKHOLD`` passes on seeds 1 to 3 and fails on a copy that ignores ``relock_hold``.
   * - R5-2
     - A host reset of link 1 meets a forwarded clock that has just stopped. No hold acknowledge
       comes, the handshake ends on the dead clock, and no loss is declared, so plane 1 is not
       walked. A clock that restarts before the write-side reset can write an event that the reset
       discards.
     - Minor
     - A clock found dead during the handshake declares the loss, once per handshake, as a stopped
       clock does while the link runs. An event lost in the restart gap is then covered like a frame
       on the wire at a loss.
     - Receive-link unit test ``RESETSTOP`` passes on seeds 1 to 3 and fails on a copy without the
       declaration. The restart gap itself is not reached by any test.
   * - R5-3
     - A lost link's walk rewinds uncached connections. A parked rewind waits in the drain's stage B
       for a credit of link 0, while all 8 credits of link 0 are held by direct rewinds that wait on
       the cache controller's direct port behind it. The drain and the walk stop for good. The same
       wait closes through steering's rewind lane once 128 rewinds are parked: lane rewinds hold the
       credits and wait for park room that only the drain frees, and an eviction's ``line_busy``
       waits for the lane to empty while the drain's head waits for the eviction.
     - Serious
     - The rewind arbiter issues on a link only while it has at most 5 credits in flight, and the
       drain replays while it has at most 6, with its takes three cycles apart, so a replay waits
       only for earlier replays and a link never holds more than 8. The arbiter also issues only
       while steering's parked count plus all credits in flight is at most 124 and the miss buffer's
       entries plus those credits at most 500, and events park only below 472 entries, so every
       rewind that holds a credit finds room to park and the lane never waits for the drain. A
       simulation check in steering fails the run if a rewind ever waits to park. An event lane that
       waits at 472 entries keeps an eviction's ``line_busy`` high, and the drain holds neither
       connection of the eviction until ``line_busy`` has fallen, so the lane gets its room.
     - Traces ``drain_wait_lost_link``, ``drain_wait_thrash`` and ``drain_wait_own_eviction`` stop
       the drain before the change and pass in CI at 182a43f. On other link-model seeds the last two
       report late backstops and requests while 124 parked rewinds wait behind evictions (README
       known issue 2). ``lost_link_full`` walks all 12,010 candidates. Rewind arbiter unit test: at most 6 issued and 8 in flight per link, no
       issue without park room, and it fails on copies without either rule.
   * - R5-4
     - Path 60 dies and only ring 3 offers timeout candidates. After its first issue the arbiter's
       turn is 4 (the backstop), and turn + offset was summed in three bits, so 4 + 4 wrapped to 0
       and ring 3 was never offered again. Its candidate queue filled, the walk stopped, and the lost
       packets of the path were never requested.
     - Serious
     - The sum is taken in four bits, so every source is offered from every turn.
     - Rewind-arbiter unit test "plane 3 alone" passes and fails on a copy with the three-bit sum. The
       random trace of that case (``make test-random``, seed 1, random_005) no longer reports a
       handle aged without a candidate.
   * - T-3
     - ``cache_thrash_short``: eight connections that were never cached park their events. The
       first read-modify-write of each zeroed its 2,048 SRAM words, 16.4 us at the SRAM's write
       rate and longer behind an evict and fill, and the in-order drain waited for it. The miss
       buffer stayed above its XOFF level for 390 us, the links were held in XOFF 93.5 % of the
       run, and 1,034 events per link were never sent.
     - Serious
     - A table that is not valid is zeroed lazily up to a per-connection mark. A read-modify-write
       at or above the mark zeroes only the slots below its own, at the top SRAM priority, and reads
       its own slot as a zero word. A fill of such a table reads below the mark and takes the rest
       as free words.
     - Cache unit test: zeroed-mark, first-read and partial-fill checks, caught by the planted
       ``zero-skipped``, ``rmw-fresh-read`` and ``fill-partial-read`` copies. Drain 28.3 M/s and
       direct rewinds 31.0 M/s with the SRAM free. ``cache_thrash_short`` now sends every event
       (XOFF 68.7 %) but still fails on lost packets never requested (known issue).
   * - T-4
     - A backstop CHECK of an uncached connection relied on a send that the drain had decided on
       and not yet committed, and the model refused it as a backstop with nothing sent
       (``sram_errors``, conn 31).
     - Minor
     - The model counts a send that the drain has taken as reported sent.
     - ``sram_errors`` no longer reports it.
   * - T-5
     - A rewind taken from the direct port after its connection had been filled was applied in the
       bank without the replay flag, and the model looked for it among steering's dispatches.
     - Minor
     - The model matches it against the direct port's rewinds.
     - ``cache_thrash_short`` no longer reports it.
   * - T-6
     - The parked-age XOFF ends when the eviction starts, but the model flagged the oldest demand
       as aged with no XOFF and no fill until the first FILL (``sram_errors``, conn 31).
     - Minor
     - A line removed and not yet filled counts as the fill of the oldest demand.
     - ``sram_errors`` no longer reports it.
   * - T-7
     - A replay marked its line used when the bank took it, the model at its commit. A tick between
       the two let the line be evicted one tick early by the model's count (``sram_errors``, line
       19 evicted after 44 ticks idle).
     - Minor
     - The cache controller marks the line at the replay's commit.
     - ``sram_errors`` no longer reports it.
   * - R6-1
     - Engine k sends 16 bad frames and then a good frame with the ACK of a packet of plane k+1. The
       16th bad frame declares the loss and the receive link ignores the next frame, so the ACK never
       commits. An ACK still in the receive pipeline when rx_clk stops is lost the same way. The
       engine has released the packet and, by the documents, ignores the requests that follow, so
       the window stays at that PSN for good.
     - Serious
     - The engine answers a request for a packet whose ACK it has already sent by sending that ACK
       again on the request's link, and never resends such a packet (interface, "Retransmit
       requests"). The repeated ACK commits as any ACK. The restart gap of the receive deskew is
       covered by the same rule.
     - Traces ``ack_after_bad_frames`` and ``ack_before_clock_stop`` fail before the rule (a resend
       of the acknowledged packet by the engine model) and pass in CI after it. Model test of an ACK
       lost with its link, the walk, the request and the repeated ACK.
   * - R6-2
     - The host resets link k and engine k's clock then stops for good. Our xoff toward link k stays
       set while the link is down, and ageing stopped while any xoff bit was set, so no handle of any
       plane timed out again.
     - Serious
     - Ageing is held only by our xoff toward a link that is up, because a link that is down carries
       no ACK to hold back.
     - Trace ``link_reset_dead_engine`` fails before (no request) and passes in CI after. The engine
       model no longer stretches the request bound by xoff time toward a link that is down.
   * - R6-3
     - ``EVICT_IDLE`` 255: the line-idle count saturated at 255 and the pick required more than
       ``EVICT_IDLE``, so no line was ever evictable and a 25th connection held every link in XOFF.
       Timers counted tick edges since their start and fired at the register value, so the first,
       partial tick counted whole and the handle timeout fired up to a tick early.
     - Serious
     - Every timer fires once its count of ticks is above the register, so at least that many whole
       ticks have passed, and every such count saturates at 256: handle age, orphan age, path
       silence, the backstop, the line-idle count and the parked-demand age.
     - Traces ``evict_idle_255`` and ``handle_timeout_phase`` fail before and pass in CI after, with
       ``evict_idle_254`` as the neighbour; the checker requires every timeout request to leave the
       pins no sooner than the timeout after its handle's take. Unit tests of the timeout manager,
       walker and cache at 255 ticks.
   * - R6-4
     - A connection whose first events were applied in the SRAM by read-modify-write has a table
       zeroed up to slot 2 and not valid. Its fill read all 2,048 words, 2,046 of them never written
       since the reset, a full table of SRAM reads that the bandwidth budget does not count.
     - Minor
     - A fill reads a slot only if the table is valid or the slot is below the mark, and takes the
       others as free words once all earlier reads have returned.
     - Trace ``fill_zeroed_table`` (at most 4 reads of the table) fails before with 2,051 reads and
       passes in CI after. Cache unit test: one read for a table zeroed below slot 1.
   * - R6-5
     - Evict and fill under 97.7 M events/s took 104 to 110 us against 46.8 us. At most two fills
       could wait, in slot order, so a fill waiting for a free accept edge of its bank held the next
       one while the other banks' free edges went unused (4.8 M fills/s per bank against 10.94).
     - Serious
     - Each bank has its own 16-deep fill queue and write-back FIFO, so a fill waits only for its own
       bank's free edges. The SRAM then sets the pace, about 3,080 cycles for 4,096 words.
     - Trace ``evict_fill_line_rate`` (bound 46.8 us) fails before at 76.9 us and measures 33.1 us
       after. Cache unit test: every slot once, at most 64 slots ahead of the oldest unfilled slot.
   * - R6-6
     - A transmit PLL loses lock under line-rate traffic. The core-side queue reset of its links
       asserted at any point of a core cycle, and the scheduler read the FIFO's ready as a plain
       level, so flops on the two sides of one core edge could disagree: an update sent twice, a
       mixed connection and PSN, or a queue count one off. The host port's read word could mix the
       register with ones or zeros on a core reset.
     - Serious
     - The transmit resets rise on a core edge (the lock passes two core flops while the core runs),
       a core reset reaches the tx_clk side of the queues through two tx_clk flops, the SRAM
       sequencer clears on an sram_clk edge, the receive links' core side reads its own control
       state, each QSPI word takes its valid flag from one flop, and the answer word has no reset.
       The lint waiver of asynchronous resets used as data covers ``core_rst`` alone.
     - ``make lint`` with the narrowed waiver fails before (9 nets) and passes after. The reset
       traces pass on seeds 1 to 3. No zero-delay simulation can show the fault itself.
   * - R6-7
     - The routed crossing check found synchronizer first stages by name only. The SRAM command and
       completion queues, the transmit queue storage and the host words cross as held data with no
       synchronizer and had no bound after routing.
     - Serious
     - The check traces every path between two clocks and requires each to be a synchronizer input,
       a listed asynchronous clear or a listed held-data crossing within its bound.
     - ``make ooc-crossings``: the four units with crossings routed with both clocks pass; the check
       fails on renamed cells and on a bound below the routed delay. The whole design does not route.
