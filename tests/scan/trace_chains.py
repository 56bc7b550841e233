#!/usr/bin/env python3
# ============================================================================
# trace_chains.py
# Scan chains traced from port to port in netlists
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path, modules):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TraceError("cannot read %s: %s" % (path, error.strerror))
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise TraceError("%s: expected '%s' near token %d ('%s')" % (path, value, position, tokens[position]))
        position += 1

    def read_range():
        nonlocal position
        expect("[")
        high = int(tokens[position])
        position += 1
        expect(":")
        low = int(tokens[position])
        position += 1
        expect("]")
        return high, low

    # Bits of one connection, most significant first; None for a constant bit
    def read_expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += read_expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            width = int(token.split("'")[0])
            return [None] * width
        if token == ")":
            return []
        name = plain_name(token)
        position += 1
        if tokens[position] == "[" and not token.startswith("\\"):
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                position += 1
                low = int(tokens[position])
                position += 1
                expect("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            expect("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)

    while position < len(tokens):
        if tokens[position] != "module":
            raise TraceError("%s: expected 'module', found '%s'" % (path, tokens[position]))
        position += 1
        module = Module(plain_name(tokens[position]))
        position += 1
        if tokens[position] == "(":
            while tokens[position] != ")":
                position += 1
                token = tokens[position]
                if token in DIRECTIONS:
                    direction = token
                    position += 1
                    while tokens[position] in ("wire", "reg", "logic"):
                        position += 1
                    span = read_range() if tokens[position] == "[" else None
                    name = plain_name(tokens[position])
                    module.ports.append(name)
                    module.directions[name] = direction
                    if span:
                        module.ranges[name] = span
                    position += 1
                elif token not in (",", ")"):
                    module.ports.append(plain_name(token))
                    position += 1
            position += 1
        expect(";")

        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in DIRECTIONS or token in ("wire", "reg", "logic", "supply0", "supply1"):
                position += 1
                while tokens[position] in ("wire", "reg", "logic"):
                    position += 1
                span = read_range() if tokens[position] == "[" else None
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = plain_name(tokens[position])
                        if token in DIRECTIONS:
                            module.directions[name] = token
                        if span:
                            module.ranges[name] = span
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = read_expression(module)
                expect("=")
                right = read_expression(module)
                expect(";")
                if len(left) != len(right):
                    raise TraceError("%s: assign of %d bits from %d" % (path, len(left), len(right)))
                module.assigns += list(zip(right, left))
            elif re.match(r"[A-Za-z_\\]", token) and position + 2 < len(tokens) and \
                    re.match(r"[A-Za-z_\\]", tokens[position + 1]) and tokens[position + 2] == "(":
                cell = plain_name(token)
                name = plain_name(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = plain_name(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = read_expression(module)
                    expect(")")
                expect(")")
                expect(";")
                module.instances.append(Instance(cell, name, pins))
            else:
                raise TraceError("%s: statement '%s' in %s is not read" % (path, token, module.name))
        position += 1
        modules[module.name] = module
    return modules


# Port directions of the cell models; their bodies are not read
def read_ports(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TraceError("cannot read %s: %s" % (path, error.strerror))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\bfunction\b.*?\bendfunction\b|\btask\b.*?\bendtask\b", " ", text, flags=re.S)
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#].*?\bendmodule\b", text, re.S):
        module = Module(plain_name(match.group(1)))
        tokens = TOKEN.findall(match.group(0))
        direction = None
        depth = 0
        for token in tokens[2:]:
            if token in DIRECTIONS:
                direction = token
            elif token in (";", ")") or (token == "(" and direction):
                direction = None
            elif token == "[":
                depth += 1
            elif token == "]":
                depth -= 1
            elif direction and depth == 0 and re.match(r"[A-Za-z_\\]", token) and \
                    token not in ("wire", "reg", "logic", "signed"):
                module.directions[plain_name(token)] = direction
        cells[module.name] = module
    if not cells:
        raise TraceError("no cell model in %s" % path)
    return cells


# ----------------------------------------------------------------------------
# Chain elements
# ----------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND\d")
CLAMP_NAME = re.compile(r"scan_out_(clamp|gate)")  # the isolation clamp and the shift-only gate
SCAN_OUTPUT = re.compile(r"^(scan_out\[\d+\]|reg_scan_out)$")


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.loads = {}
        self.drivers = {}
        self.cache = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        if cell in self.library:
            return self.library[cell].directions.get(pin)
        raise TraceError("cell %s has no model" % cell)

    def load_index(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = defaultdict(list)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = self.pin_direction(instance.cell, pin)
                if direction is None:
                    raise TraceError("%s/%s: pin %s is not a port of %s" % (module.name, instance.name, pin, instance.cell))
                if direction != "input":
                    continue
                if len(bits) == 1:
                    loads[bits[0]].append((instance, pin))
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        loads[bit].append((instance, "%s[%d]" % (pin, width - 1 - offset)))
        for source, target in module.assigns:
            loads[source].append(("assign", target))
        self.loads[module.name] = loads
        return loads

    def driver_index(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = defaultdict(list)
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(name):
                    drivers[bit].append("port " + name)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.cell, pin) == "output":
                    for bit in bits:
                        if bit is not None:
                            drivers[bit].append("%s/%s" % (instance.name, pin))
        for source, target in module.assigns:
            if target is not None:
                drivers[target].append("assign from %s" % source)
        self.drivers[module.name] = drivers
        return drivers

    # A net with two drivers is a short in the netlist, whatever the layout
    # holds, so a chain that crosses one does not trace
    def check_single_driver(self, module, nets):
        drivers = self.driver_index(module)
        for net in nets:
            if len(drivers.get(net, [])) > 1:
                raise TraceError("%s: chain net %s has %d drivers (%s)" %
                                 (module.name, net, len(drivers[net]), ", ".join(drivers[net])))

    def output_net(self, instance, pin):
        base = pin.split("[")[0]
        bits = instance.pins.get(base)
        if not bits:
            return None
        if "[" in pin:
            index = int(pin.split("[")[1].rstrip("]"))
            return bits[len(bits) - 1 - index]
        return bits[0]

    def single_output(self, instance):
        outputs = [pin for pin in instance.pins if self.pin_direction(instance.cell, pin) == "output"]
        if len(outputs) != 1:
            raise TraceError("%s (%s) has %d connected outputs" % (instance.name, instance.cell, len(outputs)))
        return outputs[0]

    # Chain sinks reached from a net through buffers, inverters, assigns and
    # scan_out clamps and gates, each with the inversions on the way
    def sinks(self, module, net):
        loads = self.load_index(module)
        found = {}
        stack = [(net, 0, [])]
        visited = set()
        while stack:
            current, inversions, path = stack.pop()
            if (current, inversions) in visited:
                continue
            visited.add((current, inversions))
            if module.directions.get(current.split("[")[0]) == "output" and SCAN_OUTPUT.match(current) \
                    and current != net:
                found[("port", current)] = (inversions, path)
            for instance, pin in loads.get(current, []):
                if instance == "assign":
                    if pin is not None:
                        stack.append((pin, inversions, path + [pin]))
                    continue
                cell = instance.cell
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found[("flop", instance.name)] = (inversions, path, instance)
                elif LATCH.match(cell) and pin == "D":
                    found[("latch", instance.name)] = (inversions, path, instance)
                elif cell in self.modules and pin.startswith("scan_in["):
                    found[("block", instance.name, pin)] = (inversions, path, instance)
                elif BUFFER.match(cell) or INVERTER.match(cell) or \
                        (AND_GATE.match(cell) and CLAMP_NAME.search(instance.name)):
                    output = self.single_output(instance)
                    target = instance.pins[output][0]
                    if target is not None:
                        step = 1 if INVERTER.match(cell) else 0
                        stack.append((target, inversions + step, path + [target]))
        return found

    def trace(self, module, input_port, output_port, prefix=""):
        key = (module.name, input_port, output_port)
        if key in self.cache:
            return self.cache[key]
        if module.directions.get(input_port.split("[")[0]) != "input":
            raise TraceError("%s has no input port %s" % (module.name, input_port))
        if module.directions.get(output_port.split("[")[0]) != "output":
            raise TraceError("%s has no output port %s" % (module.name, output_port))

        flops = []
        latches = []
        inversions = 0
        seen = set()
        net = input_port
        while True:
            found = self.sinks(module, net)
            if not found:
                raise TraceError("%s: chain %s -> %s ends at net %s after %d flops" %
                                 (module.name, input_port, output_port, net, len(flops)))
            if len(found) > 1:
                names = ", ".join(" ".join(key[1:]) for key in sorted(found))
                raise TraceError("%s: chain %s -> %s forks at net %s into %s" %
                                 (module.name, input_port, output_port, net, names))
            (kind, *where), entry = next(iter(found.items()))
            inversions += entry[0]
            self.check_single_driver(module, [net] + entry[1])
            if kind == "port":
                if where[0] != output_port:
                    raise TraceError("%s: chain %s reaches %s instead of %s" %
                                     (module.name, input_port, where[0], output_port))
                break
            instance = entry[2]
            if instance.name in seen:
                raise TraceError("%s: chain %s -> %s loops at %s" % (module.name, input_port, output_port, instance.name))
            seen.add(instance.name)

            if kind == "flop":
                output = self.single_output(instance)
                flops.append(instance.name)
                if output == "QN":
                    inversions += 1
                elif output != "Q":
                    raise TraceError("%s: scan flop %s has output %s" % (module.name, instance.name, output))
                net = instance.pins[output][0]
            elif kind == "latch":
                if not instance.cell.startswith("DLL"):
                    raise TraceError("%s: lockup %s is %s, not transparent low" %
                                     (module.name, instance.name, instance.cell))
                latches.append(instance.name)
                net = instance.pins["Q"][0]
            else:
                block = self.modules[instance.cell]
                pin = where[1]
                inner = self.trace(block, pin, pin.replace("scan_in", "scan_out"))
                flops += ["%s/%s" % (instance.name, name) for name in inner["flops"]]
                latches += ["%s/%s" % (instance.name, name) for name in inner["latches"]]
                inversions += inner["inversions"]
                net = self.output_net(instance, pin.replace("scan_in", "scan_out"))
            if net is None:
                raise TraceError("%s: chain %s -> %s ends at the unconnected output of %s" %
                                 (module.name, input_port, output_port, instance.name))

        result = {"flops": flops, "latches": latches, "inversions": inversions}
        self.cache[key] = result
        return result

    def scan_flop_count(self, module):
        count = 0
        for instance in module.instances:
            if SCAN_FLOP.match(instance.cell):
                count += 1
            elif instance.cell in self.modules:
                count += self.scan_flop_count(self.modules[instance.cell])
        return count


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def chain_ports(module):
    chains = []
    for port in ("scan_in", "reg_scan_in"):
        if port not in module.directions:
            continue
        if port == "scan_in":
            for bit in reversed(module.bits(port)):
                chains.append((bit, bit.replace("scan_in", "scan_out")))
        else:
            chains.append((port, "reg_scan_out"))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True, help="cell models, read for pin directions")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flops", help="file for every chain's flops in shift order")
    arguments = parser.parse_args()

    try:
        library = read_ports(arguments.cells)
        modules = {}
        for path in arguments.netlist:
            try:
                read_verilog(path, modules)
            except (IndexError, ValueError):
                raise TraceError("%s ends or breaks off inside a statement" % path)
        if arguments.top not in modules:
            raise TraceError("no module %s in %s" % (arguments.top, " ".join(arguments.netlist)))
        design = Design(modules, library)
        top = modules[arguments.top]

        chains = chain_ports(top)
        if len(chains) != arguments.chains:
            raise TraceError("%s has %d scan inputs, expected %d" % (top.name, len(chains), arguments.chains))

        rows = []
        orders = []
        on_chain = 0
        for input_port, output_port in chains:
            result = design.trace(top, input_port, output_port)
            if not result["flops"]:
                raise TraceError("chain %s -> %s holds no flop" % (input_port, output_port))
            on_chain += len(result["flops"])
            rows.append((input_port, output_port, len(result["flops"]), result["inversions"] % 2,
                         len(result["latches"]), result["flops"][0], result["flops"][-1]))
            orders.append((input_port, result["flops"]))

        total = design.scan_flop_count(top)
        if on_chain != total:
            raise TraceError("%d of %d scan flops are on the chains" % (on_chain, total))
    except TraceError as error:
        print("trace_chains: %s" % error, file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("# scan_in scan_out flops parity lockups first last\n")
        for row in rows:
            handle.write("%-14s %-14s %6d %d %2d %s %s\n" % row)
    if arguments.flops:
        with open(arguments.flops, "w") as handle:
            for input_port, flops in orders:
                for position, name in enumerate(flops):
                    handle.write("%s %d %s\n" % (input_port, position, name))
    for row in rows:
        print("chain %-14s -> %-14s %6d flops, parity %s, %d lockups" %
              (row[0], row[1], row[2], "odd" if row[3] else "even", row[4]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
