#!/usr/bin/env python3
# Liberty aging and run-time views

import argparse
import re
import sys

DELAY_GROUPS = ("cell_rise", "cell_fall")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def scale_numbers(text, factor):
    return NUMBER.sub(lambda m: "%.10f" % (float(m.group(0)) * factor), text)


def convert(lines, factor, drop_pin_transition):
    scaled_tables = 0
    dropped_limits = 0
    depth = 0
    delay_depth = None
    pin_depth = None
    in_values = False
    out = []
    for line in lines:
        stripped = line.strip()

        # Track the group that the line belongs to
        opens = line.count("{")
        closes = line.count("}")
        head = re.split(r"[(:\s]", stripped)[0]
        if delay_depth is None and head in DELAY_GROUPS and opens:
            delay_depth = depth + 1
            scaled_tables += 1
        if pin_depth is None and head in ("pin", "bus") and opens:
            pin_depth = depth + 1

        # Scale the delay values, which may span several lines
        if delay_depth is not None and (stripped.startswith("values") or in_values):
            prefix, _, rest = line.partition("values") if not in_values else ("", "", line)
            body = scale_numbers(rest, factor)
            line = (prefix + "values" + body) if not in_values else body
            in_values = not stripped.endswith(");")

        # Drop the pin and bus transition limit that no driver meets
        if (drop_pin_transition is not None and pin_depth is not None
                and depth == pin_depth and head == "max_transition"):
            value = float(stripped.split(":")[1].strip(" ;"))
            if abs(value - drop_pin_transition) < 1e-9:
                dropped_limits += 1
                depth += opens - closes
                continue

        out.append(line)
        depth += opens - closes
        if delay_depth is not None and depth < delay_depth:
            delay_depth = None
        if pin_depth is not None and depth < pin_depth:
            pin_depth = None
    return out, scaled_tables, dropped_limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, default=1.0, help="factor on cell_rise and cell_fall")
    parser.add_argument("--drop-pin-transition", type=float, help="pin max_transition value to remove")
    parser.add_argument("--rename", help="suffix for the library's name, where two copies share a session")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    out, tables, dropped = convert(lines, args.scale, args.drop_pin_transition)

    # Rename the library, so that the flow can read both copies of one macro
    if args.rename:
        for index, line in enumerate(out):
            match = re.match(r"(\s*library\s*\(\s*\"?)([^\")]+)(.*)", line, re.S)
            if match:
                out[index] = match.group(1) + match.group(2) + args.rename + match.group(3)
                break
        else:
            sys.exit("age_liberty: no library group in %s" % args.source)

    # Refuse a result that changed nothing that was asked for
    if args.scale != 1.0 and tables == 0:
        sys.exit("age_liberty: no cell_rise or cell_fall table in %s" % args.source)
    if args.drop_pin_transition is not None and dropped == 0:
        sys.exit("age_liberty: no pin max_transition of %g in %s" % (args.drop_pin_transition, args.source))

    note = "/* %s: delays x%.3f, %d pin transition limits removed, made by flow/scripts/age_liberty.py */\n" % (
        args.source.split("/")[-1], args.scale, dropped)
    with open(args.target, "w") as handle:
        handle.write(note)
        handle.writelines(out)
    print("age_liberty: %s -> %s: %d delay tables x%.3f, %d pin limits removed"
          % (args.source, args.target, tables, args.scale, dropped))


if __name__ == "__main__":
    main()
