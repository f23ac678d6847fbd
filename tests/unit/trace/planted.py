#!/usr/bin/env python3
import os
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from planted_runner import Bench, main

# The short time-mark period lets the marks take part in every capture.
main({"trace": Bench("tests/unit/trace/tb_event_trace.v", ["event_trace.v"], "PASS tb_event_trace",
                    flags=["-g2012", "-DROLL=9"], plusargs=["+seed=1"])},
     plant_file="event_trace.v", workers=os.cpu_count() or 4)
