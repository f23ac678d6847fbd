# Connection walker, out of context at 107 MHz

The walker left the cache controller for its own module, `rtl/conn_walker.v`, when it was rewritten
to visit one connection per core cycle (a pass over 1,024 connections in 12.8 us, up to about 90 us
before) and to take each connection's last update link from the scheduler's route record. Both the
walker alone and the cache controller with the walker inside were timed on seed 1 with the same
script as the other units, on a working tree whose `conn_walker.v` and `conn_cache.v` are those
committed with this record:

```
flow/ooc.sh conn_walker <build>/ooc/conn_walker 107 rtl/conn_walker.v
flow/ooc.sh conn_cache <build>/ooc/conn_cache 107 rtl/conn_cache.v rtl/conn_walker.v rtl/slot_decide.v rtl/secded.v
```

| unit | Fmax (MHz) | TRELLIS_COMB | FF | DP16KD | RAMW |
|---|---|---|---|---|---|
| conn_walker alone | 137.0 | 1,613 | 781 | 3 | 64 |
| conn_cache with the walker | 108.1 | 10,707 | 5,456 | 10 | 269 |
| conn_cache before (`ooc-conn_cache.md`) | 110.8 | | | | |

The cache controller keeps its target by 1.1 MHz. Its worst path (9.25 ns, 21 segments) runs from
`drain_high_conn` in the drain through the return pipeline's compare into the enable of `drop_op`,
not through the walker. While the walker was revised the cache controller read 97.9, 107.7, 104.6
and 111.0 MHz; the 104.6 MHz run missed on a path from the sequencer through the walker's redo of a
visit, which now reads registers only.

Placement picture of the walker alone: `ooc-conn_walker.png`. Only seed 1 was run, and the cache
controller's margin is thin enough that another seed may miss.
