#!/usr/bin/env python3
# Build the rate unit bench and run its cases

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
    "rtl/venc_rate_qp.sv",
    "rtl/venc_rate_header.sv",
    "rtl/venc_rate_bitpack.sv",
    "rtl/venc_rate_emul.sv",
    "rtl/venc_rate_wordpack.sv",
    "rtl/venc_rate_fifo.sv",
    "rtl/venc_rate.sv",
    "tb/unit/rate/venc_rate_tb.sv",
]

# Name and generator options of each case
CASES = [
    ("basic", "--width 4 --height 4 --slice-rows 1 --frames 2"),
    ("rows3_over", "--width 5 --height 7 --slice-rows 3 --frames 3 --budget 20 --qp-max 30"),
    ("rows4_under", "--width 4 --height 9 --slice-rows 4 --frames 3 --budget 4000 --qp-min 20 --qp-init 24"),
    ("rows5_mixed", "--width 6 --height 11 --slice-rows 5 --frames 3 --budget 90 --skip 0.5"),
    ("whole_frame", "--width 4 --height 8 --slice-rows 255 --frames 2 --budget 150"),
    ("narrow_refresh", "--width 1 --height 16 --slice-rows 3 --frames 5 --crop 3 --budget 30"),
    ("wide_sei", "--width 64 --height 1 --frames 66 --skip 0.95 --max-bits 40"),
    ("lookahead1", "--width 3 --height 9 --slice-rows 4 --frames 3 --budget 40 --lookahead 1"),
    ("zeros", "--width 4 --height 4 --slice-rows 2 --frames 2 --zeros 0.9 --skip 0.1"),
    ("pcm_rate", "--width 8 --height 2 --frames 2 --big 1.0 --skip 0 --stall 0 --gap 0 --zeros 0.3"),
    ("full_fifo", "--width 8 --height 4 --frames 2 --big 0.5 --stall 97 --gap 0"),
    ("tiny_nals", "--width 16 --height 2 --frames 8 --skip 0.99 --stall 0 --gap 0"),
    ("reset_early", "--width 4 --height 4 --slice-rows 2 --frames 2", "+reset_at=12"),
    ("reset_mid", "--width 6 --height 11 --slice-rows 5 --frames 3 --budget 90 --skip 0.5", "+reset_at=700"),
    ("reset_full", "--width 8 --height 4 --frames 2 --big 0.5 --stall 97 --gap 0", "+reset_at=30000"),
]

# Reference-model cases, checked against their bs.mem
MODEL_CASES = ["small", "refresh", "pcm", "qp0", "minframe", "rowqp", "workload"]

# Deliberately wrong goldens that the bench must reject
BAD = ["data", "keep", "last", "qp", "count"]


def run(cmd, **kw):
    return subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True, **kw)


def main():
    p = argparse.ArgumentParser(description=__doc__)
    p.add_argument("--build", default=os.path.join(ROOT, "build", "rate"))
    p.add_argument("--seed", type=int, default=1)
    p.add_argument("--only", nargs="*")
    args = p.parse_args()
    os.makedirs(args.build, exist_ok=True)
    binary = os.path.join(args.build, "obj", "venc_rate_tb")

    print("building the bench", flush=True)
    build = run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--timescale", "1ns/1ps", "--top-module", "venc_rate_tb", "-Mdir", os.path.join(args.build, "obj"),
                 "-o", "venc_rate_tb"] + SOURCES)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for name, options, *plusargs in CASES:
        if args.only and name not in args.only:
            continue
        case_dir = os.path.join(args.build, "cases", name)
        gen = run([sys.executable, os.path.join(HERE, "gen_rate_case.py"), "--out", case_dir,
                   "--seed", str(args.seed)] + options.split())
        sim = run([binary, f"+case={case_dir}", f"+verilator+seed+{args.seed}"] + plusargs, timeout=600)
        lines = sim.stdout.strip().splitlines()
        ok = sim.returncode == 0 and "BENCH PASS" in sim.stdout and "BENCH FAIL" not in sim.stdout
        summary = [line for line in lines if " cycles" in line or "ERROR" in line or "BENCH" in line][:4]
        print(f"{'PASS' if ok else 'FAIL'} {name}: {gen.stdout.strip().split(': ', 1)[-1]} | {' | '.join(summary)}",
              flush=True)
        passed += ok
        failed += not ok

    for name in MODEL_CASES:
        if args.only and f"model_{name}" not in args.only:
            continue
        if not os.path.exists(os.path.join(ROOT, "tests", "cases", name, "bs.mem")):
            print(f"FAIL model_{name}: tests/cases/{name}/bs.mem is missing", flush=True)
            failed += 1
            continue
        case_dir = os.path.join(args.build, "cases", f"model_{name}")
        gen = run([sys.executable, os.path.join(HERE, "gen_model_case.py"), "--case", name, "--out", case_dir,
                   "--seed", str(args.seed)])
        if gen.returncode != 0:
            print(f"FAIL model_{name}: {gen.stdout.strip()} {gen.stderr.strip()[-500:]}", flush=True)
            failed += 1
            continue
        sim = run([binary, f"+case={case_dir}", f"+verilator+seed+{args.seed}"], timeout=600)
        ok = sim.returncode == 0 and "BENCH PASS" in sim.stdout and "BENCH FAIL" not in sim.stdout
        summary = [line for line in sim.stdout.splitlines() if " cycles" in line or "ERROR" in line][:3]
        print(f"{'PASS' if ok else 'FAIL'} model_{name}: {gen.stdout.strip().split(': ', 1)[-1]} | "
              f"{' | '.join(summary)}", flush=True)
        passed += ok
        failed += not ok

    # Every check must reject a wrong golden
    if not args.only:
        for corrupt in BAD:
            case_dir = os.path.join(args.build, "cases", f"bad_{corrupt}")
            run([sys.executable, os.path.join(HERE, "gen_rate_case.py"), "--out", case_dir, "--seed",
                 str(args.seed), "--width", "5", "--height", "7", "--slice-rows", "3", "--frames", "3",
                 "--budget", "20", "--corrupt", corrupt])
            sim = run([binary, f"+case={case_dir}"], timeout=600)
            rejected = "BENCH FAIL" in sim.stdout and "BENCH PASS" not in sim.stdout
            first = next((line for line in sim.stdout.splitlines() if "ERROR" in line), "no error printed")
            print(f"{'PASS' if rejected else 'FAIL'} bad_{corrupt} rejected: {first}", flush=True)
            passed += rejected
            failed += not rejected
        case_dir = os.path.join(args.build, "cases", "bad_model")
        run([sys.executable, os.path.join(HERE, "gen_model_case.py"), "--case", "small", "--out", case_dir,
             "--corrupt"])
        sim = run([binary, f"+case={case_dir}"], timeout=600)
        rejected = "BENCH FAIL" in sim.stdout and "BENCH PASS" not in sim.stdout
        first = next((line for line in sim.stdout.splitlines() if "ERROR" in line), "no error printed")
        print(f"{'PASS' if rejected else 'FAIL'} bad_model rejected: {first}", flush=True)
        passed += rejected
        failed += not rejected

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
