#!/usr/bin/env python3
# Build the writeback unit bench and run its cases

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

SOURCES = [
    "rtl/venc_pkg.sv",
    "tb/unit/rate/sky130_fd_sc_hd__sdlclkp_4.sv",
    "tb/unit/rate/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
    "rtl/venc_sram_512x32.sv",
    "rtl/venc_clock_gate.sv",
    "rtl/venc_writeback.sv",
    "tb/unit/wb/venc_writeback_tb.sv",
]

# Name, plusargs and whether the bench must pass
CASES = [
    ("mixed", "+mbs=60 +stall=30 +pcm=20 +skip=30", True),
    ("full_rate", "+mbs=40 +stall=0 +pcm=0 +skip=0 +refill=0 +max_cycles=98", True),
    ("pcm_heavy", "+mbs=30 +stall=10 +pcm=90 +skip=20", True),
    ("stall_heavy", "+mbs=30 +stall=92 +pcm=30 +skip=20", True),
    ("skips", "+mbs=80 +width=4 +stall=20 +pcm=10 +skip=85", True),
    ("bad_beat", "+mbs=20 +corrupt=100", False),
    ("bad_frames", "+mbs=40 +extra_frames=1", False),
    ("bad_rate", "+mbs=40 +stall=0 +pcm=0 +skip=0 +refill=0 +max_cycles=96", False),
]


def main():
    p = argparse.ArgumentParser(description=__doc__)
    p.add_argument("--build", default=os.path.join(ROOT, "build", "wb"))
    p.add_argument("--seed", type=int, default=1)
    args = p.parse_args()
    obj = os.path.join(args.build, "obj")
    os.makedirs(obj, exist_ok=True)
    print("building the bench", flush=True)
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "--timescale", "1ns/1ps", "--top-module", "venc_writeback_tb", "-Mdir", obj,
                            "-o", "venc_writeback_tb"] + SOURCES, cwd=ROOT, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print("0 passed, 1 failed")
        return 1
    passed = 0
    failed = 0
    for name, plusargs, must_pass in CASES:
        sim = subprocess.run([os.path.join(obj, "venc_writeback_tb"), f"+verilator+seed+{args.seed}"]
                             + plusargs.split(), cwd=ROOT, capture_output=True, text=True, timeout=600)
        bench_pass = sim.returncode == 0 and "BENCH PASS" in sim.stdout and "BENCH FAIL" not in sim.stdout
        ok = bench_pass == must_pass
        shown = [line for line in sim.stdout.splitlines() if "ERROR" in line or " cycles " in line][:2]
        verdict = "passed" if bench_pass else "failed"
        print(f"{'PASS' if ok else 'FAIL'} {name} ({verdict}, {'must pass' if must_pass else 'must fail'}): "
              f"{' | '.join(shown)}", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
