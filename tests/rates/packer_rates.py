#!/usr/bin/env python3
# ---------------------------------------------------------------
# packer_rates.py  Packer ring-write rate under stated loads
# ---------------------------------------------------------------
"""usage: packer_rates.py OUT_DIR"""

import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# (backlogged channels, return lo, return hi, length lo, length hi)
LOADS = [
    (8, 8, 24, 64, 64),
    (8, 8, 24, 64, 1500),
    (8, 50, 56, 64, 64),
    (8, 120, 128, 64, 64),
    (4, 8, 24, 64, 64),
    (2, 8, 24, 64, 64),
    (1, 8, 24, 64, 64),
]

SUPPLY = "    for (int q = 0; q < QUEUES; q++) supply(q, 1000);\n"
LATENCY = "    pb_lat_lo = 8;\n    pb_lat_hi = 40;\n"
WINDOW = re.compile(r"window of (\d+) cycles: RING_WORDS rose by (\d+)")


def edit_workload(text):
    start = text.index("task automatic t_workload();")
    end = text.index("endtask", start)
    body = text[start:end]
    if body.count(SUPPLY) != 1 or body.count(LATENCY) != 1:
        sys.exit("packer_rates: the workload test no longer has the lines this script edits")
    load = ("    begin\n"
            "      int chans;\n"
            "      int len_lo;\n"
            "      int len_hi;\n"
            "      void'($value$plusargs(\"rate_chans=%d\", chans));\n"
            "      void'($value$plusargs(\"rate_len_lo=%d\", len_lo));\n"
            "      void'($value$plusargs(\"rate_len_hi=%d\", len_hi));\n"
            "      phy_skip = 8'hFF << chans;\n"
            "      for (int q = 0; q < QUEUES; q++) begin\n"
            "        if ((q >> 7) >= chans) continue;\n"
            "        gen_len_lo[q] = len_lo;\n"
            "        gen_len_hi[q] = len_hi;\n"
            "        supply(q, 1000);\n"
            "      end\n"
            "    end\n")
    latency = ("    void'($value$plusargs(\"rate_lat_lo=%d\", pb_lat_lo));\n"
               "    void'($value$plusargs(\"rate_lat_hi=%d\", pb_lat_hi));\n")
    body = body.replace(SUPPLY, load).replace(LATENCY, latency)
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    root = Path(__file__).resolve().parents[2]
    out = Path(sys.argv[1]).resolve()
    design = json.loads((root / "design.json").read_text())
    work = out / "bench"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for folder in ("rtl", "model", "tb"):
        shutil.copytree(root / folder, work / folder)
    tests = work / "tb" / "cwp_tb_tests.svh"
    tests.write_text(edit_workload(tests.read_text()))
    files = design["files"] + ["tb/models/fakeram_256x64.sv", "tb/models/icg_cell.sv"] + design["bench"]["files"]
    build = ["verilator", "--binary", "-j", "4", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "--top-module", "cwp_tb", "-Mdir", "obj", "-o", "bench",
             "-Imodel", "-Itb", "-Irtl"] + files
    with open(work / "build.log", "w") as log:
        subprocess.run(build, cwd=work, stdout=log, stderr=subprocess.STDOUT, check=True)

    runs = []
    for chans, lat_lo, lat_hi, len_lo, len_hi in LOADS:
        args = [f"+rate_chans={chans}", f"+rate_lat_lo={lat_lo}", f"+rate_lat_hi={lat_hi}",
                f"+rate_len_lo={len_lo}", f"+rate_len_hi={len_hi}"]
        log = open(out / ("run_" + "_".join(a[6:].replace("=", "") for a in args) + ".log"), "w")
        runs.append((log, subprocess.Popen(["obj/bench", "+test=workload"] + args, cwd=work, stdout=log,
                                           stderr=subprocess.STDOUT)))
    # The workload test's flow-pick checks assume every channel backlogged
    # and fail under lighter loads, so only its window line is read
    rows = []
    for (chans, lat_lo, lat_hi, len_lo, len_hi), (log, run) in zip(LOADS, runs):
        run.wait(timeout=1800)
        log.close()
        match = WINDOW.search(Path(log.name).read_text())
        if not match:
            sys.exit(f"packer_rates: no window line in {log.name}")
        cycles, words = int(match.group(1)), int(match.group(2))
        rows.append((chans, lat_lo, lat_hi, len_lo, len_hi, words / cycles))
    print("channels  return (cycles)  frame (bytes)  ring words a cycle")
    for chans, lat_lo, lat_hi, len_lo, len_hi, rate in rows:
        print(f"{chans:8d}  {lat_lo:4d} to {lat_hi:<5d}  {len_lo:4d} to {len_hi:<4d}  {rate:.3f}")


if __name__ == "__main__":
    main()
