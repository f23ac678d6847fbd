# Event trace, out of context at 107 MHz

The event trace meets 107 MHz alone on the LFE5U-85F, speed grade 8, with 111.8 MHz on seed 1. The
unit is `rtl/event_trace.v` with `rtl/tracker_defs.vh`, in the working tree on top of 136815d and not
yet committed (sha256 of `event_trace.v` starts 37023846a4308275). The run was made from the
repository root with yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1
(`--out-of-context --placer static --seed 1`, no allow-fail option):

```
flow/ooc.sh event_trace <build>/ooc 107 rtl/event_trace.v
```

```
clk: 111.8 MHz against 107.0 MHz, met
TRELLIS_COMB: 2755 of 83640
TRELLIS_FF: 1465 of 83640
DP16KD: 4 of 208
TRELLIS_RAMW: 90 of 10455
```

## Runs

The first version picked the queue heads, read them from LUT RAM and steered them into the buffer
write registers in one cycle, and it took the trigger position from the pointer sum of the same
cycle. Its worst path ran from a queue pointer through the fill count, the pick, the write pointer
sum and the saturating entry count into the kept pre-trigger count, and it reached 73.0 MHz.

Three changes brought it above target. The queue state is now a pair of registered flags (one
entry or more, two or more) updated from push and pop, so the pick starts from flip-flops. The head
is read from LUT RAM in the cycle after the pick, at an address held from the pick cycle. The
trigger position and the kept pre-trigger count are taken one cycle after the trigger, from the
write pointer register, and the entry count became a wrap flag beside the pointer.

The third run followed a functional fix found by the unit testbench. The rotating pick added the
turn and the step in three bits, so with the turn at 4 one source was visited twice and another
skipped, and an entry was written twice. The sum is now four bits wide. The fourth run is the final
RTL, where the operation fields are taken through the macros of `tracker_defs.vh` with no change
in logic.

| run | change | clk | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| 1 | first version | 73.0 MHz | 2,891 | 1,431 | 4 |
| 2 | registered queue flags, head read after the pick, trigger position one cycle later | 111.4 MHz | 2,762 | 1,465 | 4 |
| 3 | four-bit turn sum | 110.6 MHz | 2,762 | 1,465 | 4 |
| 4 | operation fields through the macros | 111.8 MHz | 2,755 | 1,465 | 4 |

## Result of run 4

| resource | used |
|---|---|
| LUT4 (synthesis) | 1,747 |
| CCU2C | 181 |
| TRELLIS_DPR16X4 (five 16 x 69 queues) | 90 |
| TRELLIS_FF | 1,465 |
| TRELLIS_COMB (placed) | 2,755 |
| DP16KD (two 512 x 72 halves) | 4 |

The worst path (8.94 ns) runs from the turn register through the rotating pick (8 LUT levels) into
the fill count of a queue. In run 3 a path of the same depth ended in the subtraction of the
post-trigger count. A one-hot turn would shorten both if the unit loses its margin in context.

## Not checked

- Only seed 1 was run.
- Hold time is not reported by this flow and was not checked.
- The unit is not yet instantiated in `tracker_core`, so its effect on the placed design and on the
  routes from the five commit monitors is not measured.
- The host read path leaves the unit registered. The OR with other external units and the second
  read stage of `host_regs` lie outside this run.

## Rerun at 192f23f

The unit was timed again on the committed RTL of 192f23f, seed 1, so that the figure in the README
names a commit. The placement picture `ooc-event_trace.png` is of this run.

```
flow/ooc.sh event_trace <build>/ooc 107 rtl/event_trace.v
clk: 111.8 MHz against 107.0 MHz, met
TRELLIS_COMB: 2755 of 83640
TRELLIS_FF: 1465 of 83640
DP16KD: 4 of 208
TRELLIS_RAMW: 90 of 10455
```
