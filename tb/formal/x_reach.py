# X reach probe of the equivalence reference
import argparse
import json
import sys

REGISTERS = {"$dff", "$adff"}
STATEFUL = ("$dlatch", "$adlatch", "$mem", "$dffe", "$adffe", "$sdff", "$aldff", "$dffsr", "$sr", "$ff", "$fsm",
            "$anyinit", "$anyseq", "$anyconst", "$allseq", "$allconst")


def cut(options):
    design = json.load(open(options.source))
    module = design["modules"][options.top]
    cells = module["cells"]
    ports = module["ports"]

    # Refuse state that the cut below would miss, and instances left whole
    kinds = sorted({cell["type"] for cell in cells.values()
                    if cell["type"].startswith(STATEFUL) or not cell["type"].startswith("$")})
    if kinds:
        sys.exit(f"x_reach: state of kinds {' '.join(kinds)} cannot be cut")

    # Name every bit by a wire of the RTL, made-up names such as _123_ last
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[0].startswith("_")):
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)

    # Cut every register: its output becomes an input, its inputs are probed
    state = []
    probed = []
    labels = []
    reset_x = 0
    for name in [name for name, cell in cells.items() if cell["type"] in REGISTERS]:
        cell = cells.pop(name)
        reset_x += str(cell["parameters"].get("ARST_VALUE", "")).count("x")
        outputs = cell["connections"]["Q"]
        state += outputs
        for pin in ("D", "CLK", "ARST"):
            for index, bit in enumerate(cell["connections"].get(pin, [])):
                probed.append(bit)
                register = names.get(outputs[index] if pin == "D" else outputs[0], name)
                labels.append(f"{pin} of {register}")

    # Probe the outputs, which hold the inputs of the macros and clock gates too
    for name, port in ports.items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                probed.append(bit)
                labels.append(f"{name}[{index}]" if len(port["bits"]) > 1 else name)

    # Keep each driven bit once
    kept_bits = []
    kept_labels = []
    seen = set()
    for bit, label in zip(probed, labels):
        if isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            kept_bits.append(bit)
            kept_labels.append(label)
    constant_x = sum(1 for bit in probed if bit == "x")

    # Add the state as an input and one probe bit, x when any probed bit is x
    last = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    probe = last + 1
    ports["state_now"] = {"direction": "input", "bits": state}
    ports["probe"] = {"direction": "output", "bits": [probe]}
    module["netnames"]["probe"] = {"hide_name": 0, "bits": [probe], "attributes": {}}
    module["netnames"]["probed"] = {"hide_name": 0, "bits": kept_bits, "attributes": {}}
    cells["x_reach_probe"] = {
        "hide_name": 0,
        "type": "$reduce_xor",
        "parameters": {"A_SIGNED": 0, "A_WIDTH": len(kept_bits), "Y_WIDTH": 1},
        "attributes": {},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": kept_bits, "Y": [probe]},
    }
    json.dump(design, open(options.target, "w"))
    with open(options.labels, "w") as handle:
        handle.write("\n".join(kept_labels) + "\n")
    print(f"x_reach: {len(state)} register bits cut, {len(kept_bits)} bits probed")
    if constant_x or reset_x:
        sys.exit(f"x_reach: {constant_x} probed bits are tied to x, {reset_x} register bits reset to x")


def explain(options):
    labels = open(options.labels).read().splitlines()

    # Find the probed bits' value in the model
    code = None
    value = None
    for line in open(options.vcd):
        words = line.split()
        if len(words) >= 5 and words[0] == "$var" and words[4].lstrip("\\") == "probed":
            code = words[3]
        elif code and line.startswith("b") and len(words) == 2 and words[1] == code:
            value = words[0][1:]
    if value is None:
        sys.exit("x_reach: the model holds no value of the probed bits")

    # List the bits that are x, lowest first
    value = value.rjust(len(labels), value[0] if value[0] in "xz" else "0")
    unknown = [labels[index] for index, bit in enumerate(reversed(value)) if bit in "xz" and index < len(labels)]
    print(f"x_reach: {len(unknown)} probed bits are x in the model, first {', '.join(unknown[:options.count])}")


def main():
    parser = argparse.ArgumentParser(description="Cut the registers of a reference and probe it for x")
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("source")
    cut_parser.add_argument("target")
    cut_parser.add_argument("labels")
    cut_parser.add_argument("--top", default="venc")
    explain_parser = commands.add_parser("explain")
    explain_parser.add_argument("vcd")
    explain_parser.add_argument("labels")
    explain_parser.add_argument("--count", type=int, default=8)
    options = parser.parse_args()
    if options.command == "cut":
        cut(options)
    else:
        explain(options)


if __name__ == "__main__":
    main()
