
import os
import re
import sys

USAGE = "usage: eco_patch.py BASE_SYNTH SYNTH REGISTERS PATCH"

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC", "fakeregfile")


def pin_directions():
    directions = {}
    for name in LEFS:
        macro = pin = None
        with open(os.path.join(PLATFORM, name)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


DIRECTIONS = pin_directions()


def function(cell):
    return re.sub(r"x[0-9p]+$", "", re.sub(r"_ASAP7_75t_\w+$", "", cell))


def is_output(cell, pin):
    direction = DIRECTIONS.get(cell, {}).get(pin)
    if direction is None:
        sys.exit(f"eco patch: no direction for {cell} pin {pin}")
    return direction == "OUTPUT"


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        if re.search(r"^\s*assign\s", text, re.M):
            sys.exit(f"eco patch: {path} has assign statements, which this patch does not follow")
        self.cells = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "inout", "wire"):
                continue
            pins = {pin.group(1): pin.group(2).strip()
                    for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)}
            self.cells[name.lstrip("\\")] = (cell, pins)
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if not is_output(cell, pin):
                    continue
                for bit in net.strip("{}").split(","):
                    self.driver[bit.strip()] = (name, pin)
        self.signatures = {}

    def inputs(self, name):
        cell, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items() if not is_output(cell, pin)]

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current not in self.driver:
                if re.match(r"^\d+'", current):
                    sys.exit(f"eco patch: constant {current} in a cone, which this patch does not follow")
                self.signatures[current] = intern(("port", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell = self.cells[name][0]
            if cell.startswith(SEQUENTIAL):
                self.signatures[current] = intern(("register", name, pin))
                stack.pop()
                continue
            inputs = self.inputs(name)
            waiting = [input_net for _, input_net in inputs if input_net not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            if function(cell).startswith("BUF"):
                self.signatures[current] = self.signatures[inputs[0][1]]
            else:
                groups = {}
                for input_pin, input_net in inputs:
                    groups.setdefault(re.sub(r"\d+$", "", input_pin), []).append(self.signatures[input_net])
                self.signatures[current] = intern((function(cell), pin) +
                                                  tuple(tuple(sorted(groups[key])) for key in sorted(groups)))
            stack.pop()
        return self.signatures[net]


TABLE = {}


def intern(key):
    return TABLE.setdefault(key, len(TABLE))


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    base = Netlist(sys.argv[1])
    synth = Netlist(sys.argv[2])
    with open(sys.argv[3]) as listing:
        registers = [line.strip() for line in listing if line.strip()]

    # TWINS
    # A gate of the new cone whose structure, with buffers passed through and commutative pins sorted, matches a gate
    # of the base netlist takes that gate's instance in the layout, whose name survives placement and repair. Only the
    # unmatched gates are created. The equivalence of the final netlist with the new synthesis proves the patch.
    twins = {}
    for name, (cell, pins) in base.cells.items():
        if cell.startswith(SEQUENTIAL) or function(cell).startswith("BUF"):
            continue
        for pin, net in pins.items():
            if is_output(cell, pin):
                twins.setdefault(base.signature(net), (name, pin, cell))

    base_registers = {name.split("$")[0]: name for name, (cell, _) in base.cells.items() if cell.startswith(SEQUENTIAL)}

    def base_register(name):
        if name.split("$")[0] not in base_registers:
            sys.exit(f"eco patch: register {name} of the new synthesis is not in the base netlist")
        return base_registers[name.split("$")[0]]

    created = {}
    order = []

    def source(net):
        twin = twins.get(synth.signature(net))
        if twin:
            return f"base {tcl_word(twin[0])} {twin[1]} {function(twin[2])}"
        if net not in synth.driver:
            return f"port {tcl_word(net)}"
        name, pin = synth.driver[net]
        cell = synth.cells[name][0]
        if cell.startswith(SEQUENTIAL):
            return f"register {tcl_word(base_register(name))} {pin}"
        if function(cell).startswith("BUF"):
            return source(synth.inputs(name)[0][1])
        if name not in created:
            created[name] = None
            created[name] = [(input_pin, source(input_net)) for input_pin, input_net in synth.inputs(name)]
            order.append(name)
        return f"new {tcl_word(name)} {pin}"

    lines = []
    changed = 0
    for register in registers:
        matches = [name for name in synth.cells if name.split("$")[0] == register]
        if len(matches) != 1:
            sys.exit(f"eco patch: register {register} is not one flop of the new synthesis")
        data = synth.cells[matches[0]][1]["D"]
        base_name = base_register(matches[0])
        if synth.signature(data) == base.signature(base.cells[base_name][1]["D"]):
            lines.append(f"# {register} keeps its logic")
            continue
        changed += 1
        lines.append(f"change_register {tcl_word(base_name)} D {{{source(data)}}}")

    body = []
    for name in order:
        cell = synth.cells[name][0]
        outputs = [pin for pin in synth.cells[name][1] if is_output(cell, pin)]
        connections = " ".join(f"{pin} {{{value}}}" for pin, value in created[name])
        body.append(f"change_cell {tcl_word(name)} {cell} {{{' '.join(outputs)}}} {{{connections}}}")

    with open(sys.argv[4], "w") as patch:
        patch.write(f"# Written by scripts/eco_patch.py from {sys.argv[1]} and {sys.argv[2]}\n")
        patch.write("\n".join(body + lines) + "\n")
    print(f"eco patch: {changed} of {len(registers)} registers changed, {len(order)} cells to create, "
          f"{sum(1 for name in order for _, value in created[name] if value.startswith('base'))} "
          f"connections to base cells")
    if changed == 0:
        sys.exit("eco patch: no register of the list changed, so the list does not match the RTL change")


if __name__ == "__main__":
    main()
