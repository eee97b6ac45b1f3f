# Supply netlist check against the layout

import os
import re
import sys
import time
from collections import Counter

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|\[(\d+)(?::(\d+))?\]|(//.*)|([().,;{}=])|(\S)")
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
HEADER_LINES = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
                    "STYLES", "SCANCHAINS", "SLOTS", "PINPROPERTIES"}
READ_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SHOWN = 10
START = time.time()


class CheckError(Exception):
    pass


def report(text):
    print(f"pg: {text} ({time.time() - START:.1f} s)", flush=True)


def pin_text(terminal):
    instance, pin = terminal
    return f"port {pin}" if instance == "" else f"{instance}/{pin}"


class Netlist:
    def __init__(self):
        self.module = None
        self.header = []
        self.ports = {}
        self.instances = {}
        self.pins = {}
        self.parent = {}

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def verilog_statements(path):
    """Yield (line number, tokens) of each statement; a token is (kind, value)."""
    tokens = []
    start = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for match in TOKEN.finditer(line):
                escaped, name, index, low, comment, punct, other = match.groups()
                if other is not None:
                    raise CheckError(f"{path}:{number}: unparsed text '{line.strip()}'")
                if comment is not None:
                    continue
                if start is None:
                    start = number
                if escaped is not None:
                    tokens.append(("name", escaped))
                elif name is not None:
                    tokens.append(("word", name))
                elif index is not None:
                    tokens.append(("range", (int(index), int(low))) if low is not None else ("bit", int(index)))
                else:
                    tokens.append(("punct", punct))
                if punct == ";" or name == "endmodule":
                    yield start, tokens
                    tokens = []
                    start = None
    if tokens:
        raise CheckError(f"{path}:{start}: statement without an end")


class Cursor:
    def __init__(self, path, number, tokens):
        self.where = f"{path}:{number}"
        self.tokens = tokens
        self.place = 0

    def fail(self, what):
        shown = " ".join(str(value) for _, value in self.tokens[:8])
        raise CheckError(f"{self.where}: {what} in '{shown} ...'")

    def peek(self):
        return self.tokens[self.place] if self.place < len(self.tokens) else ("end", None)

    def take(self, punct=None):
        token = self.peek()
        if token[0] == "end" or (punct is not None and token != ("punct", punct)):
            self.fail(f"expected {punct or 'a token'}")
        self.place += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind not in ("name", "word"):
            self.fail("expected a name")
        return value

    def net(self):
        name = self.name()
        if self.peek()[0] == "bit":
            name = f"{name}[{self.take()[1]}]"
        elif self.peek()[0] == "range":
            self.fail("part select")
        return name

    def more(self, end):
        """Take a comma or the closing punctuation, and return whether a comma was taken."""
        kind, value = self.take()
        if kind != "punct" or value not in (",", end):
            self.fail(f"expected , or {end}")
        return value == ","

    def done(self):
        if self.place != len(self.tokens):
            self.fail("unexpected tokens")


def read_netlist(path, level):
    netlist = Netlist()
    connections = 0
    assigns = 0
    for number, tokens in verilog_statements(path):
        cursor = Cursor(path, number, tokens)
        kind, word = tokens[0]

        # Read the module header, port and wire declarations and aliases
        if kind == "word" and word == "module":
            cursor.take()
            if netlist.module is not None:
                cursor.fail("second module")
            netlist.module = cursor.name()
            cursor.take("(")
            netlist.header.append(cursor.name())
            while cursor.more(")"):
                netlist.header.append(cursor.name())
            cursor.take(";")
        elif netlist.module is None:
            cursor.fail("statement outside a module")
        elif kind == "word" and word == "endmodule":
            cursor.take()
        elif kind == "word" and word in DIRECTIONS:
            cursor.take()
            bits = None
            if cursor.peek()[0] == "range":
                high, low = cursor.take()[1]
                step = 1 if low >= high else -1
                bits = list(range(high, low + step, step))
            while True:
                name = cursor.name()
                for bit in bits if bits is not None else [None]:
                    port = name if bit is None else f"{name}[{bit}]"
                    if port in netlist.ports:
                        cursor.fail(f"port {port} declared twice")
                    netlist.ports[port] = DIRECTIONS[word]
                if not cursor.more(";"):
                    break
        elif kind == "word" and word == "wire":
            cursor.take()
            if cursor.peek()[0] == "range":
                cursor.take()
            cursor.name()
            while cursor.more(";"):
                cursor.name()
        elif kind == "word" and word == "assign":
            cursor.take()
            target = cursor.net()
            cursor.take("=")
            source = cursor.net()
            cursor.take(";")
            netlist.join(target, source)
            assigns += 1

        # Read an instance with its pin connections
        else:
            master = cursor.name()
            instance = cursor.name()
            if instance in netlist.instances:
                cursor.fail(f"instance {instance} written twice")
            netlist.instances[instance] = master
            pins = netlist.pins[instance] = {}
            cursor.take("(")
            if cursor.peek() == ("punct", ")"):
                cursor.take()
            else:
                while True:
                    cursor.take(".")
                    pin = cursor.name()
                    cursor.take("(")
                    if cursor.peek() == ("punct", "{"):
                        # Bus pins are written as a concatenation, most significant bit first, down to bit 0
                        cursor.take()
                        nets = [cursor.net()]
                        while cursor.more("}"):
                            nets.append(cursor.net())
                        bits = {f"{pin}[{bit}]": net for bit, net in enumerate(reversed(nets))}
                    elif cursor.peek() != ("punct", ")"):
                        bits = {pin: cursor.net()}
                    else:
                        bits = {}
                    if bits.keys() & pins.keys():
                        cursor.fail(f"pin {pin} connected twice")
                    pins.update(bits)
                    cursor.take(")")
                    if not cursor.more(")"):
                        break
            cursor.take(";")
            connections += len(pins)
        cursor.done()
    if netlist.module is None:
        raise CheckError(f"{path}: no module")
    if netlist.module != level:
        raise CheckError(f"{path}: module {netlist.module}, expected {level}")
    if sorted(netlist.header) != sorted({re.sub(r"\[\d+\]$", "", port) for port in netlist.ports}):
        raise CheckError(f"{path}: the port list and the port declarations of {level} differ")
    report(f"netlist {level}: {len(netlist.ports)} port bits, {len(netlist.instances)} instances, "
           f"{connections} pin connections, {assigns} assigns")
    return netlist


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


class Layout:
    def __init__(self):
        self.design = None
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}


def def_statements(lines, path, section, keep_all):
    """Yield (line number, words) of each statement of a section, cut at its first '+' unless keep_all."""
    words = None
    collecting = False
    start = None
    for number, line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if words is None:
            if text.startswith("END"):
                if text.split() != ["END", section]:
                    raise CheckError(f"{path}:{number}: unparsed line in {section}: '{text[:80]}'")
                return
            if not text.startswith("- "):
                raise CheckError(f"{path}:{number}: unparsed line in {section}: '{text[:80]}'")
            words = []
            collecting = True
            start = number
        elif collecting and text[0] not in "(+":
            raise CheckError(f"{path}:{number}: unparsed line in {section}: '{text[:80]}'")
        elif not collecting and not (text[0] == "+" or text.startswith("NEW ")):
            raise CheckError(f"{path}:{number}: unparsed line in {section}: '{text[:80]}'")
        if collecting:
            new = text.split()
            if not keep_all and "+" in new:
                new = new[:new.index("+")]
                collecting = False
            words.extend(new)
        if text.endswith(";"):
            if words and words[-1] == ";":
                words.pop()
            yield start, words
            words = None
    raise CheckError(f"{path}: {section} without an END")


def terminals(words, path, number):
    """Return the (component, pin) pairs of a net's connection list."""
    found = []
    if len(words) % 4 != 2:
        raise CheckError(f"{path}:{number}: unparsed connections of net {words[1]}")
    for place in range(2, len(words), 4):
        if words[place] != "(" or words[place + 3] != ")":
            raise CheckError(f"{path}:{number}: unparsed connections of net {words[1]}")
        found.append((unescape(words[place + 1]), unescape(words[place + 2])))
    return found


def read_def(path, level):
    layout = Layout()
    counts = {}
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                break
            if keyword in HEADER_LINES:
                if words[-1] != ";":
                    raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
                if keyword == "DESIGN":
                    layout.design = words[1]
                elif keyword == "DIVIDERCHAR" and words[1] != '"/"':
                    raise CheckError(f"{path}:{number}: divider {words[1]}, expected \"/\"")
                elif keyword == "BUSBITCHARS" and words[1] != '"[]"':
                    raise CheckError(f"{path}:{number}: bus brackets {words[1]}, expected \"[]\"")
            elif keyword in SKIPPED_SECTIONS:
                for number, line in lines:
                    if line.split() == ["END", keyword]:
                        break
                else:
                    raise CheckError(f"{path}: {keyword} without an END")
            elif keyword in READ_SECTIONS:
                if keyword in counts:
                    raise CheckError(f"{path}:{number}: second {keyword} section")
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
                counts[keyword] = int(words[1])
                read_section(layout, lines, path, keyword)
                found = {"COMPONENTS": layout.components, "PINS": layout.pins, "SPECIALNETS": layout.special,
                         "NETS": layout.nets}[keyword]
                if len(found) != counts[keyword]:
                    raise CheckError(f"{path}: {keyword} declares {counts[keyword]} entries, {len(found)} read")
                report(f"layout {keyword}: {len(found)} read")
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
        else:
            raise CheckError(f"{path}: no END DESIGN")
    missing = [section for section in READ_SECTIONS if section not in counts]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)} section")
    if layout.design != level:
        raise CheckError(f"{path}: design {layout.design}, expected {level}")
    return layout


def read_section(layout, lines, path, section):
    for number, words in def_statements(lines, path, section, section == "PINS"):
        if len(words) < 2:
            raise CheckError(f"{path}:{number}: unparsed {section} entry")
        name = unescape(words[1])
        if section == "COMPONENTS":
            if len(words) != 3:
                raise CheckError(f"{path}:{number}: unparsed component {name}")
            store = layout.components
            value = words[2]
        elif section == "PINS":
            value = {"net": None, "direction": None, "use": "SIGNAL", "special": False}
            for place, word in enumerate(words[:-1]):
                if word != "+":
                    continue
                key = words[place + 1]
                if key in ("NET", "DIRECTION", "USE"):
                    value[key.lower()] = unescape(words[place + 2])
                elif key == "SPECIAL":
                    value["special"] = True
            if value["net"] is None or value["direction"] is None:
                raise CheckError(f"{path}:{number}: pin {name} without NET or DIRECTION")
            store = layout.pins
        elif section == "SPECIALNETS":
            store = layout.special
            value = terminals(words, path, number)
        else:
            if name == "MUSTJOIN":
                raise CheckError(f"{path}:{number}: MUSTJOIN nets are not read")
            store = layout.nets
            value = terminals(words, path, number)
        if name in store:
            raise CheckError(f"{path}:{number}: {section} entry {name} written twice")
        store[name] = value


def compare(netlist, layout):
    faults = []

    # Compare the ports
    supply_ports = {name for name, pin in layout.pins.items() if pin["special"] or pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(layout.pins) - set(netlist.ports)):
        faults.append(f"layout pin {name} is not a port of the netlist")
    for name in sorted(set(netlist.ports) - set(layout.pins)):
        faults.append(f"netlist port {name} is not a pin of the layout")
    for name in sorted(set(layout.pins) & set(netlist.ports)):
        if layout.pins[name]["direction"] != netlist.ports[name]:
            faults.append(f"port {name} is {netlist.ports[name]} in the netlist, {layout.pins[name]['direction']} in the layout")
    report(f"ports: {len(layout.pins) - len(supply_ports)} signal and {len(supply_ports)} supply pins in the layout, "
           f"{len(netlist.ports)} port bits in the netlist")

    # Compare the components
    signal_components = {component for pins in layout.nets.values() for component, _ in pins if component != "PIN"}
    left_out = Counter()
    for name, master in layout.components.items():
        written = netlist.instances.get(name)
        if written is None:
            if name in signal_components:
                faults.append(f"component {name} ({master}) has signal pins and is not in the netlist")
            else:
                left_out[master] += 1
        elif written != master:
            faults.append(f"instance {name} is {written} in the netlist, {master} in the layout")
    for name in sorted(set(netlist.instances) - set(layout.components)):
        faults.append(f"instance {name} ({netlist.instances[name]}) of the netlist is not in the layout")
    report(f"components: {len(layout.components) - sum(left_out.values())} of {len(layout.components)} "
           f"in the netlist, {sum(left_out.values())} physical-only left out")
    for master, count in sorted(left_out.items()):
        print(f"  left out: {count} {master}")

    # Name the supply net of each layout supply net in the netlist
    if not layout.special:
        faults.append("the layout has no supply nets")
    supply_root = {}
    for net, pins in layout.special.items():
        ports = {pin for pin, entry in layout.pins.items() if entry["net"] == net}
        ports |= {pin for component, pin in pins if component == "PIN"}
        roots = {netlist.find(port) for port in ports} or {netlist.find(net)}
        if len(roots) != 1:
            faults.append(f"supply net {net} is split over the netlist nets {', '.join(sorted(roots))}")
        supply_root[net] = sorted(roots)[0]
    supply_net = {root: net for net, root in supply_root.items()}
    wildcard = {}
    explicit = {}
    for net, pins in layout.special.items():
        for component, pin in pins:
            if component == "PIN":
                continue
            table, key = (wildcard, pin) if component == "*" else (explicit, (component, pin))
            if table.get(key, net) != net:
                faults.append(f"{component} {pin} is on both {table[key]} and {net} in the layout")
            table[key] = net

    # Check every supply pin, and gather the signal nets of the netlist
    netlist_nets = {}
    tied = Counter()
    supply_pins = {}
    for instance, pins in netlist.pins.items():
        reached = set()
        for pin, net in pins.items():
            root = netlist.find(net)
            wanted = explicit.get((instance, pin)) or wildcard.get(pin)
            if wanted is not None:
                if root != supply_root[wanted]:
                    faults.append(f"{instance} pin {pin} is on {supply_net.get(root, root)} in the netlist, "
                                  f"the layout ties it to {wanted}")
                else:
                    tied[wanted] += 1
                reached.add(wanted)
                supply_pins.setdefault(netlist.instances[instance], set()).add(pin)
            elif root in supply_net:
                faults.append(f"{instance} pin {pin} is on {supply_net[root]} in the netlist, "
                              f"the layout gives it no supply")
            else:
                netlist_nets.setdefault(root, set()).add((instance, pin))
        for net in sorted(set(layout.special) - reached):
            faults.append(f"{instance} ({netlist.instances[instance]}) has no pin for {net} in the netlist")
    for instance, pins in netlist.pins.items():
        for pin in sorted(supply_pins.get(netlist.instances[instance], set()) - set(pins)):
            faults.append(f"{instance} has no {pin} pin in the netlist, other {netlist.instances[instance]} do")
    for (instance, pin), net in sorted(explicit.items()):
        if instance in netlist.pins and pin not in netlist.pins[instance]:
            faults.append(f"{instance} pin {pin} is on {net} in the layout, unconnected in the netlist")
    counts = ", ".join(f"{tied[net]} on {net}" for net in sorted(layout.special))
    report(f"supply pins: {counts} as the layout ties them")

    # Compare the signal nets as sets of pins
    for port in netlist.ports:
        root = netlist.find(port)
        if root not in supply_net:
            netlist_nets.setdefault(root, set()).add(("", port))
    netlist_sets = {frozenset(pins): name for name, pins in netlist_nets.items() if len(pins) > 1}
    netlist_net_of = {pin: name for name, pins in netlist_nets.items() if len(pins) > 1 for pin in pins}
    layout_sets = set()
    differences = []
    single = 0
    for name, pins in layout.nets.items():
        pins = frozenset(("" if component == "PIN" else component, pin) for component, pin in pins)
        if len(pins) < 2:
            single += 1
            continue
        layout_sets.add(pins)
        if pins not in netlist_sets:
            differences.append((name, pins))
    extra = [name for pins, name in netlist_sets.items() if pins not in layout_sets]
    for name, pins in sorted(differences)[:SHOWN]:
        held = Counter(netlist_net_of.get(pin) for pin in pins if netlist_net_of.get(pin) is not None)
        closest = held.most_common(1)[0][0] if held else None
        parts = []
        for pin in sorted(pins):
            if closest is not None and netlist_net_of.get(pin) == closest:
                continue
            if netlist_net_of.get(pin) is not None:
                parts.append(f"{pin_text(pin)} is on {netlist_net_of[pin]}")
            elif pin[0] in netlist.pins and pin[1] in netlist.pins[pin[0]]:
                parts.append(f"{pin_text(pin)} is alone on {netlist.pins[pin[0]][pin[1]]}")
            else:
                parts.append(f"{pin_text(pin)} is unconnected")
        if closest is None:
            faults.append(f"layout net {name} ({len(pins)} pins) has no netlist net: {', '.join(parts[:4])}")
            continue
        parts += [f"{pin_text(pin)} is added" for pin in sorted(netlist_nets[closest] - pins)]
        faults.append(f"layout net {name} ({len(pins)} pins) differs from netlist net {closest}: {', '.join(parts[:4])}")
    if differences or extra:
        faults.append(f"{len(differences)} layout nets have no equal in the netlist, "
                      f"{len(extra)} netlist nets none in the layout")
    report(f"signal nets: {len(layout_sets)} layout nets of two or more pins against {len(netlist_sets)} "
           f"of the netlist, {single} layout nets of one pin or none left out")
    return faults


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_views_pg.py LEVEL NETLIST_pg.v LAYOUT.def")
    level, netlist_path, def_path = sys.argv[1:]
    try:
        for path in (netlist_path, def_path):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        report(f"reading {netlist_path}")
        netlist = read_netlist(netlist_path, level)
        report(f"reading {def_path}")
        layout = read_def(def_path, level)
        faults = compare(netlist, layout)
    except CheckError as error:
        print(f"FAIL: {error}")
        print(f"check_views_pg: {level} FAIL")
        sys.exit(1)
    for fault in faults[:40]:
        print(f"FAIL: {fault}")
    if len(faults) > 40:
        print(f"FAIL: and {len(faults) - 40} more")
    if faults:
        print(f"check_views_pg: {level} FAIL with {len(faults)} faults")
        sys.exit(1)
    print(f"check_views_pg: {level} PASS")


if __name__ == "__main__":
    main()
