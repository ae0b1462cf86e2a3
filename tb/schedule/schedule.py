#!/usr/bin/env python3
"""MB schedule table from the schedule monitor's lines in a workload log"""
import argparse
import collections
import sys


def read_log(path):
    accepts = []
    mbs = []
    with open(path) as log:
        for line in log:
            words = line.split()
            if line.startswith("SCHED mb "):
                mbs.append({words[i]: int(words[i + 1]) for i in range(1, len(words), 2)})
            elif line.startswith("SCHED accept "):
                accepts.append(int(words[2]))
    return mbs


def coded_steps(mb, next_accept, slot_len):
    t0 = mb["accept"]
    t1 = mb["init"] + 1
    t2 = mb["slots_end"]

    # With eight or nine lanes the side work ends inside the sixteenth slot, so rm_done comes first
    t3 = max(mb["rm_done"], t2)
    steps = collections.OrderedDict()
    steps["start handshake and row QP, accept to first slot"] = t1 - t0
    steps["sixteen slots"] = 16 * slot_len
    steps["slots held for the source copy"] = t2 - t1 + 1 - 16 * slot_len
    steps["side jobs and copies after the sixteenth slot, to rm_done"] = t3 - t2
    steps["reconstruction unit drain, to its summary"] = mb["summary"] - t3
    steps["MB decision, summary to exit"] = mb["exit"] - mb["summary"]
    steps["line and mode writes, descriptor"] = mb["idle"] - mb["exit"] - 1
    steps["wait for the next slot"] = next_accept - mb["idle"]
    return steps


def skipped_steps(mb, next_accept):
    t0 = mb["accept"]
    steps = collections.OrderedDict()
    steps["accept to the first edge read"] = mb["edge_start"] - t0
    steps["eight edge reads and their latency"] = mb["edge_last"] - mb["edge_start"] + 1
    steps["line and mode writes, descriptor"] = mb["idle"] - mb["edge_last"] - 1
    steps["wait for the next slot (stage 1 intake)"] = next_accept - mb["idle"]
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--every", action="store_true",
                        help="time every MB, whatever its neighbours, as run worstmb does")
    args = parser.parse_args()
    passes = 1 if args.lanes >= 9 else (2 if args.lanes >= 5 else 3)
    slot_len = 16 + 4 * passes

    mbs = read_log(args.log)
    if len(mbs) < 20:
        print(f"schedule.py: only {len(mbs)} MB lines in {args.log}")
        return 1

    # Take the longest interval of each kind where MBs k-8 to k+1 are alike, as the bench's figures do
    worst = {}
    for k in range(8, len(mbs) - 1):
        mb = mbs[k]
        after = mbs[k + 1]
        around = mbs[k - 8:k + 2]
        if args.every:
            # Skip the gap to the first MB of the next encode
            if (after["frame"], after["x"], after["y"]) == (0, 0, 0):
                continue
        elif len({(m["frame"], m["skip"]) for m in around}) != 1:
            continue
        gap = after["accept"] - mb["accept"]
        for kind, want in (("coded", 0), ("skipped", 1)):
            if mb["skip"] == want and gap > worst.get(kind, (-1,))[0]:
                worst[kind] = (gap, mb, after["accept"])
    if set(worst) != {"coded", "skipped"}:
        print("schedule.py: the log has no two coded or no two skipped MBs in a row")
        return 1

    # Typical coded MB inside a row, beside the worst one
    typical = collections.Counter()
    for mb, after in zip(mbs, mbs[1:]):
        if mb["frame"] == after["frame"] and mb["skip"] == 0 and after["skip"] == 0 and mb["x"] != 0:
            typical[after["accept"] - mb["accept"]] += 1
    print(f"LANES {args.lanes}, slot {slot_len} cycles")
    print(f"coded intervals inside a row: {dict(sorted(typical.items()))}")
    for kind in ("coded", "skipped"):
        gap, mb, next_accept = worst[kind]
        steps = coded_steps(mb, next_accept, slot_len) if kind == "coded" else skipped_steps(mb, next_accept)
        if any(value < 0 for value in steps.values()) or sum(steps.values()) != gap:
            print(f"schedule.py: the steps of MB {mb['mb']} do not add up to its interval of {gap}")
            return 1
        print(f"longest {kind} interval {gap} cycles, MB {mb['mb']} at x {mb['x']} y {mb['y']} of frame {mb['frame']}")
        for name, value in steps.items():
            print(f"  {value:5d}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
