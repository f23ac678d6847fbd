# Out-of-context reruns at c92a552

Four units that changed in this build were timed alone again on the committed RTL of c92a552, seed 1,
with the commands of their own run records (`flow/ooc.sh`, `--out-of-context --placer static`, no
allow-fail option).

| unit | clock target (MHz) | achieved (MHz) | TRELLIS_COMB | change that was timed |
|---|---|---|---|---|
| rewind_arbiter | 107 | 110.1 | 785 | turn and offset summed in four bits |
| rx_link | 107 core, 167 rx | 192.2 core, 231.5 rx | 957 | bad-frame count, relock hold, loss at a dead-clock reset |
| path_health | 107 | 114.5 | 11,049 | LUT RAM rebuild (118.0 MHz on the working tree before the merge) |
| conn_walker | 107 | 137.0 | 1,613 | as committed in fdd88b6 |

```
clk: 110.1 MHz against 107.0 MHz, met
core_clk: 192.2 MHz against 107.0 MHz, met
rx_clk: 231.5 MHz against 167.0 MHz, met
clk: 114.5 MHz against 107.0 MHz, met
clk: 137.0 MHz against 107.0 MHz, met
```

The rewind arbiter keeps 3.1 MHz of margin, down from 127.4 MHz before the four-bit turn. Placement
picture of the rewind arbiter: `ooc-rerun-c92a552.png`. Not rerun here: the cache controller, the
host port, steering and the timeout managers, which other changes of this build touch next.
