#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from planted_runner import Bench, main

main({"cache": Bench("tests/unit/cache/tb_conn_cache.v", ["conn_cache.v", "conn_walker.v", "slot_decide.v", "secded.v"],
                    "PASS tb_conn_cache", flags=["-g2005"])})
