#!/usr/bin/env python3
import re
import sys

# The specification's SRAM rate at 70 % efficiency, M words/s.
TARGET = 87.5
LINE = re.compile(r"^RATE throughput (\S+): ([0-9.]+) M words/s")

rates = {}
for path in sys.argv[1:]:
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                rates[match.group(1)] = float(match.group(2))

missing = [name for name in ("mix", "batch") if name not in rates]
if missing:
    sys.exit(f"rate_check: no throughput line for {', '.join(missing)}")

# A random mix of reads and writes and the grouped evict-and-fill stream must both reach it.
failed = [name for name in ("mix", "batch") if rates[name] < TARGET]
print(f"RATE CHECK random mix {rates['mix']:.1f}, grouped {rates['batch']:.1f} M words/s against {TARGET}, "
      f"{'MISSED by ' + ', '.join(failed) if failed else 'met'}")
sys.exit(1 if failed else 0)
