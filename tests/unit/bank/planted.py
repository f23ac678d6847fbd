#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from planted_runner import Bench, main

main({"bank": Bench("tests/unit/bank/tb_slot_bank.v", ["slot_bank.v", "slot_decide.v", "secded.v"],
                   "PASS tb_slot_bank", flags=["-g2005", "-DSLOT_BANK_INJECT"], timeout=1800),
      "scan": Bench("tests/unit/scan/tb_window_scan.v", ["window_scan.v", "slot_bank.v", "slot_decide.v", "secded.v"],
                   "PASS tb_window_scan", flags=["-g2005"], timeout=1800)})
