#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from planted_runner import Bench, main

main({"manager": Bench("tests/unit/timeout/tb_timeout_manager.v", ["timeout_manager.v", "steer_fifo.v"],
                      "PASS tb_timeout_manager"),
      "arbiter": Bench("tests/unit/timeout/tb_rewind_arbiter.v", ["rewind_arbiter.v", "steer_fifo.v"],
                      "PASS tb_rewind_arbiter")})
