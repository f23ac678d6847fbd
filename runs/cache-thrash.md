# Cache traces under thrash, working tree on top of 9652915

We ran the failing cache traces in the top-level testbench (seed 1) to find why the drain stalls,
why the 1.5 us bound is missed and why a filled line ends short. The runs used the working tree on
top of 9652915, built with `make tb-sim`, and each trace with
`python3 tests/tb/run_cases.py --sim build/tb/obj/tb_sim --out <folder> tests/cases/<name>.trace`.
`cache_thrash_40` still fails, so its evict-and-fill figures below are from a failing run.

## Causes and fixes

**Table zeroing stopped the drain.** The first read-modify-write of a connection that was never
cached wrote all 2,048 words of its SRAM table to zero at the lowest SRAM priority, 16.4 us at the
write rate and longer behind an evict and fill, and the in-order drain waited for it. In
`cache_thrash_short` the miss buffer stayed above its XOFF level from 15.9 us to 407.9 us. A table
that is not valid is now zeroed lazily up to a per-connection mark (specification, "Uncached
connections"). A read-modify-write at or above the mark zeroes the slots below its own at the top
SRAM priority and reads its own slot as a zero word, and a fill reads only below the mark.

**The drain window-dropped rewinds.** A rewind or check behind the edge was dropped like an event,
which leaked its new handle. Only events are window-tested now, as the specification says.

**Bank priority is not the cause of the latency misses.** The banks already take steering's
operation on every accept edge it offers one, and fills only use the edges left over. The misses
have two other causes, both outside this unit:
- `sram_errors` and `sram_reset_keeps_tables`: once `EDGE_REFRESH` has passed after reset, the walker
  refreshes about 1,000 connections that never had an update, back to back and all on link 0. Link 0
  carried 100 updates and 67 refreshes of edge 0 in 8 us, and scan updates waited 1.1 to 1.3 us
  in its transmit queue. With the walker's refresh limited to connections with an update sent,
  both traces pass, but `backstop_lost_send_record` then fails, so that change is left out.
- `cache_thrash_40`: after every XOFF release the engines send their backlog at the frame rate, and
  steering parks one event per cycle for all four lanes. A cached ACK then waits 0.8 to 1.3 us in its
  receive FIFO and lane behind events to be parked, against 194 ns in the budget.

**Trace and testbench.** `quiet_25th` ended one parked-age bound after the trailing ACK, but the
connection that gave its line to conn 300 needs a second such wait to move its edge, so the run now
lasts two. `sram_errors` flipped a bank word of conn 21 while conn 31 held its line, and now flips
one of conn 31 after its fill. The testbench matches the SRAM path's window-drop commits to the
drain's drops, keeps the drain records in decision order when one comes late, checks sweeps after a
map removal against the connection leaving, and extends the request bound by the time our XOFF held
the engines. The model was corrected on four points (review rows T-4 to T-7).

## Figures

| trace | before: first error | after: first error |
|---|---|---|
| `cache_thrash_40` | conn 16: update to 8 on link 0 ends 1531.9 ns after the ACK | conn 21: update to 32 on link 0 ends 1598.8 ns after the ACK |
| `sram_reset_keeps_tables` | conn 13: update to 221 ends 1516.1 ns after the ACK | unchanged (walker refreshes) |
| `sram_errors` | conn 22: update to 182 ends 1517.5 ns after the ACK | conn 12: update to 205 ends 1532.7 ns after the ACK, the only kind of error left |
| `cache_thrash_short` | link 0: 1034 trace events were never sent | conn 17 PSN 31 was lost at 60.659 us and never requested |
| `lost_link_under_thrash` | SRAM path committed send conn 23 PSN 117 as a replay, never parked | link 1: 1294 trace events were never sent |
| `ageing_frozen_in_xoff` | SRAM path committed ack conn 300 PSN 3 as a replay, never parked | link 0: 256 trace events were never sent |
| `quiet_25th` | conn 19: every PSN below 293 is acknowledged, the last update is 278 | pass, moved to CI |
| `two_demands_one_idle_line` | bank 0 committed rewind PSN 0 that steering never dispatched | pass, moved to CI |

| trace | events taken, before | after | our XOFF on link 1, before | after |
|---|---|---|---|---|
| `cache_thrash_40` | 4,161 of about 144,000 | 10,614 | 99.0 % | 97.6 % |
| `cache_thrash_short` | 5,549 of 9,681 | 9,681 | 93.5 % | 68.7 % |
| `lost_link_under_thrash` | 31,023 | 30,142 | 85.3 % | 81.0 % |

`lost_link_under_thrash` takes fewer events than before although XOFF is shorter; we have not
traced why.

Evict and fill per line, from `map_remove` to `map_insert`, against the specification's 46.8 us:

| trace | evictions | shortest | median | longest |
|---|---|---|---|---|
| `cache_thrash_40` | 76 | 38.8 us | 39.1 us | 40.5 us |
| `cache_thrash_short` | 13 | 38.8 us | 41.2 us | 43.8 us |
| `quiet_25th` | 2 | 38.8 us | | 50.5 us |
| `two_demands_one_idle_line` | 3 | 39.1 us | 75.2 us | 75.6 us |
| `ageing_frozen_in_xoff` | 1 | | | 71.7 us |

```
cache_thrash_40 report:
event rate       3.08 M events/s taken by steering from 0.226 us to 1588.801 us
stalled          49 connections still have events held in the engines
link 0           frames 98868, bad 0, XOFF 3087740.3 ns (97.59 %), held frames 96067
```

The 46.8 us is met whenever the banks are quiet. A fill of a table that holds real words (50.5 us
in `quiet_25th`) is held by the write-backs, which keep the SRAM command store full at 81 to
83 M words/s. Under events at 80 to 90 M/s the fills get only the accept edges that events leave,
and two fills in flight at most, so a line took 71.7 to 75.6 us.

`cache_thrash_40` takes 3.08 M events/s over its run, against the 45 M/s its 48 connections offer.
Every evict and fill serves one demand, and the drain waits for it whenever its head entry belongs
to the connection leaving or entering the line, which under thrash it nearly always does, so the
miss buffer stays above its XOFF level.

## Unit results

- `make unit-cache`: pass, with and without SRAM and bank stalls. With the SRAM free the drain takes
  28.3 M/s and direct rewinds 31.0 M/s (25.88 M/s needed). The rate case now first sends a packet
  above its window, so that it measures written slots and not the zeroing. Three checks were
  added: the words of connection 500 above its zeroed mark stay untouched, a slot's first
  read-modify-write reads a free word, and the fill of connection 601 (zeroed below slot 1, stale
  words planted above) takes free words. The last one caught a fill that marked such words free
  but kept their data, in the first version of this change.
- `make unit-cache-planted`: 16 of 16 planted copies caught (16 min 51 s), the two new rows
  `fill-partial-read` and `rmw-fresh-read` by the new checks.
- `flow/ooc.sh conn_cache build/ooc/conn_cache3 107 rtl/conn_cache.v rtl/slot_decide.v rtl/secded.v`
  on the final RTL: 113.5 MHz against 107 MHz (110.8 MHz at 192f23f), 10,136 TRELLIS_COMB,
  5,219 FF, 214 TRELLIS_RAMW and 10 DP16KD, the same block count, because the zeroed mark fills
  the spare bits of the two blocks that already held the highest PSN sent. Seed 1 only.

```
clk: 113.5 MHz against 107.0 MHz, met
TRELLIS_COMB: 10136 of 83640
DP16KD: 10 of 208
```

## Not checked

Only seed 1 of the link models was run for every trace. On seeds 2 and 3, `two_demands_one_idle_line`
passes and `quiet_25th` fails on seed 2 with a model latency error for the connection that gave up
its line. Coverage, the random regression and the netlist smoke test were not run on this tree.

These runs place nothing, so this record has no placement picture; the latest placement of the whole design is in `pnr-placed-aa9537a.md`.
