#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan_in bit to its scan_out bit."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const"):
                first, second = second, first
            self.alias[first] = second

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.peek()[1] != ";":
            if self.peek()[0] == "end":
                raise NetlistError("unterminated statement")
            self.take()
        self.take(";")

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Return the bits of an expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if value == ")":
            return []
        if kind == "number":
            self.take()
            return constant_bits(value)
        self.take()
        if self.peek()[1] == "[" and kind != "escaped":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.take()
                continue
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind in ("name", "escaped") and value not in DECLARATIONS:
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            kind, value = self.peek()
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.join(target, source)
            elif kind in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.skip_statement()
        self.take("endmodule")
        return module

    def declaration(self, module):
        direction = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            bounds = self.range()
        while True:
            name = self.take()[1]
            if bounds is not None:
                module.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                module.direction[name] = direction
            if direction in ("supply0", "supply1"):
                module.join(name, "const0" if direction == "supply0" else "const1")
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def constant_bits(text):
    if "'" not in text:
        return [f"const{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
    digits = value[1:] if value[0].lower() in "bodh" else value[2:]
    digits = digits.replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    else:
        bits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"const{bit}" for bit in bits]


def read_cells(paths):
    """Return the output pins of every cell and macro model."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"^\s*module\s+(\S+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]+);", match.group(3), re.M):
                pins.update(name.strip() for name in declaration.group(1).split(","))
            # Ports declared in the header, as in the macro model
            direction = None
            for item in match.group(2).split(","):
                words = re.sub(r"\[[^\]]*\]", " ", item).split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if words and direction == "output":
                    pins.add(words[-1])
            outputs[match.group(1)] = pins
    return outputs


class Design:
    def __init__(self, modules, cell_outputs, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.top = top
        self.loads = {}
        self.drivers = {}
        self.inputs = {}
        for module in modules.values():
            self.index(module)
            self.inputs[module.name] = {module.find(bit): bit for bit in module.port_bits("input")}

    def output_pins(self, master):
        if master in self.modules:
            return set(self.modules[master].port_bits("output"))
        if master in self.cell_outputs:
            return self.cell_outputs[master]
        raise NetlistError(f"no model of cell {master}")

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            return self.modules[master].bits(pin)
        if count == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def index(self, module):
        loads = defaultdict(list)
        drivers = {}
        for name, (master, pins) in module.instances.items():
            if master not in self.modules and master not in self.cell_outputs and not pins:
                continue
            outputs = self.output_pins(master)
            for pin, bits in pins.items():
                names = self.pin_bits(master, pin, len(bits))
                if len(names) != len(bits):
                    raise NetlistError(f"{module.name}/{name}: {len(bits)} bits on pin {pin} of {len(names)}")
                for pin_bit, net in zip(names, bits):
                    net = module.find(net)
                    if pin_bit in outputs:
                        drivers[net] = (name, pin_bit)
                    else:
                        loads[net].append((name, pin_bit))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers

    def module_of(self, path):
        module = self.modules[self.top]
        for name in path:
            module = self.modules[module.instances[name][0]]
        return module

    def pin_net(self, path, instance, pin_bit):
        module = self.module_of(path)
        master, pins = module.instances[instance]
        for pin, bits in pins.items():
            for name, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                if name == pin_bit:
                    return module.find(net)
        return None


def kind_of(master):
    if re.match(r"^SDF", master):
        return "flop"
    if re.match(r"^D[HL]L", master):
        return "latch"
    if re.match(r"^(BUF|HB|CKBUF)", master):
        return "buffer"
    if re.match(r"^(INV|CKINV)", master):
        return "inverter"
    return "other"


def successors(design, path, net, scan_out):
    """Return the scan elements that a net reaches through buffers, inverters and ports."""
    found = []
    pending = [(tuple(path), net, 0)]
    seen = set()
    while pending:
        path, net, parity = pending.pop()
        if (path, net, parity) in seen:
            continue
        seen.add((path, net, parity))
        module = design.module_of(path)
        for bit in module.port_bits("output"):
            if module.find(bit) == net:
                if not path:
                    if bit.startswith(f"{scan_out}["):
                        found.append(("port", path, bit, bit, parity))
                else:
                    parent = design.pin_net(path[:-1], path[-1], bit)
                    if parent is not None:
                        pending.append((path[:-1], parent, parity))
        for instance, pin in design.loads[module.name].get(net, []):
            master = module.instances[instance][0]
            if master in design.modules:
                pending.append((path + (instance,), design.modules[master].find(pin), parity))
                continue
            kind = kind_of(master)
            if kind == "flop" and pin == "SI":
                found.append(("flop", path, instance, master, parity))
            elif kind == "latch" and pin == "D":
                found.append(("latch", path, instance, master, parity))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = design.pin_net(path, instance, "Y")
                if output is not None:
                    pending.append((path, output, parity ^ (kind == "inverter")))
    return found


def source_port(design, path, net, cache):
    """Return the top port and inversion that drive a net through buffers and inverters."""
    key = (path, net)
    if key in cache:
        return cache[key]
    trail = []
    parity = 0
    result = (None, 0)
    while True:
        if (path, net) in cache:
            port, tail = cache[(path, net)]
            result = (port, parity ^ tail) if port is not None else (None, 0)
            break
        trail.append(((path, net), parity))
        module = design.module_of(path)
        port = design.inputs[module.name].get(net)
        if port is not None:
            if not path:
                result = (port, parity)
                break
            parent = design.pin_net(path[:-1], path[-1], port)
            if parent is None:
                break
            path, net = path[:-1], parent
            continue
        driver = design.drivers[module.name].get(net)
        if driver is None:
            break
        master = module.instances[driver[0]][0]
        kind = kind_of(master)
        if master in design.modules:
            path = path + (driver[0],)
            net = design.modules[master].find(driver[1])
            continue
        if kind not in ("buffer", "inverter"):
            break
        parity ^= kind == "inverter"
        net = design.pin_net(path, driver[0], "A")
        if net is None:
            break
    for step, step_parity in trail:
        port, total = result
        cache[step] = (port, total ^ step_parity) if port is not None else (None, 0)
    return cache[key]


def trace(design, bit, scan_in, scan_out, scan_en, limit):
    """Follow chain bit from scan_in to scan_out and return its elements."""
    top = design.modules[design.top]
    start = f"{scan_in}[{bit}]"
    if start not in top.port_bits("input"):
        raise NetlistError(f"chain {bit}: no port {start}")
    path, net = (), top.find(start)
    flops, latches, inversions = [], [], 0
    enable_cache = {}
    enable_faults = []
    last = start
    while True:
        found = successors(design, path, net, scan_out)
        if not found:
            raise NetlistError(f"chain {bit}: broken after {last}, its output reaches no scan input or scan_out")
        if len(found) > 1:
            names = ", ".join("/".join(item[1] + (item[2],)) for item in found[:4])
            raise NetlistError(f"chain {bit}: forks after {last} into {names}")
        kind, path, instance, master, parity = found[0]
        inversions += parity
        if kind == "port":
            if instance != f"{scan_out}[{bit}]":
                raise NetlistError(f"chain {bit}: ends on {instance}, not on {scan_out}[{bit}]")
            return flops, latches, inversions, enable_faults
        name = "/".join(path + (instance,))
        if kind == "flop":
            flops.append(name)
            inversions += 1
            enable = design.pin_net(path, instance, "SE")
            port, enable_parity = source_port(design, path, enable, enable_cache) if enable else (None, 0)
            if port != scan_en or enable_parity:
                enable_faults.append(name)
            net = design.pin_net(path, instance, "QN")
        else:
            latches.append(name)
            net = design.pin_net(path, instance, "Q")
        if net is None:
            raise NetlistError(f"chain {bit}: {name} has no output net")
        last = name
        if len(flops) + len(latches) > limit:
            raise NetlistError(f"chain {bit}: longer than {limit} elements, a loop")


def count_scan_flops(design, name, counts):
    """Return the number of scan flops in a module and the modules below it."""
    if name not in counts:
        total = 0
        for master, _ in design.modules[name].instances.values():
            if master in design.modules:
                total += count_scan_flops(design, master, counts)
            elif kind_of(master) == "flop":
                total += 1
        counts[name] = total
    return counts[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True, help="chain parameters for the testbench")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--limit", type=int, default=100000)
    options = parser.parse_args()

    # Read the netlists and the cell pins
    modules = {}
    for path in options.netlists:
        print(f"scan chains: reading {path}", flush=True)
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())
    design = Design(modules, read_cells(options.cells), options.top)
    top = modules[options.top]
    bits = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name in top.bits(options.scan_in))
    if not bits or options.scan_in not in top.ranges:
        raise NetlistError(f"{options.top} has no {options.scan_in} bus")

    # Trace every chain
    rows = []
    faults = 0
    for bit in bits:
        try:
            flops, latches, inversions, enable_faults = trace(
                design, bit, options.scan_in, options.scan_out, options.scan_en, options.limit)
        except NetlistError as error:
            print(f"FAIL: {error}", flush=True)
            rows.append((bit, None, None, None, str(error)))
            faults += 1
            continue
        if enable_faults:
            print(f"FAIL: chain {bit}: {len(enable_faults)} flops without {options.scan_en}, first {enable_faults[0]}")
            faults += 1
        rows.append((bit, flops, latches, inversions % 2, ""))
        print(f"chain {bit}: {len(flops)} flops, {len(latches)} lockup latches, "
              f"{'inverting' if inversions % 2 else 'not inverting'}", flush=True)

    # Find scan flops that no chain reaches
    total = count_scan_flops(design, options.top, {})
    chained = sum(len(row[1]) for row in rows if row[1] is not None)
    if not faults and chained != total:
        print(f"FAIL: {total - chained} of {total} scan flops are in no chain", flush=True)
        faults += 1
    else:
        print(f"scan chains: {chained} of {total} scan flops in the chains", flush=True)

    # Write the report and the testbench parameters
    with open(options.report, "w") as report:
        report.write("chain length lockups inverting\n")
        for bit, flops, latches, parity, error in rows:
            if flops is None:
                report.write(f"{bit} broken - - {error}\n")
                continue
            report.write(f"{bit} {len(flops)} {len(latches)} {parity} {' '.join(latches)}\n")
    with open(options.include, "w") as include:
        include.write("// Written by scripts/scan_chains.py\n")
        include.write(f"localparam int CHAIN_COUNT = {len(rows)};\n")
        lengths = ", ".join(str(len(row[1]) if row[1] is not None else 0) for row in rows)
        inverts = ", ".join(str(row[3] if row[3] is not None else 0) for row in rows)
        lockups = ", ".join(str(len(row[2]) if row[2] is not None else 0) for row in rows)
        include.write(f"localparam int unsigned CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{{{inverts}}};\n")
        include.write(f"localparam int unsigned CHAIN_LOCKUPS [CHAIN_COUNT] = '{{{lockups}}};\n")
    print(f"scan chains: {len(rows)} chains, {faults} faults", flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
