#!/usr/bin/env python3
# Routed results against the open items

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--summary", required=True)
parser.add_argument("--drc", nargs="+", required=True)
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# Read the open items' keys
pending = set()
pending_file = pathlib.Path(args.pending)
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

# Read the flow's final figures; a missing or unparsed line fails
figures = {}
for line in pathlib.Path(args.summary).read_text().splitlines():
    words = line.split()
    if not words:
        continue
    name = " ".join(words[:-1])
    try:
        figures[name] = float(words[-1])
    except ValueError:
        sys.exit(f"check_routed: cannot read '{line}' in {args.summary}")

failed = 0
for name, key in (("worst setup slack", "routed_setup_slack"), ("worst hold slack", "routed_hold_slack")):
    if name not in figures:
        print(f"check_routed: FAIL {name} missing from {args.summary}")
        failed += 1
        continue
    value = figures[name]
    if value >= 0:
        print(f"check_routed: pass {name} {value:.3f} ns")
    elif key in pending:
        print(f"check_routed: open {name} {value:.3f} ns, listed as {key}")
    else:
        print(f"check_routed: FAIL {name} {value:.3f} ns, not listed in {args.pending}")
        failed += 1

# Count router violations; each report lists one marker a line
markers = 0
for report in args.drc:
    path = pathlib.Path(report)
    if not path.exists():
        print(f"check_routed: FAIL {report} missing")
        failed += 1
        continue
    markers += sum(1 for line in path.read_text().splitlines() if line.strip().startswith("violation type"))
if markers == 0:
    print("check_routed: pass router violations 0")
elif "routed_drc" in pending:
    print(f"check_routed: open router violations {markers}, listed as routed_drc")
else:
    print(f"check_routed: FAIL router violations {markers}, not listed in {args.pending}")
    failed += 1

sys.exit(1 if failed else 0)
