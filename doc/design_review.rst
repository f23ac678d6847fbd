=============
Design review
=============

This table keeps the findings of the design review of the architecture (DR-1 to DR-18) and of the
second review of the plan (R2-1 to R2-6), each with its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. "Passes at 0fee3df" means that the test was run
on a clean checkout of that commit. A run record is named with the commit that added it. A unit that
does not exist yet is marked "not yet built", and where the rule is already in the reference model
(``model/``) or a Murphi model, the test there is named.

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
       whole.
     - Not yet built (path timeout manager). Model test ``timeout_walk_in_send_order`` passes at
       0fee3df. Planned RTL test: single drops in ``spray_64paths``, each requested within its bound.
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
       present: not yet built (path timeout manager).
   * - DR-4
     - The send frame of PSN 5,000 fails its CRC and the packet is lost as well, so no handle
       exists and nothing rewinds it. Frames flushed by a link reset, a lost request and a lost
       update that would open a full window stall a connection the same way.
     - Serious
     - A receive link reset drains its good events first. A trailing slot with no live handle is
       requested, a rewind takes a handle so that its request repeats, and an edge not sent for the
       refresh time is sent again.
     - Link side: ``crc_errors`` and ``rx_reset_mid_traffic`` pass at 0fee3df, each with the
       expected hole where an event was lost. Recovery: not yet built (path timeout manager,
       connection cache and SRAM controller). Model tests ``idle_connection_never_requested`` and
       ``edge_refresh_after_programmed_time`` pass at 0fee3df.
   * - DR-5
     - 40 active connections thrash the cache, the miss buffer reaches its high-water mark and
       every link stays in XOFF beyond the timeout. Every path with live handles times out, and up
       to 3 x 12,288 packets are requested although their ACKs are waiting in the engines.
     - Serious
     - Handle ageing stops while any link is held in XOFF. A full ring rewinds its oldest handle
       early for a send, so it never holds ageing still for good.
     - XOFF path: ``xoff_stall`` and ``conn_25_parked`` pass at 0fee3df. Ageing: not yet built
       (path timeout manager). Model test ``ageing_stops_during_xoff`` passes at 0fee3df.
   * - DR-6
     - Handles are taken in send order, so occupancy is the span back to the oldest live handle.
       At about 12,000 live handles the slack is 288 sends (24 us), and one pinned handle stops the
       plane.
     - Serious
     - Age timeouts bound the span, and a full ring rewinds its oldest handle early. The largest
       timeout at the maximum send rate is 1,000 us.
     - Not yet built (path timeout manager). Model test ``full_rings_and_lost_plane`` passes at
       0fee3df.
   * - DR-7
     - The plan uses 196 block RAMs where the estimates add up to 148, leaving 12 of 208.
     - Serious
     - No change to the rings. The lost-link figure of about 12,000 requests needs 12,288 handles
       per plane, 16 blocks per ring. Never evicting a line with outstanding packets would deadlock
       beyond 24 connections and leave the SRAM unused. With every queue in LUTs and two bitmap
       copies per bank the design needs 190 of 208.
     - ``runs/pnr-full-853e41b.md`` (b2e7f5f): 112 DP16KD placed for the built units on every seed.
       The 78 blocks of the miss buffer and the units not yet built are derived.
   * - DR-8
     - Under thrash the least recently used line is evicted while its ACK sits in a receive FIFO.
       The ACK then waits about 94 us for the evict, the fill and its own refill.
     - Serious
     - A line is evictable only after it has been idle for the eviction idle time, which covers
       the worst pin-to-steering delay of 42.8 us.
     - Parking: ``conn_25_parked`` passes at 0fee3df. Eviction: not yet built (connection cache and
       SRAM controller). Model test ``parked_age_and_eviction_rules`` passes at 0fee3df.
   * - DR-9
     - A lost-link walk at one handle per cycle issues 20 M rewinds/s per bank on top of 18 M/s of
       events and an evict and fill, about 49 M/s against 40 M/s. Events back up and cached ACKs
       wait about 8.5 us.
     - Serious
     - Rewinds are paced to what the outbound links drain, 25.9 M/s in all, and events have
       priority in the banks. The bank then runs at 89 %.
     - Link side: ``rx_reset_mid_traffic`` passes at 0fee3df. The resets of the other domains in mid-traffic are in ``reset_n_mid_traffic``, ``core_pll_unlock`` and ``tx_pll_unlock`` (pass at 590f4d4 on seed 1). Walk and pacing: not yet built (path
       timeout manager). Model test ``lost_link_walk_order_and_completion`` passes at 0fee3df.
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
     - Every context stays on chip.
     - Not yet built (connection cache and SRAM controller).
   * - DR-13
     - A rewind of an uncached connection by SRAM read-modify-write could overtake that
       connection's parked ACK.
     - Minor
     - Rewinds of a connection with parked events queue behind them.
     - ``formal/message.m`` asserts that no rewind overtakes a parked ACK: no error to bound 24
       (``runs/murphi-models.md``, db51a39). RTL: not yet built (path timeout manager, connection
       cache and SRAM controller).
   * - DR-14
     - Resetting a receive link's write side made its Gray pointer jump while the core could still
       read.
     - Minor
     - Reset by a drain-first handshake, with the read side held before the write side resets. A
       stopped clock that restarts between the last empty check and the write-side reset can still
       lose one event (known issue).
     - ``rx_reset_mid_traffic`` passes at 0fee3df. ``tests/unit/links/`` (handshake, clock stop and
       first frame after the reset) passes at 0fee3df on seeds 1 to 3. The restart case is not
       tested.
   * - DR-15
     - At line rate the plane rate is 12.2 M/s, not 12 M/s.
     - Minor
     - Budgets use line rate, which leaves 8.6 M/s per link for requests.
     - ``runs/linerate-2026-12-20.md`` (b2e7f5f, RTL at 3c85360): 96.2 to 99.1 M events/s taken per
       10 us at the offered 97.7 M/s, no XOFF, all three seeds pass. Requests at line rate: not yet built (path timeout manager).
   * - DR-16
     - The 47 us evict and fill holds only if each bank slot moves one old word out and one new
       word in.
     - Minor
     - Stated as the fill rule.
     - Not yet built (connection cache and SRAM controller).
   * - DR-17
     - A 36-bit SRAM crossing at 80 MHz carries less than 87.5 M words/s.
     - Minor
     - The crossing is 72 bits wide, 160 M words/s.
     - Not yet built (connection cache and SRAM controller).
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
     - A rule for a unit not yet built. A rewind frees its handle before it takes one, from the
       carrying link's ring or else the next ring with room, named by the slot's 2-bit ring field.
       Early rewinds are made only for sends. Every lost-plane rewind frees its ring's tail, so the
       walk never rewinds early. A send takes its handle when steering accepts it, even if parked,
       and a rewind that finds no room is retried later. How the freed position reaches the waiting
       send is still open. The built steering stamps dispatched sends from a wrapping counter.
     - Model tests ``full_rings_and_lost_plane`` and ``lost_link_walk_order_and_completion`` pass
       at 0fee3df. ``formal/message.m``: rings and slots agree and no state is stuck, to bound 24
       (``runs/murphi-models.md``, db51a39). Planned RTL test: a lost plane with all four rings
       full, once the timeout manager exists.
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
     - A rule for units not yet built. The context keeps the highest PSN reported sent, and a
       trailing slot is requested only when that is at or beyond the edge. A lost last send record
       is covered by the edge refresh, to which the engine answers an unchanged edge by reporting
       its unacknowledged sends again (assumed engine behaviour). The highest PSN feeds no slot
       decision, so DR-2 stays fixed.
     - Model tests ``idle_connection_never_requested`` and ``edge_refresh_after_programmed_time``
       pass at 0fee3df. The Murphi models leave the backstop out. Planned RTL test: an idle
       connection with the backstop running, no request expected.
   * - R2-4
     - Plane 0 is lost after delivering PSN 100. Its request waits about 58 us behind about 500
       others in a 512-entry FIFO, the ACK arrives on plane 1 after 10 us, and the sender is asked
       to resend an acknowledged packet.
     - Serious
     - A rule for units not yet built. A request carries its ring and handle, and the scheduler
       drops it just before the transmit link takes it unless the handle is still live, taken by a
       rewind, for the same slot. The transmit request queue has 16 entries. A request can still
       leave up to 16 request frames after its check, about 1.9 us at 8.6 M requests/s, and an ACK
       committed in that time does not stop it. Whether that meets the specification's
       correctness target is open.
     - Model test ``queued_request_discarded_after_ack`` passes at 0fee3df, but the model does not
       yet check the rewind flag. ``formal/message.m``: no acknowledged packet requested, to bound 24
       (``runs/murphi-models.md``, db51a39). Planned RTL test: a request queued behind others while
       the ACK arrives on another plane.
   * - R2-5
     - 24 connections share the full load, an event every 246 ns each, so no line idles for the
       pin-to-steering delay. The two parked events of a quiet 25th connection never reach the
       high-water mark, so nothing sends XOFF or evicts, and it waits forever.
     - Serious
     - A rule for a unit not yet built. When the oldest parked event reaches the age limit, every
       link is sent XOFF until a line has been idle for the eviction idle time. That line is
       evicted and the waiting connection filled. In this build the 25th connection stays parked.
     - Model tests ``quiet_25th_connection_filled`` and ``parked_age_and_eviction_rules`` pass at
       0fee3df. ``formal/message.m``: no stuck state with a parked connection, to bound 24
       (``runs/murphi-models.md``, db51a39). ``conn_25_parked`` passes at 0fee3df for parking
       without loss. Planned RTL test: ``conn_25_parked`` with the age limit, once the cache exists.
   * - R2-6
     - Per-path timeout lists need a 14-bit next link for each of 12,288 entries, 10 more blocks
       per plane and 40 in all, 236 of 208.
     - Serious
     - A rule for a unit not yet built. No lists. Each manager walks its ring in send order, a
       whole-path rewind carries the path number, and the bank acts only if the slot's path
       matches. Each ring stays at 16 blocks, and the design needs 190 of 208.
     - Model tests ``timeout_walk_in_send_order`` and
       ``silent_path_rewound_only_where_path_matches`` pass at 0fee3df. ``formal/message.m`` walks
       a silent path with the bank's path check, no error to bound 24 (``runs/murphi-models.md``,
       db51a39). Block RAMs: ``runs/pnr-full-853e41b.md`` (b2e7f5f) for the built units. Planned RTL
       test: a silent path in a top-level trace.
