#!/usr/bin/env python3
# Port filter for the equivalence check
import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_\d+\s+\S+\s*\(\s*\)\s*;\s*$")
DECLARATION = re.compile(r"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)([A-Za-z_][\w$]*)\s*;\s*$")
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat Verilog module with some ports turned into inner wires")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove", nargs="+", required=True)
    parser.add_argument("--drop-physical", action="store_true")
    parser.add_argument("--tie-low", action="store_true")
    options = parser.parse_args()
    removed = set(options.remove)

    with open(options.source) as handle:
        lines = handle.readlines()

    # Find ports that already have a wire declaration
    wired = set()
    for line in lines:
        match = WIRE.match(line)
        if match and match.group(1) in removed:
            wired.add(match.group(1))

    found = set()
    dropped = 0
    tied = []
    in_header = False
    header_done = False
    output = []
    for line in lines:
        # Take the ports out of the module header
        if not header_done and re.match(r"^\s*module\s", line):
            in_header = True
        if in_header:
            head, _, rest = line.partition("(") if "module" in line else ("", "", line)
            body = rest
            closing = ");" in body
            body = body.replace(");", "")
            names = [name.strip() for name in body.split(",")]
            kept = [name for name in names if name and name not in removed]
            found.update(name for name in names if name in removed)
            text = ", ".join(kept)
            if "module" in line:
                line = head + "(" + text
            else:
                line = ("    " + text) if text else ""
            if closing:
                line = line.rstrip().rstrip(",") + ");\n"
                in_header = False
                header_done = True
            elif text:
                line = line.rstrip().rstrip(",") + ",\n"
            else:
                continue
            output.append(line)
            continue

        # Turn the port declarations into wires
        match = DECLARATION.match(line)
        if match and match.group(4) in removed:
            if match.group(4) in wired:
                continue
            width = match.group(3).replace("wire", "").strip()
            output.append(f"{match.group(1)}wire {width + ' ' if width else ''}{match.group(4)};\n")
            # Tie a removed input low, since the checker refuses a net without a source
            if options.tie_low and match.group(2) == "input":
                bounds = re.findall(r"-?\d+", width)
                bits = abs(int(bounds[0]) - int(bounds[1])) + 1 if bounds else 1
                output.append(f"{match.group(1)}assign {match.group(4)} = {bits}'b0;\n")
                tied.append(match.group(4))
            continue

        # Drop fill, tap and decap cells, which have no pins
        if options.drop_physical and PHYSICAL.match(line):
            dropped += 1
            continue
        output.append(line)

    # Repair a trailing comma left before the closing parenthesis
    text = "".join(output)
    text = re.sub(r",\s*\);", ");", text, count=1)

    missing = removed - found
    if missing:
        sys.exit(f"ports: no port {' '.join(sorted(missing))} in {options.source}")
    with open(options.target, "w") as handle:
        handle.write(text)
    print(f"ports: {options.target}: removed {' '.join(sorted(found))}, tied low {' '.join(tied) or 'none'}, dropped {dropped} physical cells")


if __name__ == "__main__":
    main()
