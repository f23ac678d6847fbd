#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from planted_runner import Bench, main

main({"lost": Bench("tests/unit/lost/tb_lost_reports.v", ["lost_reports.v", "steer_fifo.v"],
                    "PASS tb_lost_reports")}, plant_file="lost_reports.v")
