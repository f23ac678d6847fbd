# Refresh order at the scheduler, RTL of be0e46b and tests of 9206dd3

An edge refresh that the scheduler took in the cycle of the scan's handover of a newer update of its
connection, or that waited in the refresh input or the update side queue when such an update arrived,
was routed behind that update, so the edge went back on that link. The two queues on the refresh path
are now `drop_fifo` instances that drop a waiting refresh when a scan update of its connection at or
beyond its edge is handed over, and a refresh at the side head waits while the scan path holds an
update (specification, "Scheduler").

| run | before (d7183b1) | after |
|---|---|---|
| `refresh_behind_update`, link-model seed 1 | fails: refresh with edge 10 at the pins behind the update with edge 11 on link 0, and three more | pass at 9206dd3: 4,876 updates compared, 0 behind, 5 refreshes overtaken and dropped |
| scheduler unit cases `same_cycle_handover`, `refresh_overtakes_scan`, `moved_kept`, `beyond_kept` | each fails | pass at eb9f4e5, LATENCY 2 and 4 |
| steer planted rows (`make unit-steer-plant`) | | 42 of 42 caught (eight new rows for the drop and hold) |
| scheduler out of context, 107 MHz | 122.1 MHz seed 1 (`ooc-scheduler.md`) | 120.5, 119.0, 114.3 MHz on seeds 1 to 3 at be0e46b |
| synthesis and pack | 58,232 LUT4, 3,490 CCU2C, 81,310 cells | 58,245 LUT4, 3,562 CCU2C, 2,249 DPR16X4, 37,767 FF, 81,377 of 83,640 cells at be0e46b |

The placement picture `refresh-order.png` is of the scheduler's seed 1 run at be0e46b.

The first form of the drop compared the refresh being written, which put the move multiplexer and a
24-bit subtract before a valid register (95.4 MHz alone on seed 1). The written entry is now compared
one cycle later.

```
update order     4876 updates compared with the furthest earlier one of their connection on their link, 0 behind it, 0 of them moved; 1809 refreshes taken, 5 overtaken by a newer scan update
Info: Max frequency for clock 'clk': 120.48 MHz (PASS at 107.00 MHz)
```

Checks run at 9206dd3 with the make targets and generator of the repository: lint clean, 74 model tests, 132 of 132
model faults, 55 of 55 CI traces, the 8 open traces failing as listed in the README, random traces 24
and 24 of 24 on generator seeds 1 and 2, the reset traces on link-model seeds 1 to 4 all passing (the
same run's only failures were the 8 open traces), unit tests, four-state start-up, line rate, coverage,
7 of 7 planted bugs, walker planted 10 of 10. Not run: the refresh mix (`generate.py --refresh-mix`) on
more than a single trace, Murphi, the netlist smoke test, place and route of the whole design.
