#!/usr/bin/env python3
import os
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from planted_runner import Bench, main

main({"host": Bench("tests/unit/host/tb_host.v", ["qspi_target.v", "host_regs.v", "cdc_sync.v", "core_timers.v"],
                   "PASS tb_host", plusargs=["+seed=1"], timeout=600)},
     workers=os.cpu_count() or 4)
