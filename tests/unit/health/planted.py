#!/usr/bin/env python3
import os
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from planted_runner import Bench, main

main({"health": Bench("tests/unit/health/tb_health.v", ["path_health.v"], "PASS tb_health",
                     plusargs=["+seed=1"], timeout=600)},
     workers=os.cpu_count() or 4)
