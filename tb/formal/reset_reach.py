# Reset reach check of the equivalence reference
import argparse
import fnmatch
import json
import sys
from collections import defaultdict

REGISTERS = {"$dff", "$adff"}
STATEFUL = ("$dlatch", "$adlatch", "$mem", "$dffe", "$adffe", "$sdff", "$aldff", "$dffsr", "$sr", "$ff", "$fsm")
RESET_PORTS = ("rst_n", "hresetn")
CLOCK_GATES = ("sky130_fd_sc_hd__sdlclkp",)
CLOCK_PINS = ("CLK", "clk0", "clk1")


def load(path, top):
    design = json.load(open(path))
    if top not in design["modules"]:
        sys.exit(f"reset_reach: no module {top} in {path}")
    module = design["modules"][top]
    kinds = sorted({cell["type"] for cell in module["cells"].values() if cell["type"].startswith(STATEFUL)})
    if kinds:
        sys.exit(f"reset_reach: state of kinds {' '.join(kinds)} is not handled")
    return module


def bit_names(module):
    # Name every bit by its deepest wire of the RTL, which for a register
    # output is the register itself, and made-up names such as _123_ last
    names = {}
    ordered = sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("_"), -item[0].count("."), item[0]))
    for name, net in ordered:
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)
    return names


class Netlist:
    def __init__(self, module, constants):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = bit_names(module)
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.readers[bit].append((name, pin, index))
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", name, index)

        # Hold the test pins at their functional value
        self.constant = {}
        for name, value in constants.items():
            for bit in self.ports[name]["bits"]:
                self.constant[bit] = value

    def value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        return self.constant.get(bit)

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def register_bit(self, name, index):
        return self.name(self.cells[name]["connections"]["Q"][index])

    # Find the clock port behind a clock pin, through the clock gates
    def clock_of(self, bit):
        for _ in range(16):
            source = self.driver.get(bit)
            if source is None:
                return "none"
            if source[0] == "port":
                return source[1]
            cell = self.cells[source[0]]
            if not cell["type"].startswith(CLOCK_GATES):
                return "logic"
            bit = cell["connections"]["CLK"][0]
        return "loop"

    def cell_clock(self, name):
        cell = self.cells[name]
        for pin in CLOCK_PINS:
            if pin in cell["connections"]:
                return self.clock_of(cell["connections"][pin][0])
        return "none"

    # Carry a set of bits forward through logic, up to state, black boxes and outputs
    def reach(self, start):
        seen = set(start)
        todo = list(start)
        ends = []
        while todo:
            bit = todo.pop()
            for name, pin, index in self.readers[bit]:
                cell = self.cells[name]
                kind = cell["type"]
                if kind in REGISTERS or not kind.startswith("$"):
                    ends.append((name, pin, index))
                    continue
                if kind == "$mux" and pin in ("A", "B"):
                    select = self.value(cell["connections"]["S"][0])
                    if select is not None and pin != ("B" if select else "A"):
                        continue
                directions = cell.get("port_directions", {})
                for out_pin, bits in cell["connections"].items():
                    if directions.get(out_pin) != "output":
                        continue
                    for out_bit in bits:
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            todo.append(out_bit)
        outputs = []
        for name, port in self.ports.items():
            if port["direction"] == "output":
                outputs += [name for bit in port["bits"] if bit in seen]
        return ends, sorted(set(outputs))


def reset_synchronizers(netlist):
    # A reset synchronizer is a chain of registers with an asynchronous clear
    # from a reset port, whose first stage takes a constant and each later
    # stage the stage before; its output is the last stage.
    port_bits = {netlist.ports[name]["bits"][0]: name for name in RESET_PORTS}
    ends, _ = netlist.reach(list(port_bits))
    cleared = {name for name, pin, index in ends if pin == "ARST"}
    outputs = {}
    for name in cleared:
        cell = netlist.cells[name]
        if cell["type"] != "$adff" or netlist.value(cell["connections"]["D"][0]) is None:
            continue
        stage = name
        for _ in range(8):
            q_bit = netlist.cells[stage]["connections"]["Q"][0]
            following = [reader for reader, pin, index in netlist.readers[q_bit]
                         if pin == "D" and reader in cleared
                         and netlist.cells[reader]["connections"]["ARST"] == cell["connections"]["ARST"]]
            if len(following) != 1:
                break
            stage = following[0]
        if stage != name:
            register = netlist.register_bit(stage, 0)
            outputs[register.rsplit(".", 1)[0]] = netlist.cells[stage]["connections"]["Q"][0]
    return outputs


def first_stages(netlist, clocks):
    # A synchronizer's first stage takes another clock's register output as
    # it is and feeds one register of its own clock and nothing else.
    stages = set()
    for name, cell in netlist.cells.items():
        if cell["type"] not in REGISTERS or len(cell["connections"]["Q"]) != 1:
            continue
        d_bit = cell["connections"]["D"][0]
        source = netlist.driver.get(d_bit)
        if source is None or source[0] == "port" or netlist.cells[source[0]]["type"] not in REGISTERS:
            continue
        if clocks[source[0]] == clocks[name]:
            continue
        readers = netlist.readers[cell["connections"]["Q"][0]]
        if len(readers) == 1 and readers[0][1] == "D" and clocks[readers[0][0]] == clocks[name]:
            stages.add(name)
    return stages


def read_allowed(path):
    rules = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4 or words[1] not in ("clear", "data"):
            sys.exit(f"reset_reach: {path}:{number}: expected SOURCE clear|data REGISTER CLOCK")
        rules.append(words)
    return rules


def check(options):
    netlist = Netlist(load(options.netlist, options.top), {"scan_mode": 0, "scan_en": 0})
    clocks = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in REGISTERS or not cell["type"].startswith("$"):
            clocks[name] = netlist.cell_clock(name)

    # Collect the sources: the reset ports and the reset synchronizers' outputs
    sources = {name: [netlist.ports[name]["bits"][0]] for name in RESET_PORTS}
    for name, bit in sorted(reset_synchronizers(netlist).items()):
        sources[name] = [bit]
    print(f"reset_reach: sources {', '.join(sources)}")

    # List every register pin and black-box pin that each source reaches
    findings = []
    rules = read_allowed(options.allowed)
    used = set()
    for source, bits in sources.items():
        ends, outputs = netlist.reach(bits)
        for name, pin, index in sorted(set(ends)):
            cell = netlist.cells[name]
            if cell["type"] in REGISTERS:
                target = netlist.register_bit(name, index if pin == "D" else 0)
                kind = {"ARST": "clear", "D": "data"}.get(pin, "clock")
            else:
                target = f"{name}.{pin}"
                kind = "data"
            clock = clocks[name]
            allowed = False
            for number, (rule_source, rule_kind, pattern, rule_clock) in enumerate(rules):
                if (rule_source == source and rule_kind == kind and rule_clock == clock
                        and fnmatch.fnmatchcase(target, pattern)):
                    allowed = True
                    used.add(number)
                    break
            if not allowed:
                findings.append(f"{source} reaches the {kind} of {target} ({clock})")
        for output in outputs:
            findings.append(f"{source} reaches output {output}")

    # A register read by another clock as held data must have no asynchronous clear
    stages = first_stages(netlist, clocks)
    for name, cell in netlist.cells.items():
        if cell["type"] != "$adff":
            continue
        for index, bit in enumerate(cell["connections"]["Q"]):
            ends, _ = netlist.reach([bit])
            foreign = sorted({clocks[end] for end, pin, _ in ends
                              if end not in stages and clocks.get(end) not in (clocks[name], "none")
                              and pin not in CLOCK_PINS})
            if foreign:
                findings.append(f"{netlist.register_bit(name, index)} ({clocks[name]}) has an asynchronous clear"
                                f" and is read as held data in {', '.join(foreign)}")
    for number, rule in enumerate(rules):
        if number not in used:
            findings.append(f"allowed endpoint that nothing matches: {' '.join(rule)}")

    # Print each register once, with the count of its bits
    grouped = {}
    for line in findings:
        words = [word.split("[", 1)[0] if "[" in word and word.endswith("]") else word for word in line.split(" ")]
        key = " ".join(words)
        grouped[key] = grouped.get(key, 0) + 1
    findings = [key if bits == 1 else f"{key} ({bits} bits)" for key, bits in grouped.items()]
    for line in findings[:options.count]:
        print(f"reset_reach: {line}")
    if len(findings) > options.count:
        print(f"reset_reach: ... {len(findings) - options.count} more")
    print(f"reset_reach: {len(findings)} findings")
    return 1 if findings else 0


def main():
    parser = argparse.ArgumentParser(description="List where the resets and reset synchronizers reach")
    parser.add_argument("netlist")
    parser.add_argument("allowed")
    parser.add_argument("--top", default="venc")
    parser.add_argument("--count", type=int, default=40)
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
