#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.join(ROOT, "tests", "unit", "links")
RTL = os.path.join(ROOT, "rtl")
RUN_LIMIT = 900

BENCHES = {
    "rx": ("rx_link_tb.v", ["rx_link.v", "async_fifo.v", "cdc_sync.v"]),
    "tx": ("tx_link_tb.v", ["tx_link.v", "async_fifo.v", "cdc_sync.v"]),
}


def crc8_bytes(value, bits):
    # Table-driven CRC-8 (0x07, init 0xFF, no final XOR) over bytes sent most significant
    # bit first. Frame bit 0 goes first on the wire, so each byte is bit-reversed here.
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    crc = 0xFF
    for index in range(bits // 8):
        byte = (value >> (8 * index)) & 0xFF
        byte = int(f"{byte:08b}"[::-1], 2)
        crc = table[crc ^ byte]
    return crc


def plusargs():
    rx_vector = crc8_bytes((0x0123456789ABCDEF << 8) | 0x0A, 72)
    tx_vector = crc8_bytes(0x0123456789, 40)
    return [f"+crc_vector={rx_vector:02x}", f"+tx_crc_vector={tx_vector:02x}"]


def compile_bench(bench, rtl_dir, out_dir):
    testbench, sources = BENCHES[bench]
    os.makedirs(out_dir, exist_ok=True)
    binary = os.path.join(out_dir, f"{bench}.vvp")
    command = ["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-I", RTL, "-o", binary,
               os.path.join(HERE, testbench)] + [os.path.join(rtl_dir, name) for name in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        return None, result.stdout + result.stderr
    return binary, ""


def run_bench(binary, seed, log_path):
    try:
        result = subprocess.run(["vvp", "-n", binary, f"+seed={seed}"] + plusargs(),
                                capture_output=True, text=True, timeout=RUN_LIMIT)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += "\nFAIL TIMEOUT: wall-clock limit reached\n"
    with open(log_path, "w") as handle:
        handle.write(output)
    failed = sorted(set(re.findall(r"^FAIL (\S+):", output, re.M)))
    done = re.search(r"^DONE .*all checks passed", output, re.M)
    if not done and not failed:
        failed = ["INCOMPLETE"]
    return failed


def regression(build, seeds):
    status = 0
    for bench in BENCHES:
        binary, errors = compile_bench(bench, RTL, build)
        if binary is None:
            print(f"{bench}: compile failed\n{errors}")
            status = 1
            continue
        for seed in seeds:
            failed = run_bench(binary, seed, os.path.join(build, f"{bench}_seed{seed}.log"))
            verdict = "pass" if not failed else "FAIL " + " ".join(failed)
            print(f"{bench}_link_tb seed {seed}: {verdict}")
            if failed:
                status = 1
    return status


def read_plants(path):
    plants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            head, separator, body = line.partition(" :: ")
            original, arrow, planted = body.partition(" => ")
            fields = head.split()
            if not separator or not arrow or len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 'name bench file check :: original => planted'")
            plant = dict(zip(("name", "bench", "file", "check"), fields))
            plant.update(original=original, planted=planted)
            plants.append(plant)
    return plants


def plant_run(build, plant_file, seed, only):
    status = 0
    for plant in read_plants(plant_file):
        if only and plant["name"] not in only:
            continue
        work = os.path.join(build, "plants", plant["name"])
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        for name in os.listdir(RTL):
            if name.endswith(".v") or name.endswith(".vh"):
                shutil.copy(os.path.join(RTL, name), work)
        target = os.path.join(work, plant["file"])
        with open(target) as handle:
            text = handle.read()
        count = text.count(plant["original"])
        if count != 1:
            print(f"{plant['name']}: original text found {count} times in {plant['file']}, plant not applied")
            status = 1
            continue
        with open(target, "w") as handle:
            handle.write(text.replace(plant["original"], plant["planted"]))
        binary, errors = compile_bench(plant["bench"], work, work)
        if binary is None:
            print(f"{plant['name']}: planted copy does not compile\n{errors}")
            status = 1
            continue
        failed = run_bench(binary, seed, os.path.join(work, "run.log"))
        caught = plant["check"] in failed
        print(f"{plant['name']}: expected {plant['check']}, failed {' '.join(failed) or 'nothing'}: "
              f"{'caught' if caught else 'MISSED'}")
        if not caught:
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--plants")
    parser.add_argument("--only", default="", help="comma-separated plant names")
    arguments = parser.parse_args()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"{tool} not found")
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    seeds = [int(seed) for seed in arguments.seeds.split(",")]
    if arguments.plants:
        only = [name for name in arguments.only.split(",") if name]
        sys.exit(plant_run(build, arguments.plants, seeds[0], only))
    sys.exit(regression(build, seeds))


if __name__ == "__main__":
    main()
