#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains of a netlist, traced from the ports
# ============================================================================
"""Trace the scan chains of a structural netlist from their output ports.

A chain runs back from its scan output through buffers and inverters to a
scan flop's output, on to that flop's scan input, and so on to its scan
input port. Exits 1 when a chain is broken, a scan flop is on no chain or
on two, a scan enable is not the port's, or a chain mixes clocks.
"""

import argparse
import re
import sys

# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line>//[^\n]*)
  | (?P<block>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}
TYPE_WORDS = {"wire", "reg", "logic", "signed", "tri"}


def tokenize(text):
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "line", "block"):
            continue
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value))
        elif kind == "number":
            tokens.append(("number", value.replace(" ", "")))
        else:
            tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a sized or unsized constant, most significant first."""
    if "'" not in text:
        value = int(text)
        return ["1" if value >> i & 1 else "0" for i in reversed(range(32))]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = ["1" if value >> i & 1 else "0" for i in reversed(range(width))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * per_digit)
            else:
                bits.extend(format(int(digit, 16), "0%db" % per_digit))
        bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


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
            raise SyntaxError("expected %r, found %r near token %d" % (expected, token[1], self.position))
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.peek()[1] != symbol:
            if self.peek()[0] == "end":
                raise SyntaxError("missing %r" % symbol)
            self.position += 1
        self.position += 1

    def skip_group(self):
        """Skips a balanced parenthesised group starting at '('."""
        depth = 0
        while True:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.position += 1
        return found

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module, keyword):
        width = None
        while self.peek()[1] in TYPE_WORDS:
            self.take()
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.take()[1]
            if width is not None:
                module.ranges[name] = width
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            value = self.take()[1]
            if value in (";", ")"):
                return value
            if value == ",":
                if self.peek()[1] in ("input", "output", "inout"):
                    return value
                continue
            if value == "=":
                self.expression(module)
                if self.take()[1] == ";":
                    return ";"

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.peek()[1]
                if token in ("input", "output", "inout"):
                    self.take()
                    if self.declaration(module, token) == ")":
                        self.position -= 1
                elif token == ",":
                    self.take()
                else:
                    module.ports.append(self.take()[1])
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take()[1] == ";":
                        break
            elif kind == "name":
                self.instance(module)
            else:
                self.skip_to(";")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.range()
        self.take("(")
        connections = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()[1]
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            else:
                pin = position
                bits = self.expression(module)
            connections[pin] = bits
            position += 1
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        """The bits of an expression, most significant first."""
        kind, value = self.take()
        if value == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.concatenation(module)
                self.take("}")
                return inner * count
            self.position -= 1
            self.take("{")
            return self.concatenation(module)
        if kind == "number":
            return [("const", bit) for bit in constant_bits(value)]
        if kind != "name":
            raise SyntaxError("unexpected %r near token %d" % (value, self.position))
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            else:
                lsb = msb
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(value, index) for index in range(msb, lsb + step, step)]
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            step = -1 if msb >= lsb else 1
            return [(value, index) for index in range(msb, lsb + step, step)]
        return [(value, None)]

    def concatenation(self, module):
        bits = []
        while True:
            bits.extend(self.expression(module))
            if self.take()[1] == "}":
                return bits


# ============================================================================
# Flat connectivity
# ============================================================================

class Design:
    """Leaf cells of the flattened top, joined by union-find nets."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = []
        self.constants = {}
        self.cells = []
        self.top = modules[top]
        self.top_bits = {}
        scope = {}
        for port in self.top.ports:
            for bit in self.bits_of(self.top, port):
                node = self.new_node()
                scope[bit] = node
                self.top_bits[bit] = node
        self.elaborate(self.top, "", scope)

    def new_node(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def bits_of(self, module, name):
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def node(self, scope, bit):
        if bit[0] == "const":
            if bit[1] not in self.constants:
                self.constants[bit[1]] = self.new_node()
            return self.constants[bit[1]]
        if bit not in scope:
            scope[bit] = self.new_node()
        return scope[bit]

    def elaborate(self, module, prefix, scope):
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.union(self.node(scope, target), self.node(scope, source))
        for cell, name, connections in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                child_scope = {}
                for pin, bits in connections.items():
                    port = child.ports[pin] if isinstance(pin, int) else pin
                    port_bits = self.bits_of(child, port)
                    for port_bit, bit in zip(reversed(port_bits), reversed(bits)):
                        child_scope[port_bit] = self.node(scope, bit)
                self.elaborate(child, path + "/", child_scope)
            else:
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        pins[pin] = self.node(scope, bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, index)] = self.node(scope, bit)
                self.cells.append((cell, path, pins))


# ============================================================================
# Cell pin directions
# ============================================================================

# Output pins of the kit's cells and macros where no model says otherwise.
DEFAULT_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            found = set()
            for match in re.finditer(r"\boutput\b([^;]*?)(?=;|\binput\b|\binout\b|\)\s*;)", body, flags=re.S):
                words = re.sub(r"\[[^\]]*\]", " ", match.group(1))
                for word in re.findall(r"[A-Za-z_]\w*", words):
                    if word not in TYPE_WORDS and word != "output":
                        found.add(word)
            outputs[name] = found
    return outputs


# ============================================================================
# Chains
# ============================================================================

def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_clock_gate(cell):
    return cell.startswith("ICG")


class Tracer:
    def __init__(self, design, outputs):
        self.design = design
        self.drivers = {}
        for bit, node in design.top_bits.items():
            if design.top.directions.get(bit[0]) == "input":
                self.drivers.setdefault(design.find(node), []).append(("port", bit))
        for value, node in design.constants.items():
            self.drivers.setdefault(design.find(node), []).append(("const", value))
        for index, (cell, path, pins) in enumerate(design.cells):
            names = outputs.get(cell, DEFAULT_OUTPUTS)
            for pin, node in pins.items():
                if pin.split("[")[0] in names:
                    self.drivers.setdefault(design.find(node), []).append(("cell", (index, pin)))

    def driver(self, node):
        found = self.drivers.get(self.design.find(node), [])
        if len(found) != 1:
            return ("none", None) if not found else ("many", found)
        return found[0]

    def describe(self, driver):
        kind, what = driver
        if kind == "cell":
            cell, path, pins = self.design.cells[what[0]]
            return "%s/%s (%s)" % (path, what[1], cell)
        if kind == "port":
            return "port %s" % bit_name(what)
        if kind == "const":
            return "constant %s" % what
        if kind == "many":
            return "several drivers: " + ", ".join(self.describe(item) for item in what)
        return "no driver"

    def through_repeaters(self, node):
        """The driver behind buffers and inverters, and the inverters passed."""
        inversions = 0
        for _ in range(len(self.design.cells) + 1):
            driver = self.driver(node)
            if driver[0] != "cell":
                return driver, inversions
            cell, path, pins = self.design.cells[driver[1][0]]
            if is_buffer(cell) or is_inverter(cell):
                inversions += is_inverter(cell)
                node = pins["A"]
            else:
                return driver, inversions
        raise RuntimeError("loop of repeaters")

    def clock_root(self, node):
        """The port behind a clock pin, through repeaters and clock gates."""
        inversions = 0
        for _ in range(len(self.design.cells) + 1):
            driver, passed = self.through_repeaters(node)
            inversions += passed
            if driver[0] == "cell":
                cell, path, pins = self.design.cells[driver[1][0]]
                if is_clock_gate(cell):
                    node = pins["CLK"]
                    continue
            if driver[0] == "port":
                return bit_name(driver[1]), inversions
            return self.describe(driver), inversions
        raise RuntimeError("loop in a clock path")

    def chain(self, out_node):
        """Flops from the scan output back to the scan input port."""
        flops = []
        inversions = 0
        seen = set()
        node = out_node
        while True:
            driver, passed = self.through_repeaters(node)
            inversions += passed
            if driver[0] == "port":
                return flops, inversions, driver[1], None
            if driver[0] != "cell":
                return flops, inversions, None, self.describe(driver)
            index, pin = driver[1]
            cell, path, pins = self.design.cells[index]
            if not is_scan_flop(cell) or pin not in ("QN", "Q"):
                return flops, inversions, None, self.describe(driver)
            if index in seen:
                return flops, inversions, None, "loop at %s" % path
            seen.add(index)
            flops.append(index)
            inversions += pin == "QN"
            if "SI" not in pins:
                return flops, inversions, None, "%s has no scan input connected" % path
            node = pins["SI"]


def bit_name(bit):
    name, index = bit
    return name if index is None else "%s[%d]" % (name, index)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ilkley_cip")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models for pin directions")
    parser.add_argument("--chains", default="core_clk:8 fabric_clk:1",
                        help="clock:count for each clock, in the order of the scan ports")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--plusargs", help="file for the testbench's plusargs")
    parser.add_argument("--list", help="file listing the flops of each chain")
    arguments = parser.parse_args()

    with open(arguments.netlist, errors="replace") as handle:
        modules = Parser(tokenize(handle.read())).modules()
    if arguments.top not in modules:
        sys.exit("scan: no module %s in %s" % (arguments.top, arguments.netlist))
    design = Design(modules, arguments.top)
    tracer = Tracer(design, read_outputs(arguments.models))

    expected_clocks = []
    for entry in arguments.chains.split():
        clock, count = entry.split(":")
        expected_clocks.extend([clock] * int(count))

    faults = []
    chains = []
    owner = {}
    for index, clock in enumerate(expected_clocks):
        out_bit = (arguments.scan_out, index)
        if out_bit not in design.top_bits:
            faults.append("chain %d: no port %s" % (index, bit_name(out_bit)))
            chains.append(None)
            continue
        flops, inversions, start, fault = tracer.chain(design.top_bits[out_bit])
        flops.reverse()
        if fault is None and start != (arguments.scan_in, index):
            fault = "starts at port %s, not %s[%d]" % (bit_name(start), arguments.scan_in, index)
        if fault is None and not flops:
            fault = "holds no flop"
        if fault is not None:
            faults.append("chain %d: broken after %d flops from the scan output, at %s"
                          % (index, len(flops), fault))
        roots = {}
        for flop in flops:
            if flop in owner:
                faults.append("chain %d: %s is also on chain %d"
                              % (index, design.cells[flop][1], owner[flop]))
            owner[flop] = index
            cell, path, pins = design.cells[flop]
            root, clock_inversions = tracer.clock_root(pins["CLK"])
            if clock_inversions % 2:
                root += " (inverted)"
            roots.setdefault(root, []).append(path)
            enable, passed = tracer.through_repeaters(pins["SE"]) if "SE" in pins else (("none", None), 0)
            if enable != ("port", (arguments.scan_enable, None)) or passed % 2:
                faults.append("chain %d: scan enable of %s comes from %s"
                              % (index, path, tracer.describe(enable)))
        for root, paths in roots.items():
            if root != clock:
                faults.append("chain %d: %d flops clocked by %s, not %s, such as %s"
                              % (index, len(paths), root, clock, paths[0]))
        chains.append((clock, flops, inversions))

    unchained = [path for index, (cell, path, pins) in enumerate(design.cells)
                 if is_scan_flop(cell) and index not in owner]
    if unchained:
        faults.append("%d scan flops lie on no chain, such as %s" % (len(unchained), ", ".join(unchained[:3])))

    # ------------------------------------------------------------------ report

    print("%-6s %-12s %8s %11s  %s" % ("chain", "clock", "length", "inversions", "first and last flop"))
    for index, entry in enumerate(chains):
        if entry is None:
            continue
        clock, flops, inversions = entry
        ends = ""
        if flops:
            ends = "%s ... %s" % (design.cells[flops[0]][1], design.cells[flops[-1]][1])
        print("%-6d %-12s %8d %11d  %s" % (index, clock, len(flops), inversions, ends))
    scan_flops = sum(1 for cell, path, pins in design.cells if is_scan_flop(cell))
    print("scan: %d scan flops, %d on the chains" % (scan_flops, len(owner)))

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for index, entry in enumerate(chains):
                length, inversions = (0, 0) if entry is None else (len(entry[1]), entry[2])
                handle.write("+length%d=%d +invert%d=%d\n" % (index, length, index, inversions % 2))
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for index, entry in enumerate(chains):
                if entry is not None:
                    for flop in entry[1]:
                        handle.write("%d %s\n" % (index, design.cells[flop][1]))

    for fault in faults:
        print("scan: " + fault)
    if faults:
        print("scan: chain structure FAILED, %d faults" % len(faults))
        return 1
    print("scan: chain structure passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
