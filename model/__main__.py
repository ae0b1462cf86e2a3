# Command line of the reference model

import argparse
import pathlib
import sys
import time
from collections import Counter

from .cases import CASES, run_case
from .decide import KIND_NAMES
from .ports import status_counts
from .trace import write_trace

BUILD = pathlib.Path(__file__).resolve().parents[1] / "build" / "model"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="write the per-MB trace of cases")
    trace.add_argument("cases", nargs="*", default=sorted(CASES))
    trace.add_argument("--out", type=pathlib.Path, default=BUILD / "trace")
    stream = commands.add_parser("stream", help="write the Annex B bitstream of cases")
    stream.add_argument("cases", nargs="*", default=sorted(CASES))
    stream.add_argument("--out", type=pathlib.Path, default=BUILD / "stream")
    commands.add_parser("list", help="list the cases")
    args = parser.parse_args(argv)

    if args.command == "list":
        for name in sorted(CASES):
            print(name)
        return 0
    for name in args.cases:
        if name not in CASES:
            print(f"unknown case {name}", file=sys.stderr)
            return 2
        start = time.time()
        run = run_case(name)
        kinds = Counter(KIND_NAMES[record.kind] for record in run.records())
        if args.command == "trace":
            path = args.out / f"{name}.jsonl"
            write_trace(run, path)
        else:
            path = args.out / f"{name}.264"
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_bytes(run.stream())
        counts = status_counts(run)
        print(f"{name}: {counts['frames_done']} frames, {counts['bytes_out']} bytes, "
              f"{dict(sorted(kinds.items()))}, {time.time() - start:.1f} s, {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
