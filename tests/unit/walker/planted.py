#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from planted_runner import Bench, main

main({"walker": Bench("tests/unit/walker/tb_conn_walker.v", ["conn_walker.v"], "PASS tb_conn_walker",
                      flags=["-g2005"])}, plant_file="conn_walker.v")
